# ----------------------------------------------------------------------------
# route_eco.tcl: timing repair on the routed database
# ----------------------------------------------------------------------------
# Each round extracts the routed wires, repairs setup and then hold on those
# parasitics, and places the new and resized cells while the others stay
# locked. The detailed router then routes every signal net again from the
# global routes, because routing only the changed nets stopped on the old
# wires of 1,888 nets whose global routes had moved (checkConnectivity, then
# a crash, on the partition of run P5). Keeping every wire but those of the
# changed nets worked in the partition, but at the top the second round's
# repair crashed (signal 11) after the first round's reroute had left setup
# at -80.8 ps (trial T7).
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc extracted_slack { block } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

# Master of every instance, to find what a round changed
proc instance_state { block } {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [[$inst getMaster] getName]
  }
  return $state
}

# The router is first run once over the routed design, so that every net has
# a complete global route for the repair's estimates of the nets it changes.
# Without it the repair stopped on a net whose route the detailed router had
# already changed (RSZ-0074). Each round then reads the extracted parasitics
# before the router starts to track the repair's changes.
global_route -allow_congestion -congestion_iterations $::env(XFP_CONGESTION_ITERATIONS)

for { set round 1 } { $round <= $::env(XFP_ECO_ROUNDS) } { incr round } {
  lassign [extracted_slack $block] setup hold
  set slew_pins [sta::max_slew_violation_count]
  utl::info FLW 970 [format "ECO round %d: setup %.1f ps, hold %.1f ps, %d pins over the slew limit." \
    $round [expr { 1e12 * $setup }] [expr { 1e12 * $hold }] $slew_pins]
  if { $setup >= 0 && $hold >= 0 && $slew_pins == 0 } {
    break
  }
  global_route -start_incremental

  # Long nets that the extracted wires show over the slew limit first
  set before [instance_state $block]
  repair_design
  repair_timing -setup -setup_margin $::env(XFP_ECO_SETUP_MARGIN) -repair_tns 100 -max_buffer_percent 5
  repair_timing -hold -hold_margin $::env(XFP_ECO_HOLD_MARGIN) -max_buffer_percent 5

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
  # The setup repair can swap a gate's pins, which strips the wires of the
  # nets that it edits without changing a cell
  set open 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr open
    }
  }
  if { [llength $changed] == 0 && $open == 0 } {
    utl::info FLW 971 "ECO round $round changed nothing."
    global_route -end_incremental -allow_congestion
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock] } {
        $inst setPlacementStatus PLACED
      }
    }
    break
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock] } {
      $inst setPlacementStatus PLACED
    }
  }

  # Route every signal net again
  set nets [$block getNets]
  set rerouted 0
  foreach net $nets {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::info FLW 972 "ECO round $round: [llength $changed] cells new or resized, $rerouted nets routed again."
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
