# ----------------------------------------------------------------------------
# cts_repair.tcl: SRAM clocks, port budgets and repair after CTS
# ----------------------------------------------------------------------------
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM taken off in cts_detach.tcl joins the nearest leaf net of the
# tree that its clock net now roots, so that it is clocked with the flops
# around it. A copy of the leaf buffer placed at the SRAM pin was tried
# first, and its long input wire made the SRAM 195 ps late.

# The port or clock gate at the root of a clock net, through the tree's
# buffers and inverters
proc clock_root { net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return port/[[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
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

# Leaf nets: driven by a buffer and clocking flops
set leaves [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      dict lappend leaves [clock_root $net] [list [$driver getInst] $net]
      break
    }
  }
}

# One SRAM at most on each leaf. In trial P16 both transition SRAMs hung on
# one BUFx24 leaf, 32 and 50 um away, and its farthest flops saw 95.3 ps of
# clock slew at TT against 60.
set clocking_sram [dict create]
foreach entry $::xfp_detached {
  lassign $entry pin old_net_name
  set name [[$pin getInst] getName]
  set root [clock_root [$block findNet $old_net_name]]
  if { ![dict exists $leaves $root] } {
    utl::error FLW 962 "No leaf buffer under $root, the clock of $name."
  }
  set pin_box [$pin getBBox]
  set pin_x   [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y   [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best      {}
  set best_dist 0
  foreach leaf [dict get $leaves $root] {
    lassign [[lindex $leaf 0] getLocation] x y
    set dist [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { [dict exists $clocking_sram [[lindex $leaf 1] getName]] } {
      continue
    }
    if { $best == {} || $dist < $best_dist } {
      set best      $leaf
      set best_dist $dist
    }
  }
  if { $best == {} } {
    utl::error FLW 979 "No leaf under $root is free of SRAMs for $name."
  }
  lassign $best leaf leaf_net
  dict set clocking_sram [$leaf_net getName] 1
  $pin connect $leaf_net
  utl::info FLW 963 [format "%s clocked from %s under %s, %.1f um away." $name [$leaf getName] \
    $root [ord::dbu_to_microns $best_dist]]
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

# The freed ports are timed here for hold only. The scan enable's setup
# matters in shift alone, whose sign-off times its tree against a quarter of
# the 10 ns period. Timed at the core period, it made the repair chain 50
# buffers through 12,000 loads and miss by 3.4 ns (run T5).
set_false_path -setup -from [get_ports $::env(XFP_FREE_PORTS)]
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
