# ----------------------------------------------------------------------------
# pdn_xfp_automaton.tcl: VDD_PF grid of the partition
# ----------------------------------------------------------------------------
# The partition is the whole VDD_PF domain. Its grid ends in M6 straps that
# are its supply pins, which the top level's M7 straps cross. M5 straps at
# half the pitch left too few M5 tracks for the SRAM row's nets (run P6 missed
# setup by 206 ps after routing, P5 by 72), so the pitch stays 5.4 um, where
# the partition dropped 0.40% against its 0.3% share (run P5).

# Supplies
add_global_connection -net VDD_PF -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_PF -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars, crossed by the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid sram -layers {M4 M5}

# ----------------------------------------------------------------------------
# Straps at the SRAM pin edges
# ----------------------------------------------------------------------------
# The regular pitch leaves the channel rows beside two pin edges 4.5 and
# 4.9 um short of their first strap, fed from one side only, and both nets
# dropped most there in runs S2 and P8 (a leaf clock buffer 2.3 um into such
# a row). A local pair is added inside every row end that lies over half a
# pitch from a regular pair. The regular straps in the halo beside a pin edge
# reach no rail, so they are cut above the row's lower halo to free M5 for
# the pin escapes.
#
# pdngen cuts its straps at block obstructions, so temporary M5 obstructions
# shape both, and pdn_xfp_automaton_finish.tcl removes them after pdngen.
set block      [ord::get_db_block]
set m5         [[ord::get_db_tech] findLayer M5]
set core       [$block getCoreArea]
set core_west  [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
set halo_x     $::env(MACRO_ROWS_HALO_X)
set halo_y     $::env(MACRO_ROWS_HALO_Y)
set pitch      5.4
set offset     0.3
set pair       0.312
set inset      0.3

proc m5_obstruction { block layer x1 y1 x2 y2 } {
  set obstruction [odb::dbObstruction_create $block $layer \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  lappend ::xfp_pdn_obstructions $obstruction
}

set ::xfp_pdn_obstructions {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box    [$inst getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set cut_y  [expr { $bottom - $halo_y }]

  # A fakeram's pins are on its west edge, or on its east edge once mirrored
  if { [$inst getOrient] == "MY" } {
    set edge     [ord::dbu_to_microns [$box xMax]]
    set row_end  [expr { $edge + $halo_x }]
    set halo_box [list $edge $row_end]
  } else {
    set edge     [ord::dbu_to_microns [$box xMin]]
    set row_end  [expr { $edge - $halo_x }]
    set halo_box [list $row_end $edge]
  }
  m5_obstruction $block $m5 [lindex $halo_box 0] $cut_y [lindex $halo_box 1] [expr { $core_north + 1.0 }]

  # Distance from the row end to the nearest regular pair on the channel side
  set gap 1e9
  for { set k 0 } { $core_west + $offset + $k * $pitch < $core_west + 200.0 } { incr k } {
    set left  [expr { $core_west + $offset - 0.06 + $k * $pitch }]
    set right [expr { $left + $pair }]
    if { [$inst getOrient] == "MY" && $left >= $row_end } {
      set gap [expr { min($gap, $left - $row_end) }]
    } elseif { [$inst getOrient] != "MY" && $right <= $row_end } {
      set gap [expr { min($gap, $row_end - $right) }]
    }
  }
  if { $gap <= $pitch / 2.0 } {
    continue
  }
  if { [$inst getOrient] == "MY" } {
    set left [expr { $row_end + $inset }]
  } else {
    set left [expr { $row_end - $inset - $pair }]
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
    -offset [expr { $left + 0.06 - $core_west }] -number_of_straps 1
  m5_obstruction $block $m5 [expr { $left - 0.1 }] [expr { $core_south - 1.0 }] \
    [expr { $left + $pair + 0.1 }] [expr { $cut_y - 0.5 }]
  utl::info FLW 940 [format "Local M5 straps at x = %.2f um beside %s, %.1f um from the regular pair." \
    $left [$inst getName] $gap]
}
