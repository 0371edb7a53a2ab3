# ----------------------------------------------------------------------------
# report_place.tcl: slack, cells, utilization and picture of a placed level
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(XFP_STAGE).odb $::env(XFP_STAGE).sdc
estimate_parasitics -placement

set block   [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/$::env(XFP_STAGE)_summary.txt w]

proc record { channel key value } {
  puts $channel [format "%-24s %s" $key $value]
  puts [format "%-24s %s" $key $value]
}

# ----------------------------------------------------------------------------
# Slack at the slow corner
# ----------------------------------------------------------------------------
# The timer works in seconds
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
record $summary setup_wns_slow_ps [format %.1f [expr { 1e12 * [sta::worst_slack_scene $slow max] }]]
record $summary setup_tns_slow_ps [format %.1f [expr { 1e12 * [sta::total_negative_slack_scene_cmd $slow max] }]]
record $summary hold_wns_fast_ps  [format %.1f [expr { 1e12 * [sta::worst_slack_scene $fast min] }]]

# Worst endpoint of each path group
set groups $::env(REPORTS_DIR)/$::env(XFP_STAGE)_groups.rpt
report_checks -path_delay max -scenes slow -group_path_count 1 -format end > $groups
report_checks -path_delay min -scenes fast -group_path_count 1 -format end >> $groups
puts [exec cat $groups]

# ----------------------------------------------------------------------------
# Cells and areas
# ----------------------------------------------------------------------------
set cells       0
set slvt        0
set cell_area   0.0
set tap_area    0.0
set macros      0
set macro_area  0.0
set block_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    if { [string match fakeram* [$master getName]] } {
      incr macros
      set macro_area [expr { $macro_area + $area }]
    } else {
      lappend block_insts $inst
    }
    continue
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    set tap_area [expr { $tap_area + $area }]
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
set core      [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set die       [$block getDieArea]

record $summary die_um         [format "%.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
record $summary cells          $cells
record $summary slvt_pct       [format %.1f [expr { 100.0 * $slvt / $cells }]]
record $summary cell_area_um2  [format %.1f $cell_area]
record $summary macros         $macros
record $summary macro_area_um2 [format %.1f $macro_area]
record $summary tap_area_um2   [format %.1f $tap_area]
record $summary utilization_pct [format %.1f [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]]

# A hardened block counts flat, with its own cells and macros
if { [llength $block_insts] > 0 } {
  set flat_cells $cells
  set flat_area  [expr { $cell_area + $tap_area + $macro_area }]
  foreach line [split [string trim [exec cat $::env(XFP_BLOCK_SUMMARY)]] "\n"] {
    dict set block_figures [lindex $line 0] [lindex $line 1]
  }
  set flat_cells [expr { $flat_cells + [dict get $block_figures cells] }]
  foreach key {cell_area_um2 tap_area_um2 macro_area_um2} {
    set flat_area [expr { $flat_area + [dict get $block_figures $key] }]
  }
  record $summary flat_cells           $flat_cells
  record $summary flat_utilization_pct [format %.1f [expr { 100.0 * $flat_area / $core_area }]]
}
close $summary

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set pixels [expr { $width > 2 * $height ? 1200 : 700 }]
set image  $::env(REPORTS_DIR)/$::env(XFP_STAGE).png
gui::show [join [list \
  "gui::set_display_controls {*} visible false" \
  "gui::set_display_controls {Layers/*} visible true" \
  "gui::set_display_controls {Instances/*} visible true" \
  "gui::set_display_controls {Misc/Instances/Blockages} visible true" \
  "gui::set_display_controls {Misc/Scale bar} visible true" \
  "gui::set_display_controls {Misc/Detailed view} visible true" \
  "gui::set_display_controls {Shape Types/Pins} visible true" \
  "gui::fit" \
  "save_image -width $pixels $image"] "\n"] false
