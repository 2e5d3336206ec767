# Checks on a placed stage: constraints, macros and supplies

source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# A bad case from tests/cases can edit the design before the checks
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

# Constraints
# The checks run in function mode, as the sign-off times it.
set_case_analysis 0 [get_ports scan_en]
with_output_to_variable setup_log { check_setup -verbose }
puts $setup_log
if {[string trim $setup_log] ne ""} {
    lappend failures "constraints: check_setup found unconstrained or unclocked pins"
}

# Macros
# A RAM must be fixed, upright (R0 or MY), inside the core, clear of the
# others and on the grid: its origin on the sites of the rows and its M4 pins
# on the M4 tracks.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4 [[ord::get_db_tech] findLayer M4]
set m4_pitch [$m4 getPitch]
set grid [$block findTrackGrid $m4]
set m4_offset [lindex [$grid getGridY] 0]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro: $name is turned ([$inst getOrient])"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro: $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
        lappend failures "macro: $name is off the site grid"
    }
    set pin_box [[lindex [[$master findMTerm {addr_in[0]}] getMPins] 0] getBBox]
    set pin_y [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($pin_y - $m4_offset) % $m4_pitch != 0} {
        lappend failures "macro: $name has its pins off the M4 tracks"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 6} {
    lappend failures "macro: [llength $macros] RAMs found, 6 planned"
}

# Placement of the cells
# Global placement keeps the compact outline's west pocket behind a
# blockage up to the timing-driven placement, with the taps and spares that
# the floorplan put there. The check judges the placement as legalization
# later sees it, without that blockage.
source flow/pocket.tcl
if {$pocket_empty && [pocket_blocked]} { unblock_pocket }
if {[catch { check_placement -verbose } message]} {
    lappend failures "placement: $message"
}

# Supplies
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
if {$open_pins} {
    lappend failures "supply: $open_pins supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} {
        lappend failures "supply: $net grid is not connected: $message"
    }
}

# Verdict
foreach failure $failures { puts "check failed: $failure" }
if {[llength $failures]} { error "[llength $failures] checks failed" }
puts "checks passed"
