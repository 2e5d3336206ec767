--timescale 1ns/1ps
-Irtl
rtl/dnr_core.v
rtl/dnr_schedule.v
rtl/dnr_lane.v
rtl/dnr_coef_rf.v
rtl/dnr_gain.v
rtl/dnr_noise_level.v
rtl/dnr_clock_gate.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/dnr_core_tb.sv
