# First global placement, by wire length, which gives the scan stitch its places

source flow/load.tcl

# Buffers from synthesis were chosen without places; repair rebuilds them.
remove_buffers

source flow/spares.tcl

source flow/pocket.tcl
if {$pocket_empty} { block_pocket }
global_placement -density $place_density
report_design_area

source flow/save.tcl
