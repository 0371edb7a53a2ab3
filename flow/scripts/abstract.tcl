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
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
