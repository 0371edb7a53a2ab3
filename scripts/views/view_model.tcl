# ----------------------------------------------------------------------------
# view_model.tcl: timing model of the top level in one mode and corner
# ----------------------------------------------------------------------------
# The partition enters through its own timing view of this corner, as in
# the top level's flow and sign-off.
foreach library $::env(XFP_VIEW_LIBRARIES) {
  read_liberty $library
}
read_db $::env(XFP_VIEW_DATABASE)
read_spef $::env(XFP_VIEW_SPEF)

# The mode's constraints as signed off, less the port drivers and loads and
# the derates. The model's user applies their own, and write_timing_model
# would count a driver or a load given here into every arc.
set ::clock_tree_built 1
set left_out {set_driving_cell set_load set_timing_derate}
foreach command $left_out {
  rename ::$command ::view_$command
  proc ::$command {args} {}
}
read_sdc $::env(XFP_VIEW_SDC)
foreach command $left_out {
  rename ::$command {}
  rename ::view_$command ::$command
}

write_timing_model -library_name $::env(XFP_VIEW_LIBRARY) $::env(XFP_VIEW_OUTPUT)

# ----------------------------------------------------------------------------
# Register arrivals at the outputs
# ----------------------------------------------------------------------------
# write_timing_model gives every clock-to-output arc its latest register
# path. For a hold model the earliest and latest arrival of each output's
# rise and fall are listed here, and hold_model.py moves each arc to its
# earliest path.
proc output_arrival {port edge delay} {
  set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1]
  if { [llength $ends] == 0 } {
    return "-"
  }
  set start [get_property [lindex $ends 0] startpoint]
  if { [$start is_top_level_port] } {
    error "[get_full_name $port] is reached from the port [get_full_name $start], not from a register"
  }
  return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}

if { [info exists ::env(XFP_VIEW_ARRIVALS)] } {
  set arrivals [open $::env(XFP_VIEW_ARRIVALS) w]
  foreach port [get_ports -filter "direction == output"] {
    set times {}
    foreach edge { rise fall } {
      foreach delay { min max } {
        lappend times [output_arrival $port $edge $delay]
      }
    }
    puts $arrivals "[get_full_name $port] [join $times]"
  }
  close $arrivals
}
puts "view_model done"
