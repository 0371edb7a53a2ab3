# ----------------------------------------------------------------------------
# xfp_automaton_func.sdc: partition in functional operation
# ----------------------------------------------------------------------------
set clk_period 1250

# Each port budget is the top level's share of one 1250 ps cycle, counted
# from the mean clock arrival at the registers of each level, and the
# partition keeps the rest less the 30 ps of setup uncertainty. The shares
# are estimates at SS with the derates, from a register clock-to-output of
# 80 ps, an SRAM read of 240 ps, an SRAM setup of 55 ps, a clamp of 30 ps and
# about 1.4 ps per um of buffered route.
#
#   Ports                Top-level path                          Share  Budget  Partition
#   event record, reset  front-end register, 150 um of route       290     350        870
#   stack exchange       stack bank read, bank select and          480     500        720
#                        compare, 60 um of route
#   table request        register port, 250 um of route            430     450        770
#   push state           clamp, 60 um of route, write select,      235     300        920
#                        stack bank setup
#   match                clamp, 60 um of route, result select,     200     300        920
#                        register setup
#   table reply, busy    clamp, 250 um of route, register setup    400     450        770
#
# The restore loop reads the stack bank in the top level (500 ps to this
# block's pins) and then sets the parent state and the next transition
# address here (720 ps). The sibling loop brings the popped entry in the same
# way, and in the next cycle the parent state leaves as push state (920 ps)
# for the write select and the stack bank (300 ps). A path straight from pop
# state to push state keeps 1250 - 30 - 500 - 300 = 420 ps.
set event_budget 350
set stack_budget 500
set table_budget 450
set push_budget  300
set match_budget 300
set reply_budget 450

# Scan flip-flops take their functional data and clock gates their enables
set_case_analysis 0 [get_ports scan_en]

# ORFS reads a copy of this file from its results folder, and the shared
# file is then found beside the original SDC_FILE.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir xfp_automaton.sdc]] && [info exists ::env(SDC_FILE)]} {
  set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}
source [file join $constraints_dir xfp_automaton.sdc]
