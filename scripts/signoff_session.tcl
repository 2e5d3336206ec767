# Timing session on the sign-off run's own parasitics and Liberty copies at
# one corner (REPORT_CORNER SS, TT or FF), with path procedures shared by the
# path reports

set report_corner $::env(REPORT_CORNER)
set signoff_dir $::env(SIGNOFF_DIR)
if {$signoff_dir ne "placement"} { set ::clock_tree_built 1 }
array set role {SS slow TT typical FF fast}
if {![info exists role($report_corner)]} { error "unknown corner $report_corner" }
set timing_corners $role($report_corner)

# A placed layout (SIGNOFF_DIR=placement) is timed as the layout flow times
# it, with the ideal clock and wires from its own global route
if {$signoff_dir eq "placement"} {
    source flow/load.tcl
    set block [ord::get_db_block]
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    # Liberty as the sign-off read it
    # The sign-off times the sequential cells from copies of its own, so each
    # stock file with a copy under the run's liberty folder is replaced by it.
    source flow/settings.tcl
    # STAGE_SDC reads another mode's constraints in place of mode func's
    if {[info exists ::env(STAGE_SDC)] && $::env(STAGE_SDC) ne ""} { set sdc $::env(STAGE_SDC) }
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

    # The sign-off's timer times a gate's inputs one at a time. A tool that
    # times them otherwise by default sets that in its hook signoff_timing
    # (tools/README.rst); the agreement check of the path report stops if
    # the two still read different worst slacks.
    if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} { source $::env(LAYOUT_HOOKS) }
    if {[llength [info procs ::hook_signoff_timing]]} { ::hook_signoff_timing }
}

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
    if {[string match */* $start] && $::signoff_dir eq "placement"} {
        set cell $previous
    } elseif {[string match */* $start]} {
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
        [unit_of $start start] [unit_of $end end] [ps [$path_end check_crpr]]]
}
