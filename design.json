{
  "top": "dnr",
  "files": [
    "rtl/dnr_reset_sync.v",
    "rtl/dnr_clock_gate.v",
    "rtl/dnr_sram.v",
    "rtl/dnr.v"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dnr_tb",
    "files": ["sim/fakeram_256x128.v", "tb/dnr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+case=workload", "+case=wide", "+case=narrow", "+case=gaps", "+case=extremes",
                 "+case=early", "+case=short", "+case=flushframe", "+case=tables", "+case=reset"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dnr_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/dnr_func.sdc"]},
  "goal": {"figure": "bench_pixel_interval_cycles", "claimed": 16},
  "lineage": {"kind": "own", "documents": []}
}
