# ----------------------------------------------------------------------------
# picture.tcl: placed view of the finished top for the README
# ----------------------------------------------------------------------------
# Macros, the partition, the standard cells and the pins, without wires or
# the supply grid. Run by make picture.
read_db $::env(XFP_PICTURE_DB)

# Pins are too small to see at this scale, so each interface gets a label
# at the middle of its pins on each side that holds them
proc label_pins { } {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set spans [dict create]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in { POWER GROUND } } {
      continue
    }
    set name [$bterm getName]
    set group "clock and resets"
    foreach { pattern interface } {
      ^s_axis "stream in" ^m_axis "verdicts" ^reg_ "register port"
      ^(scan_|test_mode) "test" ^pf_power "power handshake"
    } {
      if { [regexp $pattern $name] } {
        set group $interface
        break
      }
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set side [lindex [lsort -integer -index 1 [list \
        [list west [expr { $x - [$die xMin] }]] [list east [expr { [$die xMax] - $x }]] \
        [list south [expr { $y - [$die yMin] }]] [list north [expr { [$die yMax] - $y }]]]] 0 0]
      dict lappend spans [list {*}$group $side] [list $x $y]
    }
  }
  set inset [ord::microns_to_dbu 4]
  set count [dict create west 0 east 0 south 0 north 0]
  foreach key [lsort [dict keys $spans]] {
    set points [dict get $spans $key]
    set side   [lindex $key end]
    set group  [lrange $key 0 end-1]
    set step   [dict get $count $side]
    dict incr count $side
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set x  [expr { ([lindex $xs 0] + [lindex $xs end]) / 2 }]
    set y  [expr { ([lindex $ys 0] + [lindex $ys end]) / 2 }]
    set anchor center
    switch $side {
      west  { set x [expr { [$die xMin] + $inset }]; set anchor "left center" }
      east  { set x [expr { [$die xMax] - $inset }]; set anchor "right center" }
      south { set y [expr { [$die yMin] + (1 + 2 * $step) * $inset }] }
      north { set y [expr { [$die yMax] - (1 + 2 * $step) * $inset }] }
    }
    gui::add_label [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] "$group ($side, [llength $points] pins)" \
      $anchor white 14
  }
}

proc draw_picture { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  label_pins
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr { $width / 1400.0 }] $::env(XFP_PICTURE)
}

gui::show "draw_picture" false
