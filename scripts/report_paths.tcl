# Worst paths, port paths and clock tree of the final layout, on the sign-off
# run's own parasitics and Liberty copies at one corner (REPORT_CORNER SS or
# FF), for the run records

set ::clock_tree_built 1
set report_corner $::env(REPORT_CORNER)
set signoff_dir $::env(SIGNOFF_DIR)
array set role {SS slow TT typical FF fast}
if {![info exists role($report_corner)]} { error "unknown corner $report_corner" }
set timing_corners $role($report_corner)

# Liberty as the sign-off read it
# The sign-off times the sequential cells from copies of its own, so each
# stock file with a copy under the run's liberty folder is replaced by it.
source flow/settings.tcl
foreach lib [set $role($report_corner)_libs] {
    set copy $signoff_dir/liberty[file rootname $lib]
    if {[file extension $lib] ne ".gz"} { set copy $signoff_dir/liberty$lib }
    read_liberty [expr {[file exists $copy] ? $copy : $lib}]
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set stage_output $::env(STAGE_OUTPUT)
file mkdir $stage_output

set spef $signoff_dir/parasitics/$report_corner.spef
if {![file exists $spef]} { error "no parasitics at $spef" }
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]

set report [open $stage_output/paths_$report_corner.txt w]
proc say {line} { global report; puts $report $line; puts $line }
# Path-end methods give seconds and point properties the SDC's picoseconds
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# Unit of a pin, from its instance name
proc unit_of {pin_name side} {
    if {![string match */* $pin_name]} { return port }
    set parts [split [lindex [split $pin_name /] 0] .]
    set top [lindex $parts 0]
    if {[string match u_ram* [lindex $parts 1]]} {
        return [expr {$side eq "start" ? "RAM read ($top)" : "RAM write ($top)"}]
    }
    switch -glob -- $top {
        u_core {
            switch -glob -- [lindex $parts 1] {
                gen_lane* { return "lane [string index [lindex $parts 1] end-1]" }
                u_rf { return "register file" }
                u_gain { return gain }
                default { return core }
            }
        }
        u_agg1 - u_agg2 - u_lb - u_in - u_out - u_cfg - u_rst { return $top }
        default { return $top }
    }
}

# One path: start, end, slack, depth, and cell, wire and clock skew split.
# The path's points begin at the launching pin (a register output or a
# port), so the launch clock latency is read at the register's clock pin.
proc describe {path_end side} {
    set points [get_property $path_end points]
    set slack [$path_end slack]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set end [get_full_name [get_property [lindex $points end] pin]]
    set previous [expr {[get_property [lindex $points 0] arrival] * 1e-12}]
    set cell 0.0
    set wire 0.0
    set depth 0
    set skew "--"
    if {[string match */* $start]} {
        set instance [lindex [split $start /] 0]
        set clock_pin [get_pins -quiet "$instance/CLK $instance/clk"]
        set latency [expr {[get_property $clock_pin arrival_${side}_rise] * 1e-12}]
        set cell [expr {$previous - $latency}]
        set capture [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time]}]
        set skew [ps [expr {$capture - $latency}]]
    }
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [expr {[get_property $point arrival] * 1e-12}]
        if {[get_property $pin direction] eq "output"} {
            set cell [expr {$cell + $arrival - $previous}]
            incr depth
        } else {
            set wire [expr {$wire + $arrival - $previous}]
        }
        set previous $arrival
    }
    return [list $start $end [ps $slack] $depth [ps $cell] [ps $wire] $skew \
        [unit_of $start start] [unit_of $end end]]
}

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
