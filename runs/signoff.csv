name,figure,value
dnr,bench_latency_lines,15
dnr,bench_pixel_interval_cycles,16
dnr,cell_area_um2,17276.7
dnr,core_area_um2,53189.6
dnr,die_area_um2,54252.2
dnr,excepted_endpoints,0
dnr,exceptions,2
dnr,hold_slack_ns,0.007111
dnr,period_ns,0.889
dnr,power_mw,41.5656
dnr,setup_slack_ns,0.023531
dnr,synth_cells,104536
dnr,timed_endpoints,95616
dnr,wire_length_um,835224
