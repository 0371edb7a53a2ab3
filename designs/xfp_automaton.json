{
  "top": "xfp_automaton",
  "files": [
    "rtl/xfp_pkg.sv",
    "rtl/xfp_automaton*.sv",
    "rtl/xfp_sram_256x64.sv",
    "rtl/xfp_sram_256x32.sv",
    "rtl/xfp_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "xfp_tb",
    "instance": "dut.u_automaton",
    "files": ["rtl/*.sv", "tb/xfp_tb.sv"],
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
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/xfp_automaton/config.mk", "sdc": ["constraints/xfp_automaton_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
