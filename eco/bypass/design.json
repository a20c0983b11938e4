{
  "top": "bkr_top",
  "files": [
    "build/eco/rtl/bkr_pkg.sv",
    "build/eco/rtl/bkr_tables_pkg.sv",
    "build/eco/rtl/bkr_sync.sv",
    "build/eco/rtl/bkr_reset_bypass.sv",
    "build/eco/rtl/bkr_clock_gate.sv",
    "build/eco/rtl/bkr_sram_256x64.sv",
    "build/eco/rtl/bkr_mbist.sv",
    "build/eco/rtl/bkr_bank.sv",
    "build/eco/rtl/bkr_scatter.sv",
    "build/eco/rtl/bkr_prefix.sv",
    "build/eco/rtl/bkr_layer.sv",
    "build/eco/rtl/bkr_parser.sv",
    "build/eco/rtl/bkr_evaluator.sv",
    "build/eco/rtl/bkr_sequencer.sv",
    "build/eco/rtl/bkr_delay.sv",
    "build/eco/rtl/bkr_compositor.sv",
    "build/eco/rtl/bkr_tap.sv",
    "build/eco/rtl/bkr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.84175, "target_ns": 0.84175},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bkr_tb",
    "files": ["tb/bkr_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=focus",
      "+test=stripes",
      "+test=checker",
      "+test=flat",
      "+test=stalls",
      "+test=config",
      "+test=framing",
      "+test=resets",
      "+test=bist",
      "+test=bist_hazards"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bkr_model.py",
  "macros": ["fakeram_256x64", "bkr_layer"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/bkr_top.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": ["The piecewise non-linear approximation of the sigmoid function and its implementation in FPGA"]}
}
