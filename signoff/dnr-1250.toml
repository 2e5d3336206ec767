# Muntin-DNR, 1.25 GHz speed grade (core_clk at 800 ps): the same RTL,
# constraints and layout scripts as the default grade, built in a folder of
# its own (make GRADE=1250)
include = ["signoff/dnr.limits.toml", "signoff/dnr.common.toml"]
name = "dnr-1250"
design = "design.json"

[vars]
build = "build/g1250"

[files]
synth = "$build/synth/dnr.v"
def = "$build/final/dnr.def"
gds = "$build/final/dnr.gds"

[[mode]]
name = "func"
sdc = ["constraints/dnr_func.sdc"]
vars = { DNR_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/dnr_shift.sdc"]

# The grade's period
[[goal]]
figure = "period_ns"
max = 0.800

# The workload runs at the grade's period, so that power and the IR drop
# are those of 1.25 GHz
[power]
workload = "case=workload +period_ns=0.8"
