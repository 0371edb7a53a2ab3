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
# the mean of the port registers. A buffer that drives a clock buffer among
# two or more loads and stands farther than the distance from their centre
# is moved there, the lowest branches first, so that a parent sees where
# its children went. Run S5 moved only buffers of buffers, in net order and
# to the median of their loads, which for two loads is the farther one: a
# level-4 buffer went 94 um east of a child that also drove a flip-flop and
# stayed in the channel, 80 um west of its leaves, and the verdict queue's
# registers came 102 ps after the port registers' mean at the tree. On S5's
# placement this order and centre (trial T15) kept them within -34.3 to
# +23.4 ps.
set branch_threshold [ord::microns_to_dbu $::env(XFP_BRANCH_DISTANCE)]

# Clock buffers that drive other clock buffers, with every load they drive
set branch_loads [dict create]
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
  set sinks   {}
  set dummies {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match clkload* [$inst getName]] } {
      lappend dummies $inst
      continue
    }
    lappend sinks $inst
    if { [string match BUF* [[$inst getMaster] getName]] } {
      incr buffers
    }
  }
  if { $buffers > 0 && [llength $sinks] >= 2 } {
    dict set branch_loads [$buffer getName] [list $buffer $sinks $dummies]
  }
}

# Height above the leaves: a branch that drives no other branch is 1
set height [dict create]
proc branch_height { name } {
  upvar 1 height height branch_loads branch_loads
  if { [dict exists $height $name] } {
    return [dict get $height $name]
  }
  set level 1
  foreach load [lindex [dict get $branch_loads $name] 1] {
    if { [dict exists $branch_loads [$load getName]] } {
      set level [expr { max($level, [branch_height [$load getName]] + 1) }]
    }
  }
  dict set height $name $level
  return $level
}
set order {}
foreach name [dict keys $branch_loads] {
  lappend order [list [branch_height $name] $name]
}

set branches 0
foreach entry [lsort -integer -index 0 $order] {
  lassign [dict get $branch_loads [lindex $entry 1]] buffer sinks dummies
  lassign [$buffer getLocation] buffer_x buffer_y
  set sum_x 0
  set sum_y 0
  foreach load $sinks {
    lassign [$load getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set x [expr { $sum_x / [llength $sinks] }]
  set y [expr { $sum_y / [llength $sinks] }]
  if { abs($x - $buffer_x) + abs($y - $buffer_y) <= $branch_threshold } {
    continue
  }
  foreach inst [concat $buffer $dummies] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 985 [format "%s moved from (%.1f, %.1f) to (%.1f, %.1f) um, %d loads." [$buffer getName] \
    [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [llength $sinks]]
  incr branches
}
utl::info FLW 986 "$branches branch clock buffers moved to their loads."
detailed_placement
