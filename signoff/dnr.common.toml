# Sign-off entries that all three builds share. Each build's configuration
# includes this file beside the specification's limits, and adds its build
# folder, its period and its own goals.

# The platform's model ORs writes into the old word; ours overwrites.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside reset pin, taken through the two-flop synchronizer u_rst"

# Release 1.1 recovery goals, derived in the specification's Size section;
# the power goal is at each grade's own clock
[[goal]]
figure = "cell_area_um2"
max = 18380

[[goal]]
figure = "power_mw"
max = 58.0
