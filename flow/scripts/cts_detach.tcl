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
