# ----------------------------------------------------------------------------
# slew_misses.tcl: drivers of nets over the slew limit
# ----------------------------------------------------------------------------

# Drivers of the nets with a pin over its slew limit, and the pins' total
# excess (ps)
proc slew_misses { } {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set drivers [dict create]
  set excess 0.0
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> pin_name slack] } {
      continue
    }
    set excess [expr { $excess - 1e12 * [sta::time_ui_sta $slack] }]
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [list [dict keys $drivers] $excess]
}
