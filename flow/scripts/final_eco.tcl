# ----------------------------------------------------------------------------
# final_eco.tcl: threshold-voltage swaps for the last setup misses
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

proc eco_faster_cell { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt] } {
    return ""
  }
  set next [dict get { R L L SL SL "" } $vt]
  if { $next eq "" || [get_lib_cells -quiet */$stem$next] eq "" } {
    return ""
  }
  return $stem$next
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

  # The cells of the path's data arcs, longest arc first; registers and
  # clock gates are left alone
  set arcs {}
  set previous ""
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set time [get_property $point arrival]
    if { [get_property $pin direction] eq "output" && $previous ne "" } {
      set inst [get_cells -of_objects $pin]
      if { ![regexp {^(SDF|DFF|DHL|DLL|ICG)} [get_name [get_lib_cells -of_objects $inst]]] } {
        lappend arcs [list [expr { $time - $previous }] [get_full_name $inst]]
      }
    }
    set previous $time
  }

  set swapped 0
  foreach arc [lsort -real -decreasing -index 0 $arcs] {
    set name   [lindex $arc 1]
    set inst   [get_cells $name]
    set master [get_name [get_lib_cells -of_objects $inst]]
    set faster [eco_faster_cell $master]
    if { $faster eq "" } {
      continue
    }
    replace_cell $inst $faster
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
    replace_cell $inst $master
  }
  if { !$swapped } {
    utl::warn FLW 936 [format "Final ECO: no swap on the worst path to %s helps (%.1f ps)." \
      $end [expr { 1e12 * $slack }]]
    break
  }
}
utl::info FLW 937 [format "Final ECO: %d swaps, setup %.1f ps, hold %.1f ps." $swaps \
  [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::worst_slack_cmd min] }]]
