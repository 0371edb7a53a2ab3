# ----------------------------------------------------------------------------
# route_eco.tcl: timing repair on the routed database
# ----------------------------------------------------------------------------
# Each round extracts the routed wires, repairs slew, setup and hold on those
# parasitics, and places the new and resized cells while the others stay
# locked. Only the nets whose pins changed lose their wires and get new
# global routes. Every other net keeps its wires and the global route that
# they were drawn in, which the repair's own global route replaces.
#
# Routing every net again, as runs S1 and S2 did, took 35 to 45 minutes a
# round at the top. Keeping the wires without their old global routes did
# not hold: at the top (trial T7) the router's first pass found 3,494
# violations and redrew nets far from the changed ones, setup fell from
# -2.9 to -80.8 ps, and the next round's repair crashed (signal 11); on a
# routed top read into a new session the router stopped on nets whose wires
# no longer met their global routes (checkConnectivity, trial E1).
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
source $::env(XFP_SCRIPTS)/hold_views.tcl
source $::env(XFP_SCRIPTS)/slew_misses.tcl

# Port budgets count from the mean clock arrival at the port registers,
# which the constraints measure when they are read. The stage's constraints
# were read on the tree with placement parasitics, and on the extracted
# wires of run S6 the top's mean lay later: sign-off chose another reference
# register and read setup -1.8 ps at s_axis_tdata[98], where the flow's
# final report read +12.3 ps. Where XFP_ECO_BUDGETS is 1, each round reads
# the constraints again on its extraction, with the ports that the clock
# tree stage freed (cts_repair.tcl) freed again. The partition met every
# sign-off check in run S6 with the budgets of its tree and keeps them.
source $::env(XFP_SCRIPTS)/port_budgets.tcl

proc extracted_slack { block } {
  set ::xfp_extracted_last 1
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  if { $::env(XFP_ECO_BUDGETS) } {
    port_budgets
  }
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

# The stage's session bars no cell: the stock detailed route stage sets no
# dont-use list. In run S6 the top's routed repair_design then buffered 28
# long wires with HB1xp67 delay cells, and sign-off found 5 pins over the
# slew limit behind one of them (0.382 ns against 0.32). Where
# XFP_ECO_BARRED is 1, the platform's barred cells (DONT_USE_CELLS) are
# barred for repair_design, which named every one of those buffers
# (wire*, load_slew*). The timing repairs keep every cell, as before: the
# setup repair sized flops up to SDFHx2, and the hold repair took HB4xp67
# delay cells. The partition met every sign-off check in run S6 with the
# open list and keeps it.
set ::xfp_barred {}
if { $::env(XFP_ECO_BARRED) } {
  foreach pattern $::env(DONT_USE_CELLS) {
    foreach cell [get_lib_cells -quiet */$pattern] {
      lappend ::xfp_barred $cell
    }
  }
  if { [llength $::xfp_barred] == 0 } {
    utl::error FLW 929 "No library cell matches DONT_USE_CELLS ($::env(DONT_USE_CELLS))."
  }
  utl::info FLW 928 "[llength $::xfp_barred] barred cells for repair_design."
}

# Master of every instance, to find what a round changed
proc instance_state { block } {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [[$inst getMaster] getName]
  }
  return $state
}

# Pins of every signal net, with each pin's cell, place and orientation
proc pin_state { block } {
  set state [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                      [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list port [$bterm getName]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Global route of every signal net, as the router reads it
proc guide_state { block } {
  set state [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set via [$guide getViaLayer]
      lappend guides [list [$guide getLayer] [expr { $via == "NULL" ? "" : $via }] [$guide getBox] \
                        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set state [$net getName] $guides
  }
  return $state
}

proc restore_guides { net guides } {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry $guides {
    lassign $entry layer via box congested term jumper
    set guide [odb::dbGuide_create $net $layer [expr { $via == "" ? "NULL" : $via }] $box $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
}

# Nets whose entry differs between two states, or that the first lacks
proc changed_nets { block before after } {
  set nets {}
  dict for { name entry } $after {
    if { ![dict exists $before $name] || [dict get $before $name] != $entry } {
      lappend nets [$block findNet $name]
    }
  }
  return $nets
}

# Signal nets with two or more pins and no wires
proc open_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend nets $net
    }
  }
  return $nets
}

# Register clock pins whose slew on the extracted wires is over
# XFP_ECO_CLOCK_SLEW_PS. Sign-off allows 60 ps at TT on every register clock
# pin. In run S11 the router drew the leaf net of a hash file entry to a
# flop 55 um from its leaf buffer in 110 um of M2 to M5, where run S9 had
# used 81 um up to M6 on the same tree, and sign-off read 88.2 ps there
# (S9 35.3 ps). SRAM clock pins are left to the tree.
proc clock_slew_pins { } {
  set pins {}
  if { $::env(XFP_ECO_CLOCK_SLEW_PS) <= 0 } {
    return $pins
  }
  foreach pin [all_registers -clock_pins] {
    set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if { ![regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] } {
      continue
    }
    if { [get_property $pin slew_max] > $::env(XFP_ECO_CLOCK_SLEW_PS) } {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Each such pin gets a clock buffer of its own beside its register, so that
# the long wire ends at the buffer's input, which the clock slew limit does
# not cover. The round's repairs then time the new latency.
proc buffer_clock_pins { pins } {
  set count 0
  foreach pin_name $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
    set box  [$inst getBBox]
    set x    [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set net  [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
    insert_buffer -buffer_cell $::env(XFP_ECO_CLOCK_BUFFER) -load_pins [get_pins $pin_name] \
      -location [list $x $y] -buffer_name eco_clkbuf -net_name eco_clknet
    [[$inst findITerm [lindex [split $pin_name /] end]] getNet] setSigType CLOCK
    utl::info FLW 990 [format "Clock buffer beside %s at (%.1f, %.1f) um, from %s." $pin_name $x $y $net]
    incr count
  }
  return $count
}

proc usable_cell { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 0
    }
  }
  return [expr { [get_lib_cells -quiet */$name] != "" }]
}

# The next drive strength of the same function, as the cell names give it.
# Many complex gates (OAI21, AO32) stop at x1, so the same size in a faster
# threshold voltage comes next: P18's two slew pins were on an OAI21x1.
proc stronger_cell { master } {
  # The routed repair's wire buffers can be HB1xp67 hold buffers, which the
  # flow bars; run S5's last four slew pins sat behind one
  if { [regexp {^HB\d+xp\d+(_ASAP7_75t_)(R|L|SL)$} $master -> library vt] } {
    set name BUFx2${library}${vt}
    return [expr { [usable_cell $name] ? $name : "" }]
  }
  if { ![regexp {^(.*)x(\d+)(_ASAP7_75t_)(R|L|SL)$} $master -> stem strength library vt] } {
    return ""
  }
  foreach step {2 3 4 5 6 8 10 12 16} {
    set name ${stem}x${step}${library}${vt}
    if { $step > $strength && [usable_cell $name] } {
      return $name
    }
  }
  foreach faster [lrange {R L SL} [expr { [lsearch {R L SL} $vt] + 1 }] end] {
    set name ${stem}x${strength}${library}${faster}
    if { [usable_cell $name] } {
      return $name
    }
  }
  return ""
}

proc destroy_wires { nets } {
  set count 0
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Global routes that the wires were drawn in
set drawn [guide_state $block]
set last_slew_pins 0
set ::xfp_extracted_last 0

for { set round 1 } { $round <= $::env(XFP_ECO_ROUNDS) } { incr round } {
  lassign [extracted_slack $block] setup hold
  set slew_pins [sta::max_slew_violation_count]
  lassign [slew_misses] over_slew
  set clock_pins [clock_slew_pins]
  utl::info FLW 970 [format "ECO round %d: setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d register clock pins over %s ps." \
    $round [expr { 1e12 * $setup }] [expr { 1e12 * $hold }] $slew_pins [llength $clock_pins] $::env(XFP_ECO_CLOCK_SLEW_PS)]
  if { $setup >= 0 && $hold >= 0 && $slew_pins == 0 && [llength $clock_pins] == 0 } {
    break
  }

  # repair_design often leaves slew pins on routed wires (EST-0027), so a
  # round for slew alone is run only while the count still falls.
  if { $setup >= 0 && $hold >= 0 && $round > 1 && $slew_pins >= $last_slew_pins && [llength $clock_pins] == 0 } {
    utl::info FLW 973 "ECO round $round: timing met and $slew_pins slew pins left after the last round, no further round."
    break
  }
  set last_slew_pins $slew_pins

  # The repair estimates the nets that it changes from a global route of
  # the whole design, made afresh each round. Without it the repair stopped
  # on a net whose route the detailed router had changed (RSZ-0074).
  global_route -allow_congestion -congestion_iterations $::env(XFP_CONGESTION_ITERATIONS)
  set pins_before [pin_state $block]
  global_route -start_incremental

  # The repair can stop on a net whose fresh global route misses some of its
  # pins (RSZ-0074, partition of run S3, second round). What it changed up
  # to then is legalized and routed, and the rounds end there. Long nets
  # that the extracted wires show over the slew limit go first.
  set before [instance_state $block]
  set buffered [buffer_clock_pins $clock_pins]
  set stopped [catch {
    if { [llength $::xfp_barred] > 0 } {
      set_dont_use $::xfp_barred
    }
    repair_design
    if { [llength $::xfp_barred] > 0 } {
      unset_dont_use $::xfp_barred
    }
    repair_timing -setup -setup_margin $::env(XFP_ECO_SETUP_MARGIN) -repair_tns 100 -max_buffer_percent 5
    repair_timing -hold -hold_margin $::env(XFP_ECO_HOLD_MARGIN) -max_buffer_percent 5
  } message]
  if { [llength $::xfp_barred] > 0 } {
    unset_dont_use $::xfp_barred
  }
  if { $stopped } {
    utl::warn FLW 974 "ECO round $round: repair stopped: $message"
  }

  # repair_design leaves some slew pins that the extraction shows (S3's
  # partition: an AO22x1 behind 0.337 ns at SS through round 1), so the
  # drivers over the limit go one size up unless the repair resized them.
  # They are taken from the extraction at the start of the round: read
  # after the repair, the estimated wires of the nets that it touched hid
  # both pins that trial P18's last round showed and sign-off found
  # (0.340 ns).
  set sized 0
  foreach name $over_slew {
    set inst [get_cells -quiet $name]
    if { $inst == "" } {
      continue
    }
    set odb_inst [sta::sta_to_db_inst $inst]
    if { [$odb_inst isDoNotTouch] || [dict get $before [$odb_inst getName]] != [[$odb_inst getMaster] getName] } {
      continue
    }
    set cell [stronger_cell [get_name [get_lib_cells -of_objects $inst]]]
    if { $cell != "" } {
      replace_cell $inst $cell
      incr sized
    }
  }
  utl::info FLW 977 "ECO round $round: $sized slew drivers sized up."

  # Legalize only the new and resized cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] != [[$inst getMaster] getName] } {
      lappend changed $inst
    } elseif { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  if { [llength $changed] > 0 } {
    detailed_placement
  }
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock] } {
      $inst setPlacementStatus PLACED
    }
  }

  # A round can change nets without changing a cell: the setup repair swaps
  # the pins of a gate, and the nets that it edits lose their wires.
  set reroute [changed_nets $block $pins_before [pin_state $block]]
  set open    [llength [open_nets $block]]
  destroy_wires $reroute
  if { [llength $changed] == 0 && [llength $reroute] == 0 && $open == 0 } {
    utl::info FLW 971 "ECO round $round changed nothing."
    global_route -end_incremental -allow_congestion
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [dict exists $drawn [$net getName]] } {
        restore_guides $net [dict get $drawn [$net getName]]
      }
    }
    break
  }
  global_route -end_incremental -allow_congestion

  # Nets with wires get back the global routes that they were drawn in, and
  # the others keep their new ones for the next round.
  set kept 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    if { [$net getWire] != "NULL" && [dict exists $drawn [$net getName]] } {
      restore_guides $net [dict get $drawn [$net getName]]
      incr kept
    }
  }
  set drawn [guide_state $block]
  utl::info FLW 972 "ECO round $round: [llength $changed] cells new or resized ($buffered clock buffers), [llength $reroute] nets with new pins and $open without wires routed again, $kept nets kept."
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  set ::xfp_extracted_last 0
  if { $stopped } {
    break
  }
}

# Extraction rewrites every wire and drops the router's minimum-area patches.
# Run S3's partition ended its rounds on an extraction, and its layout then
# held 7,266 M2 minimum-area and 3,585 corner-spacing markers that sign-off
# found and the router had never counted. The router runs once more to put
# them back.
if { $::xfp_extracted_last } {
  utl::info FLW 978 "Routing again after the last extraction."
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
