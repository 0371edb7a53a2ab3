# ----------------------------------------------------------------------------
# scan_replace.tcl: swap every flop for its scan twin
# ----------------------------------------------------------------------------
# scan_replace fails on ASAP7, so the swap is done on the database. SDFHx*
# keeps D, CLK and QN of DFFHQNx* and adds SE and SI. SE goes to scan_en, SI
# stays open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  utl::error FLW 901 "No scan_en port on [$block getName]."
}
set scan_enable [$scan_enable_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Swap the flops
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive library] } {
    if { [regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name] } {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$library]
  if { $scan_master == "NULL" } {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }

  set name   [$inst getName]
  set d_net  [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} [list D $d_net CLK $clock QN $output SE $scan_enable] {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

# Every flop must end up in a chain
if { [llength $refused] > 0 } {
  foreach inst $refused {
    puts "No scan twin: $inst"
  }
  utl::error FLW 902 "[llength $refused] flops have no scan twin."
}
utl::info FLW 903 "Swapped $swapped flops for scan flops."

# Deleting a flop drops its pins from the timing exceptions that named them,
# and an exception left without its endpoints then covers every path from its
# start. The constraints are read again, and find the scan flops under the
# same names.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
