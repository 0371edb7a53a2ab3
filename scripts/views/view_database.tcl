# ----------------------------------------------------------------------------
# view_database.tcl: netlists and abstract of one level's final database
# ----------------------------------------------------------------------------
read_db $::env(XFP_VIEW_DATABASE)

# Fill, tap and other cells without a signal pin stay out of both netlists
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if { [$pin getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
puts "view_database physical masters: [join $physical]"

write_verilog -remove_cells $physical $::env(XFP_VIEW_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(XFP_VIEW_SUPPLY_NETLIST)

if { [info exists ::env(XFP_VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(XFP_VIEW_LEF)
}
puts "view_database done"
