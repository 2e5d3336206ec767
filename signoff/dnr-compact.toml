# Muntin-DNR, compact derivative: core_clk at 889 ps on the compact outline
# of 278.64 x 139.32 um. The same RTL, constraints and layout scripts as the
# speed grades, built in a folder of its own (make GRADE=compact)
include = ["signoff/dnr-compact.limits.toml", "signoff/dnr.common.toml"]
name = "dnr-compact"
design = "design.json"

[vars]
build = "build/compact"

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

# The derivative's period
[[goal]]
figure = "period_ns"
max = 0.889

# Release 1.1 recovery goal, derived in the specification's Size section
[[goal]]
figure = "synth_cells"
max = 104600
