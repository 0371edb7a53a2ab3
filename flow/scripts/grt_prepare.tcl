# ----------------------------------------------------------------------------
# grt_prepare.tcl: global routing settings
# ----------------------------------------------------------------------------
# Clocks stay on the platform's M4 and up, the layers that the clock tree's
# wire model assumes. Run P5 routed them on M2 to M5, and the gated trees'
# skew then grew until shift paths missed hold by 76 ps.

source $::env(XFP_SCRIPTS)/hold_views.tcl

# ----------------------------------------------------------------------------
# Overflow left to the detailed router
# ----------------------------------------------------------------------------
# A few routing cells at the mouths of the SRAM channels stay over capacity
# after the overflow rounds (23 in run P5), and the detailed router clears
# them. Every call of global_route resets the permission to finish with
# overflow and the number of rounds, including the incremental ones that the
# stage makes after its repairs, so both are added to each call.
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
