# The block's own port paths at one corner, on its netlist and extracted
# wires, with the sign-off's budgets counted from its reference register

source flow/settings.tcl
foreach lib [set $::env(VIEW_CORNER)_libs] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design dnr
read_spef $::env(SPEF)
read_sdc $::env(BASE_SDC)

# Reference register, early and late. The timer crashes when a pin's
# arrival is asked for before the first update, so a report comes first.
report_worst_slack -max
set reference [get_pins $::env(REFERENCE_PIN)]
set early [get_property $reference arrival_min_rise]
set late [get_property $reference arrival_max_rise]
puts "REFERENCE $early $late"

# Budgets as numbers from the clock's edge. The sign-off counts them from
# the reference register's late clock on max paths and its early clock on
# min paths, on both sides of the block.
source $::env(BUDGETS)
foreach {port side value} $input_budgets {
    set base [expr {$side eq "max" ? $late : $early}]
    set_input_delay -clock $clock_name -$side [expr {$value + $base}] [get_ports $port]
}
foreach {port side value} $output_budgets {
    set base [expr {$side eq "max" ? $late : $early}]
    set_output_delay -clock $clock_name -$side [expr {$value - $base}] [get_ports $port]
}

foreach port [get_ports *] {
    puts "PORT [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
