name,figure,value
dnr,bench_latency_lines,15
dnr,bench_pixel_interval_cycles,16
dnr,cell_area_um2,20421.1
dnr,core_area_um2,53189.6
dnr,die_area_um2,54252.2
dnr,excepted_endpoints,0
dnr,exceptions,2
dnr,hold_slack_ns,0.006796
dnr,period_ns,0.889
dnr,power_mw,70.4868
dnr,setup_slack_ns,0.030576
dnr,synth_cells,123145
dnr,timed_endpoints,97092
dnr,wire_length_um,911475
