# The block's Liberty view in a plain timer, inside a wrapper that gives
# every port the sign-off's budgets: slack at each port, and the clock pin's
# slew and arrival

source flow/settings.tcl
foreach lib [set $::env(VIEW_CORNER)_libs] { read_liberty $lib }
read_liberty $::env(LIBERTY)
read_verilog $::env(WRAPPER)
link_design dnr_wrapper
read_sdc $::env(WRAPPER_SDC)

set clock_pin [get_pins u_block/core_clk]
puts "CLOCK_PIN [get_property $clock_pin slew_max] [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]"
puts "ROOT_CAP [get_property [lindex [get_lib_pins */$::env(ROOT_PIN)] 0] capacitance]"
foreach port [get_ports *] {
    puts "PORT [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
