# Arrivals of a routed layout with scan_en free and with it held low, at the
# slow corner on the flow's own extraction (STAGE_INPUT the final database,
# COMPARE_SPEF its parasitics). COMPARE_TIMING=layout times as the layout
# stages do (the layout tool's default); COMPARE_TIMING=signoff times as the
# sign-off's timer does, through the hook that the path report uses. The
# report counts the pins whose arrival or slew differ by more than 0.05 ps,
# splits them into the scan-enable tree (its buffers and inverters and the
# scan and test enables it drives) and the rest, and lists the function
# endpoints whose setup slack differs most. Run records quote it; it checks
# nothing.

set timing_corners slow
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef $::env(COMPARE_SPEF)
set mode $::env(COMPARE_TIMING)
if {$mode eq "signoff"} {
    run_hook signoff_timing
} elseif {$mode ne "layout"} {
    error "COMPARE_TIMING must be layout or signoff, not '$mode'"
}
set block [ord::get_db_block]

# The scan-enable tree: from the scan_en port through buffers and inverters
set tree {}
set enables 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            if {[dict exists $tree [$inst getName]]} continue
            dict set tree [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr enables
        } else {
            error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName], neither a buffer, an inverter nor an enable"
        }
    }
}

proc snapshot {} {
    global block
    set values [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} continue
            set name "[$inst getName]/[$mterm getName]"
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set row {}
            foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slew_max} {
                lappend row [get_property $pin $property]
            }
            if {[$mterm getName] eq "D"} { lappend row [get_property $pin slack_max] }
            dict set values $name $row
        }
    }
    return $values
}
proc differs {a b} {
    if {$a eq $b} { return 0 }
    if {![string is double -strict $a] || ![string is double -strict $b]} { return 1 }
    if {abs($a) > 1e6 || abs($b) > 1e6} { return 1 }
    return [expr {abs($a - $b) > 0.05}]
}

unset_case_analysis [get_ports scan_en]
set free [snapshot]
set_case_analysis 0 [get_ports scan_en]
set held [snapshot]

set in_tree 0
set others 0
set endpoints {}
dict for {name row} $free {
    set other [dict get $held $name]
    set changed 0
    foreach a [lrange $row 0 4] b [lrange $other 0 4] {
        if {[differs $a $b]} { set changed 1 }
    }
    if {!$changed} continue
    lassign [split $name /] inst pin
    if {[dict exists $tree $inst] || $pin eq "SE"} {
        incr in_tree
    } else {
        incr others
        if {$pin eq "D" && [string is double -strict [lindex $row 5]] && [string is double -strict [lindex $other 5]]} {
            lappend endpoints [list [expr {[lindex $row 5] - [lindex $other 5]}] $name [lindex $other 5] [lindex $row 5]]
        }
    }
}
puts "scan_en timing compare, $mode timing, slow corner (ps)"
puts "scan-enable tree: [dict size $tree] buffers and inverters, $enables scan and test enables"
puts "pins that differ with scan_en free and held low: [expr {$in_tree + $others}]"
puts "  in the scan-enable tree or at the enables it drives: $in_tree"
puts "  elsewhere: $others, of them register D pins: [llength $endpoints]"
puts "register D pins whose setup slack differs most (held low, free):"
foreach entry [lrange [lsort -real -decreasing -index 0 [lmap e $endpoints { lreplace $e 0 0 [expr {abs([lindex $e 0])}] }]] 0 9] {
    lassign $entry change name slack_held slack_free
    puts [format "  %-60s %8.1f %8.1f" $name $slack_held $slack_free]
}
