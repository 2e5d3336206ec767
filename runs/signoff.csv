name,figure,value
dnr,bench_latency_lines,15
dnr,bench_pixel_interval_cycles,16
dnr,cell_area_um2,17208.6
dnr,core_area_um2,53189.6
dnr,die_area_um2,54252.2
dnr,excepted_endpoints,0
dnr,exceptions,1
dnr,hold_slack_ns,0.008907
dnr,period_ns,0.889
dnr,power_mw,42.1876
dnr,setup_slack_ns,0.011637
dnr,synth_cells,104536
dnr,timed_endpoints,119250
dnr,wire_length_um,837492
dnr-1250,bench_latency_lines,15
dnr-1250,bench_pixel_interval_cycles,16
dnr-1250,cell_area_um2,17271
dnr-1250,core_area_um2,53189.6
dnr-1250,die_area_um2,54252.2
dnr-1250,excepted_endpoints,0
dnr-1250,exceptions,1
dnr-1250,hold_slack_ns,0.008522
dnr-1250,period_ns,0.8
dnr-1250,power_mw,44.6505
dnr-1250,setup_slack_ns,0.012028
dnr-1250,synth_cells,103806
dnr-1250,timed_endpoints,119250
dnr-1250,wire_length_um,825337
dnr-compact,bench_latency_lines,15
dnr-compact,bench_pixel_interval_cycles,16
dnr-compact,cell_area_um2,17259.3
dnr-compact,core_area_um2,37922
dnr-compact,die_area_um2,38820.1
dnr-compact,excepted_endpoints,0
dnr-compact,exceptions,1
dnr-compact,hold_slack_ns,0.008914
dnr-compact,period_ns,0.889
dnr-compact,power_mw,41.4141
dnr-compact,setup_slack_ns,0.013903
dnr-compact,synth_cells,104536
dnr-compact,timed_endpoints,119250
dnr-compact,wire_length_um,785199
