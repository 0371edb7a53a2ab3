# ----------------------------------------------------------------------------
# abstract.tcl: LEF and one corner's timing view of the partition
# ----------------------------------------------------------------------------
# Run once for each corner, with CORNERS naming that corner alone, because a
# view written with both corners loaded takes the slow clock-to-output for
# the fast one too. The constraints are read afresh with XFP_VIEW set, which
# leaves out the driving cells that the view would otherwise count into
# every arc of an input pin.
source $::env(SCRIPTS_DIR)/load.tcl

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(XFP_STAGE).odb

# Clocks propagate once the tree is built
if { ![string match {[123]_*} $::env(XFP_STAGE)] } {
  set ::clock_tree_built 1
}
set ::env(XFP_VIEW) 1
read_sdc $::env(XFP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics once the partition is routed
set spef $::env(RESULTS_DIR)/$::env(XFP_STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Each view is a library of its own name, so that the top level can load
# both corners
set corner [lindex $::env(CORNERS) 0]
set views  $::env(XFP_VIEW_DIR)
file mkdir $views
set view   $views/$::env(DESIGN_NAME)_$corner.lib

# ----------------------------------------------------------------------------
# Input transitions
# ----------------------------------------------------------------------------
# write_timing_model times each input with the transition that the
# constraints give it, which is none, and writes one value for each check.
# In run S3 the top drove an event input with 93 ps at SS, and flat timing
# missed setup by 14.9 ps where the top's sign-off with the view found
# +3.5 ps. The view is therefore written at eight transitions up to the
# 320 ps slew limit at SS, and slew_tables.py merges the setup and hold
# values into tables over the pin's transition and the input-to-output
# delays into tables over transition and load. The points lie closer at the
# low end, where the checks bend most.
set inputs      [all_inputs -no_clocks]
set transitions { 0 10 20 40 80 160 240 320 }
set written     {}
foreach transition $transitions {
  set_input_transition $transition $inputs
  set part $views/$::env(DESIGN_NAME)_${corner}_$transition.lib
  write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $part
  lappend written $transition=$part
}
set_input_transition 0 $inputs

# ----------------------------------------------------------------------------
# Clock transitions
# ----------------------------------------------------------------------------
# The views above see 0 ps on clk, where run S3's top drove the pin from its
# clock gate with 94.7 ps at SS. The partition's clock then arrives about
# 20 ps later, which moves every check and every clock-to-output arc by about
# as much. The clock-to-output arcs are therefore written again at each
# clock transition below, with the inputs at 0 ps, and the checks are timed
# over both transitions. Between these points, linear interpolation came
# within 0.6 ps of the partition's timing up to 320 ps at SS and FF on S3's
# database, where points at 0, 40, 80, 160 and 320 ps left 0.9 ps between
# 80 and 160 ps.
#
# The clock tree path arcs keep their value at 0 ps. The top's clock tree
# synthesis looks them up at 0 ps, and its timer reads them with ideal
# clocks only, at the clock's ideal transition, which the top's constraints
# leave at 0 ps. A top that sets one with set_clock_transition would need
# them over the clock transition too, because the checks it reads then move
# without them (at 94.7 ps on clk, 18 ps of setup at event_valid at SS).
set clock_port        [get_ports clk]
set clock_transitions { 0 40 80 120 160 320 }

# The view at 0 ps on both is the first of the input sweep
set clocked 0=[lindex [split [lindex $written 0] =] 1]
foreach clock_transition [lrange $clock_transitions 1 end] {
  set_input_transition $clock_transition $clock_port
  set part $views/$::env(DESIGN_NAME)_${corner}_clock_$clock_transition.lib
  write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $part
  lappend clocked $clock_transition=$part
}
set_input_transition 0 $clock_port

# ----------------------------------------------------------------------------
# Input slew limits
# ----------------------------------------------------------------------------
# Without a max_transition on its pins the view leaves the top's repair and
# sign-off no limit at the partition's inputs: in run S7 the top drove
# scan_in[15:11] over single wires of 230 to 330 um, and flat timing read
# 476 ps at SS at the first cells inside, against their 320 ps. Every
# standard cell input has a limit of 320 ps in the libraries of all three
# corners, the top of the transition sweep above. Each input pin's limit is
# that less what its own net inside adds at the pin's worst load, read here
# with 320 ps at every input (up to 22.9 ps on S7's database at SS), so that
# a top that meets the pin's limit meets the cells' behind it. A port that
# reaches a macro's pin directly would need that pin's own limit, and stops.
# Before the tree is built the partition's nets are not yet repaired (its
# scan enable read 14 ns on S7's placed partition) and the clock port's net
# reaches every sink, the SRAMs' clock pins among them. The placed views
# serve the top's synthesis and placement alone, so there each data input
# takes the cells' 320 ps and clk, whose net that placement does not
# repair, takes none.
set cell_limit 320
set_input_transition $cell_limit $inputs
set_input_transition $cell_limit $clock_port
set block  [ord::get_db_block]
set limits $views/$::env(DESIGN_NAME)_${corner}_limits.txt
set channel [open $limits w]
set limited $inputs
if { [info exists ::clock_tree_built] } {
  lappend limited $clock_port
} else {
  set limits_none [get_full_name $clock_port]
}
foreach port $limited {
  set name  [get_full_name $port]
  set net   [[$block findBTerm $name] getNet]
  set worst $cell_limit
  if { $net ne "NULL" && [info exists ::clock_tree_built] } {
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set load "[$inst getName]/[[$iterm getMTerm] getName]"
      if { [[$inst getMaster] isBlock] } {
        utl::error FLW 933 "Input $name reaches the macro pin $load directly."
      }
      set worst [expr { max($worst, [get_property [sta::find_pin $load] slew_max]) }]
    }
  }
  puts $channel "$name [format %.1f [expr { floor(10 * (2 * $cell_limit - $worst)) / 10 }]]"
}
# The view lists the supply pins as inputs too; they take no limit
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    puts $channel "[$bterm getName] none"
  }
}
if { [info exists limits_none] } {
  puts $channel "$limits_none none"
}
close $channel
set_input_transition 0 $inputs
set_input_transition 0 $clock_port

# ----------------------------------------------------------------------------
# Input capacitance ranges
# ----------------------------------------------------------------------------
# write_timing_model gives each input pin one capacitance, its net's
# largest. The cells' inputs carry a range, whose low end the timer takes on
# early paths, so with the view the top's capture clock reached the clk pin
# 4.0 ps later than in flat timing on S8c's databases (two BUFx24 inputs of
# 1.68 to 2.27 fF on the net), and the top's models read scan_in[15:11] up
# to 5.2 ps optimistic. Each input pin gets its net's range instead.
set ranges  $views/$::env(DESIGN_NAME)_${corner}_capacitance.txt
set channel [open $ranges w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getSigType] in { POWER GROUND } || ($net eq "NULL" && [$bterm getIoType] eq "INPUT") } {
    puts $channel "[$bterm getName] none"
    continue
  }
  if { [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set timed [sta::find_net [$net getName]]
  set low   [sta::capacitance_sta_ui [$timed capacitance [sta::cmd_scene] min]]
  set high  [sta::capacitance_sta_ui [$timed capacitance [sta::cmd_scene] max]]
  puts $channel "[$bterm getName] [format %.4f $low] [format %.4f $high]"
}
close $channel

# ----------------------------------------------------------------------------
# Derated checks
# ----------------------------------------------------------------------------
# write_timing_model sets the derates aside, and the top's set_timing_derate
# scales the view's delay arcs but leaves its setup and hold values as they
# are written. Every check is therefore timed again here with the
# partition's derates and without clock uncertainty, as the top's timer
# would time the path (late data and early clock for setup, early data and
# late clock for hold), and slew_tables.py puts these values in the tables.
# The delay arcs stay underated. In run S3 the underated checks were up to
# 46.7 ps (setup) and 29.9 ps (hold) short at 93 ps and SS.
#
# A path group for each input and edge gives every worst path in one
# search, which took 0.7 s for one transition on run S3's database at TT
# where a search from each input and edge took 21.5 s. The groups stay in
# the session, so a later search from an input returns a path for each edge
# of the input.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
unset_input_delay $inputs
set_input_delay 0 -clock clk $inputs
set_false_path -to [all_outputs]
set period [get_property [get_clocks clk] period]
set names  {}
foreach port $inputs {
  set name [get_full_name $port]
  dict set names $name 1
  foreach edge { rise fall } {
    group_path -name "$name $edge" -${edge}_from $port
  }
}

set checks [open $views/$::env(DESIGN_NAME)_${corner}_checks.txt w]
foreach transition $transitions {
  set_input_transition $transition $inputs
  foreach clock_transition $clock_transitions {
    set_input_transition $clock_transition $clock_port
    foreach path [find_timing_paths -path_delay min_max] {
      set start [lindex [get_property $path points] 0]
      set name  [get_full_name [get_property $start pin]]
      if { ![dict exists $names $name] } {
        continue
      }
      set edge [dict get { ^ rise v fall } [$start edge]]
      set slack [get_property $path slack]
      if { [$path min_max] eq "max" } {
        puts $checks "setup $name $edge $transition $clock_transition [expr { $period - $slack }]"
      } else {
        puts $checks "hold $name $edge $transition $clock_transition [expr { -$slack }]"
      }
    }
  }
}
close $checks
unset_path_exceptions -to [all_outputs]
set_input_transition 0 $inputs
set_input_transition 0 $clock_port

exec python3 $::env(XFP_SCRIPTS)/slew_tables.py $view {*}$written --clock-views {*}$clocked \
  --checks $views/$::env(DESIGN_NAME)_${corner}_checks.txt --limits $limits --capacitance $ranges >@ stdout
foreach part [concat $written [lrange $clocked 1 end]] {
  file delete [lindex [split $part =] 1]
}

# ----------------------------------------------------------------------------
# Hold views
# ----------------------------------------------------------------------------
# write_timing_model gives each clock-to-output arc the delay of the latest
# register path. At FF the view of run S2 read 399 ps from clk to
# push_state[7], whose earliest path takes 205 ps, and flat timing found the
# top's hold 59.5 ps short at those outputs where the view showed it met. The
# corners named in XFP_HOLD_VIEWS time hold only, so their clock-to-output
# arcs are scaled down to the earliest register path of each output edge at
# each clock transition. A corner named in XFP_SPLIT_VIEWS times both, so its
# view keeps the latest paths and a copy of it (NAME_CORNER_hold.lib) gets the
# earliest, which the top reads for hold alone: at SS, flat timing of run S2
# missed hold by 27.4 ps at outputs whose view showed it met. Both paths are
# timed without derates, which the top applies to the view again. A placed
# partition's views serve the top's placement alone and keep the latest paths.
#
# The input-to-output arcs carry the latest path too, so their tables over
# the input transition would show the top more hold margin than it has. At
# FF in run S3 the earliest path from stack_push to push_state[12] was 53 ps
# shorter than the latest at 320 ps. The hold views scale each row of these
# tables to the earliest path of its edge at its transition.
set late_stage [expr { ![string match {[123]_*} $::env(XFP_STAGE)] }]
set split      [expr { $corner in $::env(XFP_SPLIT_VIEWS) }]
if { $split } {
  set hold_view $views/$::env(DESIGN_NAME)_${corner}_hold.lib
  set channel [open $view r]
  set text    [read $channel]
  close $channel
  set name $::env(DESIGN_NAME)_$corner
  if { ![regsub "library \\(\\s*$name\\s*\\)" $text "library (${name}_hold)" text] } {
    utl::error FLW 926 "No library $name in $view."
  }
  set channel [open $hold_view w]
  puts -nonewline $channel $text
  close $channel
} else {
  set hold_view $view
}

if { $late_stage && ($split || $corner in $::env(XFP_HOLD_VIEWS)) } {
  unset_timing_derate
  set registers [all_registers -clock_pins]
  set outputs   [get_ports -filter "direction == output"]
  set arrivals  [open $views/$::env(DESIGN_NAME)_${corner}_arrivals.txt w]

  # Earliest and latest register path of each output edge at each clock
  # transition. A path group for each output edge gives them all in one
  # search of about 7 s, where a search to each output took 200 s for one
  # transition on run S3's database.
  foreach port $outputs {
    foreach edge { rise fall } {
      group_path -name "[get_full_name $port] $edge" -from $registers -${edge}_to $port
    }
  }
  foreach clock_transition $clock_transitions {
    set_input_transition $clock_transition $clock_port
    set found {}
    foreach path [find_timing_paths -path_delay min_max -to $outputs] {
      set points [get_property $path points]
      if { [dict exists $names [get_full_name [get_property [lindex $points 0] pin]]] } {
        continue
      }
      set end  [lindex $points end]
      set edge [dict get { ^ rise v fall } [$end edge]]
      dict set found "[get_full_name [get_property $end pin]] $edge" [$path min_max] \
        [get_property $end arrival]
    }
    dict for {key times} $found {
      if { [dict size $times] == 2 } {
        puts $arrivals "$key $clock_transition [dict get $times min] [dict get $times max]"
      }
    }
  }
  set_input_transition 0 $clock_port

  # Earliest and latest path of each input-to-output arc at each transition
  unset_input_delay $inputs
  set_input_delay 0 -clock clk $inputs
  set through {}
  foreach port $inputs {
    if { [llength [find_timing_paths -from $port -to [all_outputs]]] > 0 } {
      lappend through $port
    }
  }
  foreach transition $transitions {
    set_input_transition $transition $inputs
    foreach port $through {
      foreach edge { rise fall } {
        # A path for each input edge, from its own path group
        set times {}
        foreach delay { min max } {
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
            dict lappend times $output $arrival
          }
        }
        dict for {output pair} $times {
          if { [llength $pair] == 2 } {
            puts $arrivals "$output [get_full_name $port] $edge $transition [join $pair]"
          }
        }
      }
    }
  }
  close $arrivals
  exec python3 $::env(XFP_SCRIPTS)/hold_view.py $hold_view \
    $views/$::env(DESIGN_NAME)_${corner}_arrivals.txt >@ stdout
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The obstruction covers the whole outline on every layer up to M6. The
# written one follows the shapes of the stage (99.383 um high when placed,
# 100.337 um when routed, and implant layers that change with the cells), and
# the top's placement reads the placed partition's abstract while the
# partition is routed beside it, so the two must be the same file.
set lef $views/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef

set die    [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [expr { [$die xMax] - [$die xMin] }]]
set height [ord::dbu_to_microns [expr { [$die yMax] - [$die yMin] }]]
set obstruction "  OBS\n"
foreach layer { M1 M2 M3 M4 M5 M6 } {
  append obstruction "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
}
append obstruction "  END\n"

set channel [open $lef r]
set text    [read $channel]
close $channel
if { ![regsub {  OBS\n.*?\n  END\n} $text $obstruction text] } {
  utl::error FLW 925 "No obstruction section in $lef."
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
