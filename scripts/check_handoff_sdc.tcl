# One mode's constraints in a plain timer, on the delivered netlist and
# parasitics at both corners: the constraints as the timer holds them, the
# clocks, each port's slack and the unconstrained endpoints

# The source constraints count their budgets from the built tree
set ::clock_tree_built 1
source flow/settings.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
}
read_verilog $::env(NETLIST)
link_design dnr
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(WRITTEN)

foreach clock [all_clocks] {
    set sources [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
    puts "CLOCK [get_name $clock] [get_property $clock period] $sources [get_property $clock is_propagated]"
}
foreach port [get_ports *] {
    puts "PORT [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}

# Early and late clock at each register that the budgets count from
set file [open $::env(WRITTEN)]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $file]]]
close $file
foreach reference $references {
    regexp {\{([^\}]*)\}} $reference -> name
    set pin [get_pins $name]
    puts "REFERENCE $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
foreach line [split $unconstrained \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin]} { puts "UNCONSTRAINED $pin" }
}
puts "DONE"
