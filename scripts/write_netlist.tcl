# ----------------------------------------------------------------------------
# write_netlist.tcl: Verilog netlist of a placed database
# ----------------------------------------------------------------------------
read_db $::env(XFP_DATABASE)

# Optional edit of the database, used by the failure cases in tests/cases
if { [info exists ::env(XFP_NETLIST_EDIT)] && $::env(XFP_NETLIST_EDIT) != "" } {
  source $::env(XFP_NETLIST_EDIT)
}

write_verilog $::env(XFP_NETLIST)
