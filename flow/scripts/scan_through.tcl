# ----------------------------------------------------------------------------
# scan_through.tcl: scan outputs of the hardened blocks' chains
# ----------------------------------------------------------------------------
# The RTL ties every scan_out port low and leaves the clamped scan outputs of
# a hardened block open. Each such chain is wired to the scan_out port that
# matches its scan_in port before dead logic is swept, which would otherwise
# take the unused clamps away.
source $::env(XFP_SCRIPTS)/scan_procs.tcl

set block [ord::get_db_block]
foreach entry [block_chains $block] {
  lassign $entry index inst chain clamped
  drive_scan_out $block $index $clamped
  utl::info FLW 953 "Chain $index runs through [$inst getName] chain $chain."
}
