# ----------------------------------------------------------------------------
# cts_detach.tcl: clock wire model and SRAM clock pins before CTS
# ----------------------------------------------------------------------------
# The platform models clock wires at 51 ohm/um, but the tree is routed on M4
# and M5, which have under 20.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, balanced apart from the
# registers, which clocks the SRAMs well ahead of the flops that they talk
# to. Their clock pins are taken off before the tree is built, and
# cts_repair.tcl hangs each one on the register tree beside it.
set ::xfp_detached {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set detach 0
  foreach pattern $::env(XFP_TREE_MACROS) {
    if { [string match $pattern [$master getName]] } {
      set detach 1
    }
  }
  if { !$detach } {
    continue
  }

  set pin [$inst findITerm $::env(XFP_TREE_MACRO_PIN)]
  if { $pin == "NULL" || [$pin getNet] == "NULL" } {
    utl::error FLW 960 "Macro [$inst getName] has no connected $::env(XFP_TREE_MACRO_PIN) pin."
  }
  lappend ::xfp_detached [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 961 "Took [llength $::xfp_detached] macro clock pins off the tree."

# ----------------------------------------------------------------------------
# Partition clock gate
# ----------------------------------------------------------------------------
# The tree builder puts no buffer between a clock gate and a partition's
# clock pin, its only load. In run S2 the partition's ICGx1 drove that pin
# 36 um away with 0.3625 ns of slew at SS, against the 0.32 ns limit, so a
# gate that drives a block alone gets a stronger master. That is done before
# the tree is built, which then balances the gate's shorter delay. Swapped
# after it, on a trial top, the worst setup into the partition before repair
# fell from -128.5 to -232.8 ps.
set block       [ord::get_db_block]
source $::env(XFP_SCRIPTS)/hold_views.tcl
set strong_gate [[ord::get_db] findMaster $::env(XFP_BLOCK_GATE_MASTER)]
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm GCLK]
  set net    [$output getNet]
  if { $net == "NULL" } {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
  if { [llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock] } {
    $inst swapMaster $strong_gate
    utl::info FLW 976 "[$inst getName] drives [[[lindex $loads 0] getInst] getName] alone and is now [$strong_gate getName]."
  }
}
