{
  "top": "xfp",
  "files": ["rtl/xfp_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false},
    {"port": "por_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "xfp_tb",
    "files": ["tb/xfp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=pacing",
      "+test=filters",
      "+test=keys",
      "+test=power",
      "+test=test_mode",
      "+test=resets",
      "+test=malformed",
      "+test=backpressure",
      "+test=random",
      "+test=corner_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xfp_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram7_256x32", "xfp_automaton"],
  "platform": "asap7",
  "flow": {"config": "flow/xfp/config.mk", "sdc": ["constraints/xfp_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
