# ----------------------------------------------------------------------------
# xfp_pf_off.sdc: top level with the automaton domain off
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

# Domain off: the clamp enable net is held high at every clamp, so each
# partition output reads 0. The partition clock gate stays free, because a
# gate held shut passes no edge and its registers would go untimed.
set_case_analysis 1 [get_pins u_clamp_*/clamp_inverter/A]

set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir xfp.sdc]] && [info exists ::env(SDC_FILE)]} {
  set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}
source [file join $constraints_dir xfp.sdc]
