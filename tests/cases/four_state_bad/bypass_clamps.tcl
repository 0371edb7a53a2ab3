# ----------------------------------------------------------------------------
# bypass_clamps.tcl: partition outputs that skip their AND-gate clamps
# ----------------------------------------------------------------------------
# Every load of a clamp that a partition output drives directly is moved to
# the partition output itself, as if the isolation had been left out.
set block [ord::get_db_block]
set bypassed 0

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] != "xfp_automaton" } {
    continue
  }
  foreach output [$inst getITerms] {
    set raw [$output getNet]
    if { ![$output isOutputSignal] || $raw == "NULL" } {
      continue
    }
    # The flow marks these nets do-not-touch, which also refuses new loads
    $raw setDoNotTouch 0
    foreach load [$raw getITerms] {
      set clamp [$load getInst]
      if { ![string match AND2* [[$clamp getMaster] getName]] } {
        continue
      }
      set clamped [[$clamp findITerm Y] getNet]
      foreach iterm [$clamped getITerms] {
        if { [$iterm getInst] != $clamp } {
          $iterm disconnect
          $iterm connect $raw
        }
      }
      incr bypassed
    }
  }
}
puts "Bypassed $bypassed clamps"
