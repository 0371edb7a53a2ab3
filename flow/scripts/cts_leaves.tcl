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

# ----------------------------------------------------------------------------
# Branch buffers left at a channel
# ----------------------------------------------------------------------------
# A branch point that falls on the SRAM stack is legalized to the nearest
# channel. In run S3 the four level-4 buffers of the register tree's east
# half stood at x = 204 um, 50 to 100 um from every leaf that they drove,
# and those leaves clocked the verdict queue's output registers 74 ps after
# the mean of the port registers. A buffer that drives two or more clock
# buffers and stands farther than the distance from their median is moved
# there. Trial T9 moved every branch buffer 20 um out and hold before
# repair fell to -139.5 ps; at 45 um, 18 buffers moved on S3's placed top
# (trial T13), the port registers' arrivals spread over -24.7 to +33.1 ps
# of their mean against -35.6 to +53.1, and hold after the tree's repair
# read -33.2 ps against -94.8.
set branch_threshold [ord::microns_to_dbu $::env(XFP_BRANCH_DISTANCE)]
set branches 0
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
  lassign [$buffer getLocation] buffer_x buffer_y
  set xs    {}
  set ys    {}
  set other 0
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match clkload* [$inst getName]] } {
      lappend loads $inst
      continue
    }
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      incr other
      continue
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if { $other > 0 || [llength $xs] < 2 } {
    continue
  }
  set x [median $xs]
  set y [median $ys]
  if { abs($x - $buffer_x) + abs($y - $buffer_y) <= $branch_threshold } {
    continue
  }
  foreach inst [concat $buffer $loads] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 985 [format "%s moved from (%.1f, %.1f) to (%.1f, %.1f) um, %d loads." [$buffer getName] \
    [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [llength $xs]]
  incr branches
}
utl::info FLW 986 "$branches branch clock buffers moved to their loads."
detailed_placement
