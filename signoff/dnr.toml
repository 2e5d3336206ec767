include = "signoff/dnr.limits.toml"
design = "design.json"

# The build folder, as make's BUILD: signoff run ... -D build=build/other
[vars]
build = "build"

[files]
synth = "$build/synth/dnr.v"
def = "$build/final/dnr.def"
gds = "$build/final/dnr.gds"

[[mode]]
name = "func"
sdc = ["constraints/dnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dnr_shift.sdc"]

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

# Release 1.1 recovery goals, derived in the specification's Size section
[[goal]]
figure = "synth_cells"
max = 104600

[[goal]]
figure = "cell_area_um2"
max = 18380

[[goal]]
figure = "power_mw"
max = 58.0
