# Power grid: rails on M1 and M2, straps on M5 to M9, block pins on M8 and M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M6 and M8 both run horizontally, so M7 straps carry the current between
# them.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set [string tolower $layer]_strap]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset]
}

# Straps at the row ends
# Rows stop at each RAM's halo, and the regular M5 pitch can leave up to
# 5.4 um of rail past its last via, fed from one side only. The level-1
# clock buffer stood on such a rail end beside u_agg1.u_ram0 in releases
# 1.1 and 1.2 and set the worst IR drop there. So a row end beside a RAM
# that lies more than row_end_feed from the nearest strap of either net gets
# a strap pair of its own just inside the row.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set m5_width [dict get $m5_strap width]
set m5_spacing [dict get $m5_strap spacing]
set m5_pitch [dict get $m5_strap pitch]
set m5_step [expr {$m5_width + $m5_spacing}]
set m5_first [expr {$core_left + [dict get $m5_strap offset]}]
set strap_centers {}
for {set x $m5_first} {$x < $core_right} {set x [expr {$x + $m5_pitch}]} {
    lappend strap_centers $x [expr {$x + $m5_step}]
}
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_ends [list [expr {double([$box xMin]) / $dbu}] 1] [list [expr {double([$box xMax]) / $dbu}] -1]
}
foreach end [lsort -unique $row_ends] {
    lassign $end x inward
    if {abs($x - $core_left) < 0.01 || abs($x - $core_right) < 0.01} continue
    set feed 0.0
    foreach first [list $m5_first [expr {$m5_first + $m5_step}]] {
        if {$inward > 0} {
            set index [expr {ceil(($x + $m5_width - $first) / $m5_pitch)}]
        } else {
            set index [expr {floor(($x - $m5_width - $first) / $m5_pitch)}]
        }
        set feed [expr {max($feed, abs($first + $index * $m5_pitch - $x))}]
    }
    if {$feed <= $row_end_feed} continue

    # The pair's VSS strap, moved inward until the pair clears the others
    set center [expr {$inward > 0 ? $x + $row_end_inset : $x - $row_end_inset - $m5_step}]
    set crowded 1
    while {$crowded} {
        set crowded 0
        foreach other $strap_centers {
            if {$other > $center - $m5_step + 0.001 && $other < $center + 2 * $m5_step - 0.001} {
                set center [expr {$center + $inward * $m5_step}]
                set crowded 1
                break
            }
        }
    }
    lappend strap_centers $center [expr {$center + $m5_step}]
    puts [format "row end %.3f, %.3f um from a strap: pair from %.3f" $x $feed $center]
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
        -offset [expr {$center - $core_left}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7, and between M8 and M9, stand
# closer than the rule deck allows, so their cut pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM grid
# The RAM supply pins are M4 bars across the whole macro, reached from the
# M5 straps of the core grid that pass over it.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -orient {R0 MY MX R180} -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
