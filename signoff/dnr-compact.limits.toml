# Muntin-DNR: the specification's limits for the flat block dnr in its
# compact derivative, on a smaller outline at the same clock.

kind = "block"
kit = "asap7"

# About 50,000 cells were planned; the ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM is taken as 3 mW spread over its footprint.
[power]
macro_mw = { fakeram_256x128 = 3.0 }

# core_clk: 1.125 GHz in function, 200 MHz in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# West input and east output in function
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.356]

# North pins in function, and every port in scan shift
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency of the workload run on a 64-pixel stripe
[[goal]]
figure = "bench_pixel_interval_cycles"
max = 16

[[goal]]
figure = "bench_latency_lines"
min = 15
max = 15

# The compact derivative's outline: 278.64 x 139.32 um, 2:1 west to east,
# for about 70% starting utilization of the frozen netlist (the cells, RAMs
# and tap room that gave the 50% outline of 329.40 x 164.70 um)
[[goal]]
figure = "die_area_um2"
min = 38820
max = 38821
