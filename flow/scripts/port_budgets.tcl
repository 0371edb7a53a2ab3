# ----------------------------------------------------------------------------
# port_budgets.tcl: the constraints read again on the extracted wires
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the port registers,
# which the constraints measure when they are read. The routed repair
# (route_eco.tcl), the routed report (report_route.tcl) and the final-stage
# swaps (final_eco.tcl) read them again on the extracted wires, with the
# ports that the clock tree stage freed (cts_repair.tcl) freed again.
proc port_budgets { } {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(XFP_SDC)]
  foreach port_name $::env(XFP_FREE_PORTS) {
    unset_case_analysis [get_ports $port_name]
  }
  set_false_path -setup -from [get_ports $::env(XFP_FREE_PORTS)]
}
