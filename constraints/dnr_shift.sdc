# dnr in scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# Scan enable is not held in shift mode: its paths to the scan enables of
# the scan flops and to the test enables of the clock gates are timed
# against its budget below, for setup and hold, and the function paths time
# at the shift period with it.

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical Liberty view only, so its arcs take twice the
# derate of the cells to cover the slow and fast corners.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every port, 40% of the period
set data_inputs [get_ports {in_valid in_ctrl in_data[*] rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set data_outputs [get_ports {out_valid out_ctrl out_data[*] out_err scan_out[*]}]
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
