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
# would count a driver or a load given here into every arc. The derates are
# kept aside for the checks below. The input budgets are left out as well,
# because write_timing_model sets them aside and the checks below replace
# them, which OpenSTA refuses for a budget counted from a reference pin.
set ::clock_tree_built 1
set left_out {set_driving_cell set_load set_timing_derate set_input_delay}
foreach command $left_out {
  rename ::$command ::view_$command
  proc ::$command {args} {}
}
set derates {}
proc ::set_timing_derate {args} {
  lappend ::derates $args
}
read_sdc $::env(XFP_VIEW_SDC)
foreach command $left_out {
  rename ::$command {}
  rename ::view_$command ::$command
}
if { [llength $derates] == 0 } {
  error "$::env(XFP_VIEW_SDC) sets no derate"
}

write_timing_model -library_name $::env(XFP_VIEW_LIBRARY) $::env(XFP_VIEW_OUTPUT)

# ----------------------------------------------------------------------------
# Clock-to-output tables
# ----------------------------------------------------------------------------
# write_timing_model counts the route from an output's driver to its port
# as the port's capacitance and adds a chip's load to the driver alone, so
# the route's resistance to that load is lost, 7.7 ps at reg_rdata[28] with
# 5 fF at SS in run S6. Every output is therefore timed to its port at each
# external load of XFP_VIEW_LOADS, the slow model on the latest path and the
# fast model on the earliest, and output_tables.py writes the tables from
# these times.
#
# OpenSTA keeps a net's reduced parasitics when the load of its port
# changes, so the SPEF is read again after each change of load. The loads
# are then taken away again for the checks below.
proc output_arrival {port edge side} {
  set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1]
  if { [llength $ends] == 0 } {
    return {}
  }
  set start [get_property [lindex $ends 0] startpoint]
  if { [$start is_top_level_port] } {
    error "[get_full_name $port] is reached from the port [get_full_name $start], not from a register"
  }
  return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}

proc timed_outputs {channel outputs load} {
  foreach port $outputs {
    foreach edge { rise fall } {
      set side $::env(XFP_VIEW_SIDE)
      set arrival [output_arrival $port $edge $side]
      # An output without a hold check has no earliest path
      if { $arrival eq {} && $side eq "min" } {
        set side max
        set arrival [output_arrival $port $edge $side]
      }
      if { $arrival eq {} } {
        continue
      }
      set slew [get_property $port slew_${side}_$edge]
      puts $channel "[get_full_name $port] $edge $load $side $arrival $slew"
    }
  }
}

proc output_load {outputs load} {
  set_load -pin_load $load $outputs
  read_spef $::env(XFP_VIEW_SPEF)
}

set outputs [all_outputs]
set tables [open $::env(XFP_VIEW_OUTPUTS) w]
set present 0
foreach load $::env(XFP_VIEW_LOADS) {
  if { $load != $present } {
    output_load $outputs $load
    set present $load
  }
  timed_outputs $tables $outputs $load
}
close $tables
if { $present != 0 } {
  output_load $outputs 0
}

# ----------------------------------------------------------------------------
# Derated checks
# ----------------------------------------------------------------------------
# A chip's set_timing_derate -cell_delay scales the model's delay arcs but
# leaves its setup and hold values as written, without the derates. Every
# check is therefore timed again here, without clock uncertainty and once
# without and once with the constraints' derates, as the chip's timer would
# time the path (late data and early clock for setup, early data and late
# clock for hold). derated_checks.py replaces the written values with the
# derated ones once the underated ones match them. The partition's view
# enters with its own derated checks, which -cell_delay leaves alone, and its
# delay arcs, which the derates scale as they do the top's cells.
#
# Each input is timed from the clock of its checks, so a path group for each
# input and edge gives every worst path of a clock in one search. A value is
# the data arrival less the clock's arrival at the register plus the
# register's own setup or hold time, as write_timing_model counts it. The
# period less the slack would give the async inputs their max delay of one
# core period instead, 701 ps more than the written value at rst_n at SS.
if { [info exists ::env(XFP_VIEW_CHECKS)] } {
  set inputs [all_inputs -no_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold  0 [all_clocks]
  set_false_path -to [all_outputs]
  foreach port $inputs {
    foreach edge { rise fall } {
      group_path -name "[get_full_name $port] $edge" -${edge}_from $port
    }
  }

  proc timed_checks {channel derated inputs} {
    foreach clock [all_clocks] {
      set_input_delay 0 -clock $clock $inputs
      foreach path [find_timing_paths -path_delay min_max -to $clock] {
        set start [lindex [get_property $path points] 0]
        set port  [get_property $start pin]
        if { ![$port is_top_level_port] } {
          continue
        }
        set edge    [dict get { ^ rise v fall } [$start edge]]
        set arrival [$path data_arrival_time]
        set latency [$path target_clk_delay]
        if { [$path min_max] eq "max" } {
          set check setup
          set value [expr { $arrival - $latency + [$path margin] }]
        } else {
          set check hold
          set value [expr { $latency - $arrival + [$path margin] }]
        }
        puts $channel "$check [get_full_name $port] $edge [get_name $clock] $derated [sta::time_sta_ui $value]"
      }
      unset_input_delay -clock $clock $inputs
    }
  }

  set checks [open $::env(XFP_VIEW_CHECKS) w]
  timed_checks $checks underated $inputs
  foreach derate $derates {
    set_timing_derate {*}$derate
  }
  timed_checks $checks derated $inputs
  close $checks
}
puts "view_model done"
