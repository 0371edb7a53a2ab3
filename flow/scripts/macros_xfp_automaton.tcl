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
