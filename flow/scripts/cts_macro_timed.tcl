# ----------------------------------------------------------------------------
# cts_macro_timed.tcl: SRAM clock taps chosen by their slack
# ----------------------------------------------------------------------------
# The nearest leaf can clock an SRAM well after the registers that write it.
# In run S1 the flow context's write data came from eight gated words whose
# branches ran ahead of that leaf, and its 256 inputs then took 2,228 hold
# buffers in one 20 x 20 um square, which the detailed router could not
# finish. Each SRAM is first hung on its nearest leaf as before, and one whose
# hold slack there is below the target tries the nearby nets of its tree
# that clock flops or clock gates. On a placed top the flow context read
# -157 ps of hold on its nearest leaf and -29 ps on the net of a clock gate
# 14 um away. cts_repair.tcl then does the rest.
set block [ord::get_db_block]
source $::env(XFP_SCRIPTS)/cts_leaves.tcl

# ----------------------------------------------------------------------------
# Clock nets of the built tree
# ----------------------------------------------------------------------------
# The port or clock gate at the root of a clock net, through buffers only
proc ::xfp_buffer_root { net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return port/[[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return inst/[$inst getName]
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        set net [$input getNet]
      }
    }
  }
  return ""
}

proc ::xfp_sta_pin { iterm } {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if { $pin == "NULL" } {
    utl::error FLW 968 "No timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  return $pin
}

# Rising clock arrival at a pin in ps, latest over the corners or earliest
proc ::xfp_arrival { pin min_max } {
  sta::find_timing_cmd 0
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if { $path == "NULL" } {
    return ""
  }
  return [expr { 1e12 * [$path arrival] }]
}

# Each buffered clock net with the points where a tap could join it, and
# whether it clocks flops
set taps [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set points {}
  set leaf   0
  set gate   0
  foreach iterm [$net getITerms] {
    lappend points [[$iterm getInst] getLocation]
    if { [[$iterm getMTerm] getName] == "CLK" } {
      set master [[[$iterm getInst] getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master] } {
        set leaf 1
      } elseif { [string match ICG* $master] } {
        set gate 1
      }
    }
  }
  dict lappend taps [::xfp_buffer_root $net] [list $net $driver $points $leaf $gate]
}

# Distance in DBU from a pin to the nearest point of a tap
proc ::xfp_distance { pin points } {
  set box [$pin getBBox]
  set x   [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y   [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distance {}
  foreach point $points {
    set d [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
    if { $distance == {} || $d < $distance } {
      set distance $d
    }
  }
  return $distance
}

# ----------------------------------------------------------------------------
# Nearest leaf first
# ----------------------------------------------------------------------------
set timed     {}
set remaining {}
foreach entry $::xfp_detached {
  lassign $entry pin old_net_name
  set root [::xfp_buffer_root [$block findNet $old_net_name]]
  if { ![dict exists $taps $root] } {
    lappend remaining $entry
    continue
  }
  set best {}
  foreach tap [dict get $taps $root] {
    lassign $tap net driver points leaf
    if { $leaf } {
      set distance [::xfp_distance $pin $points]
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance $net]
      }
    }
  }
  if { $best == {} } {
    lappend remaining $entry
    continue
  }
  $pin connect [lindex $best 1]
  lappend timed [list $pin $root]
}

set ::clock_tree_built 1
uplevel #0 [list source $::env(XFP_SDC)]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slack at each SRAM on its nearest leaf
# ----------------------------------------------------------------------------
proc ::xfp_macro_slack { inst } {
  set hold      1e9
  set setup_in  1e9
  set setup_out 1e9
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || [[$iterm getMTerm] getName] == $::env(XFP_TREE_MACRO_PIN) } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set pin   [::xfp_sta_pin $iterm]
      set early [get_property $pin slack_min]
      set late  [get_property $pin slack_max]
      if { [string is double -strict $early] } {
        set hold [expr { min($hold, $early) }]
      }
      if { [string is double -strict $late] } {
        set setup_in [expr { min($setup_in, $late) }]
      }
    } elseif { [$iterm isOutputSignal] } {
      set late [get_property [::xfp_sta_pin $iterm] slack_max]
      if { [string is double -strict $late] } {
        set setup_out [expr { min($setup_out, $late) }]
      }
    }
  }
  return [list $hold $setup_in $setup_out]
}

# ----------------------------------------------------------------------------
# Better taps
# ----------------------------------------------------------------------------
# A tap's arrival is read at its buffer's output, plus the wire delay that
# the nearest leaf showed, so only taps of flops and clock gates are tried,
# whose wires are short. That estimate still misses the SRAM's own 25 fF on
# the new tap, by up to 40 ps on the partition, so the best few taps are
# timed in turn. The first that meets the hold target with setup above the
# floor is kept, else the best hold among them, if it beats the leaf. Taps
# lie within a radius, so that no clock net gets a long branch.
set floor  $::env(XFP_TREE_MACRO_SETUP_FLOOR)
set target $::env(XFP_TREE_MACRO_HOLD_TARGET)
foreach entry $timed {
  lassign $entry pin root
  set inst       [$pin getInst]
  set name       [$inst getName]
  set leaf       [$pin getNet]
  set clock      [::xfp_sta_pin $pin]
  set base_late  [::xfp_arrival $clock max]
  set base_early [::xfp_arrival $clock min]
  set wire_late  [expr { $base_late - [::xfp_arrival [::xfp_sta_pin [$leaf getFirstOutput]] max] }]
  set wire_early [expr { $base_early - [::xfp_arrival [::xfp_sta_pin [$leaf getFirstOutput]] min] }]
  lassign [::xfp_macro_slack $inst] hold setup_in setup_out
  set setup [expr { min($setup_in, $setup_out) }]
  utl::info FLW 965 [format "%s on leaf %s: hold %.1f ps, setup %.1f ps in, %.1f ps out." $name \
    [$leaf getName] $hold $setup_in $setup_out]
  if { $hold >= $target } {
    continue
  }

  # Expected hold of the nearest taps, best first, where setup allows
  set radius [ord::microns_to_dbu $::env(XFP_TREE_MACRO_RADIUS)]
  set ranked {}
  foreach tap [dict get $taps $root] {
    lassign $tap net driver points tap_leaf tap_gate
    set distance [::xfp_distance $pin $points]
    if { ($tap_leaf || $tap_gate) && $net != $leaf && $distance <= $radius } {
      lappend ranked [list $distance $net $driver]
    }
  }
  set ranked [lrange [lsort -integer -index 0 $ranked] 0 [expr { $::env(XFP_TREE_MACRO_TRIES) - 1 }]]
  set expected {}
  foreach candidate $ranked {
    lassign $candidate distance net driver
    set shift_late  [expr { [::xfp_arrival [::xfp_sta_pin $driver] max] + $wire_late - $base_late }]
    set shift_early [expr { [::xfp_arrival [::xfp_sta_pin $driver] min] + $wire_early - $base_early }]
    set new_hold    [expr { $hold - $shift_early }]
    set new_setup   [expr { min($setup_in + $shift_late, $setup_out - $shift_late) }]
    if { $new_setup >= $floor && $new_hold > $hold } {
      lappend expected [list $new_hold $net $distance]
    }
  }
  set expected [lrange [lsort -real -decreasing -index 0 $expected] 0 [expr { $::env(XFP_TREE_MACRO_CHECKS) - 1 }]]

  # Timed in turn
  set best [list $hold $leaf 0 $setup]
  foreach candidate $expected {
    lassign $candidate new_hold net distance
    $pin disconnect
    $pin connect $net
    estimate_parasitics -placement
    lassign [::xfp_macro_slack $inst] moved_hold moved_setup_in moved_setup_out
    set moved_setup [expr { min($moved_setup_in, $moved_setup_out) }]
    utl::info FLW 966 [format "%s on %s, %.1f um away: hold %.1f ps (expected %.1f), setup %.1f ps." \
      $name [$net getName] [ord::dbu_to_microns $distance] $moved_hold $new_hold $moved_setup]
    if { $moved_setup >= min($floor, $setup) && $moved_hold > [lindex $best 0] } {
      set best [list $moved_hold $net $distance $moved_setup]
    }
    if { [lindex $best 0] >= $target } {
      break
    }
  }

  lassign $best best_hold net distance best_setup
  if { [$pin getNet] != $net } {
    $pin disconnect
    $pin connect $net
    estimate_parasitics -placement
  }
  utl::info FLW 967 [format "%s clocked from %s, %.1f um away: hold %.1f ps, setup %.1f ps." $name \
    [$net getName] [ord::dbu_to_microns $distance] $best_hold $best_setup]
}

# ----------------------------------------------------------------------------
# Flops beside an SRAM on one leaf
# ----------------------------------------------------------------------------
# An SRAM's clock pin takes 25 fF, as much as some forty flops. In run S6 the
# stack's bank 7 shared clknet_leaf_206_clk_regs with 13 flops spread over
# 58 um, and sign-off read clock slew of 64.6 to 66.4 ps at TT, against
# 60 ps, at four of them: two beside the SRAM's pin and two at the far end.
# Where XFP_TREE_MACRO_OWN_LEAF is 1, the flops and clock gates of a net
# that clocks an SRAM move to a copy of its buffer, driven from the same
# net and placed at their median. The SRAM keeps the buffer that it was
# timed on above, and the flops get the load that the tree built for them.
if { $::env(XFP_TREE_MACRO_OWN_LEAF) } {
  set copies 0
  foreach entry $timed {
    set pin [lindex $entry 0]
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set buffer [$driver getInst]
    set input "NULL"
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    set flops {}
    set xs    {}
    set ys    {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] } {
        lappend flops $iterm
        set box [$inst getBBox]
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
    if { [llength $flops] == 0 || $input == "NULL" || ![string match BUF* [[$buffer getMaster] getName]] } {
      continue
    }
    set name [$buffer getName]_flops
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set copy_net [odb::dbNet_create $block [$net getName]_flops]
    $copy_net setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $input
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $copy_net
      }
    }
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [median $xs] [median $ys]
    $copy setPlacementStatus PLACED
    utl::info FLW 987 [format "%s gives %d flops on %s to %s at (%.1f, %.1f) um." \
      [[$pin getInst] getName] [llength $flops] [$net getName] $name \
      [ord::dbu_to_microns [median $xs]] [ord::dbu_to_microns [median $ys]]]
    incr copies
  }
  if { $copies > 0 } {
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  utl::info FLW 988 "$copies SRAM leaves gave their flops to a copy of their buffer."
}

# ----------------------------------------------------------------------------
# Delay cells for hold
# ----------------------------------------------------------------------------
# The platform bars every xp67 cell, the delay cells with them, so the hold
# repair builds each SRAM input's 50 ps of hold from BUFx2 cells. The delay
# cells are freed for the repair after the tree only, and barred again for
# the later stages.
if { $::env(XFP_HOLD_DELAY_CELLS) != "" } {
  set ::xfp_delay_cells [get_lib_cells $::env(XFP_HOLD_DELAY_CELLS)]
  if { [info commands ::xfp_stock_repair_timing_helper] == "" } {
    rename ::repair_timing_helper ::xfp_stock_repair_timing_helper
  }
  proc ::repair_timing_helper { args } {
    unset_dont_use $::xfp_delay_cells
    uplevel 1 [list ::xfp_stock_repair_timing_helper {*}$args]
    set_dont_use $::xfp_delay_cells
  }
}

# Anything left goes to the nearest leaf in cts_repair.tcl
set ::xfp_detached $remaining
source $::env(XFP_SCRIPTS)/cts_repair.tcl
