{
  "top": "fre_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "fre_tb",
    "files": ["tb/fre_tb.sv"],
    "inc": [],
    "data": ["tests/cases", "tests/mutants/tiled.hex"],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=boards,tiled_boards",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=apb,tiled,apb_release",
      "+test=resets,reset_access,turned,reset_ports,template_cut",
      "+test=framing,ends",
      "+test=degenerate",
      "+test=limits",
      "+test=mbist",
      "+test=scan",
      "+test=score_min,score_failed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fre_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/fre_func.sdc"]},
  "goal": {"figure": "bench_region_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
