# Liberty view of the final layout at one corner, in function mode, on the
# extracted wires. Each corner is written in a session of its own, because
# with both loaded the fast view would take the slow clock-to-output.

set ::clock_tree_built 1
set ::timing_view 1
set timing_corners $::env(VIEW_CORNER)
source flow/load.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set raw $stage_output/model.lib
set view $stage_output/dnr_$timing_corners.lib
write_timing_model -library_name dnr_$timing_corners -cell_name dnr $raw

# Derates on clock-to-output and clock latency
# The model takes the constraints' derates into its setup and hold arcs but
# leaves its clock-to-output arcs and clock tree latency at their nominal
# delays, which made hold at the outputs look 20 ps better than at sign-off.
# Those tables are scaled here by the global early and late derates of the
# constraints: the early groups (with an sdf_cond) and the minimum latency by
# the early one, the rest by the late one.
set derate {}
set constraints [open $sdc]
foreach line [split [read $constraints] \n] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side value]} {
        dict set derate $side $value
    }
}
close $constraints
if {[dict size $derate] != 2} { error "$sdc sets no global early and late derate" }

proc scale_values {line factor} {
    set scaled {}
    set rest $line
    while {[regexp -indices {"([^"]*)"} $rest whole inner]} {
        append scaled [string range $rest 0 [expr {[lindex $whole 0] - 1}]]
        set numbers [split [string range $rest {*}$inner] ,]
        append scaled \" [join [lmap number $numbers { format %.2f [expr {$number * $factor}] }] ,] \"
        set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
    }
    return $scaled$rest
}

set model [open $raw]
set lines [split [read $model] \n]
close $model
set direction ""
set timing_type ""
set early_group 0
set factor ""
set scaled 0
set output {}
foreach line $lines {
    if {[regexp {^\s*pin\(} $line]} {
        set direction ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> found]} {
        set direction $found
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
        set timing_type ""
        set early_group 0
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> found]} {
        set timing_type $found
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
        set early_group 1
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
        if {$direction eq "output" && $timing_type in {rising_edge falling_edge}} {
            set factor [dict get $derate [expr {$early_group ? "early" : "late"}]]
        } elseif {$timing_type eq "min_clock_tree_path"} {
            set factor [dict get $derate early]
        } elseif {$timing_type eq "max_clock_tree_path"} {
            set factor [dict get $derate late]
        }
    } elseif {$factor ne "" && [regexp {^\s*\}} $line]} {
        set factor ""
    } elseif {$factor ne "" && [string first \" $line] >= 0} {
        set line [scale_values $line $factor]
        incr scaled
    }
    lappend output $line
}
if {!$scaled} { error "no clock-to-output or latency table found in $raw" }
set model [open $view w]
puts -nonewline $model [join $output \n]
close $model
puts "derated $scaled table lines of $view by $derate"
