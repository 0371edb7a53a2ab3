# ----------------------------------------------------------------------------
# common.mk: ORFS settings shared by both levels
# ----------------------------------------------------------------------------
FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
RTL_DIR     ?= $(PROJECT_DIR)/rtl
FLOW_BUILD  ?= $(PROJECT_DIR)/build/flow
ASAP7_DIR    = $(FLOW_HOME)/platforms/asap7

export PLATFORM     = asap7
export FLOW_VARIANT = base
export WORK_HOME    = $(FLOW_BUILD)/$(DESIGN_NAME)
export NUM_CORES   ?= 4
export XFP_SCRIPTS  = $(FLOW_DIR)/scripts
XFP_RESULTS         = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
XFP_LOGS            = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard $(RTL_DIR)/*.sv))
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE    :=
export SYNTH_ARGS         = -noabc
export SYNTH_SCRIPT       = $(XFP_SCRIPTS)/synth.tcl

# The per-flow state files are flip-flop files on purpose, so yosys must map
# them however wide they are.
export SYNTH_MEMORY_MAX_BITS = 65536

# ----------------------------------------------------------------------------
# Macros and corners
# ----------------------------------------------------------------------------
MACRO_LEFS = $(foreach macro,$(XFP_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(XFP_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)

# The typical corner serves only the partition's typical view, which power
# analysis reads
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
CONSTRAINTS_DIR ?= $(PROJECT_DIR)/constraints

# ORFS drops SDC_FILE after synthesis, so the scripts that read the original
# constraints again find them under a name of their own.
export SDC_FILE = $(CONSTRAINTS_DIR)/$(DESIGN_NAME)_func.sdc
export XFP_SDC  = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
-include $(FLOW_BUILD)/outline.mk

export DIE_AREA            = $(XFP_DIE_$(DESIGN_NAME))
export CORE_AREA           = $(XFP_CORE_$(DESIGN_NAME))
export PRE_FLOORPLAN_TCL   = $(XFP_SCRIPTS)/scan_through.tcl
export POST_FLOORPLAN_TCL  = $(XFP_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS      = $(XFP_SCRIPTS)/pins_$(DESIGN_NAME).tcl
export MACRO_PLACEMENT_TCL = $(XFP_SCRIPTS)/macros_$(DESIGN_NAME).tcl
export PDN_TCL             = $(XFP_SCRIPTS)/pdn_$(DESIGN_NAME).tcl
export MACRO_ROWS_HALO_X   = 1.5
export MACRO_ROWS_HALO_Y   = 1.5

# The macro placer adds this halo to each placed macro when it checks that
# the macro fits the core, so it is kept to the rows' halo.
export MACRO_PLACE_HALO    = 1.5 1.5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = $(XFP_SCRIPTS)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree is built, and the repair runs after that in
# POST_CTS_TCL rather than in the stage itself.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(XFP_SCRIPTS)/cts_detach.tcl
export POST_CTS_TCL           = $(XFP_SCRIPTS)/cts_repair.tcl
export XFP_TREE_MACROS        = fakeram*
export XFP_TREE_MACRO_PIN     = clk
export XFP_FREE_PORTS         = scan_en

# A clock gate that drives a partition's clock pin alone gets this master
# (cts_detach.tcl)
export XFP_BLOCK_GATE_MASTER  = ICGx4_ASAP7_75t_R

# Every clock gate gets a tree of its own, and where the gates' registers
# share one region, their trunks share the same few routing cells. With the
# double-spaced rule of the stock tree and clocks on M4 and M5 only, those
# cells overflowed ten times over, so the trees get no rule here and every
# layer in grt_prepare.tcl.
#
# Each per-entry clock gate drives 26 to 32 flops. Clustered 30 at a time,
# they got no leaf buffer, and in run P5 one gate's flops lay far enough
# apart that its clock slew reached 350 ps against sign-off's 60 ps. At 16
# a leaf, the partition's state file entries still spread over up to 56 um
# and one reached 64.2 ps (trial P17), and the top's hash file 63.2 ps (run
# S3). At 12 a leaf the partition met the limit (trial P18).
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 12 \
                                -sink_clustering_max_diameter 25 -repair_clock_nets -apply_ndr none

# Margins in ps. Hold inside a block reads a few ps worse in flat timing of
# the whole design than in the block alone. Sign-off read the top's setup
# 1.5 ps worse than the flow's last report in run S2, and the routed top
# ended 2.3 ps short with no setup margin, so repair aims 10 ps past zero.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 5
export XFP_MAX_BUFFER_PERCENT = 50

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(XFP_SCRIPTS)/grt_prepare.tcl

# Rounds of every global route, incremental ones included, which are left
# with overflow over the SRAM row (grt_prepare.tcl)
export XFP_CONGESTION_ITERATIONS = 30
export GLOBAL_ROUTE_ARGS         = -congestion_report_iter_step 10 -verbose

# Timing is repaired again on the global route's parasitics. Antennas are
# repaired after detailed routing only: the platform has no diode cell, and
# the repair after global routing then drops the routes that the stage's
# last parasitics need (EST-0005 in run P5).
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# The last violations are repaired on the extracted wires after detailed
# routing (route_eco.tcl). On the partition of run P5 one round took setup
# from -71.8 to +5.4 ps and hold from -63.1 to -3.8 ps.
export POST_DETAIL_ROUTE_TCL = $(XFP_SCRIPTS)/route_eco.tcl
export XFP_ECO_ROUNDS        = 2

# The routing stage drops both margins, so the repair takes its own copies
export XFP_ECO_SETUP_MARGIN  = $(SETUP_SLACK_MARGIN)
export XFP_ECO_HOLD_MARGIN   = $(HOLD_SLACK_MARGIN)

# Port budgets read again on each round's extraction, and the platform's
# barred cells kept out of the routed repair_design (route_eco.tcl): the
# top sets both, and the partition, which met every sign-off check in run
# S6 without them, keeps its budgets from the tree and its open cell list.
export XFP_ECO_BUDGETS       ?= 0
export XFP_ECO_BARRED        ?= 0

# Register clock pins over this slew (ps) on the routed repair's extraction
# get a clock buffer of their own (route_eco.tcl); 0 leaves them
export XFP_ECO_CLOCK_SLEW_PS ?= 0
export XFP_ECO_CLOCK_BUFFER  ?= BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(XFP_SCRIPTS)/layer_rc.tcl

# Threshold-voltage swaps on the routed wires for the last setup and hold
# misses and the port register skew (final_eco.tcl), which the top sets as
# its final stage's hook. The swap limit holds for each of the three passes.
export XFP_FINAL_ECO          ?= 0
export XFP_FINAL_ECO_SETUP_PS ?= 5
export XFP_FINAL_ECO_HOLD_PS  ?= 2
export XFP_FINAL_ECO_SWAPS    ?= 40
export XFP_FINAL_ECO_SKEW_PS  ?= 55

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# ORFS reruns a stage when its own inputs change. The project's hooks and the
# outline file, which is rewritten only when its content changes, are added.
SCAN_PROCS = $(XFP_SCRIPTS)/scan_procs.tcl

$(XFP_RESULTS)/1_2_yosys.v:             $(SYNTH_SCRIPT)
$(XFP_RESULTS)/2_1_floorplan.odb:       $(FLOW_BUILD)/outline.mk $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) \
                                        $(SCAN_PROCS) $(IO_CONSTRAINTS)
$(XFP_RESULTS)/2_2_floorplan_macro.odb: $(MACRO_PLACEMENT_TCL) $(XFP_SCRIPTS)/macro_procs.tcl
$(XFP_RESULTS)/2_4_floorplan_pdn.odb:   $(PDN_TCL)
$(XFP_RESULTS)/3_3_place_gp.odb:        $(POST_GLOBAL_PLACE_TCL) $(SCAN_PROCS)
$(XFP_RESULTS)/4_1_cts.odb:             $(PRE_CTS_TCL) $(POST_CTS_TCL) $(XFP_SCRIPTS)/hold_views.tcl
$(XFP_RESULTS)/5_1_grt.odb:             $(PRE_GLOBAL_ROUTE_TCL) $(XFP_SCRIPTS)/hold_views.tcl
$(XFP_RESULTS)/5_2_route.odb:           $(POST_DETAIL_ROUTE_TCL) $(XFP_SCRIPTS)/hold_views.tcl \
                                        $(XFP_SCRIPTS)/port_budgets.tcl $(XFP_SCRIPTS)/slew_misses.tcl
$(XFP_LOGS)/6_report.log:               $(PRE_FINAL_REPORT_TCL) $(XFP_SCRIPTS)/layer_rc.tcl \
                                        $(XFP_SCRIPTS)/port_budgets.tcl $(XFP_SCRIPTS)/slew_misses.tcl

