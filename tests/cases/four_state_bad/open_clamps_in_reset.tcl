# ----------------------------------------------------------------------------
# open_clamps_in_reset.tcl: clamps that a core reset opens
# ----------------------------------------------------------------------------
# The clamp enable is ANDed with the rst_n pin in front of every clamp
# inverter, as if the enable register reset to open. The partition is held
# low through the power-on reset, so only a core reset alone shows it.
set block [ord::get_db_block]

set inverters {}
foreach inst [$block getInsts] {
  if { [string match {u_clamp_*/clamp_inverter} [$inst getName]] } {
    lappend inverters $inst
  }
}
if { [llength $inverters] == 0 } {
  puts "No clamps in [$block getName]"
  return
}

set reset [[$block findBTerm rst_n] getNet]
set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set gated_enable [odb::dbNet_create $block clamp_enable_in_reset]
set gate [odb::dbInst_create $block $master clamp_reset_fault]
set enable [[[lindex $inverters 0] findITerm A] getNet]

[$gate findITerm A] connect $enable
[$gate findITerm B] connect $reset
[$gate findITerm Y] connect $gated_enable
foreach inverter $inverters {
  set input [$inverter findITerm A]
  $input disconnect
  $input connect $gated_enable
}
puts "Opened [llength $inverters] clamp groups while rst_n is low"
