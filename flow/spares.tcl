# Spare cells for metal-only fixes, in groups on a grid over the core

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Group and grid
# The kit has no two-input multiplexer, so AO22 stands in for it, with a
# spare inverter on its select. Each group has one cell of each tie value,
# because a metal fix may need either constant.
set spare_pitch 20.0
set spare_cells {
    nand NAND2x2_ASAP7_75t_R 2
    nor NOR2x2_ASAP7_75t_R 2
    inv INVx2_ASAP7_75t_R 2
    buf BUFx4_ASAP7_75t_R 2
    mux AO22x2_ASAP7_75t_R 2
    flop DFFHQNx1_ASAP7_75t_R 2
}
set tie_high TIEHIx1_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R
set high_kinds {nand}
set spare_clock_pin CLK

set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
# The grid is release 1.1's: 16 columns and 8 rows of groups, which a pitch
# of spare_pitch gives on the standard outline. The compact outline keeps the
# same groups on a tighter pitch, so that every build has the same spares.
set columns 16
set tile_rows 8
if {!$compact && ($columns != max(1, round($core_width / ($spare_pitch * $dbu)))
                  || $tile_rows != max(1, round($core_height / ($spare_pitch * $dbu))))} {
    error "the spare grid of $columns x $tile_rows no longer follows the pitch on the standard outline"
}
set tile_width [expr {$core_width / $columns}]
set tile_height [expr {$core_height / $tile_rows}]

# Occupied spans
# Every row gets the spans that placed cells (taps, RAMs with their halos),
# placement blockages and the power grid's via stacks take from it.
set blocked {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The lowest upright straps of the grid carry the via stacks down to the
# rails, and a cell under them would lose pin access, so their spans are kept
# clear.
set straps {}
set strap_level 1000
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} continue
            if {[$wire getDY] <= [$wire getDX]} continue
            set level [[$wire getTechLayer] getRoutingLevel]
            if {$level < $strap_level} {
                set strap_level $level
                set straps {}
            }
            if {$level == $strap_level} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}
if {![llength $straps]} { error "no upright supply straps found" }
lappend blocked {*}$straps

# Free spans of each row, in sites
# Areas are sorted into bands of row height first, which keeps the search
# short with thousands of taps.
set row_boxes [lmap row [$block getRows] { $row getBBox }]
set band_base [tcl::mathfunc::min {*}[lmap box $row_boxes { $box yMin }]]
set band_height [[lindex $row_boxes 0] getDY]
set bands [dict create]
foreach area $blocked {
    lassign $area x0 y0 x1 y1
    set first [expr {max(0, int(floor(double($y0 - $band_base) / $band_height)))}]
    set last [expr {int(ceil(double($y1 - $band_base) / $band_height)) - 1}]
    for {set band $first} {$band <= $last} {incr band} { dict lappend bands $band $area }
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set origin [$box xMin]
    set spans [list [list 0 [$row getSiteCount]]]
    set band [expr {([$box yMin] - $band_base) / $band_height}]
    set areas [expr {[dict exists $bands $band] ? [dict get $bands $band] : {}}]
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
        set first [expr {int(floor(double($x0 - $origin) / $site_width))}]
        set last [expr {int(ceil(double($x1 - $origin) / $site_width))}]
        set kept {}
        foreach span $spans {
            lassign $span start end
            if {$last <= $start || $first >= $end} {
                lappend kept $span
                continue
            }
            if {$first > $start} { lappend kept [list $start $first] }
            if {$last < $end} { lappend kept [list $last $end] }
        }
        set spans $kept
    }
    lappend rows [list $row [$box yMin] [$box yMax] $origin $site_width $spans]
}

# Places
# Each cell of a group takes the free place nearest the centre of its tile,
# searched only inside the tile. A tile that a RAM fills gets no group.
proc nearest_place {tile_box width} {
    global rows
    lassign $tile_box tx0 ty0 tx1 ty1
    set cx [expr {($tx0 + $tx1) / 2.0}]
    set cy [expr {($ty0 + $ty1) / 2.0}]
    set best ""
    set best_cost 1e30
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] row y0 y1 origin site_width spans
        if {$y0 < $ty0 || $y1 > $ty1} continue
        set sites [expr {int(ceil(double($width) / $site_width))}]
        set low [expr {int(ceil(double($tx0 - $origin) / $site_width))}]
        set high [expr {int(floor(double($tx1 - $origin) / $site_width))}]
        foreach span $spans {
            lassign $span start end
            set start [expr {max($start, $low)}]
            set end [expr {min($end, $high)}]
            if {$end - $start < $sites} continue
            set site [expr {round(($cx - $origin - $width / 2.0) / $site_width)}]
            set site [expr {min(max($site, $start), $end - $sites)}]
            set x [expr {$origin + $site * $site_width}]
            set cost [expr {abs($x + $width / 2.0 - $cx) + abs(($y0 + $y1) / 2.0 - $cy)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $index $site $sites]
            }
        }
    }
    return $best
}

proc take_place {place} {
    global rows
    lassign $place index site sites
    set entry [lindex $rows $index]
    set kept {}
    foreach span [lindex $entry 5] {
        lassign $span start end
        if {$site >= $end || $site + $sites <= $start} {
            lappend kept $span
            continue
        }
        if {$site > $start} { lappend kept [list $start $site] }
        if {$site + $sites < $end} { lappend kept [list [expr {$site + $sites}] $end] }
    }
    lset rows $index 5 $kept
}

proc place_spare {inst place} {
    global rows
    lassign $place index site
    lassign [lindex $rows $index] row y0 y1 origin site_width
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$origin + $site * $site_width}] $y0
    $inst setPlacementStatus FIRM
}

# Groups
# Spares are fixed and kept from repair. The flops are left free, because the
# tree builder stops on a register it may not touch, and their clock pins are
# on the clock port, so that they are timed registers like the others. They
# are plain flops, which the scan stitch leaves out of the chains.
set clock_net [[$block findBTerm core_clk] getNet]
set cell_order {}
foreach {kind master count} $spare_cells {
    for {set number 0} {$number < $count} {incr number} { lappend cell_order $kind $master $number }
}
proc make_group {group tile_box} {
    global rows db block tie_high tie_low cell_order high_kinds spare_clock_pin clock_net
    global groups spare_count spare_area

    # Room check before any cell is made
    set saved $rows
    set places {}
    foreach {kind master number} [concat high $tie_high 0 low $tie_low 0 $cell_order] {
        set place [nearest_place $tile_box [[$db findMaster $master] getWidth]]
        if {$place eq ""} break
        take_place $place
        lappend places $place
    }
    if {[llength $places] != [llength $cell_order] / 3 + 2} {
        set rows $saved
        puts "$group: no room in [join $tile_box { }]"
        return 0
    }

    set ties {}
    foreach {value master} [list high $tie_high low $tie_low] place [lrange $places 0 1] {
        set tie [odb::dbInst_create $block [$db findMaster $master] ${group}_tie_$value]
        set net [odb::dbNet_create $block ${group}_$value]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        place_spare $tie $place
        $tie setDoNotTouch 1
        dict set ties $value $net
        incr spare_area [expr {[[$tie getMaster] getWidth] * [[$tie getMaster] getHeight]}]
    }

    foreach {kind master number} $cell_order place [lrange $places 2 end] {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_${kind}_$number]
        set value [expr {$kind in $high_kinds ? "high" : "low"}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq $spare_clock_pin} {
                $iterm connect $clock_net
            } else {
                $iterm connect [dict get $ties $value]
            }
        }
        place_spare $inst $place
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
        incr spare_count
        incr spare_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    dict for {value net} $ties { $net setDoNotTouch 1 }
    incr groups
    return 1
}

set groups 0
set spare_count 0
set spare_area 0
set skipped {}
for {set row_index 0} {$row_index < $tile_rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set tile_box [list [expr {[$core xMin] + round($column * $tile_width)}] \
            [expr {[$core yMin] + round($row_index * $tile_height)}] \
            [expr {[$core xMin] + round(($column + 1) * $tile_width)}] \
            [expr {[$core yMin] + round(($row_index + 1) * $tile_height)}]]
        set group [format "spare_x%02dy%02d" $column $row_index]
        if {![make_group $group $tile_box]} { lappend skipped $group $tile_box }
    }
}

# Release 1.1's count
# Release 1.1 has 116 groups, which its RAMs leave room for on the standard
# outline. On the compact outline the RAMs fill more tiles, so a skipped tile
# takes its group from a box one tile larger on each side, in grid order,
# until the count is release 1.1's.
set spare_groups 116
foreach {group tile_box} $skipped {
    if {$groups >= $spare_groups} break
    lassign $tile_box x0 y0 x1 y1
    set grown [list [expr {max([$core xMin], $x0 - round($tile_width))}] \
        [expr {max([$core yMin], $y0 - round($tile_height))}] \
        [expr {min([$core xMax], $x1 + round($tile_width))}] \
        [expr {min([$core yMax], $y1 + round($tile_height))}]]
    make_group $group $grown
}
if {$groups != $spare_groups} { error "spares: $groups groups, release 1.1 has $spare_groups" }
global_connect

puts [format "spares: %d groups on a %d x %d grid of %.2f x %.2f um tiles, %d cells and %d tie cells, %.1f um2" \
    $groups $columns $tile_rows [expr {double($tile_width) / $dbu}] [expr {double($tile_height) / $dbu}] \
    $spare_count [expr {2 * $groups}] [expr {double($spare_area) / $dbu / $dbu}]]
