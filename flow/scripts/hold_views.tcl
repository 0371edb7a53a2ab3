# ----------------------------------------------------------------------------
# hold_views.tcl: hold-only block views for min analysis
# ----------------------------------------------------------------------------
# A view read with -min serves hold alone at its corner. Delays computed
# before it was read are dropped, or they would stand.
if { [info exists ::env(XFP_MIN_VIEWS)] && ![info exists ::xfp_min_views_read] } {
  foreach { corner view } $::env(XFP_MIN_VIEWS) {
    if { ![file readable $view] } {
      utl::error FLW 927 "No hold view $view."
    }
    read_liberty -corner $corner -min $view
  }
  sta::delays_invalid
  set ::xfp_min_views_read 1
}
