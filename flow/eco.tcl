# Timing ECO on the routed design: setup and hold repair on extracted wires,
# with the touched nets routed again

set ::clock_tree_built 1
set timing_corners {slow fast}
source flow/load.tcl
set_propagated_clock [all_clocks]
set reports $stage_output/reports
file mkdir $reports

# Reports in function mode hold scan_en low for the report alone; repair
# runs with scan_en free, as the layout times it (see flow/load.tcl).
proc report_function_mode {title {sides {-min}}} {
    set_case_analysis 0 [get_ports scan_en]
    puts "$title, function mode:"
    report_wns
    report_tns
    foreach side $sides { report_worst_slack $side }
    unset_case_analysis [get_ports scan_en]
}

# Timing before
extract_wires $stage_output/before.spef
report_function_mode "before the ECO"

# Repair
# Fillers leave no room for new buffers, so they come out for the ECO and
# go back after it.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

# Timing after
extract_wires $stage_output/after.spef
report_function_mode "after the ECO"

# Threshold voltage recovery on the routed wires, in every build, judged
# in function mode. With scan_en free the timer reads some function paths
# better than with it held low, as mode func is signed off, so the recovery
# holds it low. The scan-enable tree is then on no timed path, and the
# recovery leaves its cells alone.
set_case_analysis 0 [get_ports scan_en]
source flow/vt_recovery.tcl
recover_vt $vt_recovery_margin
unset_case_analysis [get_ports scan_en]
report_function_mode "after the Vt recovery" {-max -min}

source flow/save.tcl
