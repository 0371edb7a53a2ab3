# ----------------------------------------------------------------------------
# macros_xfp_automaton.tcl: partition SRAM row along the north edge
# ----------------------------------------------------------------------------
# The four SRAMs form one row under the north edge, as two facing pairs. Their
# pins are on one side edge, so each pair is mirrored to face a shared channel
# that holds its lookup logic: the dictionary pair in the west, where the event
# record enters, and the transition pair in the east. The outer macros sit on
# the core's edges and the inner two back to back, because signals cannot
# cross a macro on M1 to M4 and logic placed in a pinless gap is cut off from
# the rest; run B1 left 82 nets crossing the row that way.
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_west  [ord::dbu_to_microns [$core xMin]]
set core_east  [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]

source $::env(XFP_SCRIPTS)/macro_procs.tcl

set dictionary [macros_of $block fakeram7_256x32]
set transition [macros_of $block fakeram_256x64]
if { [llength $dictionary] != 2 || [llength $transition] != 2 } {
  utl::error FLW 921 "Expected two dictionary and two transition SRAMs."
}

# Row from west to east: edge, channel, back to back, channel, edge
set row [list [lindex $dictionary 0] MY [lindex $dictionary 1] R0 \
              [lindex $transition 0] MY [lindex $transition 1] R0]
set used 0.0
foreach {inst orientation} $row {
  set used [expr { $used + [micron_width $inst] }]
}
set channel [expr { ($core_east - $core_west - $used) / 2.0 }]
set gaps    [list 0.0 $channel 0.0 $channel]

# Positions round up to the site grid, so that the back-to-back pair never
# overlaps, and the east macro rounds down to stay inside the core.
set x $core_west
set last [expr { [llength $row] / 2 - 1 }]
set position 0
foreach {inst orientation} $row gap $gaps {
  set x [expr { ceil(($x + $gap) / 0.054 - 1e-6) * 0.054 }]
  if { $position == $last } {
    set x [expr { floor(($core_east - [micron_width $inst]) / 0.054 + 1e-6) * 0.054 }]
  }
  set y [expr { floor(($core_north - [micron_height $inst]) / 0.048) * 0.048 }]
  place_macro $inst $x $y $orientation
  set x [expr { $x + [micron_width $inst] }]
  incr position
}

# ----------------------------------------------------------------------------
# Keep-outs along the row's lower edge
# ----------------------------------------------------------------------------
# In run P8 the placer packed the dictionary channel's mouth and the band
# under the row to 85 to 99%, and global routing left an overflow of 390
# there, with clock and scan nets sent round it (one clock leaf of 28 x 23 um
# took 210 um of wire). The band under the dictionary pair is held to half
# density, and the lower corner of every pin edge is kept free for the pin
# escapes. Across the full width, the band drew the transition logic 6.3 um
# behind its SRAM's centre.
#
# Both are soft blockages, which the global placer reads with their density
# and the legalizer ignores. Hard corners covered the channel rows' endcaps
# and stopped detailed placement (DPL-0033).
set bottom $core_north
foreach {inst orientation} $row {
  set bottom [expr { min($bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]]) }]
}
set band_east [$core xMin]
foreach inst $dictionary {
  set band_east [expr { max($band_east, [[$inst getBBox] xMax]) }]
}
set band     $::env(XFP_SRAM_BAND)
set blockage [odb::dbBlockage_create $block [$core xMin] [ord::microns_to_dbu [expr { $bottom - $band }]] \
                $band_east [ord::microns_to_dbu [expr { $bottom + $band }]]]
$blockage setSoft
$blockage setMaxDensity $::env(XFP_SRAM_BAND_DENSITY)

set halo   [lindex $::env(MACRO_PLACE_HALO) 0]
set corner $::env(XFP_SRAM_CORNER)
foreach {inst orientation} $row {
  set box [$inst getBBox]
  if { $orientation == "MY" } {
    set x1 [ord::dbu_to_microns [$box xMax]]
    set x2 [expr { $x1 + $halo + $corner }]
  } else {
    set x2 [ord::dbu_to_microns [$box xMin]]
    set x1 [expr { $x2 - $halo - $corner }]
  }
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] \
                  [ord::microns_to_dbu [expr { $bottom - $corner }]] \
                  [ord::microns_to_dbu $x2] [ord::microns_to_dbu [expr { $bottom + $corner }]]]
  $blockage setSoft
}
utl::info FLW 922 [format "Half-density band %.1f um either side of y = %.2f um up to x = %.2f um, corner keep-outs of %.1f um." \
  $band $bottom [ord::dbu_to_microns $band_east] $corner]
