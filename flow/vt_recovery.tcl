# SLVT cells back to LVT where the routed timing leaves room
# Each SLVT logic cell, from the most slack down, takes its LVT twin, which
# has the same footprint and pins, so the wires stay as routed. The swap is
# kept only if the worst setup path through the cell still meets the margin
# at every corner. A path's last swapped cell was timed with the earlier
# ones in place, so every path ends above the margin. Registers, clock tree
# cells and spare cells keep their flavor.
proc recover_vt {margin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} continue
        if {[$master isSequential] || [$inst isDoNotTouch]} continue
        set clocked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
        }
        if {$clocked} continue
        set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
        if {$twin eq ""} continue
        set slack [instance_slack $inst]
        if {$slack < $margin} continue
        lappend candidates [list [$inst getName] $twin $slack [$master getName]]
    }
    set kept 0
    foreach entry [lsort -real -decreasing -index 2 $candidates] {
        lassign $entry name twin slack original
        replace_cell [get_cells $name] $twin
        if {[instance_slack [$block findInst $name]] < $margin} {
            replace_cell [get_cells $name] [get_lib_cells */$original]
        } else {
            incr kept
        }
    }
    puts "Vt recovery: $kept of [llength $candidates] SLVT cells with $margin ps or more now LVT"
}

# Worst setup slack over the signal pins of a cell, in ps
proc instance_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}
