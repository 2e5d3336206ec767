# Clock insertion delay and skew over every register and RAM clock pin, on
# the extracted wires of the final layout at the slow corner

set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# A bad case from tests/cases can edit the design before the check
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

# Clock pins of the registers and the RAMs. Clock gates are left out, since
# they are meant to see the clock earlier than the registers behind them.
set arrivals {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin_name clk
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set pin_name CLK
    } else {
        continue
    }
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {$pin eq ""} { error "no clock pin on [$inst getName]" }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "[$inst getName]/$pin_name has no clock arrival"
    }
    lappend arrivals [list $arrival [$inst getName] [$master isBlock]]
}
set arrivals [lsort -real -index 0 $arrivals]
set count [llength $arrivals]
lassign [lindex $arrivals 0] earliest earliest_name
lassign [lindex $arrivals end] latest latest_name
set total 0.0
foreach entry $arrivals { set total [expr {$total + [lindex $entry 0]}] }
set mean [expr {$total / $count}]
set skew [expr {$latest - $earliest}]

puts [format "clock pins: %d, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $count $earliest $latest $mean $skew]
puts [format "earliest %s, latest %s" $earliest_name $latest_name]
foreach entry $arrivals {
    lassign $entry arrival name is_ram
    if {$is_ram} { puts [format "RAM %s: %.1f ps (%+.1f from the mean)" $name $arrival [expr {$arrival - $mean}]] }
}

# Late pins by unit
set late {}
foreach entry $arrivals {
    lassign $entry arrival name
    if {$arrival - $earliest <= $clock_skew_limit} continue
    set unit [lindex [split $name .] 0]
    if {[string match spare_* $unit]} { set unit spares }
    dict incr late $unit
}
if {[dict size $late]} {
    set counts [lmap {unit number} $late { format "%s %d" $unit $number }]
    puts "pins over $clock_skew_limit ps after the earliest: [join $counts {, }]"
}

# Verdict
set failures 0
if {$skew > $clock_skew_limit} {
    puts [format "check failed: clock skew %.1f ps over the limit of %g ps" $skew $clock_skew_limit]
    incr failures
}
if {$latest > $clock_latency_limit} {
    puts [format "check failed: insertion delay %.1f ps over the limit of %g ps" $latest $clock_latency_limit]
    incr failures
}
if {$failures} { error "clock check failed" }
puts "clock check passed"
