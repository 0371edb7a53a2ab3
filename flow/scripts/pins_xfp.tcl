# ----------------------------------------------------------------------------
# pins_xfp.tcl: top-level pin sides by interface
# ----------------------------------------------------------------------------
set block       [ord::get_db_block]
set width       [ord::dbu_to_microns [[$block getDieArea] dx]]
set automaton_x [lindex $::env(XFP_AUTOMATON_ORIGIN) 0]

# Edge ranges. Ingress keeps to the west third and stops short of the first
# stack bank column at 0.27 of the width.
set ingress_end    [expr { 0.26 * $width }]
set verdict_start  [expr { 2.0 * $width / 3.0 }]
set handshake_span [format "%.3f-%.3f" [expr { $automaton_x - 6.0 }] [expr { $automaton_x - 1.0 }]]

set ingress   {}
set verdict   {}
set west      {}
set handshake {}
foreach port [$block getBTerms] {
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$port getName]
  if { [regexp {^(s_axis_|clk$|rst_n$)} $name] } {
    lappend ingress $name
  } elseif { [string match m_axis_* $name] } {
    lappend verdict $name
  } elseif { [regexp {^(reg_|scan_|test_mode$|por_n$)} $name] } {
    lappend west $name
  } elseif { [string match pf_power_* $name] } {
    lappend handshake $name
  } else {
    utl::error FLW 910 "Port $name has no edge."
  }
}

set_io_pin_constraint -pin_names $ingress   -region top:0-[format %.3f $ingress_end]
set_io_pin_constraint -pin_names $verdict   -region bottom:[format %.3f $verdict_start]-*
set_io_pin_constraint -pin_names $west      -region left:*
set_io_pin_constraint -pin_names $handshake -region bottom:$handshake_span
