# First global placement, by wire length, which gives the scan stitch its places

source flow/load.tcl

# Buffers from synthesis were chosen without places; repair rebuilds them.
remove_buffers

source flow/spares.tcl

global_placement -density $place_density
report_design_area

source flow/save.tcl
