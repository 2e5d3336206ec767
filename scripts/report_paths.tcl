# Worst paths, port paths and clock tree of the final layout, on the sign-off
# run's own parasitics and Liberty copies at one corner (REPORT_CORNER SS or
# FF), for the run records

source scripts/signoff_session.tcl

set report [open $stage_output/paths_$report_corner.txt w]
proc say {line} { global report; puts $report $line; puts $line }
proc table {title path_ends side} {
    say "\n$title"
    say [format "%-46s %-46s %8s %5s %7s %7s %7s  %s" start end slack depth cell wire skew units]
    say "(depth counts the gates after the launching register; cell includes its clock-to-output; skew is capture minus launch clock latency, before reconvergence pessimism removal)"
    foreach path_end $path_ends {
        lassign [describe $path_end $side] start end slack depth cell wire skew from to
        say [format "%-46s %-46s %8s %5d %7s %7s %7s  %s -> %s" $start $end $slack $depth $cell $wire $skew $from $to]
    }
}

# Five worst paths
if {$report_corner eq "SS"} {
    table "five worst setup paths, func, $report_corner (ps)" \
        [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] max
    set worst [[lindex [find_timing_paths -path_delay max] 0] slack]
} else {
    table "five worst hold paths, func, $report_corner (ps)" \
        [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] min
    set worst [[lindex [find_timing_paths -path_delay min] 0] slack]
}
say "worst slack [ps $worst] ps"

# Port groups against their budgets
say "\nport paths, func, $report_corner (ps; the budget is the outside delay)"
say [format "%-12s %-8s %-46s %8s %8s %8s" group budget "register" arrival required slack]
foreach {group budget ports} {
    in_valid 400 {in_valid} in_ctrl 400 {in_ctrl} in_data 400 {in_data[*]}
} {
    foreach side {max min} {
        set path_end [lindex [find_timing_paths -from [get_ports $ports] -path_delay $side] 0]
        if {$path_end eq ""} { error "no $side path from $group" }
        set points [get_property $path_end points]
        set register [get_full_name [get_property [lindex $points end] pin]]
        say [format "%-12s %-8s %-46s %8s %8s %8s" "$group $side" $budget $register \
            [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]] [ps [$path_end slack]]]
    }
}
foreach {group budget ports} {
    out_valid 356 {out_valid} out_ctrl 356 {out_ctrl} out_data 356 {out_data[*]} out_err 356 {out_err}
} {
    foreach side {max min} {
        set path_end [lindex [find_timing_paths -to [get_ports $ports] -path_delay $side] 0]
        if {$path_end eq ""} { error "no $side path to $group" }
        set points [get_property $path_end points]
        set register [get_full_name [get_property [lindex $points 0] pin]]
        say [format "%-12s %-8s %-46s %8s %8s %8s" "$group $side" $budget $register \
            [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]] [ps [$path_end slack]]]
    }
}

# Clock tree: insertion delay and skew over registers and over RAM clock pins
set registers {}
set rams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin [get_pins "[$inst getName]/clk"]
        lappend rams [list [get_property $pin arrival_max_rise] [$inst getName]]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set pin [get_pins "[$inst getName]/CLK"]
        lappend registers [get_property $pin arrival_max_rise]
    }
}
if {[llength $rams] != 6} { error "[llength $rams] RAM clock pins, 6 expected" }
set registers [lsort -real $registers]
set ram_arrivals [lsort -real [lmap entry $rams { lindex $entry 0 }]]
set all [lsort -real [concat $registers $ram_arrivals]]
say "\nclock tree, $report_corner (ps)"
say [format "registers: %d pins, insertion %.1f to %.1f, skew %.1f" [llength $registers] \
    [lindex $registers 0] [lindex $registers end] [expr {[lindex $registers end] - [lindex $registers 0]}]]
say [format "RAMs: 6 pins, insertion %.1f to %.1f, skew %.1f" \
    [lindex $ram_arrivals 0] [lindex $ram_arrivals end] [expr {[lindex $ram_arrivals end] - [lindex $ram_arrivals 0]}]]
say [format "registers and RAMs: skew %.1f" [expr {[lindex $all end] - [lindex $all 0]}]]
foreach entry [lsort -index 1 $rams] { say [format "  %s %.1f" [lindex $entry 1] [lindex $entry 0]] }

# Agreement with the sign-off's own worst slack at this corner
set figure [expr {$report_corner eq "SS" ? "setup_slack_func_SS_ns" : "hold_slack_func_FF_ns"}]
set json [open $signoff_dir/report.json]
set text [read $json]
close $json
if {![regexp "\"$figure\": (-?\[0-9.e+-\]+)" $text -> expected]} { error "no $figure in the sign-off report" }
set difference [expr {abs($worst * 1e9 - $expected) * 1e3}]
close $report
if {$difference > 0.5} {
    error [format "report differs from the sign-off: worst %.1f ps against %.1f ps" [expr {$worst * 1e12}] [expr {$expected * 1e3}]]
}
puts [format "paths report: worst slack equals the sign-off's %s within %.2f ps" $figure $difference]
