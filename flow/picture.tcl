# Pictures of a placed DEF: the units by colour, and the routing congestion
# map with its figures around each unit. A routed DEF (ROUTED=1) gets the
# units picture only.

source flow/settings.tcl
set folder $::env(PICTURES)
file mkdir $folder
set_thread_count $::env(THREADS)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_def $::env(DEF)
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]

# Global route of our own, for the heat map
if {!$routed} {
    source $tracks_script
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -allow_congestion
}

# Units
# Only registers keep the names of their units after synthesis, so each
# unit is drawn and measured by its registers.
set units {u_in u_cfg u_lb u_core?gen_lane* u_core?u_rf u_core?u_gain u_core?u_sched u_agg1 u_agg2 u_out}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The box that holds the middle 80% of a unit's registers in each axis
proc unit_box {pattern} {
    global block dbu
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match "${pattern}*" [$inst getName]]} continue
        if {![[$inst getMaster] isSequential]} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set count [llength $xs]
    if {$count == 0} { return {} }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set low [expr {int(0.1 * $count)}]
    set high [expr {int(0.9 * $count)}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high] $count]
}

proc draw {} {
    global folder units routed
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    set group 0
    foreach unit $units {
        select -type Inst -name "${unit}*" -highlight $group
        incr group
    }
    save_image -resolution $::env(RESOLUTION) $folder/placement.png
    if {$routed} return

    gui::clear_highlights -1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution 0.25 $folder/congestion.png
    gui::dump_heatmap Routing $folder/congestion.csv
}
gui::show draw false
if {$routed} { exit }

# Congestion around each unit: mean and worst use of the gcells in its box,
# and the share of gcells above 80%. Gcells over the RAMs are left out,
# because the map shows them as full.
set rams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend rams [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
proc over_ram {x y} {
    global rams
    foreach ram $rams {
        lassign $ram left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return 1 }
    }
    return 0
}
set cells {}
set csv [open $folder/congestion.csv]
gets $csv
while {[gets $csv line] >= 0} {
    lappend cells [split $line ,]
}
close $csv
set summary [open $folder/congestion_units.txt w]
puts $summary [format "%-18s %9s %27s %8s %8s %8s" unit registers "box (um)" mean worst over80]
foreach unit $units {
    set box [unit_box $unit]
    if {$box eq {}} continue
    lassign $box left bottom right top count
    set total 0.0
    set worst 0.0
    set over 0
    set inside 0
    foreach cell $cells {
        lassign $cell x0 y0 x1 y1 value
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
        if {[over_ram $x $y]} continue
        incr inside
        set total [expr {$total + $value}]
        if {$value > $worst} { set worst $value }
        if {$value > 80.0} { incr over }
    }
    if {$inside == 0} continue
    puts $summary [format "%-18s %9d %6.0f %6.0f %6.0f %6.0f %7.1f%% %7.1f%% %7.2f%%" $unit $count \
        $left $bottom $right $top [expr {$total / $inside}] $worst [expr {100.0 * $over / $inside}]]
}
close $summary
