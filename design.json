{
  "top": "erat",
  "files": [
    "rtl/erat_pkg.sv",
    "rtl/erat_sram_256x256.sv",
    "rtl/erat_sram_256x64.sv",
    "rtl/erat_clock_gate.sv",
    "rtl/erat_sync.sv",
    "rtl/erat_reset_sync.sv",
    "rtl/erat_way_compare.sv",
    "rtl/erat_entry_bank.sv",
    "rtl/erat_lookup_port.sv",
    "rtl/erat_replacement.sv",
    "rtl/erat_state_array.sv",
    "rtl/erat_fill.sv",
    "rtl/erat_miss_tracker.sv",
    "rtl/erat_sweep.sv",
    "rtl/erat_inval.sv",
    "rtl/erat_inval_cdc.sv",
    "rtl/erat_config.sv",
    "rtl/erat.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "fabric_clk", "period_ns": 1.667, "target_ns": 1.667}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "erat_tb",
    "files": ["tb/erat_ref_pkg.sv", "tb/erat_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=resets",
      "+test=parity",
      "+test=config",
      "+test=sweep",
      "+test=backpressure",
      "+test=sets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/erat_ref_pkg.sv",
  "macros": ["fakeram7_256x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/erat_func.sdc"]},
  "goal": {"figure": "bench_lookup_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
