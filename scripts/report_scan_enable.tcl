# Scan enable in mode shift, on the sign-off run's own parasitics and Liberty
# copies at one corner (REPORT_CORNER SS or FF): setup and hold from scan_en
# to the scan enable of every scan flop and to the test enable of every
# clock gate that it reaches, with the paths to the pins at the far end of
# its tree. The report stops if any such pin has no timed path from scan_en
# for setup or for hold.
#
# The pins are found in the netlist, by following scan_en through buffers and
# inverters, not by the timer, so a pin that the constraints leave untimed
# is still counted.

source scripts/signoff_session.tcl
# Mode shift is the one with core_clk at 5 ns
set period [get_property [get_clocks core_clk] period]
if {abs($period - 5000.0) > 0.5} { error "the scan-enable report reads mode shift, not $sdc (core_clk at $period ps)" }

set report [open $stage_output/scan_enable_$report_corner.txt w]
proc say {line} { global report; puts $report $line; puts $line }

# Pins fed by scan_en
set port_net [[$block findBTerm scan_en] getNet]
if {$port_net eq "NULL"} { error "scan_en drives no net" }
set nets [list $port_net]
set seen [dict create [$port_net getName] 1]
set flop_pins {}
set gate_pins {}
set other_pins {}
set tree_cells 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            incr tree_cells
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal]} continue
                set next [$out getNet]
                if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend nets $next
                }
            }
        } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE"} {
            lappend flop_pins $name
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "SE"} {
            lappend gate_pins $name
        } else {
            lappend other_pins "$name ($master)"
        }
    }
}
say "scan_en in mode shift, $report_corner (ps), on [file tail $sdc]"
say "scan_en reaches [llength $flop_pins] scan-flop scan enables and [llength $gate_pins] clock-gate test enables\
     through $tree_cells buffers and inverters"
if {[llength $other_pins]} { say "and other pins: [join [lrange $other_pins 0 9] {, }]" }
if {![llength $flop_pins] || ![llength $gate_pins]} { error "scan_en reaches no scan flop or no clock gate" }

# Every pin timed for setup and hold, and the pin that scan_en reaches last
proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e29} }
set untimed {}
foreach {kind pins} [list flop $flop_pins gate $gate_pins] {
    set latest($kind) ""
    set arrival($kind) -1e30
    set worst($kind,max) 1e30
    set worst($kind,min) 1e30
    foreach name $pins {
        set pin [get_pins $name]
        foreach side {max min} {
            set slack [get_property $pin slack_$side]
            if {![finite $slack]} {
                lappend untimed "$name ($side)"
            } elseif {$slack < $worst($kind,$side)} {
                set worst($kind,$side) $slack
            }
        }
        foreach edge {rise fall} {
            set value [get_property $pin arrival_max_$edge]
            if {[finite $value] && $value > $arrival($kind)} {
                set arrival($kind) $value
                set latest($kind) $name
            }
        }
    }
}
if {[llength $untimed]} {
    say "[llength $untimed] pin checks have no timed path from scan_en: [join [lrange $untimed 0 4] {, }]"
    close $report
    error "scan_en: [llength $untimed] pin checks have no timed path from scan_en in mode shift"
}

say [format "%-10s %-9s %9s %9s" pins count "setup" "hold"]
foreach {kind label} {flop "scan flop" gate "clock gate"} {
    say [format "%-10s %-9d %9.1f %9.1f" $label [llength [set ${kind}_pins]] $worst($kind,max) $worst($kind,min)]
}

# The paths to the pin that scan_en reaches last, of each kind
foreach {kind label} {flop "scan flop" gate "clock gate"} {
    say "\npaths to the $label pin that scan_en reaches last: $latest($kind), arrival [format %.1f $arrival($kind)] ps"
    foreach side {max min} {
        set path_end [lindex [find_timing_paths -from [get_ports scan_en] -to [get_pins $latest($kind)] -path_delay $side] 0]
        if {$path_end eq ""} { error "no $side path from scan_en to $latest($kind)" }
        lassign [describe $path_end $side] start end slack depth cell wire
        say [format "  %-5s arrival %8s required %8s slack %8s, %d gates, cell %s wire %s" \
            [expr {$side eq "max" ? "setup" : "hold"}] [ps [$path_end data_arrival_time]] \
            [ps [$path_end data_required_time]] $slack $depth $cell $wire]
    }
}
close $report
puts "scan-enable report: every scan enable and test enable is timed from scan_en"
