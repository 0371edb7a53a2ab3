# ----------------------------------------------------------------------------
# report_route.tcl: slack, cells and routing figures after placement
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(XFP_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
source $::env(XFP_SCRIPTS)/hold_views.tcl
set summary [open $::env(REPORTS_DIR)/${stage}_summary.txt w]

proc record { channel key value } {
  puts $channel [format "%-26s %s" $key $value]
  puts [format "%-26s %s" $key $value]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The extracted stages read the same SPEF into each corner, because the
# final report of the flow reads it once, which leaves the fast corner's
# hold a few ps off.
if { $stage == "4_cts" } {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif { $stage == "5_1_grt" } {
  estimate_parasitics -global_routing
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/${stage}.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  # The routed repair of a level with XFP_ECO_BUDGETS read its port budgets
  # again on the extracted wires (route_eco.tcl), and so does its report
  if { $::env(XFP_ECO_BUDGETS) } {
    source $::env(XFP_SCRIPTS)/port_budgets.tcl
    port_budgets
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# The flow times the scan enable free from the clock tree on. Setup and hold
# are read with it held at 0, as in the functional mode, and hold again with
# it at 1, which times the shift paths.
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set_case_analysis 0 [get_ports $::env(XFP_FREE_PORTS)]
record $summary setup_wns_slow_ps [format %.1f [expr { 1e12 * [sta::worst_slack_scene $slow max] }]]
record $summary setup_tns_slow_ps [format %.1f [expr { 1e12 * [sta::total_negative_slack_scene_cmd $slow max] }]]
record $summary hold_wns_fast_ps  [format %.1f [expr { 1e12 * [sta::worst_slack_scene $fast min] }]]
record $summary hold_tns_fast_ps  [format %.1f [expr { 1e12 * [sta::total_negative_slack_scene_cmd $fast min] }]]

set paths $::env(REPORTS_DIR)/${stage}_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} > $paths
report_checks -path_delay min -scenes fast -group_path_count 3 >> $paths
report_clock_skew -setup -scenes slow >> $paths
report_clock_skew -hold -scenes fast >> $paths

set_case_analysis 1 [get_ports $::env(XFP_FREE_PORTS)]
record $summary hold_wns_fast_shift_ps [format %.1f [expr { 1e12 * [sta::worst_slack_scene $fast min] }]]
report_checks -path_delay min -scenes fast -group_path_count 3 >> $paths
unset_case_analysis [get_ports $::env(XFP_FREE_PORTS)]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set cells      0
set clock_bufs 0
set hold_bufs  0
set slvt       0
set cell_area  0.0
set other_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set other_area [expr { $other_area + $area }]
    continue
  }
  # Decap cells here are only the fill of the routing stage
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    if { [string match TAPCELL* [$master getName]] } {
      set other_area [expr { $other_area + $area }]
    }
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
  if { [regexp {^clk(buf|load)} [$inst getName]] } {
    incr clock_bufs
  }
  if { [string match hold* [$inst getName]] } {
    incr hold_bufs
  }
}
set core      [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]

record $summary cells           $cells
record $summary clock_buffers   $clock_bufs
record $summary hold_buffers    $hold_bufs
record $summary slvt_pct        [format %.1f [expr { 100.0 * $slvt / $cells }]]
record $summary cell_area_um2   [format %.1f $cell_area]
record $summary utilization_pct [format %.1f [expr { 100.0 * ($cell_area + $other_area) / $core_area }]]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
if { $stage != "4_cts" && $stage != "5_1_grt" } {
  record $summary antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antennas.log]
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
  set violations 0
  if { [file exists $drc_report] } {
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
      if { [string match "violation type:*" [string trim $line]] } {
        incr violations
      }
    }
    close $channel
  }
  record $summary router_drc $violations
}
close $summary
