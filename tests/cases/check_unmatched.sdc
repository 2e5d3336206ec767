# Function mode with a budget on a port that the block does not have
source constraints/dnr_func.sdc
set_input_delay -clock core_clk -max 400 [get_ports in_strobe]
