# Clock tree from the north pin to the registers, clock gates and RAMs, then
# setup and hold repair on the propagated clock

set timing_corners {slow fast}
source flow/load.tcl
set block [ord::get_db_block]

# RAM clock pins
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers around them. Their pins leave the clock net for the
# build, and each RAM then gets a buffer of its own beside the nearest leaf
# buffer of the register tree, driven from the same net, so that it sees the
# clock at the level of the registers.
# A RAM behind a clock gate of its own leaves its pin on the gate, and the
# gate's clock pin moves in its place.
set ram_pins {}
set ram_taps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gated 0
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match {ICG*} [[[$driver getInst] getMaster] getName]]} {
        set pin [[$driver getInst] findITerm CLK]
        set gated 1
    }
    lappend ram_pins [list $pin [$pin getNet] $gated]
    $pin disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

# Root buffer at the pin
# The tree builder puts its root buffer among the sinks, which can leave
# tens of um of wire on the clock port. At the pin, the port's load is one
# buffer input, in the block and in its timing view.
set clock_port [$block findBTerm core_clk]
place_at_pin [[lindex [[$clock_port getNet] getITerms] 0] getInst] $clock_port

# The nearest net of the tree that drives registers and comes from the RAM's
# own clock net through buffers alone, so never from behind a clock gate
proc from_source {net source} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $source} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set cell [[$driver getInst] getMaster]
        if {![string match {BUF*} [$cell getName]]} { return 0 }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "" || $input eq "NULL"} { return 0 }
        set net $input
    }
    return 0
}

proc nearest_leaves {pin source count} {
    global block
    lassign [$pin getAvgXY] found x y
    set leaves {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![string match {BUF*} [[[$driver getInst] getMaster] getName]]} continue
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { incr sinks }
        }
        if {$sinks == 0} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        lappend leaves [list $net [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    }
    set found {}
    foreach entry [lsort -integer -index 1 $leaves] {
        if {[llength $found] == $count} break
        if {[from_source [lindex $entry 0] $source]} { lappend found [lindex $entry 0] }
    }
    return $found
}

proc nearest_leaf {pin source} {
    return [lindex [nearest_leaves $pin $source 1] 0]
}

foreach entry $ram_pins {
    lassign $entry pin source gated
    set leaf [nearest_leaf $pin $source]
    if {$leaf eq ""} { error "no clock leaf found for [[$pin getInst] getName]" }
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set parent ""
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
    }
    set name [[$pin getInst] getName]

    # A RAM's own clock gate stands in for the leaf buffer. The RTL's gate is
    # the smallest, which gave the macro pin a 390 ps slew and a clock 200 ps
    # late, so it takes the drive of a clock buffer. Its tap is chosen once
    # the tree is timed, below.
    if {$gated} {
        [$pin getInst] swapMaster [[ord::get_db] findMaster $ram_clock_gate]
        $pin connect $parent
        set grandparent ""
        set parent_driver [$parent getFirstOutput]
        if {$parent_driver ne "NULL" && [string match {BUF*} [[[$parent_driver getInst] getMaster] getName]]} {
            foreach iterm [[$parent_driver getInst] getITerms] {
                if {[$iterm isInputSignal]} { set grandparent [$iterm getNet] }
            }
        }
        lappend ram_taps [list $pin [list $leaf $parent $grandparent] $source]
        puts "$name clocks its RAM from [$parent getName] beside [$leaf_buffer getName]"
        continue
    }

    regsub -all {[^A-Za-z0-9_]} $name _ suffix
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_ram_$suffix"]
    set net [odb::dbNet_create $block "clknet_ram_$suffix"]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $parent }
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    $pin connect $net
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "$name clocked by [$buffer getName] beside [$leaf_buffer getName]"
}
global_connect
detailed_placement

source flow/scan_order.tcl

# Constraints again, now that the tree is built, so that the port budgets
# count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# RAM clock taps
# A gate on the parent of the nearest leaf put one RAM 43 ps before the
# mean register arrival and another 36 ps after it, which broke the 60 ps
# skew target. Each gate now tries the leaf net, its parent and the
# parent's parent, and keeps the tap whose slow-corner arrival at the
# macro's clock pin lies nearest the registers' mean.
set arrival_sum 0.0
set arrival_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    set arrival_sum [expr {$arrival_sum + $arrival}]
    incr arrival_count
}
set register_mean [expr {$arrival_sum / $arrival_count}]
puts [format "register clock arrival, mean %.1f ps over %d pins" $register_mean $arrival_count]
foreach entry $ram_taps {
    lassign $entry pin taps source
    set gate [$pin getInst]
    set ram_pin ""
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach load [[$iterm getNet] getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} { set ram_pin "[[$load getInst] getName]/clk" }
            }
        }
    }
    set best ""
    set best_offset 1e30
    foreach tap $taps {
        if {$tap eq ""} continue
        $pin disconnect
        $pin connect $tap
        estimate_parasitics -placement
        set offset [expr {[get_property [get_pins $ram_pin] arrival_max_rise] - $register_mean}]
        puts [format "%s on %s: %+.1f ps from the mean" $ram_pin [$tap getName] $offset]
        if {abs($offset) < abs($best_offset)} {
            set best $tap
            set best_offset $offset
        }
    }

    # On the compact outline the nearest leaf of u_agg2.u_ram0 hung from a
    # level-2 net, and all three taps put the RAM 66 ps or more before the
    # mean. A gate left that far out tries the leaf nets of the next nearest
    # leaf buffers as well.
    if {abs($best_offset) > $ram_tap_window} {
        foreach tap [lrange [nearest_leaves $pin $source [expr {$ram_tap_leaves + 1}]] 1 end] {
            $pin disconnect
            $pin connect $tap
            estimate_parasitics -placement
            set offset [expr {[get_property [get_pins $ram_pin] arrival_max_rise] - $register_mean}]
            puts [format "%s on %s: %+.1f ps from the mean" $ram_pin [$tap getName] $offset]
            if {abs($offset) < abs($best_offset)} {
                set best $tap
                set best_offset $offset
            }
        }
    }
    $pin disconnect
    $pin connect $best
    puts [format "%s keeps %s (%+.1f ps)" $ram_pin [$best getName] $best_offset]
}
estimate_parasitics -placement

# Repair
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

# Reports in function mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set reports $stage_output/reports
file mkdir $reports
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt
foreach corner $timing_corners {
    report_checks -corner $corner -path_delay max -group_path_count 20 -digits 1 > $reports/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -digits 1 > $reports/hold_$corner.rpt
}
report_wns > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_design_area

source flow/save.tcl
