# ----------------------------------------------------------------------------
# final_eco.tcl: threshold-voltage swaps for setup, slew, hold and port skew
# ----------------------------------------------------------------------------
# The final stage's hook (PRE_FINAL_REPORT_TCL), run on the filled, routed
# database before the stage writes 6_final.odb. The routed repair's last
# round repairs on estimated wires and no round reads its result, so a
# repair there can leave a miss: in run S8 the last round's hold repair put
# an HB4xp67 delay cell (95 ps at SS) on the path from s_axis_tdata[73] to
# the classifier's beat_second[152], and sign-off read setup -15.2 ps there.
#
# Where XFP_FINAL_ECO is 1, the extracted wires are read as the routed
# repair reads them (port budgets again, the freed ports free), and while
# the worst setup slack lies under XFP_FINAL_ECO_SETUP_PS, each cell on the
# worst path, longest arc first, is tried in the next faster threshold
# voltage (R, L, SL). A swap keeps the cell's outline and pins, so no wire
# changes. It stays only if the path's slack grows and the worst hold slack
# stays at or above the lower of its value before the swaps and the hold
# margin; otherwise the cell goes back. The swaps end when no cell on the
# worst path helps, or after XFP_FINAL_ECO_SWAPS swaps.
source $::env(XFP_SCRIPTS)/layer_rc.tcl

if { !$::env(XFP_FINAL_ECO) } {
  return
}

# The wires are read from the routed stage's report (5_route.spef, written
# by report_route.tcl, which make runs before this stage), because an
# extraction in this session would drop the router's minimum-area patches
# from the database that the stage then writes: run S8b, which extracted
# here, lost every patch (21,965 Min_Area markers on M2 in sign-off).
# Filling adds no signal wire, so these are the wires of 6_1_fill.odb.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
source $::env(XFP_SCRIPTS)/port_budgets.tcl
port_budgets

# The same cell in the next faster (R, L, SL) or slower threshold voltage,
# or "" where there is none
proc eco_vt_step { master direction } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt] } {
    return ""
  }
  set steps [dict create faster { R L L SL SL "" } slower { SL L L R R "" }]
  set next [dict get [dict get $steps $direction] $vt]
  if { $next eq "" || [get_lib_cells -quiet */$stem$next] eq "" } {
    return ""
  }
  return $stem$next
}

# Swap an instance to the next threshold voltage in a direction: the old and
# new masters, or "" where there is no such cell and nothing changed
proc eco_swap_vt { name direction } {
  set inst   [get_cells $name]
  set master [get_name [get_lib_cells -of_objects $inst]]
  set other  [eco_vt_step $master $direction]
  if { $other eq "" } {
    return ""
  }
  replace_cell $inst $other
  return [list $master $other]
}

# Instances of a path's data arcs, longest arc first, leaving out those
# whose master matches skip
proc eco_path_cells { path skip } {
  set arcs {}
  set previous ""
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set time [get_property $point arrival]
    if { [get_property $pin direction] eq "output" && $previous ne "" } {
      set inst [get_cells -of_objects $pin]
      if { ![regexp $skip [get_name [get_lib_cells -of_objects $inst]]] } {
        lappend arcs [list [expr { $time - $previous }] [get_full_name $inst]]
      }
    }
    set previous $time
  }
  set names {}
  foreach arc [lsort -real -decreasing -index 0 $arcs] {
    if { [lindex $arc 1] ni $names } {
      lappend names [lindex $arc 1]
    }
  }
  return $names
}

proc eco_worst_path { } {
  return [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
}

# A path's slack in seconds, as sta::worst_slack_cmd gives it
proc eco_slack { path } {
  return [sta::time_ui_sta [get_property $path slack]]
}

set target     [expr { 1e-12 * $::env(XFP_FINAL_ECO_SETUP_PS) }]
set hold_start [sta::worst_slack_cmd min]
set hold_floor [expr { min($hold_start, 1e-12 * $::env(XFP_ECO_HOLD_MARGIN)) }]
set setup_start [sta::worst_slack_cmd max]
set swaps 0
utl::info FLW 934 [format "Final ECO: setup %.1f ps, hold %.1f ps on the extracted wires." \
  [expr { 1e12 * $setup_start }] [expr { 1e12 * $hold_start }]]

while { $swaps < $::env(XFP_FINAL_ECO_SWAPS) && [sta::worst_slack_cmd max] < $target } {
  set path  [eco_worst_path]
  set end   [get_full_name [get_property $path endpoint]]
  set slack [eco_slack $path]

  # Registers and clock gates are left alone
  set swapped 0
  foreach name [eco_path_cells $path {^(SDF|DFF|DHL|DLL|ICG)}] {
    lassign [eco_swap_vt $name faster] master faster
    if { $master eq "" } {
      continue
    }
    set new_slack [eco_slack [lindex [find_timing_paths -to [get_pins $end] -path_delay max] 0]]
    set hold [sta::worst_slack_cmd min]
    if { $new_slack > $slack + 0.5e-12 && $hold >= $hold_floor } {
      utl::info FLW 935 [format "Final ECO: %s %s to %s, %s setup %.1f to %.1f ps, hold %.1f ps." \
        $name $master $faster $end [expr { 1e12 * $slack }] [expr { 1e12 * $new_slack }] \
        [expr { 1e12 * $hold }]]
      incr swaps
      set swapped 1
      break
    }
    replace_cell [get_cells $name] $master
  }
  if { !$swapped } {
    utl::warn FLW 936 [format "Final ECO: no swap on the worst path to %s helps (%.1f ps)." \
      $end [expr { 1e12 * $slack }]]
    break
  }
}
utl::info FLW 937 [format "Final ECO: %d swaps, setup %.1f ps, hold %.1f ps." $swaps \
  [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::worst_slack_cmd min] }]]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The routed repair's last round sizes the drivers that its extraction
# shows over the slew limit and repairs again on estimated wires, and no
# round reads the result. In run S13 sign-off found three pins up to
# 0.342 ns at SS on the net of one scan flop's QN. While pins
# are over the limit, the driver of each such net is tried in the next
# faster threshold voltage, which keeps its outline and pins. A swap stays
# only if the pins' total excess over their limits shrinks, the worst setup
# slack stays at or above the lower of its value before and the setup
# target, and the worst hold slack at or above the hold floor.

source $::env(XFP_SCRIPTS)/slew_misses.tcl

set slew_setup_floor [expr { min([sta::worst_slack_cmd max], $target) }]
set slew_hold_floor  [expr { min([sta::worst_slack_cmd min], 1e-12 * $::env(XFP_ECO_HOLD_MARGIN)) }]
set slew_swaps 0
lassign [slew_misses] slew_drivers slew_excess
utl::info FLW 994 [format "Final ECO: %d pins over the slew limit, %.1f ps over in all." \
  [sta::max_slew_violation_count] $slew_excess]

while { $slew_swaps < $::env(XFP_FINAL_ECO_SWAPS) && [llength $slew_drivers] > 0 } {
  set swapped 0
  foreach name $slew_drivers {
    lassign [eco_swap_vt $name faster] master faster
    if { $master eq "" } {
      continue
    }
    lassign [slew_misses] new_drivers new_excess
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    if { $new_excess < $slew_excess - 0.5 && $setup >= $slew_setup_floor && $hold >= $slew_hold_floor } {
      utl::info FLW 995 [format "Final ECO: %s %s to %s, slew excess %.1f to %.1f ps, setup %.1f ps, hold %.1f ps." \
        $name $master $faster $slew_excess $new_excess [expr { 1e12 * $setup }] [expr { 1e12 * $hold }]]
      set slew_drivers $new_drivers
      set slew_excess  $new_excess
      incr slew_swaps
      set swapped 1
      break
    }
    replace_cell [get_cells $name] $master
  }
  if { !$swapped } {
    utl::warn FLW 996 [format "Final ECO: no driver swap lowers the slew excess (%.1f ps)." $slew_excess]
    break
  }
}
utl::info FLW 997 [format "Final ECO: %d slew swaps, %d pins over the slew limit." $slew_swaps \
  [sta::max_slew_violation_count]]

# ----------------------------------------------------------------------------
# Port register skew
# ----------------------------------------------------------------------------
# Sign-off holds every register on a path between a port and itself, timed
# on clk at both ends, within 62.5 ps of the clock's mean arrival at its
# registers, at every corner. The same tree gave the ingress registers
# 59.4 ps after the mean at SS in run S9 and 68.5 ps in run S11, whose wires
# differed, and in run S12 five ingress registers lay up to 75.0 ps after
# the mean and two gated flops at the ends of scan chains up to 99.9 ps
# before it. While a port register lies farther than XFP_FINAL_ECO_SKEW_PS
# from the mean at a corner, the clock cells above it, its leaf first, are
# tried in the next faster threshold voltage where it is late and the next
# slower one where it is early, which keeps their outlines and wires. A
# swap stays only if the port registers' total excess over the target
# shrinks, the worst setup slack stays at or above the lower of its value
# before and the setup target, and the worst hold slack stays at or above
# the hold floor. A register that no swap helps is passed over for the
# next.
#
# The registers are those that sign-off counts in the functional modes:
# with test_mode and scan_en held at 0, the ends of paths from inputs other
# than those under a path delay exception, and every register that reaches
# an output with an output delay. The latencies and means are those that
# the constraints' port budgets count from.
proc eco_port_clock_pins { } {
  set test_ports [get_ports -quiet {test_mode scan_en}]
  set_case_analysis 0 $test_ports

  set pins [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_property $path endpoint]
    if { [$path is_path_delay] || [$end is_top_level_port] } {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
    if { $clock_pin ne "" } {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  set outputs {}
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if { [$path is_output_delay] } {
      lappend outputs [get_property $path endpoint]
    }
  }
  if { [llength $outputs] > 0 } {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      dict set pins [get_full_name $pin] 1
    }
  }

  unset_case_analysis $test_ports
  return [dict keys $pins]
}

# Distance of each port register of a clock from its mean at each corner
# (ps), negative where the register is early. Pins of other clocks and
# ports drop out here.
proc eco_port_offsets { clock port_pins } {
  lassign [::clock_arrival::measure $clock] name latencies means
  set offsets [dict create]
  dict for { pin corners } $latencies {
    set pin_name [sta::get_full_name $pin]
    if { $pin_name ni $port_pins } {
      continue
    }
    dict for { corner time } $corners {
      dict set offsets $pin_name $corner [expr { 1e12 * ($time - [dict get $means $corner]) }]
    }
  }
  return $offsets
}

# The port register farthest from the mean, leaving out the pins in
# passed: {picoseconds pin corner}
proc eco_port_skew { offsets { passed {} } } {
  set worst {0 "" ""}
  dict for { pin_name corners } $offsets {
    if { $pin_name in $passed } {
      continue
    }
    dict for { corner offset } $corners {
      if { abs($offset) > abs([lindex $worst 0]) } {
        set worst [list $offset $pin_name $corner]
      }
    }
  }
  return $worst
}

# Sum over registers and corners of the distance beyond the target (ps)
proc eco_port_excess { offsets target } {
  set excess 0.0
  dict for { pin_name corners } $offsets {
    dict for { corner offset } $corners {
      set excess [expr { $excess + max(0.0, abs($offset) - $target) }]
    }
  }
  return $excess
}

# The buffer, inverter or clock gate that drives a clock pin
proc eco_clock_driver { pin_name } {
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if { $net eq "" } {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { $driver eq "" } {
    return ""
  }
  set inst [get_cells -of_objects $driver]
  if { ![regexp {^(BUF|INV|ICG)} [get_name [get_lib_cells -of_objects $inst]]] } {
    return ""
  }
  return [get_full_name $inst]
}

# The pin through which the clock enters such a cell
proc eco_clock_input { name } {
  if { [string match ICG* [get_name [get_lib_cells -of_objects [get_cells $name]]]] } {
    return $name/CLK
  }
  return $name/A
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# The routed repair's last round can also leave hold short. A clock pin that
# it buffered arrives later than its estimate, and the shift path from the
# neighbouring flop's QN to its SI then missed hold by 6.6 ps in run S12.
# While the worst hold slack lies under XFP_FINAL_ECO_HOLD_PS, each cell on
# the worst hold path, the launching register included, is tried in the next
# slower threshold voltage, and then the clock cells above the capturing
# register in the next faster one. A swap stays only if that path's slack
# grows and the worst setup slack stays at or above the lower of its value
# before and the setup target.
set hold_target [expr { 1e-12 * $::env(XFP_FINAL_ECO_HOLD_PS) }]
set hold_setup_floor [expr { min([sta::worst_slack_cmd max], $target) }]
set hold_swaps 0

while { $hold_swaps < $::env(XFP_FINAL_ECO_SWAPS) && [sta::worst_slack_cmd min] < $hold_target } {
  set path  [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set end   [get_full_name [get_property $path endpoint]]
  set slack [eco_slack $path]

  # The launching register first, then the cells of the data arcs
  set names {}
  set start [get_property $path startpoint]
  if { ![$start is_top_level_port] } {
    lappend names [get_full_name [get_cells -of_objects $start]]
  }
  foreach name [eco_path_cells $path {^ICG}] {
    if { $name ni $names } {
      lappend names $name
    }
  }

  set swapped 0
  foreach name $names {
    lassign [eco_swap_vt $name slower] master slower
    if { $master eq "" } {
      continue
    }
    set new_slack [eco_slack [lindex [find_timing_paths -to [get_pins $end] -path_delay min] 0]]
    set setup [sta::worst_slack_cmd max]
    if { $new_slack > $slack + 0.5e-12 && $setup >= $hold_setup_floor } {
      utl::info FLW 991 [format "Final ECO: %s %s to %s, %s hold %.1f to %.1f ps, setup %.1f ps." \
        $name $master $slower $end [expr { 1e12 * $slack }] [expr { 1e12 * $new_slack }] \
        [expr { 1e12 * $setup }]]
      incr hold_swaps
      set swapped 1
      break
    }
    replace_cell [get_cells $name] $master
  }
  # Then the clock cells above the capturing register, its leaf first, in
  # the next faster threshold voltage, which clocks it earlier
  set buffer ""
  if { !$swapped } {
    set buffer [eco_clock_driver [get_full_name [get_cells -of_objects [get_pins $end]]]/CLK]
  }
  for { set level 0 } { $level < 2 && $buffer ne "" && !$swapped } { incr level } {
    lassign [eco_swap_vt $buffer faster] master faster
    if { $master ne "" } {
      set new_slack [eco_slack [lindex [find_timing_paths -to [get_pins $end] -path_delay min] 0]]
      set setup [sta::worst_slack_cmd max]
      if { $new_slack > $slack + 0.5e-12 && $setup >= $hold_setup_floor } {
        utl::info FLW 991 [format "Final ECO: %s %s to %s, %s hold %.1f to %.1f ps, setup %.1f ps." \
          $buffer $master $faster $end [expr { 1e12 * $slack }] [expr { 1e12 * $new_slack }] \
          [expr { 1e12 * $setup }]]
        incr hold_swaps
        set swapped 1
        break
      }
      replace_cell [get_cells $buffer] $master
    }
    set buffer [eco_clock_driver [eco_clock_input $buffer]]
  }
  if { !$swapped } {
    utl::warn FLW 992 [format "Final ECO: no swap on the worst hold path to %s helps (%.1f ps)." \
      $end [expr { 1e12 * $slack }]]
    break
  }
}
utl::info FLW 993 [format "Final ECO: %d hold swaps, setup %.1f ps, hold %.1f ps." $hold_swaps \
  [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::worst_slack_cmd min] }]]
set hold_floor [expr { min([sta::worst_slack_cmd min], 1e-12 * $::env(XFP_ECO_HOLD_MARGIN)) }]

# ----------------------------------------------------------------------------
# Port register skew swaps
# ----------------------------------------------------------------------------
set skew_target $::env(XFP_FINAL_ECO_SKEW_PS)
set port_pins   [eco_port_clock_pins]
set offsets     [eco_port_offsets clk $port_pins]
set skew        [eco_port_skew $offsets]
set excess      [eco_port_excess $offsets $skew_target]
set setup_floor [expr { min([sta::worst_slack_cmd max], $target) }]
set skew_swaps  0
set passed      {}
utl::info FLW 980 [format "Final ECO: %d port registers of clk, farthest %.1f ps from the mean (%s, %s)." \
  [dict size $offsets] {*}$skew]

while { $skew_swaps < $::env(XFP_FINAL_ECO_SWAPS) } {
  lassign [eco_port_skew $offsets $passed] offset pin_name corner
  if { abs($offset) <= $skew_target } {
    break
  }
  set direction [expr { $offset > 0 ? "faster" : "slower" }]
  set swapped 0
  set cell [eco_clock_driver $pin_name]
  for { set level 0 } { $level < 4 && $cell ne "" && !$swapped } { incr level } {
    lassign [eco_swap_vt $cell $direction] master other
    if { $master ne "" } {
      set new_offsets [eco_port_offsets clk $port_pins]
      set new_offset  [dict get $new_offsets $pin_name $corner]
      set new_excess  [eco_port_excess $new_offsets $skew_target]
      set setup [sta::worst_slack_cmd max]
      set hold  [sta::worst_slack_cmd min]
      if { $new_excess < $excess - 0.5 && $setup >= $setup_floor && $hold >= $hold_floor } {
        utl::info FLW 981 [format "Final ECO: %s %s to %s, %s %.1f to %.1f ps from the mean at %s, setup %.1f ps, hold %.1f ps." \
          $cell $master $other $pin_name $offset $new_offset $corner [expr { 1e12 * $setup }] [expr { 1e12 * $hold }]]
        set offsets $new_offsets
        set excess  $new_excess
        incr skew_swaps
        set swapped 1
        break
      }
      replace_cell [get_cells $cell] $master
    }
    set cell [eco_clock_driver [eco_clock_input $cell]]
  }
  if { !$swapped } {
    utl::warn FLW 982 [format "Final ECO: no clock cell above %s brings it nearer the mean (%.1f ps at %s)." \
      $pin_name $offset $corner]
    lappend passed $pin_name
  }
}
set skew [eco_port_skew $offsets]
utl::info FLW 983 [format "Final ECO: %d clock cell swaps, farthest port register %.1f ps from the mean (%s, %s)." \
  $skew_swaps {*}$skew]
if { abs([lindex $skew 0]) > $skew_target } {
  utl::warn FLW 989 [format "Final ECO: port register skew %.1f ps is over the %.1f ps target." \
    [lindex $skew 0] $skew_target]
}
