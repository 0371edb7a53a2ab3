# ----------------------------------------------------------------------------
# view_slews.tcl: partition checks and delays at given input transitions
# ----------------------------------------------------------------------------
# Writes the setup and hold values and the earliest and latest
# input-to-output delays that the timing views should hold at each
# transition of XFP_CHECK_TRANSITIONS, for check_view_slews.py. They are
# timed as write_timing_model times them: without derates and clock
# uncertainty, from an input delay of 0.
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

# Timing as the view sees it
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
set inputs [all_inputs -no_clocks]
unset_input_delay $inputs
set_input_delay 0 -clock clk $inputs
set period [get_property [get_clocks clk] period]

set corner [lindex $::env(CORNERS) 0]
set channel [open $::env(XFP_VIEW_DIR)/$::env(DESIGN_NAME)_${corner}_slews.txt w]

# Earliest and latest input-to-output delays, with the output budgets in place
foreach transition $::env(XFP_CHECK_TRANSITIONS) {
  set_input_transition $transition $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge { rise fall } {
      foreach delay { max min } kind { latest earliest } {
        foreach path [find_timing_paths -from $port -${edge}_to [all_outputs] -path_delay $delay \
                        -group_path_count 1000 -endpoint_path_count 1] {
          set arrival [get_property [lindex [get_property $path points] end] arrival]
          set output  [get_full_name [get_property $path endpoint]]
          puts $channel "$kind $name $output $edge $transition $arrival"
        }
      }
    }
  }
}

# Setup and hold values, each the worst over the register and macro pins
set_false_path -to [all_outputs]
foreach transition $::env(XFP_CHECK_TRANSITIONS) {
  set_input_transition $transition $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge { rise fall } {
      foreach delay { max min } check { setup hold } {
        set path [lindex [find_timing_paths -${edge}_from $port -path_delay $delay -sort_by_slack] 0]
        if { $path eq "" } {
          continue
        }
        set slack [get_property $path slack]
        set value [expr { $check eq "setup" ? $period - $slack : -$slack }]
        puts $channel "$check $name clk $edge $transition $value"
      }
    }
  }
}
close $channel
