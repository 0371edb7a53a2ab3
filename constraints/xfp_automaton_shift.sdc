# ----------------------------------------------------------------------------
# xfp_automaton_shift.sdc: partition in scan shift
# ----------------------------------------------------------------------------
# Every port gets a quarter of the 10 ns shift period.
set clk_period   10000
set event_budget [expr {0.25 * $clk_period}]
set stack_budget [expr {0.25 * $clk_period}]
set table_budget [expr {0.25 * $clk_period}]
set push_budget  [expr {0.25 * $clk_period}]
set match_budget [expr {0.25 * $clk_period}]
set reply_budget [expr {0.25 * $clk_period}]

# scan_en is left free, so that its budget and its buffer tree to every scan
# flip-flop and clock gate are timed at the shift period. The functional
# paths are then timed at that period too.

set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir xfp_automaton.sdc]] && [info exists ::env(SDC_FILE)]} {
  set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}
source [file join $constraints_dir xfp_automaton.sdc]
