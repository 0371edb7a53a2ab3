# ----------------------------------------------------------------------------
# view_constraints.tcl: one mode's constraints as sign-off reads them
# ----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival
# of this corner, so the constraints are read on the extracted database and
# written with that register named.
foreach library $::env(XFP_VIEW_LIBRARIES) {
  read_liberty $library
}
read_db $::env(XFP_VIEW_DATABASE)
read_spef $::env(XFP_VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(XFP_VIEW_SDC)
write_sdc -no_timestamp $::env(XFP_VIEW_OUTPUT)
puts "view_constraints done"
