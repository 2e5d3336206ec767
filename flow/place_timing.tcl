# Timing-driven placement and repair on the stitched design, ideal clock

source flow/load.tcl

# Input ports
# Each input pin drives one buffer beside it, so that the wire into the
# block is timed inside the block and its timing view, and a driver at the
# top sees a single pin and not the whole input net.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R -max_utilization $max_utilization

# Placement from the stitched places
global_placement -skip_initial_place -timing_driven -density $timing_density
source flow/pocket.tcl
if {$pocket_empty} { unblock_pocket }

# Input buffers back at their pins, where placement pulled them toward
# their loads
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    place_at_pin $buffer $bterm
}
detailed_placement
estimate_parasitics -placement

# Electrical repair, scan enable tree included
repair_design -max_utilization $max_utilization
detailed_placement

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

# Reports in function mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set reports $stage_output/reports
file mkdir $reports
report_design_area
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.rpt
report_wns > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Congestion, and timing on the global routes
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 30 -fields {fanout cap} -digits 1 > $reports/setup_global_route.rpt
puts "global route:"
report_wns
report_tns
report_wns >> $reports/summary.rpt
report_tns >> $reports/summary.rpt
run_hook placed_reports $reports

source flow/save.tcl
