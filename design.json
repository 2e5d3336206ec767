{
  "top": "dnr",
  "files": [
    "rtl/dnr_reset_sync.v",
    "rtl/dnr_clock_gate.v",
    "rtl/dnr_sram.v",
    "rtl/dnr_divider.v",
    "rtl/dnr_input.v",
    "rtl/dnr_config.v",
    "rtl/dnr_line_buffer.v",
    "rtl/dnr_lane.v",
    "rtl/dnr_coef_rf.v",
    "rtl/dnr_schedule.v",
    "rtl/dnr_noise_level.v",
    "rtl/dnr_gain.v",
    "rtl/dnr_core.v",
    "rtl/dnr_aggregate.v",
    "rtl/dnr_output.v",
    "rtl/dnr.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dnr_tb",
    "files": [
      "sim/fakeram_256x128.v",
      "tb/dnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=wide",
      "+case=gaps",
      "+case=extremes",
      "+case=early,tables",
      "+case=short",
      "+case=flushframe",
      "+case=reset",
      "+case=narrow",
      "+case=quiet",
      "+case=lastword",
      "+case=abort"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dnr_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dnr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_interval_cycles",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
