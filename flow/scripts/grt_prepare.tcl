# ----------------------------------------------------------------------------
# grt_prepare.tcl: clock routing layers before global routing
# ----------------------------------------------------------------------------
# The platform keeps clock nets on M4 and up, which leaves the clocks one
# horizontal layer. The trunks of the many gated trees meet in the same
# routing cells, so they get every signal layer.
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Overflow left to the detailed router
# ----------------------------------------------------------------------------
# Nets between the channels of the SRAM row cross a macro whose M1 to M4 are
# blocked, and no round of FastRoute takes them round below it. Every call
# of global_route resets the permission to finish with overflow and the
# number of rounds, including the incremental ones that the stage makes
# after its repairs, so both are added to each call.
if { [info commands ::xfp_stock_global_route] == "" } {
  rename ::global_route ::xfp_stock_global_route
  proc ::global_route { args } {
    if { "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    if { "-congestion_iterations" ni $args } {
      lappend args -congestion_iterations $::env(XFP_CONGESTION_ITERATIONS)
    }
    uplevel 1 [list ::xfp_stock_global_route {*}$args]
  }
}
