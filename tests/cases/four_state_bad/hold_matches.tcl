# ----------------------------------------------------------------------------
# hold_matches.tcl: match vector clamps that never open
# ----------------------------------------------------------------------------
# The release input of every AND-gate clamp on a match_vector output is moved
# to a tie-low net, as if its enable had been wired to the wrong signal.
set block [ord::get_db_block]

set low "NULL"
foreach inst [$block getInsts] {
  if { [string match TIELO* [[$inst getMaster] getName]] } {
    set low [[$inst findITerm L] getNet]
    if { $low != "NULL" } {
      break
    }
  }
}
if { $low == "NULL" } {
  error "no tie-low net in [$block getName]"
}

set held 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] != "xfp_automaton" } {
    continue
  }
  foreach output [$inst getITerms] {
    set raw [$output getNet]
    if { ![$output isOutputSignal] || $raw == "NULL"
         || ![string match {match_vector*} [[$output getMTerm] getName]] } {
      continue
    }
    foreach load [$raw getITerms] {
      set clamp [$load getInst]
      if { ![string match AND2* [[$clamp getMaster] getName]] } {
        continue
      }
      foreach iterm [$clamp getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != $raw } {
          $iterm disconnect
          $iterm connect $low
        }
      }
      incr held
    }
  }
}
puts "Held $held match clamps closed"
