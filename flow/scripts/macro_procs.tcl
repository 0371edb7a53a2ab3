# ----------------------------------------------------------------------------
# macro_procs.tcl: finding and placing macros
# ----------------------------------------------------------------------------
proc macros_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# x stays on the site grid. y stays on the M4 pitch, which keeps the SRAM
# pins, all on M4, on the routing tracks.
proc place_macro { inst x y orientation } {
  set x [expr { round($x / 0.054) * 0.054 }]
  set y [expr { round($y / 0.048) * 0.048 }]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 930 [format "%s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

proc micron_width { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc micron_height { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}
