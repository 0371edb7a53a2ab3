# ----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains by clock and location
# ----------------------------------------------------------------------------
# XFP_SCAN_CHAINS lists each clock port with its number of chains, numbered
# in that order from scan_in[0] and scan_out[0]. A chain holds flops of one
# clock, and every flop of the level is on the one power domain. SDFH has
# only QN, so every flop inverts the bit that it shifts.

source $::env(XFP_SCRIPTS)/scan_procs.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# A synchronizer's second stage is the flop that its first stage reaches
# through the reset gating, and no other flop.
proc second_stage { inst } {
  set found {}
  set nets  [list [[$inst findITerm QN] getNet]]
  for { set depth 0 } { $depth < 3 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net == "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [string match SDFH* [[$load getMaster] getName]] } {
          if { [[$iterm getMTerm] getName] == "D" } {
            lappend found $load
          }
        } elseif { ![[$load getMaster] isBlock] } {
          foreach output [$load getITerms] {
            if { [$output isOutputSignal] } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  set found [lsort -unique $found]
  if { [llength $found] != 1 } {
    utl::error FLW 947 "First stage [$inst getName] reaches [llength $found] flops."
  }
  return [lindex $found 0]
}

set followers [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [string match *stage_one* [$inst getName]] } {
    dict set followers [$inst getName] [second_stage $inst]
  }
}
set second_stages [dict values $followers]

# ----------------------------------------------------------------------------
# Clock of each flop
# ----------------------------------------------------------------------------
set flops_of [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || $inst in $second_stages } {
    continue
  }
  set port [driving_port [[$inst findITerm CLK] getNet]]
  if { $port == "" } {
    utl::error FLW 940 "Scan flop [$inst getName] has no clock from a port."
  }
  dict lappend flops_of $port $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Neighbours in a chain should share a clock gate, because a shift path runs
# straight from QN to SI and any skew between two gated trees becomes a hold
# miss. The flops of each clock net are kept together, in rows, the groups
# follow each other in rows across the die, and the joined list is cut into
# chains of equal length.
proc micron_x { inst } {
  return [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
}

proc micron_y { inst } {
  return [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
}

# Serpentine through items given as {x y item}: bands in y, alternately
# west to east and east to west
proc serpentine { points } {
  set count [llength $points]
  if { $count == 0 } {
    return {}
  }
  set bands [expr { max(1, int(round(sqrt($count / 8.0)))) }]
  set points [lsort -real -index 1 $points]
  set order {}
  for { set band 0 } { $band < $bands } { incr band } {
    set first [expr { $band * $count / $bands }]
    set last  [expr { ($band + 1) * $count / $bands - 1 }]
    if { $band % 2 == 0 } {
      set row [lsort -real -index 0 [lrange $points $first $last]]
    } else {
      set row [lsort -real -decreasing -index 0 [lrange $points $first $last]]
    }
    foreach point $row {
      lappend order [lindex $point 2]
    }
  }
  return $order
}

proc order_flops { flops } {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }

  set centres {}
  dict for {net members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set points {}
    foreach inst $members {
      set x [micron_x $inst]
      set y [micron_y $inst]
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      lappend points [list $x $y $inst]
    }
    set size [llength $members]
    lappend centres [list [expr { $sum_x / $size }] [expr { $sum_y / $size }] [serpentine $points]]
  }

  set joined {}
  foreach group [serpentine $centres] {
    set joined [concat $joined $group]
  }
  utl::info FLW 939 "[dict size $groups] clock nets, [llength $joined] flops."
  return $joined
}

proc cut_chains { joined count } {
  set total [llength $joined]
  set chains {}
  for { set chain 0 } { $chain < $count } { incr chain } {
    set first [expr { $chain * $total / $count }]
    set last  [expr { ($chain + 1) * $total / $count - 1 }]
    lappend chains [lrange $joined $first $last]
  }
  return $chains
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# In the functional modes a chain's first flop is timed from its scan_in
# port and its last flop to its scan_out port, so both are port registers,
# which sign-off holds within 5% of the period of the clock's mean arrival.
# Cut anywhere, chains ended on per-entry gated flops of the nesting and
# hash files, 80 to 100 ps from the mean in run S12. Where
# XFP_SCAN_END_PORTS names the level's data inputs, each chain starts and
# ends on the nearest free flop that those inputs already reach, so the
# test ports add no register to that set. The ends are picked on a first
# cut, they leave the order, and the rest is cut again into chains of equal
# length.
proc port_flops { flops } {
  set ports {}
  foreach pattern $::env(XFP_SCAN_END_PORTS) {
    set ports [concat $ports [get_ports $pattern]]
  }
  set reached [dict create]
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    if { ![string match */D [get_full_name $pin]] } {
      continue
    }
    dict set reached [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
  set found {}
  foreach inst $flops {
    if { [dict exists $reached $inst] && ![string match *stage_one* [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc nearest_flop { flops inst used } {
  set x [micron_x $inst]
  set y [micron_y $inst]
  set best ""
  set best_distance 0.0
  foreach flop $flops {
    if { [dict exists $used $flop] } {
      continue
    }
    set distance [expr { abs([micron_x $flop] - $x) + abs([micron_y $flop] - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

proc chains_with_port_ends { joined count candidates } {
  if { [llength $candidates] < 2 * $count } {
    return [cut_chains $joined $count]
  }
  set used [dict create]
  set ends {}
  foreach chain [cut_chains $joined $count] {
    set head [nearest_flop $candidates [lindex $chain 0] $used]
    dict set used $head 1
    set tail [nearest_flop $candidates [lindex $chain end] $used]
    dict set used $tail 1
    lappend ends [list $head $tail]
  }
  set rest {}
  foreach inst $joined {
    if { ![dict exists $used $inst] } {
      lappend rest $inst
    }
  }
  set chains {}
  foreach chain [cut_chains $rest $count] pair $ends {
    lassign $pair head tail
    lappend chains [concat [list $head] $chain [list $tail]]
  }
  utl::info FLW 938 "[llength $candidates] flops on port paths, [llength $chains] chains start and end on them."
  return $chains
}

# Each first stage shifts straight into its own second stage, so that it
# never drives another flop, and no chain ends on one.
proc pair_synchronizers { chain followers } {
  set paired {}
  foreach inst $chain {
    lappend paired $inst
    if { [dict exists $followers [$inst getName]] } {
      lappend paired [dict get $followers [$inst getName]]
    }
  }
  return $paired
}

set chains {}
set clocks {}
foreach {port count} $::env(XFP_SCAN_CHAINS) {
  if { ![dict exists $flops_of $port] } {
    utl::error FLW 941 "No scan flops on clock $port."
  }
  set flops [dict get $flops_of $port]
  set candidates {}
  if { [info exists ::env(XFP_SCAN_END_PORTS)] } {
    set candidates [port_flops $flops]
  }
  foreach chain [chains_with_port_ends [order_flops $flops] $count $candidates] {
    lappend chains [pair_synchronizers $chain $followers]
    lappend clocks $port
  }
  dict unset flops_of $port
}
if { [dict size $flops_of] > 0 } {
  utl::error FLW 942 "Scan flops on clocks without chains: [dict keys $flops_of]."
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set index 0
foreach chain $chains {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 945 "No scan_in or scan_out port for chain $index."
  }

  # Head
  set port_net [$scan_in getNet]
  if { $port_net == "NULL" } {
    set port_net [new_net $block scan_chain_${index}_port]
    $scan_in connect $port_net
  }
  set previous [new_net $block scan_chain_${index}_head]
  new_buffer $block scan_in_buffer_$index $port_net $previous $scan_in

  # Flops
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [new_net $block scan_chain_${index}_$position]
      [$inst findITerm QN] connect $previous
    }
    incr position
  }

  drive_scan_out $block $index $previous
  incr index
}

# ----------------------------------------------------------------------------
# Chain report for the scan shift simulation
# ----------------------------------------------------------------------------
# Chains through a hardened block are listed with the block's own chain
# number, since its report holds their flops.
proc json_string { text } {
  return "\"[string map [list "\\" "\\\\" "\"" "\\\""] $text]\""
}

set entries {}
set index 0
foreach chain $chains clock $clocks {
  set names {}
  foreach inst $chain {
    lappend names [json_string [$inst getName]]
  }
  lappend entries [join [list \
    "    \{" \
    "      \"index\": $index," \
    "      \"clock\": [json_string $clock]," \
    "      \"scan_in\": \"scan_in\[$index\]\"," \
    "      \"scan_out\": \"scan_out\[$index\]\"," \
    "      \"length\": [llength $chain]," \
    "      \"flops\": \[[join $names {, }]\]" \
    "    \}"] "\n"]
  utl::info FLW 946 "Chain $index on $clock: [llength $chain] flops."
  incr index
}
foreach entry [block_chains $block] {
  lassign $entry index inst chain clamped
  lappend entries [join [list \
    "    \{" \
    "      \"index\": $index," \
    "      \"scan_in\": \"scan_in\[$index\]\"," \
    "      \"scan_out\": \"scan_out\[$index\]\"," \
    "      \"block\": [json_string [$inst getName]]," \
    "      \"block_chain\": $chain" \
    "    \}"] "\n"]
}

set report [open $::env(REPORTS_DIR)/scan_chains.json w]
puts $report "\{"
puts $report "  \"design\": [json_string [$block getName]],"
puts $report "  \"flop\": \"SDFH, SI to QN inverted\","
puts $report "  \"chains\": \["
puts $report [join $entries ",\n"]
puts $report "  \]"
puts $report "\}"
close $report
