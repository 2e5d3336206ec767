# dnr in function mode (ps, fF)

# core_clk
# The speed grade sets the period: 889 ps for 1.125 GHz, the default, or
# 800 ps for 1.25 GHz. The build and each grade's sign-off configuration
# give it as DNR_PERIOD_PS; no other value is taken.
set core_period 889
if {[info exists ::env(DNR_PERIOD_PS)]} { set core_period $::env(DNR_PERIOD_PS) }
if {$core_period != 889 && $core_period != 800} { error "DNR_PERIOD_PS is $core_period, not 889 or 800" }
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# Scan enable is held low in function mode: the scan flops capture D and
# every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical Liberty view only, so its arcs take twice the
# derate of the cells to cover the slow and fast corners.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Port drive and load
# A timing view of the block is written without the input drive, which
# would otherwise count into every arc of the view, clock port included.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# West input
set west_inputs [get_ports {in_valid in_ctrl in_data[*]}]
set_input_delay {*}$outside -max 400 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# East output
set east_outputs [get_ports {out_valid out_ctrl out_data[*] out_err}]
set_output_delay {*}$outside -max 356 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# North reset and scan, 40% of the period
set north_budget [expr {0.4 * $core_period}]
set north_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $north_budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $north_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
