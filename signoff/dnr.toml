# Muntin-DNR, 1.125 GHz speed grade (core_clk at 889 ps), the default
include = ["signoff/dnr.limits.toml", "signoff/dnr.common.toml"]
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
vars = { DNR_PERIOD_PS = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/dnr_shift.sdc"]

# The grade's period
[[goal]]
figure = "period_ns"
max = 0.889

# Release 1.1 recovery goal, derived in the specification's Size section
[[goal]]
figure = "synth_cells"
max = 104600
