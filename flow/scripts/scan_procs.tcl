# ----------------------------------------------------------------------------
# scan_procs.tcl: tracing and rewiring for the scan chains
# ----------------------------------------------------------------------------

# Follow a net back through buffers, inverters and clock gates to the port
# that drives it
proc driving_port { net } {
  while { $net != "NULL" } {
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [[lindex $ports 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match ICG* $master] } {
        set next [[$inst findITerm CLK] getNet]
      } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Follow a hardened block's output through buffers to its AND-gate clamp
proc clamp_output { net } {
  while { $net != "NULL" } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      set output [[$iterm getInst] findITerm Y]
      if { [string match AND2* $master] } {
        return [$output getNet]
      } elseif { [string match BUF* $master] } {
        set next [$output getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

# Each chain through a hardened block, as its top-level number, the block,
# the block's chain and the clamped output
proc block_chains { block } {
  set chains {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    for { set chain 0 } { [$inst findITerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
      set port [driving_port [[$inst findITerm "scan_in\[$chain\]"] getNet]]
      if { ![regexp {^scan_in\[([0-9]+)\]$} $port -> index] } {
        utl::error FLW 948 "[$inst getName] scan_in\[$chain\] comes from no scan_in port."
      }
      set clamped [clamp_output [[$inst findITerm "scan_out\[$chain\]"] getNet]]
      if { $clamped == "NULL" } {
        utl::error FLW 949 "[$inst getName] scan_out\[$chain\] reaches no clamp."
      }
      lappend chains [list $index $inst $chain $clamped]
    }
  }
  return $chains
}

proc new_net { block name } {
  set net [odb::dbNet_create $block $name]
  if { $net == "NULL" } {
    utl::error FLW 944 "Net $name exists already."
  }
  return $net
}

# A buffer at the port, so that the port sees one cell. It starts at the
# port's pin once the pins are placed.
proc new_buffer { block name input output port } {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inst   [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  if { [$port getFirstPinPlacementStatus] in {PLACED LOCKED FIRM COVER} } {
    set box [$port getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
  }
  return $inst
}

# Remove tie cells and buffers left driving nothing
proc remove_dangling { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if { ![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]] } {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

# The port leaves its tie-off for a buffer from the end of its chain
proc drive_scan_out { block index source } {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net  [$scan_out getNet]
  $scan_out disconnect
  set tail [new_net $block scan_chain_${index}_tail]
  $scan_out connect $tail
  new_buffer $block scan_out_buffer_$index $source $tail $scan_out
  if { $old_net != "NULL" } {
    remove_dangling $old_net
  }
}
