# Global and detailed routing on M2 to M7, then filler cells

set ::clock_tree_built 1
set timing_corners {slow fast}
source flow/load.tcl
set_propagated_clock [all_clocks]
set reports $stage_output/reports
file mkdir $reports

# Global route
global_route -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
puts "global route, before repair:"
report_wns
report_tns
report_worst_slack -min

# Repair on global routes
# Cells that repair adds or resizes are routed again at the end of the
# incremental session, without a second full route.
global_route -start_incremental
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "global route, after repair:"
report_wns
report_tns
report_worst_slack -min

# Detailed route
detailed_route -output_drc $reports/drc.rpt -verbose 1

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

source flow/save.tcl
