# ----------------------------------------------------------------------------
# pdn_xfp_finish.tcl: VSS bridges and bump feed points
# ----------------------------------------------------------------------------
set block     [ord::get_db_block]
set tech      [ord::get_db_tech]
set vss       [$block findNet VSS]
set region    [$block findRegion PF]
set edge_x    [[lindex [$region getBoundaries] 0] xMin]

proc boxes_on { net layer_name } {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == $layer_name } {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# ----------------------------------------------------------------------------
# VSS bridges
# ----------------------------------------------------------------------------
# The two grids share VSS, but each trims its straps at its own last via, so
# they end apart around the partition's edge. On every M8 track where a VSS
# strap ends short of the edge and the next one continues past it, the gap
# between them is filled.
set m8      [$tech findLayer M8]
set wire    [lindex [$vss getSWires] 0]
set bridges 0
set tracks  [dict create]
foreach box [boxes_on $vss M8] {
  dict lappend tracks "[$box yMin] [$box yMax]" $box
}
dict for {track boxes} $tracks {
  set boxes [lsort -command {apply {{a b} {expr { [$a xMin] - [$b xMin] }}}} $boxes]
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    if { [$west xMax] < $edge_x && [$east xMax] > $edge_x && [$east xMin] > [$west xMax] } {
      lassign $track y1 y2
      odb::dbSBox_create $wire $m8 [$west xMax] $y1 [$east xMin] $y2 STRIPE
      incr bridges
    }
  }
}
utl::info FLW 951 "Joined VSS across the partition edge with $bridges M8 bridges."

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# Every M9 strap is a pin of its net, for the chip's bump connection
set m9 [$tech findLayer M9]
foreach net_name {VDD VDD_PF VSS} {
  set net  [$block findNet $net_name]
  set port [$block findBTerm $net_name]
  if { $port == "NULL" } {
    set port [odb::dbBTerm_create $net $net_name]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
  }
  foreach box [boxes_on $net M9] {
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# Each bump feeds its net at points along the M9 strap under its pad, since
# a single point per bump overstates the drop.
set sources [dict create]
foreach bump $::xfp_bumps {
  lassign $bump net_name x y
  set x_dbu    [ord::microns_to_dbu $x]
  set half_pad [ord::microns_to_dbu [expr { $::xfp_bump_pad / 2.0 }]]
  foreach box [boxes_on [$block findNet $net_name] M9] {
    if { [$box xMax] < $x_dbu - $half_pad || [$box xMin] > $x_dbu + $half_pad } {
      continue
    }
    set strap_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set low     [expr { max([ord::microns_to_dbu $y] - $half_pad, [$box yMin]) }]
    set high    [expr { min([ord::microns_to_dbu $y] + $half_pad, [$box yMax]) }]
    for { set step 0 } { $step < 4 } { incr step } {
      set point_y [expr { $low + ($high - $low) * (2 * $step + 1) / 8 }]
      dict lappend sources $net_name [format {["M9", %.3f, %.3f]} \
        [ord::dbu_to_microns $strap_x] [ord::dbu_to_microns $point_y]]
    }
  }
}

set file [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $file "# power_sources.toml: bump feed points on the M9 straps, written by pdn_xfp_finish.tcl"
puts $file "\[power.sources\]"
dict for {net_name points} $sources {
  puts $file "$net_name = \[[join $points {, }]\]"
  utl::info FLW 952 "[llength $points] feed points on $net_name."
}
close $file
