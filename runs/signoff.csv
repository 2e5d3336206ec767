name,figure,value
dnr,bench_latency_lines,15
dnr,bench_pixel_interval_cycles,16
dnr,cell_area_um2,17464.2
dnr,core_area_um2,53189.6
dnr,die_area_um2,54252.2
dnr,excepted_endpoints,0
dnr,exceptions,2
dnr,hold_slack_ns,0.007305
dnr,period_ns,0.889
dnr,power_mw,42.0342
dnr,setup_slack_ns,0.020421
dnr,synth_cells,104536
dnr,timed_endpoints,95616
dnr,wire_length_um,835947
dnr-1250,bench_latency_lines,15
dnr-1250,bench_pixel_interval_cycles,16
dnr-1250,cell_area_um2,17271
dnr-1250,core_area_um2,53189.6
dnr-1250,die_area_um2,54252.2
dnr-1250,excepted_endpoints,0
dnr-1250,exceptions,2
dnr-1250,hold_slack_ns,0.008522
dnr-1250,period_ns,0.8
dnr-1250,power_mw,44.5922
dnr-1250,setup_slack_ns,0.012028
dnr-1250,synth_cells,103806
dnr-1250,timed_endpoints,95616
dnr-1250,wire_length_um,825337
