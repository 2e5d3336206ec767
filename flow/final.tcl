# Extraction, sign-off style reports and the final files

set ::clock_tree_built 1
set timing_corners {slow fast}
source flow/load.tcl
set_propagated_clock [all_clocks]
set reports $stage_output/reports
file mkdir $reports

# Parasitics
extract_wires $stage_output/dnr.spef

# Timing in function mode at both corners
set_case_analysis 0 [get_ports scan_en]
foreach corner $timing_corners {
    report_checks -corner $corner -path_delay max -group_path_count 20 -digits 1 \
        -fields {fanout cap slew} > $reports/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -digits 1 > $reports/hold_$corner.rpt
}
report_wns > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area

# Routing
check_antennas -report_file $reports/antenna.rpt
detailed_route -check_only -output_drc $reports/drc.rpt

source flow/save.tcl
write_sdc $stage_output/dnr.sdc
