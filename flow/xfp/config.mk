# ----------------------------------------------------------------------------
# config.mk: ORFS configuration of the top level xfp
# ----------------------------------------------------------------------------
export DESIGN_NAME     = xfp
export DESIGN_NICKNAME = xfp

# The dictionary macro is read too, because slang elaborates the partition's
# SRAM wrappers even though the partition itself is a black box here.
XFP_MACROS = fakeram_256x64 fakeram7_64x256 fakeram7_256x32

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# The partition enters as its abstract, so its RTL is a black box here.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_BLACKBOXES        = xfp_automaton
export SYNTH_CANONICALIZE_TCL  = $(XFP_SCRIPTS)/synth_blackbox.tcl

# Synthesis to placement read the placed partition's views, and the clock
# tree and later stages the finished ones. The abstract is the same in both.
ABSTRACT_PLACE_DIR = $(FLOW_BUILD)/abstract_place
ABSTRACT_DIR       = $(FLOW_BUILD)/abstract
XFP_TOP_VIEWS     ?= final
VIEW_DIR_place     = $(ABSTRACT_PLACE_DIR)
VIEW_DIR_final     = $(ABSTRACT_DIR)
BLOCK_SLOW_LIBS    = $(VIEW_DIR_$(XFP_TOP_VIEWS))/xfp_automaton_slow.lib
BLOCK_FAST_LIBS    = $(VIEW_DIR_$(XFP_TOP_VIEWS))/xfp_automaton_fast.lib
export ADDITIONAL_LEFS += $(ABSTRACT_PLACE_DIR)/xfp_automaton.lef

# Hold at SS reads the partition's copy of the slow view with the earliest
# register paths (hold_views.tcl)
export XFP_MIN_VIEWS = slow $(VIEW_DIR_$(XFP_TOP_VIEWS))/xfp_automaton_slow_hold.lib

# The partition's layout is merged into the top's GDS
export ADDITIONAL_GDS  += $(ABSTRACT_DIR)/xfp_automaton.gds

# The placement report counts the partition flat from its own report
export XFP_BLOCK_SUMMARY = $(FLOW_BUILD)/xfp_automaton/reports/asap7/xfp_automaton/base/3_place_summary.txt

export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The SRAMs' clock taps are chosen by slack (floor and target in ps, radius
# in um) before the stock repair, which may also use the delay cells listed.
# test_mode is freed as well as scan_en, so that its port net gets buffers,
# which it never did under case analysis (0.727 ns of slew).
export POST_CTS_TCL               = $(XFP_SCRIPTS)/cts_macro_timed.tcl
export XFP_TREE_MACRO_TRIES       = 12
export XFP_TREE_MACRO_CHECKS      = 3
export XFP_TREE_MACRO_RADIUS      = 40
export XFP_TREE_MACRO_SETUP_FLOOR = 150
export XFP_TREE_MACRO_HOLD_TARGET = -10
export XFP_HOLD_DELAY_CELLS       =
export XFP_FREE_PORTS             = scan_en test_mode

# Leaf buffers farther than this (um) from the median of their flops are
# moved there first (cts_leaves.tcl)
export XFP_LEAF_DISTANCE          = 10

# Branch buffers farther than this (um) from the centre of their loads are
# moved there (cts_leaves.tcl)
export XFP_BRANCH_DISTANCE        = 45

# An SRAM that shares a leaf with flops leaves them to a copy of the leaf's
# buffer (cts_macro_timed.tcl)
export XFP_TREE_MACRO_OWN_LEAF    = 1

# The routed repair reads the port budgets again on each extraction, and
# its repair_design uses no barred cell (route_eco.tcl)
export XFP_ECO_BUDGETS = 1
export XFP_ECO_BARRED  = 1

# Register clock pins over 50 ps at SS on the routed repair's extraction get
# a clock buffer of their own, 10 ps inside sign-off's 60 ps at TT
# (route_eco.tcl)
export XFP_ECO_CLOCK_SLEW_PS = 50

# The last setup misses of the routed repair and port registers late on the
# clock's mean get threshold-voltage swaps on the extracted wires before the
# final database is written (final_eco.tcl)
export PRE_FINAL_REPORT_TCL = $(XFP_SCRIPTS)/final_eco.tcl
export XFP_FINAL_ECO        = 1

export POST_PDN_TCL      = $(XFP_SCRIPTS)/pdn_xfp_finish.tcl

# Rows narrower than this (um) are SRAM channels, and a channel end farther
# than XFP_CHANNEL_END (um) from the M5 pattern gets a strap pair of its own
# (pdn_xfp.tcl)
export XFP_CHANNEL_WIDTH = 15
export XFP_CHANNEL_END   = 2

# Chains 0 to 9 on clk and chain 10 on reg_clk. Chains 11 to 15 are the
# partition's own, wired to their ports at the floorplan.
export XFP_SCAN_CHAINS = clk 10 reg_clk 1

# Chains start and end on flops that these inputs reach (scan_stitch.tcl)
export XFP_SCAN_END_PORTS = s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* m_axis_tready

$(XFP_RESULTS)/1_1_yosys_canonicalize.rtlil: $(SYNTH_CANONICALIZE_TCL)
$(XFP_RESULTS)/1_synth.odb:                  $(ABSTRACT_PLACE_DIR)/xfp_automaton_slow.lib \
                                             $(ABSTRACT_PLACE_DIR)/xfp_automaton_fast.lib
$(XFP_RESULTS)/2_4_floorplan_pdn.odb:        $(POST_PDN_TCL)
$(XFP_LOGS)/6_report.log:                    $(PRE_FINAL_REPORT_TCL)
$(XFP_RESULTS)/4_1_cts.odb:                  $(XFP_SCRIPTS)/cts_repair.tcl $(XFP_SCRIPTS)/cts_leaves.tcl \
                                             $(ABSTRACT_DIR)/xfp_automaton_slow.lib \
                                             $(ABSTRACT_DIR)/xfp_automaton_fast.lib \
                                             $(ABSTRACT_DIR)/xfp_automaton_slow_hold.lib

