# Pins by edge
# Inputs take the west edge below the line-buffer RAM that stands against
# it, and outputs the east edge above the pass-2 RAM in that corner.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set west_top [expr {$die_height - 5}]
set east_bottom 5
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} { set west_top [expr {double([$box yMin]) / $dbu - $macro_halo_y}] }
    if {[$box xMax] >= [$core xMax] - $dbu} { set east_bottom [expr {double([$box yMax]) / $dbu + $macro_halo_y}] }
}

if {$pin_places eq ""} {
    set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:5-$west_top
    set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:$east_bottom-[expr {$die_height - 5}]
    set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:*
    place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_north -corner_avoidance 5
    return
}

# Pins from the table
set file [open $pin_places]
set placed 0
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
}
close $file
set signal_pins [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^(VDD|VSS)$}]]
if {$placed != $signal_pins} { error "pin table places $placed pins, the design has $signal_pins" }
