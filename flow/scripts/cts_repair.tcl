# ----------------------------------------------------------------------------
# cts_repair.tcl: SRAM clocks, port budgets and repair after CTS
# ----------------------------------------------------------------------------
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM taken off in cts_detach.tcl joins the nearest leaf net of the
# register tree, so that it is clocked with the flops around it. A leaf
# behind a clock gate is skipped. A copy of the leaf buffer placed at the
# SRAM pin was tried first, and its long input wire made the SRAM 195 ps
# late.
proc ungated { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if { ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]] } {
      return 0
    }
    set net "NULL"
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] } {
        set net [$input getNet]
      }
    }
    if { $net == "NULL" } {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set clocks_flops 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      set clocks_flops 1
      break
    }
  }
  if { !$clocks_flops } {
    continue
  }
  set buffer [$driver getInst]
  foreach input [$buffer getITerms] {
    if { [$input isInputSignal] && [$input getNet] != "NULL" && [ungated [$input getNet]] } {
      lappend leaves [list $buffer $net]
    }
  }
}
if { [llength $::xfp_detached] > 0 && [llength $leaves] == 0 } {
  utl::error FLW 962 "The register tree has no ungated leaf buffer."
}

foreach entry $::xfp_detached {
  lassign $entry pin old_net
  set pin_box [$pin getBBox]
  set pin_x   [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y   [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best      {}
  set best_dist 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set dist [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == {} || $dist < $best_dist } {
      set best      $leaf
      set best_dist $dist
    }
  }
  lassign $best leaf leaf_net
  $pin connect $leaf_net
  utl::info FLW 963 [format "%s clocked from %s, %.1f um away." [[$pin getInst] getName] \
    [$leaf getName] [ord::dbu_to_microns $best_dist]]
}

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
# The constraints measure the mean clock arrival once the tree is built, so
# they are read again here. Ports that the functional constraints hold by
# case analysis are freed, so that the paths of the other modes, such as the
# scan shift paths, are repaired as well.
set ::clock_tree_built 1
uplevel #0 [list source $::env(XFP_SDC)]
foreach port_name $::env(XFP_FREE_PORTS) {
  unset_case_analysis [get_ports $port_name]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The scan enable reaches every scan flop and clock gate, and nothing has
# buffered it while it was held constant.
repair_design_helper

# About half of the shift paths, which run straight from one flop's QN to
# the next one's SI, miss hold at the fast corner, so the hold buffers
# outnumber the stock limit of a fifth of the cells.
repair_timing_helper -max_buffer_percent $::env(XFP_MAX_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
