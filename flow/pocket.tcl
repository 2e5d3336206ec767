# The west pocket: the corner of the core south of the north line-buffer RAM
# and west of the south one, closed by the two RAMs and the die's edges. On
# the compact outline the transform core has no room to spare east of the
# line buffer, and global placement put part of a lane in the pocket, whose
# paths then crossed the south RAM (run record compact-01). Fenced for the
# configuration tables instead, the pocket's mouth overflowed. So global
# placement keeps the pocket empty: a placement blockage covers it while the
# cells spread, and is taken away once global placement is done, so that
# legalization, repair and the tree may use it.

proc pocket_box {} {
    global macro_halo_x macro_halo_y
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[string match "u_lb?u_ram0?u_macro" [$inst getName]]} { set north [$inst getBBox] }
        if {[string match "u_lb?u_ram1?u_macro" [$inst getName]]} { set south [$inst getBBox] }
    }
    if {![info exists north] || ![info exists south]} { error "pocket: line-buffer RAMs not found" }
    set core [$block getCoreArea]
    set dbu [$block getDefUnits]
    set x1 [expr {[$south xMin] - round($macro_halo_x * $dbu)}]
    set y1 [expr {[$north yMin] - round($macro_halo_y * $dbu)}]
    if {[$north xMin] != [$core xMin] || $x1 <= [$core xMin] || $y1 <= [$core yMin]} {
        error "pocket: the line-buffer RAMs leave no west pocket"
    }
    return [list [$core xMin] [$core yMin] $x1 $y1]
}

proc block_pocket {} {
    set box [pocket_box]
    odb::dbBlockage_create [ord::get_db_block] {*}$box
    puts "pocket: [join $box { }] (dbu) kept empty during global placement"
}

proc pocket_blocked {} {
    set box [pocket_box]
    foreach blockage [[ord::get_db_block] getBlockages] {
        set b [$blockage getBBox]
        if {[list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] eq $box} { return 1 }
    }
    return 0
}

proc unblock_pocket {} {
    set box [pocket_box]
    set removed 0
    foreach blockage [[ord::get_db_block] getBlockages] {
        set b [$blockage getBBox]
        if {[list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] eq $box} {
            odb::dbBlockage_destroy $blockage
            incr removed
        }
    }
    if {$removed != 1} { error "pocket: expected one blockage over the pocket, found $removed" }
    puts "pocket: blockage taken away"
}
