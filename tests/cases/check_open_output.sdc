# Function mode with the output budget of out_err left out
source constraints/dnr_func.sdc
unset_output_delay -clock core_clk [get_ports out_err]
