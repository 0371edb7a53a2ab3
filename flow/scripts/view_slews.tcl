# ----------------------------------------------------------------------------
# view_slews.tcl: partition timing at given input and clock transitions
# ----------------------------------------------------------------------------
# Writes the setup and hold values, the earliest and latest input-to-output
# delays and the earliest and latest clock-to-output delays that the timing
# views should hold between their points, for check_view_slews.py. The
# checks are timed at each transition of XFP_CHECK_TRANSITIONS with the
# clock transition of the same place in XFP_CHECK_CLOCK_TRANSITIONS on clk,
# the clock-to-output delays at each clock transition and the
# input-to-output delays at each input transition. Everything is timed
# without clock uncertainty and from an input delay of 0. The checks are
# timed with the partition's derates, because the top's derates leave a
# view's checks alone, and the delays without them, as write_timing_model
# writes them. The checks are timed without derates as well
# (underated_setup, underated_hold), at every pair of input and clock
# transitions, which the bad case of a view that lacks the derates is made
# from.
source $::env(SCRIPTS_DIR)/load.tcl

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(XFP_STAGE).odb

if { ![string match {[123]_*} $::env(XFP_STAGE)] } {
  set ::clock_tree_built 1
}
set ::env(XFP_VIEW) 1
read_sdc $::env(XFP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set spef $::env(RESULTS_DIR)/$::env(XFP_STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
set inputs [all_inputs -no_clocks]
unset_input_delay $inputs
set_input_delay 0 -clock clk $inputs
set period [get_property [get_clocks clk] period]

set corner [lindex $::env(CORNERS) 0]
set channel [open $::env(XFP_VIEW_DIR)/$::env(DESIGN_NAME)_${corner}_slews.txt w]

set clock_port  [get_ports clk]
set transitions $::env(XFP_CHECK_TRANSITIONS)
set clocks      $::env(XFP_CHECK_CLOCK_TRANSITIONS)
if { [llength $clocks] != [llength $transitions] } {
  utl::error FLW 927 "XFP_CHECK_CLOCK_TRANSITIONS needs one clock transition for each input transition."
}
set clock_points [lsort -real -unique $clocks]

# ----------------------------------------------------------------------------
# Setup and hold values
# ----------------------------------------------------------------------------
# Each is the worst over the register and macro pins that the input reaches.
# The derated values come from a search from each input and edge, apart
# from the path groups through which abstract.tcl finds them.
set_false_path -to [all_outputs]
foreach transition $transitions clock $clocks {
  set_input_transition $transition $inputs
  set_input_transition $clock $clock_port
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge { rise fall } {
      set worst {}
      foreach path [find_timing_paths -${edge}_from $port -path_delay min_max] {
        set slack [get_property $path slack]
        if { [$path min_max] eq "max" } {
          set check setup
          set value [expr { $period - $slack }]
        } else {
          set check hold
          set value [expr { -$slack }]
        }
        if { ![dict exists $worst $check] || $value > [dict get $worst $check] } {
          dict set worst $check $value
        }
      }
      dict for {check value} $worst {
        puts $channel "$check $name clk $edge $transition $clock $value"
      }
    }
  }
}

# The underated values through a path group for each input and edge
unset_timing_derate
set names {}
foreach port $inputs {
  set name [get_full_name $port]
  dict set names $name 1
  foreach edge { rise fall } {
    group_path -name "$name $edge" -${edge}_from $port
  }
}
foreach transition $transitions {
  set_input_transition $transition $inputs
  foreach clock $clock_points {
    set_input_transition $clock $clock_port
    foreach path [find_timing_paths -path_delay min_max] {
      set start [lindex [get_property $path points] 0]
      set name  [get_full_name [get_property $start pin]]
      if { ![dict exists $names $name] } {
        continue
      }
      set edge [dict get { ^ rise v fall } [$start edge]]
      set slack [get_property $path slack]
      if { [$path min_max] eq "max" } {
        puts $channel "underated_setup $name clk $edge $transition $clock [expr { $period - $slack }]"
      } else {
        puts $channel "underated_hold $name clk $edge $transition $clock [expr { -$slack }]"
      }
    }
  }
}
unset_path_exceptions -to [all_outputs]
set_input_transition 0 $clock_port

# ----------------------------------------------------------------------------
# Clock-to-output delays
# ----------------------------------------------------------------------------
# Earliest and latest register path of each output edge, through a path
# group for each, which gave the same arrivals as a search to each output at
# 0 ps on the clock of run S3's database. Paths from the inputs fall in the
# inputs' groups and are left out.
set registers [all_registers -clock_pins]
set outputs   [get_ports -filter "direction == output"]
foreach port $outputs {
  foreach edge { rise fall } {
    group_path -name "[get_full_name $port] $edge" -from $registers -${edge}_to $port
  }
}
foreach clock $clock_points {
  set_input_transition $clock $clock_port
  foreach path [find_timing_paths -path_delay min_max -to $outputs] {
    set points [get_property $path points]
    if { [dict exists $names [get_full_name [get_property [lindex $points 0] pin]]] } {
      continue
    }
    set end  [lindex $points end]
    set edge [dict get { ^ rise v fall } [$end edge]]
    set kind [dict get { max clock_latest min clock_earliest } [$path min_max]]
    puts $channel "$kind clk [get_full_name [get_property $end pin]] $edge 0 $clock [get_property $end arrival]"
  }
}
set_input_transition 0 $clock_port

# ----------------------------------------------------------------------------
# Input-to-output delays
# ----------------------------------------------------------------------------
# Earliest and latest, with the output budgets in place. Each input edge
# has its own path group, so the extreme of each output is taken over both.
foreach transition $transitions {
  set_input_transition $transition $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge { rise fall } {
      foreach delay { max min } kind { latest earliest } {
        set found {}
        foreach path [find_timing_paths -from $port -${edge}_to [all_outputs] -path_delay $delay \
                        -group_path_count 1000 -endpoint_path_count 1] {
          set output  [get_full_name [get_property $path endpoint]]
          set arrival [get_property [lindex [get_property $path points] end] arrival]
          if { [dict exists $found $output] } {
            set arrival [tcl::mathfunc::$delay $arrival [dict get $found $output]]
          }
          dict set found $output $arrival
        }
        dict for {output arrival} $found {
          puts $channel "$kind $name $output $edge $transition 0 $arrival"
        }
      }
    }
  }
}
close $channel
