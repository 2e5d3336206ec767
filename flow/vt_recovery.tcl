# SLVT cells back to LVT where the routed timing leaves room
# Each SLVT logic cell, from the most slack down, takes its LVT twin, which
# has the same footprint and pins, so the wires stay as routed. The swap is
# kept only if the worst setup path through the cell still meets the margin
# at every corner. A path's last swapped cell was timed with the earlier
# ones in place, so every path ends above the margin. Registers, clock tree
# cells, spare cells and cells on no timed path keep their flavor; with
# scan_en held low, as the caller holds it, the scan-enable tree is such a
# path.
proc recover_vt {margin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set candidates {}
    set untimed 0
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
        if {$slack eq ""} { incr untimed; continue }
        if {$slack < $margin} continue
        lappend candidates [list [$inst getName] $twin $slack [$master getName]]
    }
    set kept 0
    foreach entry [lsort -real -decreasing -index 2 $candidates] {
        lassign $entry name twin slack original
        replace_cell [get_cells $name] $twin
        set after [instance_slack [$block findInst $name]]
        if {$after eq "" || $after < $margin} {
            replace_cell [get_cells $name] [get_lib_cells */$original]
        } else {
            incr kept
        }
    }
    puts "Vt recovery: $kept of [llength $candidates] SLVT cells with $margin ps or more now LVT"
    puts "Vt recovery: $untimed SLVT cells left alone, with no timed path through them"
}

# Worst setup slack over the signal pins of a cell, in ps, or an empty
# string when no pin has a finite slack: such a cell is on no timed path, so
# a swap could not be judged and is not made.
proc instance_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
        if {![string is double -strict $slack] || abs($slack) >= 1e29} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
