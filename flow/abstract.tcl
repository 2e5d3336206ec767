# Abstract LEF of the final layout, for the parent's floorplan

source flow/load.tcl
write_abstract_lef -bloat_occupied_layers $stage_output/dnr.lef
