# ----------------------------------------------------------------------------
# synth_blackbox.tcl: bare instances of the hardened blocks
# ----------------------------------------------------------------------------
# slang copies a black box's local parameters onto its instance, and the
# netlist reader rejects parameters on the instance of a Liberty cell, so
# they are dropped here.
foreach module $::env(SYNTH_BLACKBOXES) {
  foreach cell [split [string trim [tee -q -s result.string select -list =t:$module]] "\n"] {
    set text [tee -q -s result.string dump $cell]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
      setparam -unset $name $cell
    }
  }
}
