{
  "top": "cdeq_top128",
  "files": [
    "rtl/cdeq_pkg.sv",
    "rtl/cdeq_clock_gate.sv",
    "rtl/cdeq_sync.sv",
    "rtl/cdeq_reset_sync.sv",
    "rtl/cdeq_cmul.sv",
    "rtl/cdeq_adder_tree.sv",
    "rtl/cdeq_round.sv",
    "rtl/cdeq_coef_regs.sv",
    "rtl/cdeq_tile.sv",
    "rtl/cdeq_coef_ram_split.sv",
    "rtl/cdeq_window_spine.sv",
    "rtl/cdeq_out_spine.sv",
    "rtl/cdeq_coef_loader.sv",
    "rtl/cdeq_bist.sv",
    "rtl/cdeq_cmd_engine.sv",
    "rtl/cdeq_reg_port.sv",
    "rtl/cdeq_top128.sv"
  ],
  "inc": [],
  "defines": {"CDEQ_TOP": "cdeq_top128", "CDEQ_BANKS": "128", "CDEQ_REVISION": "2"},
  "clocks": [
    {"port": "clk", "period_ns": 0.6667, "target_ns": 0.6667},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cdeq_tb",
    "files": ["tb/cdeq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=traffic",
      "+test=virus",
      "+test=swaps",
      "+test=registers",
      "+test=bist",
      "+test=bist_fault +sram_stuck=109:200:0 +sram_rotate",
      "+test=bist_fault +sram_couple=74:10:131 +sram_rotate",
      "+test=clk_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=reset_sweep",
      "+test=swap_done"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdeq_model.py",
  "macros": ["fakeram7_128x64", "cdeq_tile"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/cdeq_top/func.sdc"]},
  "goal": {"figure": "bench_min_samples_per_cycle", "claimed": 8.0},
  "lineage": {"kind": "own", "documents": []}
}
