# ----------------------------------------------------------------------------
# xfp.sdc: clocks, ports and crossings common to the top-level modes
# ----------------------------------------------------------------------------
# Sourced by xfp_func.sdc, xfp_pf_off.sdc and xfp_shift.sdc, which set the
# periods, the budgets and the case analysis of their mode. Times are in ps
# and capacitances in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM libraries hold a typical view only, so the SRAMs get twice the
# derate of the standard cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every budget counts from the mean arrival of its clock at the registers.
source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

set core_test_budget     [expr {0.25 * $clk_period}]
set register_test_budget [expr {0.25 * $reg_clk_period}]

# Ingress stream
set ingress_inputs  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*]}]
set ingress_outputs [get_ports s_axis_tready]
set_input_delay  {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay  {*}$core_outside -min 0               $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_budget $ingress_outputs
set_output_delay {*}$core_outside -min 0               $ingress_outputs

# Verdict stream
set verdict_inputs  [get_ports m_axis_tready]
set verdict_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_input_delay  {*}$core_outside -max $verdict_budget $verdict_inputs
set_input_delay  {*}$core_outside -min 0               $verdict_inputs
set_output_delay {*}$core_outside -max $verdict_budget $verdict_outputs
set_output_delay {*}$core_outside -min 0               $verdict_outputs

# Register port
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_outside -max $register_budget $register_inputs
set_input_delay  {*}$register_outside -min 0                $register_inputs
set_output_delay {*}$register_outside -max $register_budget $register_outputs
set_output_delay {*}$register_outside -min 0                $register_outputs

# Test ports. Chain 10 holds the flip-flops on reg_clk, so its ends count
# from that clock.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain != 10} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set core_test_inputs      [get_ports [concat test_mode scan_en $core_scan_in]]
set core_test_outputs     [get_ports $core_scan_out]
set register_test_inputs  [get_ports {scan_in[10]}]
set register_test_outputs [get_ports {scan_out[10]}]
set_input_delay  {*}$core_outside     -max $core_test_budget     $core_test_inputs
set_input_delay  {*}$core_outside     -min 0                     $core_test_inputs
set_output_delay {*}$core_outside     -max $core_test_budget     $core_test_outputs
set_output_delay {*}$core_outside     -min 0                     $core_test_outputs
set_input_delay  {*}$register_outside -max $register_test_budget $register_test_inputs
set_input_delay  {*}$register_outside -min 0                     $register_test_inputs
set_output_delay {*}$register_outside -max $register_test_budget $register_test_outputs
set_output_delay {*}$register_outside -min 0                     $register_test_outputs

# ----------------------------------------------------------------------------
# Asynchronous ports
# ----------------------------------------------------------------------------
set asynchronous_inputs  [get_ports {rst_n reg_rst_n por_n pf_power_ack}]
set asynchronous_outputs [get_ports pf_power_req]

# Resets and the power acknowledge are asynchronous and pass two-stage
# synchronizers, so they get one core period of wire and no hold check.
set_max_delay 1250 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# The chip's power controller samples the request with its own
# synchronizer, so the request gets one core period and no hold check.
set_max_delay 1250 -ignore_clock_latency -to $asynchronous_outputs
set_false_path -hold -to $asynchronous_outputs

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------
# Capture pins on one clock that data launched on the other clock reaches:
# the first stages of the synchronizers and the data registers that a
# synchronized handshake qualifies.
proc crossing_endpoints {launch capture_clock} {
  set captured [dict create]
  foreach pin [all_registers -clock $capture_clock -data_pins] {
    dict set captured [get_full_name $pin] 1
  }
  set endpoints {}
  foreach pin [get_fanout -from $launch -endpoints_only -flat] {
    if {[dict exists $captured [get_full_name $pin]]} {
      lappend endpoints $pin
    }
  }
  return $endpoints
}

set into_core     [crossing_endpoints [concat [all_registers -clock reg_clk -output_pins] $register_inputs] clk]
set into_register [crossing_endpoints [all_registers -clock clk -output_pins] reg_clk]

# reg_clk and clk are unrelated. Request and acknowledge pass synchronizers,
# and the held address and data are sampled only after the synchronized
# request, so each crossing gets one core period of wire and no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to $into_core
set_false_path -hold -from [get_clocks reg_clk] -to $into_core

# Acknowledge and read data into the register clock, for the same reason
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $into_register
set_false_path -hold -from [get_clocks clk] -to $into_register
