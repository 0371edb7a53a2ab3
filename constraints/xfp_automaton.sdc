# ----------------------------------------------------------------------------
# xfp_automaton.sdc: clock and ports common to the partition's modes
# ----------------------------------------------------------------------------
# Sourced by xfp_automaton_func.sdc and xfp_automaton_shift.sdc, which set
# the period, the budgets and the case analysis of their mode. Times are in
# ps and capacitances in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
# Timing views of this block are written with XFP_VIEW set and no driving
# cells or loads, because a view counts the driver into every arc of its
# input pin and the load into every arc of its output pin, and the top adds
# its own.
if {![info exists ::env(XFP_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]
}

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM libraries hold a typical view only, so the SRAMs get twice the
# derate of the standard cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every budget counts from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set test_budget [expr {0.25 * $clk_period}]

# Event record and partition reset
set event_inputs [get_ports {rst_n event_valid event_flow[*] event_kind[*] event_hash[*] event_length[*] event_first event_last event_active}]
set_input_delay {*}$outside -max $event_budget $event_inputs
set_input_delay {*}$outside -min 0             $event_inputs

# Stack exchange
set stack_inputs [get_ports {stack_push stack_pop pop_state[*]}]
set push_outputs [get_ports {push_state[*]}]
set_input_delay  {*}$outside -max $stack_budget $stack_inputs
set_input_delay  {*}$outside -min 0             $stack_inputs
set_output_delay {*}$outside -max $push_budget  $push_outputs
set_output_delay {*}$outside -min 0             $push_outputs

# Match vector
set match_outputs [get_ports {match_valid match_vector[*]}]
set_output_delay {*}$outside -max $match_budget $match_outputs
set_output_delay {*}$outside -min 0             $match_outputs

# Table port and busy flag
set table_inputs  [get_ports {table_request table_write table_address[*] table_write_data[*]}]
set reply_outputs [get_ports {table_done table_read_data[*] busy}]
set_input_delay  {*}$outside -max $table_budget $table_inputs
set_input_delay  {*}$outside -min 0             $table_inputs
set_output_delay {*}$outside -max $reply_budget $reply_outputs
set_output_delay {*}$outside -min 0             $reply_outputs

# Test ports
set test_inputs  [get_ports {scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max $test_budget $test_inputs
set_input_delay  {*}$outside -min 0            $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0            $test_outputs
