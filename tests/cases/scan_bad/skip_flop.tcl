# ----------------------------------------------------------------------------
# skip_flop.tcl: scan chain that bypasses one flop
# ----------------------------------------------------------------------------
# The first scan flop by name that shifts straight from another takes its
# scan input from that flop's own scan input, so one chain loses a stage.
set block [ord::get_db_block]

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match SDFH* [[$inst getMaster] getName]] } {
      return $inst
    }
  }
  return "NULL"
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops [list [$inst getName] $inst]
  }
}

foreach entry [lsort -index 0 $flops] {
  set inst   [lindex $entry 1]
  set net    [[$inst findITerm SI] getNet]
  set driver [expr { $net == "NULL" ? "NULL" : [scan_driver $net] }]
  if { $driver == "NULL" } {
    continue
  }
  set bypass [[$driver findITerm SI] getNet]
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $bypass
  puts "Scan input of [$inst getName] now bypasses [$driver getName]"
  break
}
