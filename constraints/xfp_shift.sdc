# ----------------------------------------------------------------------------
# xfp_shift.sdc: top level in scan shift
# ----------------------------------------------------------------------------
# Every port gets a quarter of the 10 ns shift period.
set clk_period      10000
set reg_clk_period  10000
set ingress_budget  [expr {0.25 * $clk_period}]
set verdict_budget  [expr {0.25 * $clk_period}]
set register_budget [expr {0.25 * $reg_clk_period}]

# Test mode on: the reset synchronizers are bypassed, the clamps are open
# and the partition clock runs
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that its budget and its buffer tree to every scan
# flip-flop and clock gate are timed at the shift period. The functional
# paths are then timed at that period too.

# The tester holds the resets inactive while it shifts. With the reset
# synchronizers bypassed, a free core reset would reach s_axis_tready
# through logic alone and be timed against the output budget.
set_case_analysis 1 [get_ports {rst_n reg_rst_n por_n}]

set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir xfp.sdc]] && [info exists ::env(SDC_FILE)]} {
  set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}
source [file join $constraints_dir xfp.sdc]
