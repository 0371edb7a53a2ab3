# ----------------------------------------------------------------------------
# config.mk: ORFS configuration of the partition xfp_automaton
# ----------------------------------------------------------------------------
export DESIGN_NAME     = xfp_automaton
export DESIGN_NICKNAME = xfp_automaton

XFP_MACROS = fakeram_256x64 fakeram7_256x32

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Only the partition's own sources, so that work on the top level leaves its
# synthesis alone
export VERILOG_FILES = $(RTL_DIR)/xfp_pkg.sv $(wildcard $(RTL_DIR)/xfp_automaton*.sv) \
                       $(RTL_DIR)/xfp_clock_gate.sv $(RTL_DIR)/xfp_sram_256x64.sv \
                       $(RTL_DIR)/xfp_sram_256x32.sv

export SYNTH_HIERARCHICAL = 0

# The partition routes signals up to M5 and keeps M6 for its supply pins.
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# The fast view times the top's hold alone, so its clock-to-output arcs take
# the earliest register path, and the slow one gets a copy that does for
# the top's hold at SS (abstract.tcl)
export XFP_HOLD_VIEWS  = fast
export XFP_SPLIT_VIEWS = slow

# Five chains on scan_in[4:0] and scan_out[4:0], all on the partition clock
export XFP_SCAN_CHAINS = clk 5

# The final report's drop analysis runs on the partition's own rail
export PWR_NETS_VOLTAGES = VDD_PF 0.63

# Placement keep-outs along the SRAM row's lower edge, in um and percent
# (macros_xfp_automaton.tcl)
export XFP_SRAM_BAND         = 6.0
export XFP_SRAM_BAND_DENSITY = 50
export XFP_SRAM_CORNER       = 3.0

# The local straps at the SRAM pin edges are shaped by temporary obstructions,
# which this hook removes after pdngen (pdn_xfp_automaton.tcl)
export POST_PDN_TCL = $(XFP_SCRIPTS)/pdn_xfp_automaton_finish.tcl

$(XFP_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
