# ----------------------------------------------------------------------------
# cts_leaves.tcl: leaf clock buffers moved to their flops
# ----------------------------------------------------------------------------
# The tree builder places its buffers without regard to the SRAMs, and the
# legalizer moves a buffer that lands on one to the SRAM's edge. In run S2
# 97 leaf buffers of the top stood more than 10 um from the median of their
# flops and 28 more than 30 um: the key schedule's leaves at x = 204.7 um,
# the west edge of an SRAM column, for flops at 226 to 248 um, and the hash
# file's at its east edge, 38 um from theirs. Their leaf nets broke the
# 60 ps clock slew limit and set the worst port register skew. Each leaf
# buffer that far from its flops is moved to their median, with its dummy
# loads, and the legalizer then finds the nearest free sites. The top level
# alone does this: in the partition, whose leaves stood within 10 um of their
# flops but one, moving 34 of them raised port register skew from 63.8 to
# 91.5 ps in a trial.
set block     [ord::get_db_block]
set threshold [ord::microns_to_dbu $::env(XFP_LEAF_DISTANCE)]

proc median { values } {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

set moved 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set buffer [$driver getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] != "PLACED" } {
    continue
  }

  # Flops and clock gates set the place, and dummy loads follow the buffer.
  # A net that also drives tree buffers stays where the tree put it.
  set xs    {}
  set ys    {}
  set loads {}
  set flops 0
  set inner 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF|ICG)} $master] } {
      set box [$inst getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { ![string match ICG* $master] } {
        incr flops
      }
    } elseif { [string match clkload* [$inst getName]] } {
      lappend loads $inst
    } else {
      incr inner
    }
  }
  if { $flops == 0 || $inner > 0 } {
    continue
  }
  set x [median $xs]
  set y [median $ys]
  lassign [$buffer getLocation] buffer_x buffer_y
  if { abs($buffer_x - $x) + abs($buffer_y - $y) <= $threshold } {
    continue
  }
  foreach inst [concat $buffer $loads] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr moved
}
utl::info FLW 975 "$moved leaf clock buffers moved to their flops."
detailed_placement
