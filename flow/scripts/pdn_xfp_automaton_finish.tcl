# ----------------------------------------------------------------------------
# pdn_xfp_automaton_finish.tcl: temporary strap obstructions removed
# ----------------------------------------------------------------------------
foreach obstruction $::xfp_pdn_obstructions {
  odb::dbObstruction_destroy $obstruction
}
utl::info FLW 941 "Removed [llength $::xfp_pdn_obstructions] temporary M5 obstructions."
