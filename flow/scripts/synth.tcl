# ----------------------------------------------------------------------------
# synth.tcl: ORFS synthesis with SLVT left to the resizer
# ----------------------------------------------------------------------------
# ABC maps without SLVT. The resizer swaps it in later only on the paths that
# need it, which keeps SLVT under a quarter of the cells.
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"
source $::env(SCRIPTS_DIR)/synth.tcl
