# Netlist of the final layout for the hand-off, without the taps, fill and
# decaps, which have no signal pin

source flow/settings.tcl
read_db $::env(STAGE_INPUT)

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {$name eq $tap_master || 1 in [lmap pattern $fill_cells { string match $pattern $name }]} {
            lappend physical $name
        }
    }
}
write_verilog -remove_cells $physical $::env(STAGE_OUTPUT)/dnr.v
puts "left out [llength $physical] masters: [lsort $physical]"
