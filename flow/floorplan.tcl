# Floorplan: outline, rows, SRAMs, taps and pins

source flow/load.tcl

# Outline
# Without a frozen die_size the core is sized for the utilization target from
# the netlist's cells and RAMs, with room for one tap every tap_distance in
# each row. Heights are kept to whole pairs of rows.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
}
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $die_size] == 2} {
    lassign $die_size die_width die_height
} else {
    set tap_allowance 0.0
    for {set pass 0} {$pass < 3} {incr pass} {
        set core_area [expr {($cell_area + $sram_area + $tap_allowance) / $utilization}]
        set core_height [expr {sqrt($core_area / $aspect_ratio)}]
        set rows [expr {$core_height / $row_height}]
        set tap_allowance [expr {$rows * (2 + $aspect_ratio * $core_height / $tap_distance) * $tap_area}]
    }
    set pair [expr {2 * $row_height}]
    set die_height [expr {ceil(($core_height + 2 * $core_margin) / $pair) * $pair}]
    set die_width [expr {$aspect_ratio * $die_height}]
}
puts [format "outline %.3f x %.3f um for %.0f um2 of cells and %.0f um2 of RAMs" \
    $die_width $die_height $cell_area $sram_area]

# Rows and tracks
set core_box [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAMs
# Each RAM stands unturned, because its signal pins lie on M4 along one 84 um
# edge (west when unmirrored). MY puts them on the east edge. Instances are
# found by name, so the same script serves any netlist of the RTL.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]

# Each RAM is found by its unit, and its origin is rounded to the sites of the
# rows in x, so that rows end cleanly at its halo, and to the M4 pitch in y,
# which puts its M4 pins on tracks. Rounding goes toward the core's inside.
proc place_sram {unit ram x y orient} {
    global core_left site_width m4_pitch
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${unit}?${ram}?u_macro" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} { error "expected one SRAM for $unit $ram, found [llength $found]: $found" }
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set y [expr {round($y / $m4_pitch) * $m4_pitch}]
    place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orient
}
set south_row [expr {ceil($core_bottom / $m4_pitch) * $m4_pitch}]
set north_row [expr {floor(($core_top - $sram_height) / $m4_pitch) * $m4_pitch}]
set east_column [expr {$core_left + floor(($core_right - $sram_width - $core_left) / $site_width) * $site_width}]

# Line buffer at the west end, pins east into the input logic
set x $core_left
place_sram u_lb u_ram0 $x $north_row MY
set x [expr {$x + $sram_width + $line_buffer_channel}]
place_sram u_lb u_ram1 $x $south_row MY

# Pass-2 sums in the south-east corner, the pair facing its pins across the
# channel of its window
set x $east_column
place_sram u_agg2 u_ram1 $x $south_row R0
set x [expr {$x - $pass2_channel - $sram_width}]
place_sram u_agg2 u_ram0 $x $south_row MY

# Pass-1 sums toward the north-east, west of the pass-2 pair, because the
# north and south RAMs overlap in height
set x [expr {$x - $sum_pair_gap - $sram_width}]
place_sram u_agg1 u_ram1 $x $north_row R0
set x [expr {$x - $sum_channel - $sram_width}]
place_sram u_agg1 u_ram0 $x $north_row MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Taps
# Rows stop a halo short of every SRAM, which keeps cells clear of their pins.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Power grid
source flow/pdn.tcl

# Pins
source flow/pins.tcl

# Checks
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }
report_design_area

source flow/save.tcl
