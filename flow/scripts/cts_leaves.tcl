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

# ----------------------------------------------------------------------------
# Split leaves
# ----------------------------------------------------------------------------
# The tree builder's clusters keep to their diameter only while sinks are
# left to pick from, and the last ones take what remains. In trial T6, 325 of
# about 1,480 top leaves had sinks spread over more than 30 um (half
# perimeter), up to 77 um: the hash file's per-entry gates drive 7 to 9 flops
# over 57 um, and the ingress beat register sat on leaves of 32 to 49 um,
# whose 115 ps of wire delay at FF clocked it 135 ps after the mean, so that
# each input bit took a dozen hold buffers. A leaf wider than XFP_LEAF_SPAN
# is cut in two along its longer side, and the far half gets a copy of the
# leaf buffer on the same input net, so no level is added. Halves are cut
# again until they fit.

# Clocked sinks of a leaf net, or nothing if it also drives tree buffers
proc leaf_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF|ICG)} $master] } {
      set box [$inst getBBox]
      lappend sinks [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
                          [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
    } elseif { ![string match clkload* [$inst getName]] } {
      return {}
    }
  }
  return $sinks
}

proc span { sinks } {
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 0 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  return [list [expr { [lindex $xs end] - [lindex $xs 0] }] [expr { [lindex $ys end] - [lindex $ys 0] }]]
}

set split_limit [expr { [info exists ::env(XFP_LEAF_SPAN)] ? [ord::microns_to_dbu $::env(XFP_LEAF_SPAN)] : 0 }]
set splits 0
set queue  {}
if { $split_limit > 0 } {
  foreach net [$block getNets] {
    if { [$net getSigType] == "CLOCK" } {
      lappend queue $net
    }
  }
}
while { [llength $queue] > 0 } {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set buffer [$driver getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }
  set sinks [leaf_sinks $net]
  if { [llength $sinks] < 4 } {
    continue
  }
  lassign [span $sinks] width height
  if { $width + $height <= $split_limit } {
    continue
  }

  # Far half from the buffer along the longer side
  set axis   [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half   [expr { [llength $sorted] / 2 }]
  set low    [lrange $sorted 0 [expr { $half - 1 }]]
  set high   [lrange $sorted $half end]
  set here   [lindex [$buffer getLocation] $axis]
  set cut    [lindex [lindex $sorted $half] $axis]
  set far    [expr { $here < $cut ? $high : $low }]

  set input  [[$buffer findITerm A] getNet]
  set name   "clkbuf_split_$splits"
  set copy   [odb::dbInst_create $block [$buffer getMaster] $name]
  set output [odb::dbNet_create $block "clknet_split_$splits"]
  $output setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $output
  foreach sink $far {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $output
  }
  $copy setLocation [median [lmap sink $far { lindex $sink 0 }]] [median [lmap sink $far { lindex $sink 1 }]]
  $copy setPlacementStatus PLACED
  incr splits
  lappend queue $net $output
}
if { $splits > 0 } {
  global_connect
}
utl::info FLW 977 "$splits leaf clock buffers added to split wide leaves."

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
