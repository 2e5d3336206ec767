# Abstract LEF of the final layout, for the parent's floorplan

source flow/load.tcl
set written $stage_output/written.lef
write_abstract_lef -bloat_occupied_layers $written

# Open supply layers
# The writer blocks every occupied layer over the whole outline, the supply
# pins' layers too, and that would keep the parent's grid off the pins. The
# blockages of those layers are taken out, so the parent can strap and via
# down onto the M8 and M9 mesh between the block's own straps.
set file [open $written]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obstruction 0
set open_layer 0
set removed 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set open_layer 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set open_layer [expr {$layer in $supply_pin_layers}]
        incr removed $open_layer
    }
    if {!($in_obstruction && $open_layer)} { lappend kept $line }
}
if {$removed != [llength $supply_pin_layers]} {
    error "expected blockages on [join $supply_pin_layers {, }] in $written, removed $removed"
}
set file [open $stage_output/dnr.lef w]
puts -nonewline $file [join $kept \n]
close $file
