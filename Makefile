# ----------------------------------------------------------------------------
# Makefile: build targets of dhulikhel-xfp
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
FLOW_HOME       ?= /opt/orfs/flow
FLOW_BUILD      ?= $(CURDIR)/build/flow
RTL_DIR         ?= $(CURDIR)/rtl
CONSTRAINTS_DIR ?= $(CURDIR)/constraints
NUM_CORES       ?= 4

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin, which leaves every flop a DFFHQN for the scan swap.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Serial inside each level: some of the platform's stage rules name side
# products (2_1_floorplan.sdc) that only the stage's main target makes.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) RTL_DIR=$(RTL_DIR) \
       CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE_CELLS)'

AUTOMATON         = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/xfp_automaton/config.mk
TOP               = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/xfp/config.mk
AUTOMATON_RESULTS = $(FLOW_BUILD)/xfp_automaton/results/asap7/xfp_automaton/base
TOP_RESULTS       = $(FLOW_BUILD)/xfp/results/asap7/xfp/base
ABSTRACT_DIR      = $(FLOW_BUILD)/abstract
ABSTRACT_STAGE   ?= 3_place
REPORT_PLACE      = RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report
ABSTRACT          = RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl

.PHONY: synth-automaton floorplan-automaton place-automaton report-automaton
.PHONY: abstract-automaton synth outline floorplan place report

synth-automaton:
	$(AUTOMATON) $(AUTOMATON_RESULTS)/1_2_yosys.v

synth:
	$(TOP) $(TOP_RESULTS)/1_2_yosys.v

# Both outlines come from the synthesized areas of both levels
outline: synth-automaton synth
	python3 flow/scripts/outline.py --flow-build $(FLOW_BUILD) --output $(FLOW_BUILD)/outline.mk

floorplan-automaton: outline
	$(AUTOMATON) floorplan

place-automaton: floorplan-automaton
	$(AUTOMATON) place

report-automaton: place-automaton
	$(AUTOMATON) XFP_STAGE=3_place $(REPORT_PLACE) run

# The partition's views come from the database of ABSTRACT_STAGE, in one
# session a corner, because a view written with both corners loaded gets the
# slow clock-to-output in the fast one too. The top level sees a view again
# only when its content changes.
abstract-automaton: place-automaton
	for corner in slow typical fast; do \
	  $(AUTOMATON) XFP_STAGE=$(ABSTRACT_STAGE) CORNERS=$$corner $(ABSTRACT) RUN_LOG_NAME_STEM=abstract_$$corner run; \
	done
	mkdir -p $(ABSTRACT_DIR)
	for view in xfp_automaton.lef xfp_automaton_slow.lib xfp_automaton_typical.lib xfp_automaton_fast.lib; do \
	  cmp -s $(AUTOMATON_RESULTS)/$$view $(ABSTRACT_DIR)/$$view || \
	    cp $(AUTOMATON_RESULTS)/$$view $(ABSTRACT_DIR)/$$view; \
	done

floorplan: outline abstract-automaton
	$(TOP) floorplan

place: floorplan
	$(TOP) place

report: place report-automaton
	$(TOP) XFP_STAGE=3_place $(REPORT_PLACE) run

# Stages after placement. Each stage's figures go to its summary in the
# level's reports folder, rewritten only when the stage's database changes.
# The stock metrics are skipped, because report_checks from the inputs does
# not end once the scan enable, an input that gates the clock, is timed free.
LATE_STAGES       = SKIP_REPORT_METRICS=1
REPORT_ROUTE      = RUN_SCRIPT=$(CURDIR)/flow/scripts/report_route.tcl
AUTOMATON_REPORTS = $(FLOW_BUILD)/xfp_automaton/reports/asap7/xfp_automaton/base

.PHONY: cts-automaton grt-automaton route-automaton gds-automaton

cts-automaton: place-automaton
	$(AUTOMATON) $(LATE_STAGES) cts
	$(MAKE) --no-print-directory $(AUTOMATON_REPORTS)/4_cts_summary.txt

grt-automaton: cts-automaton
	$(AUTOMATON) $(LATE_STAGES) grt
	$(MAKE) --no-print-directory $(AUTOMATON_REPORTS)/5_1_grt_summary.txt

route-automaton: grt-automaton
	$(AUTOMATON) $(LATE_STAGES) route
	$(MAKE) --no-print-directory $(AUTOMATON_REPORTS)/5_route_summary.txt

gds-automaton: route-automaton
	$(AUTOMATON) $(LATE_STAGES) finish
	$(MAKE) --no-print-directory $(AUTOMATON_REPORTS)/6_final_summary.txt

$(AUTOMATON_REPORTS)/%_summary.txt: $(AUTOMATON_RESULTS)/%.odb
	$(AUTOMATON) $(LATE_STAGES) XFP_STAGE=$* $(REPORT_ROUTE) RUN_LOG_NAME_STEM=$*_report run

# ----------------------------------------------------------------------------
# Tests and sign-off
# ----------------------------------------------------------------------------
SIGNOFF_BUILD    ?= $(CURDIR)/build/signoff_runs
SIGNOFF_CORES    ?= 4
PLACED_AUTOMATON  = $(AUTOMATON_RESULTS)/3_place.odb
PLACED_TOP        = $(TOP_RESULTS)/3_place.odb

.PHONY: test-model cases function-top function-automaton early floorplan-check ci

test-model:
	python3 -m pytest -q -p no:cacheprovider tests/model

# Regenerates tests/cases from the model at the package's FILTER_COUNT
cases:
	python3 tests/gen_cases.py

function-top:
	signoff run signoff/xfp.toml --only lock,design,bench,mutants,coverage \
	  -j $(SIGNOFF_CORES) --out $(SIGNOFF_BUILD)/xfp.function

function-automaton:
	signoff run signoff/xfp_automaton.toml --only lock,design,bench,mutants \
	  -j $(SIGNOFF_CORES) --out $(SIGNOFF_BUILD)/xfp_automaton.function

early: place
	signoff run signoff/xfp_automaton.toml --early $(PLACED_AUTOMATON) \
	  --out $(SIGNOFF_BUILD)/xfp_automaton.early
	signoff run signoff/xfp.toml --early $(PLACED_TOP) \
	  --out $(SIGNOFF_BUILD)/xfp.early

# The check must refuse a file that is no database before it is trusted
floorplan-check: place
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad/not_a_database.odb
	python3 scripts/check_floorplan.py $(PLACED_AUTOMATON) --level xfp_automaton
	python3 scripts/check_floorplan.py $(PLACED_TOP) --level xfp --partition $(PLACED_AUTOMATON)

# Function checks and the flow through placement run side by side
ci:
	$(MAKE) --no-print-directory test-model
	$(MAKE) --no-print-directory -j 3 function-top function-automaton floorplan-check
	$(MAKE) --no-print-directory early

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
CHECKS_BUILD        ?= $(CURDIR)/build/checks
CHECK_STAGE         ?= 3_place
CHECK_ARGS           = --flow-build $(FLOW_BUILD) --stage $(CHECK_STAGE)
SCAN_BAD_CASE        = tests/cases/scan_bad/skip_flop.tcl
FOUR_STATE_BAD_CASE  = tests/cases/four_state_bad/bypass_clamps.tcl

.PHONY: scan-shift four-state

# Each check must first fail on its bad case, and on a failed chain or leak
# rather than on a run that could not start.
scan-shift: place
	mkdir -p $(CHECKS_BUILD)
	if python3 scripts/scan_shift.py $(CHECK_ARGS) --level xfp_automaton --edit $(SCAN_BAD_CASE) \
	     --work $(CHECKS_BUILD)/scan_bad > $(CHECKS_BUILD)/scan_bad.log; then \
	  false; \
	else \
	  grep "^FAIL .* chain .* seen" $(CHECKS_BUILD)/scan_bad.log; \
	fi
	python3 scripts/scan_shift.py $(CHECK_ARGS) --work $(CHECKS_BUILD)/scan

four-state: place
	mkdir -p $(CHECKS_BUILD)
	if python3 scripts/four_state.py $(CHECK_ARGS) --edit $(FOUR_STATE_BAD_CASE) \
	     --work $(CHECKS_BUILD)/four_state_bad > $(CHECKS_BUILD)/four_state_bad.log; then \
	  false; \
	else \
	  grep "^FAIL .* became unknown" $(CHECKS_BUILD)/four_state_bad.log; \
	fi
	python3 scripts/four_state.py $(CHECK_ARGS) --work $(CHECKS_BUILD)/four_state
