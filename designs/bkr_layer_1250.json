{
  "top": "bkr_layer",
  "files": [
    "rtl/bkr_pkg.sv",
    "rtl/bkr_sync.sv",
    "rtl/bkr_reset_bypass.sv",
    "rtl/bkr_clock_gate.sv",
    "rtl/bkr_sram_256x64.sv",
    "rtl/bkr_mbist.sv",
    "rtl/bkr_bank.sv",
    "rtl/bkr_scatter.sv",
    "rtl/bkr_prefix.sv",
    "rtl/bkr_layer.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8, "target_ns": 0.8}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "bkr_tb",
    "files": [
      "rtl/bkr_tables_pkg.sv",
      "rtl/bkr_parser.sv",
      "rtl/bkr_evaluator.sv",
      "rtl/bkr_sequencer.sv",
      "rtl/bkr_delay.sv",
      "rtl/bkr_compositor.sv",
      "rtl/bkr_tap.sv",
      "rtl/bkr_top.sv",
      "tb/bkr_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_layer0",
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
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/bkr_layer_1250.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
