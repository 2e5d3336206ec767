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

set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:5-$west_top
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:$east_bottom-[expr {$die_height - 5}]
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:*
place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_north -corner_avoidance 5
