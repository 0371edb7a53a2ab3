# ----------------------------------------------------------------------------
# pins_xfp_automaton.tcl: partition pins on its west and south edges
# ----------------------------------------------------------------------------
# The match vector and the busy flag leave through the south edge toward
# their clamps and the verdict unit. Everything else comes from the front end,
# the tag stack and the register port in the west.

set west  {}
set south {}
foreach port [[ord::get_db_block] getBTerms] {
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

set_io_pin_constraint -pin_names $west  -region left:*
set_io_pin_constraint -pin_names $south -region bottom:*
