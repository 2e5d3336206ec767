# Liberty view of the final layout at one corner, in function mode, on the
# extracted wires. Each corner is written in a session of its own, because
# with both loaded the fast view would take the slow clock-to-output.

set ::clock_tree_built 1
set ::timing_view 1
set timing_corners $::env(VIEW_CORNER)
source flow/load.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
write_timing_model -library_name dnr_$timing_corners -cell_name dnr $stage_output/dnr_$timing_corners.lib
