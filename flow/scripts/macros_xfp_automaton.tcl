# ----------------------------------------------------------------------------
# macros_xfp_automaton.tcl: partition SRAM row along the north edge
# ----------------------------------------------------------------------------
# The four SRAMs form one row under the north edge, as two facing pairs. Their
# pins are on one side edge, so each pair is mirrored to face a shared channel
# that holds its lookup logic: the dictionary pair in the west, where the event
# record enters, and the transition pair in the east.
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

# Row from west to east, with equal gaps at the edges and between macros
set row [list [lindex $dictionary 0] MY [lindex $dictionary 1] R0 \
              [lindex $transition 0] MY [lindex $transition 1] R0]
set used 0.0
foreach {inst orientation} $row {
  set used [expr { $used + [micron_width $inst] }]
}
set gap [expr { ($core_east - $core_west - $used) / 5.0 }]

set x [expr { $core_west + $gap }]
foreach {inst orientation} $row {
  set y [expr { floor(($core_north - [micron_height $inst]) / 0.048) * 0.048 }]
  place_macro $inst $x $y $orientation
  set x [expr { $x + [micron_width $inst] + $gap }]
}
