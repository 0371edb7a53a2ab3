# ----------------------------------------------------------------------------
# pins_xfp_automaton.tcl: partition pins on its west and south edges
# ----------------------------------------------------------------------------
# The match vector and the busy flag leave through the south edge toward
# their clamps and the verdict unit. Everything else comes from the front end,
# the tag stack and the register port in the west.

set block [ord::get_db_block]

# West pins stay below the SRAM row, since no signal crosses a macro on M2 or
# M4 and the row sits against the west edge. Run P4 left 668 congested cells
# over the dictionary macro with pins along the whole edge. The pins are
# constrained at the floorplan, before the macros are placed, so the row's
# lower edge comes from the macros' heights under the core's north edge.
set core_north [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set row_bottom $core_north
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set height     [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set row_bottom [expr { min($row_bottom, $core_north - $height) }]
  }
}
set west_top [expr { $row_bottom - 2.0 }]

set west  {}
set south {}
foreach port [$block getBTerms] {
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$port getName]
  if { [string match match_* $name] || $name == "busy" } {
    lappend south $name
  } else {
    lappend west $name
  }
}

set_io_pin_constraint -pin_names $west  -region left:0-$west_top
set_io_pin_constraint -pin_names $south -region bottom:*
