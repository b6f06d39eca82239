{
  "top": "cdeq_tile",
  "files": [
    "rtl/cdeq_pkg.sv",
    "rtl/cdeq_clock_gate.sv",
    "rtl/cdeq_cmul.sv",
    "rtl/cdeq_adder_tree.sv",
    "rtl/cdeq_round.sv",
    "rtl/cdeq_coef_regs.sv",
    "rtl/cdeq_tile.sv"
  ],
  "inc": [],
  "defines": {"CDEQ_REVISION": "1"},
  "clocks": [
    {"port": "clk", "period_ns": 0.625, "target_ns": 0.625}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cdeq_tb",
    "instance": "dut.u_tile0",
    "files": [
      "rtl/cdeq_sync.sv",
      "rtl/cdeq_reset_sync.sv",
      "rtl/cdeq_coef_ram.sv",
      "rtl/cdeq_window_spine.sv",
      "rtl/cdeq_out_spine.sv",
      "rtl/cdeq_coef_loader.sv",
      "rtl/cdeq_bist.sv",
      "rtl/cdeq_cmd_engine.sv",
      "rtl/cdeq_reg_port.sv",
      "rtl/cdeq_top.sv",
      "tb/fakeram7_64x256.v",
      "tb/cdeq_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=traffic",
      "+test=virus",
      "+test=swaps",
      "+test=registers",
      "+test=bist",
      "+test=bist_fault +sram_stuck=45:200:0",
      "+test=bist_fault +sram_couple=10:50:131",
      "+test=clk_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=reset_sweep",
      "+test=swap_done"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdeq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/cdeq_tile/func.sdc"]},
  "goal": {"figure": "bench_min_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
