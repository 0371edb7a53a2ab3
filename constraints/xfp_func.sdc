# ----------------------------------------------------------------------------
# xfp_func.sdc: top level with both domains on
# ----------------------------------------------------------------------------
set clk_period      1250
set reg_clk_period  10000
set ingress_budget  500
set verdict_budget  450
set register_budget 5000

# Test mode off, so the resets pass their synchronizers
set_case_analysis 0 [get_ports test_mode]
# Scan flip-flops take their functional data and clock gates their enables
set_case_analysis 0 [get_ports scan_en]

# ORFS reads a copy of this file from its results folder, and the shared
# file is then found beside the original SDC_FILE.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir xfp.sdc]] && [info exists ::env(SDC_FILE)]} {
  set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}
source [file join $constraints_dir xfp.sdc]
