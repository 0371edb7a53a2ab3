# ----------------------------------------------------------------------------
# Makefile: build targets of dhulikhel-xfp
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
FLOW_HOME       ?= /opt/orfs/flow
FLOW_BUILD      ?= $(CURDIR)/build/flow
NUM_CORES       ?= 4

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin, which leaves every flop a DFFHQN for the scan swap.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS reruns a stage when an input is newer than its result, so it reads
# copies of the project's inputs that are rewritten only when their content
# changes. A fresh checkout then reuses a build folder whose inputs it equals.
SNAPSHOT = $(FLOW_BUILD)/inputs

# Serial inside each level: some of the platform's stage rules name side
# products (2_1_floorplan.sdc) that only the stage's main target makes.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) RTL_DIR=$(SNAPSHOT)/rtl \
       CONSTRAINTS_DIR=$(SNAPSHOT)/constraints NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Thread counts are pinned per level, because the placer and router give
# other results at another count. The top's synthesis and placement run
# beside the partition's routing in make signoff.
AUTOMATON_CORES  ?= $(NUM_CORES)
TOP_EARLY_CORES  ?= $(NUM_CORES)

AUTOMATON         = $(ORFS) NUM_CORES=$(AUTOMATON_CORES) DESIGN_CONFIG=$(SNAPSHOT)/flow/xfp_automaton/config.mk
TOP               = $(ORFS) DESIGN_CONFIG=$(SNAPSHOT)/flow/xfp/config.mk
TOP_EARLY         = $(ORFS) NUM_CORES=$(TOP_EARLY_CORES) XFP_TOP_VIEWS=place DESIGN_CONFIG=$(SNAPSHOT)/flow/xfp/config.mk
AUTOMATON_RESULTS = $(FLOW_BUILD)/xfp_automaton/results/asap7/xfp_automaton/base
TOP_RESULTS       = $(FLOW_BUILD)/xfp/results/asap7/xfp/base
ABSTRACT_DIR      = $(FLOW_BUILD)/abstract
REPORT_PLACE      = RUN_SCRIPT=$(SNAPSHOT)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report
ABSTRACT          = RUN_SCRIPT=$(SNAPSHOT)/flow/scripts/abstract.tcl

.PHONY: snapshot
snapshot:
	mkdir -p $(SNAPSHOT)
	for folder in rtl flow constraints; do \
	  rsync -rc --delete $$folder/ $(SNAPSHOT)/$$folder/; \
	done

.PHONY: synth-automaton floorplan-automaton place-automaton report-automaton
.PHONY: abstract-automaton synth outline floorplan place report

synth-automaton: snapshot
	$(AUTOMATON) $(AUTOMATON_RESULTS)/1_2_yosys.v

synth: snapshot
	$(TOP_EARLY) $(TOP_RESULTS)/1_2_yosys.v

# Both outlines come from the synthesized areas of both levels
outline: synth-automaton synth
	python3 flow/scripts/outline.py --flow-build $(FLOW_BUILD) --output $(FLOW_BUILD)/outline.mk

floorplan-automaton: outline snapshot
	$(AUTOMATON) floorplan

place-automaton: floorplan-automaton snapshot
	$(AUTOMATON) place

report-automaton: place-automaton snapshot
	$(AUTOMATON) XFP_STAGE=3_place $(REPORT_PLACE) run

# The partition's views of a stage are written in one session a corner,
# because a view written with both corners loaded gets the slow
# clock-to-output in the fast one too. They are written again only when the
# stage's database or the scripts and constraints behind them change, since
# the hold view takes several minutes.
#
# The top level is placed against the placed partition's views (abstract_place),
# so that it can be placed while the partition is routed, and its clock tree
# and later stages read the views of ABSTRACT_STAGE (abstract). The abstract
# LEF is the same at every stage. A view that the top reads is copied only
# when its content changes.
ABSTRACT_STAGE ?= 6_final
ABSTRACT_NEEDS_3_place = place-automaton
ABSTRACT_NEEDS_4_cts   = cts-automaton
ABSTRACT_NEEDS_6_final = gds-automaton
ABSTRACT_PLACE_DIR     = $(FLOW_BUILD)/abstract_place

VIEW_FILES      = xfp_automaton.lef xfp_automaton_slow.lib xfp_automaton_slow_hold.lib \
                  xfp_automaton_typical.lib xfp_automaton_fast.lib
VIEW_INPUTS     = $(SNAPSHOT)/flow/scripts/abstract.tcl $(SNAPSHOT)/flow/scripts/hold_view.py \
                  $(SNAPSHOT)/flow/scripts/slew_tables.py \
                  $(wildcard $(SNAPSHOT)/constraints/xfp_automaton*.sdc)
VIEWS_OF        = $(AUTOMATON_RESULTS)/views_$(1)

# $(1): stage, $(2): folder that the top reads
define write-views
	stamp=$(call VIEWS_OF,$(1))/views.stamp; \
	if test ! -f $$stamp || \
	   test -n "`find $(AUTOMATON_RESULTS)/$(1).odb $(VIEW_INPUTS) -newer $$stamp`"; then \
	  rm -f $$stamp; \
	  for corner in slow typical fast; do \
	    $(AUTOMATON) XFP_STAGE=$(1) XFP_VIEW_DIR=$(call VIEWS_OF,$(1)) CORNERS=$$corner $(ABSTRACT) \
	      RUN_LOG_NAME_STEM=abstract_$(1)_$$corner run || exit 1; \
	  done; \
	  touch $$stamp; \
	fi
	mkdir -p $(2)
	for view in $(VIEW_FILES); do \
	  cmp -s $(call VIEWS_OF,$(1))/$$view $(2)/$$view || cp $(call VIEWS_OF,$(1))/$$view $(2)/$$view; \
	done
endef

.PHONY: abstract-place
abstract-place: place-automaton snapshot
	$(call write-views,3_place,$(ABSTRACT_PLACE_DIR))

abstract-automaton: $(ABSTRACT_NEEDS_$(ABSTRACT_STAGE)) snapshot
	$(call write-views,$(ABSTRACT_STAGE),$(ABSTRACT_DIR))
	if test $(ABSTRACT_STAGE) = 6_final; then \
	  cmp -s $(AUTOMATON_RESULTS)/6_final.gds $(ABSTRACT_DIR)/xfp_automaton.gds || \
	    cp $(AUTOMATON_RESULTS)/6_final.gds $(ABSTRACT_DIR)/xfp_automaton.gds; \
	fi
	cmp -s $(ABSTRACT_DIR)/xfp_automaton.lef $(ABSTRACT_PLACE_DIR)/xfp_automaton.lef || \
	  { echo "The partition's abstract at $(ABSTRACT_STAGE) differs from the placed one: place the top again."; \
	    cp $(ABSTRACT_DIR)/xfp_automaton.lef $(ABSTRACT_PLACE_DIR)/xfp_automaton.lef; }

floorplan: outline abstract-place snapshot
	$(TOP_EARLY) floorplan

place: floorplan snapshot
	$(TOP_EARLY) place

report: place report-automaton snapshot
	$(TOP_EARLY) XFP_STAGE=3_place $(REPORT_PLACE) run

# Stages after placement. Each stage's figures go to its summary in the
# level's reports folder, rewritten only when the stage's database changes.
# The stock metrics are skipped, because report_checks from the inputs does
# not end once the scan enable, an input that gates the clock, is timed free.
LATE_STAGES       = SKIP_REPORT_METRICS=1
REPORT_ROUTE      = RUN_SCRIPT=$(SNAPSHOT)/flow/scripts/report_route.tcl
AUTOMATON_REPORTS = $(FLOW_BUILD)/xfp_automaton/reports/asap7/xfp_automaton/base

TOP_REPORTS       = $(FLOW_BUILD)/xfp/reports/asap7/xfp/base

.PHONY: cts-automaton grt-automaton route-automaton gds-automaton cts grt route gds

cts-automaton: place-automaton snapshot
	$(AUTOMATON) $(LATE_STAGES) cts
	$(MAKE) --no-print-directory $(AUTOMATON_REPORTS)/4_cts_summary.txt

grt-automaton: cts-automaton snapshot
	$(AUTOMATON) $(LATE_STAGES) grt
	$(MAKE) --no-print-directory $(AUTOMATON_REPORTS)/5_1_grt_summary.txt

route-automaton: grt-automaton snapshot
	$(AUTOMATON) $(LATE_STAGES) route
	$(MAKE) --no-print-directory $(AUTOMATON_REPORTS)/5_route_summary.txt

gds-automaton: route-automaton snapshot
	$(AUTOMATON) $(LATE_STAGES) finish
	$(MAKE) --no-print-directory $(AUTOMATON_REPORTS)/6_final_summary.txt

cts: place abstract-automaton snapshot
	test "$(ABSTRACT_STAGE)" != 3_place || { echo "The top's clock tree needs ABSTRACT_STAGE 4_cts or later."; false; }
	$(TOP) $(LATE_STAGES) cts
	$(MAKE) --no-print-directory $(TOP_REPORTS)/4_cts_summary.txt

grt: cts snapshot
	$(TOP) $(LATE_STAGES) grt
	$(MAKE) --no-print-directory $(TOP_REPORTS)/5_1_grt_summary.txt

route: grt snapshot
	$(TOP) $(LATE_STAGES) route
	$(MAKE) --no-print-directory $(TOP_REPORTS)/5_route_summary.txt

gds: route snapshot
	test "$(ABSTRACT_STAGE)" = 6_final || { echo "The top's GDS needs the finished partition (ABSTRACT_STAGE 6_final)."; false; }
	$(TOP) $(LATE_STAGES) finish
	$(MAKE) --no-print-directory $(TOP_REPORTS)/6_final_summary.txt

$(AUTOMATON_REPORTS)/%_summary.txt: $(AUTOMATON_RESULTS)/%.odb
	$(AUTOMATON) $(LATE_STAGES) XFP_STAGE=$* $(REPORT_ROUTE) RUN_LOG_NAME_STEM=$*_report run

$(TOP_REPORTS)/%_summary.txt: $(TOP_RESULTS)/%.odb
	$(TOP) $(LATE_STAGES) XFP_STAGE=$* $(REPORT_ROUTE) RUN_LOG_NAME_STEM=$*_report run

# Picture of the finished top level for the README: macros, the partition,
# the placed cells and the pin sides, without wires or the supply grid
.PHONY: pictures
pictures:
	QT_QPA_PLATFORM=offscreen XFP_PICTURE_DB=$(TOP_RESULTS)/6_final.odb XFP_PICTURE=$(CURDIR)/doc/xfp_layout.png \
	  openroad -no_init -exit flow/scripts/picture.tcl

# ----------------------------------------------------------------------------
# Tests and sign-off
# ----------------------------------------------------------------------------
SIGNOFF_BUILD    ?= $(CURDIR)/build/signoff_runs
SIGNOFF_CORES    ?= 4
PLACED_AUTOMATON  = $(AUTOMATON_RESULTS)/3_place.odb
PLACED_TOP        = $(TOP_RESULTS)/3_place.odb

# Cores of each sign-off run in CI. The top's early run times three modes at
# three corners, one session each.
FUNCTION_TOP_CORES       ?= $(SIGNOFF_CORES)
FUNCTION_AUTOMATON_CORES ?= $(SIGNOFF_CORES)
EARLY_AUTOMATON_CORES    ?= $(SIGNOFF_CORES)
EARLY_TOP_CORES          ?= 9

.PHONY: test-model cases function-top function-automaton early early-automaton early-top
.PHONY: floorplan-check ci

test-model:
	python3 -m pytest -q -p no:cacheprovider tests/model

# Regenerates tests/cases from the model at the package's FILTER_COUNT
cases:
	python3 tests/gen_cases.py

function-top:
	signoff run signoff/xfp.toml --only lock,design,bench,mutants,coverage \
	  -j $(FUNCTION_TOP_CORES) --out $(SIGNOFF_BUILD)/xfp.function

function-automaton:
	signoff run signoff/xfp_automaton.toml --only lock,design,bench,mutants \
	  -j $(FUNCTION_AUTOMATON_CORES) --out $(SIGNOFF_BUILD)/xfp_automaton.function

early: early-automaton early-top

early-automaton: place-automaton
	signoff run signoff/xfp_automaton.toml --early $(PLACED_AUTOMATON) \
	  -j $(EARLY_AUTOMATON_CORES) --out $(SIGNOFF_BUILD)/xfp_automaton.early

# The top's sign-off configuration reads the views in abstract/, which this
# fills with the placed partition's (a later clock tree then runs again).
early-top: place
	$(MAKE) --no-print-directory ABSTRACT_STAGE=3_place abstract-automaton
	signoff run signoff/xfp.toml --early $(PLACED_TOP) \
	  -j $(EARLY_TOP_CORES) --out $(SIGNOFF_BUILD)/xfp.early

# The check must refuse a file that is no database, and a partition that
# shifts in one chain too few, before it is trusted
SCAN_BALANCE_BAD      = tests/cases/scan_balance_bad
SCAN_BALANCE_BAD_EDIT = $(SCAN_BALANCE_BAD)/four_chains.tcl
SCAN_BALANCE_BAD_ODB  = $(FLOW_BUILD)/scan_balance_bad/xfp_automaton.odb

floorplan-check: place
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad/not_a_database.odb
	mkdir -p $(dir $(SCAN_BALANCE_BAD_ODB))
	XFP_DATABASE=$(PLACED_AUTOMATON) XFP_BAD_DATABASE=$(SCAN_BALANCE_BAD_ODB) \
	  openroad -no_init -no_splash -exit $(SCAN_BALANCE_BAD)/write_bad.tcl
	if python3 scripts/check_floorplan.py $(SCAN_BALANCE_BAD_ODB) --level xfp_automaton \
	     > $(SCAN_BALANCE_BAD_ODB).xfp_automaton.log; then \
	  false; \
	else \
	  grep "^FAIL  scan/balance" $(SCAN_BALANCE_BAD_ODB).xfp_automaton.log; \
	fi
	if python3 scripts/check_floorplan.py $(PLACED_TOP) --level xfp --partition $(SCAN_BALANCE_BAD_ODB) \
	     > $(SCAN_BALANCE_BAD_ODB).xfp.log; then \
	  false; \
	else \
	  grep "^FAIL  scan/balance" $(SCAN_BALANCE_BAD_ODB).xfp.log; \
	fi
	python3 scripts/check_floorplan.py $(PLACED_AUTOMATON) --level xfp_automaton
	python3 scripts/check_floorplan.py $(PLACED_TOP) --level xfp --partition $(PLACED_AUTOMATON)

# All of CI is one make, so that the function checks, the flow of both levels
# and the early runs overlap wherever their inputs allow. Both levels are
# synthesized at once, and the partition's early run goes beside the top's
# floorplan and placement. The counts fit 15 cores: 6 and 5 for the function
# checks beside the flow's 4 until the partition is placed, then 4 for the
# partition's early run, and 9 for the top's at the end.
#
# The placement stages skip the stock metrics, as the later stages do. CI
# reads none of them, and on the top they take several minutes in each stage
# that reports the electrical checks.
CI_SETTINGS = FUNCTION_TOP_CORES=6 FUNCTION_AUTOMATON_CORES=5 EARLY_AUTOMATON_CORES=4 \
              EARLY_TOP_CORES=9 YOSYS_MAX_THREADS=$(NUM_CORES) SKIP_REPORT_METRICS=1

ci:
	$(MAKE) --no-print-directory -j 8 $(CI_SETTINGS) test-model function-top function-automaton \
	  floorplan-check early-automaton early-top

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
CHECKS_BUILD        ?= $(CURDIR)/build/checks
CHECK_STAGE         ?= 3_place
CHECK_NEEDS_3_place  = place
CHECK_NEEDS_6_final  = gds
CHECK_ARGS           = --flow-build $(FLOW_BUILD) --stage $(CHECK_STAGE)
SCAN_BAD_CASE        = tests/cases/scan_bad/skip_flop.tcl
FOUR_STATE_BAD_CASE  = tests/cases/four_state_bad/bypass_clamps.tcl
FOUR_STATE_HOLD_CASE = tests/cases/four_state_bad/hold_matches.tcl
FOUR_STATE_OPEN_CASE = tests/cases/four_state_bad/open_clamps_in_reset.tcl

FINAL_AUTOMATON      = $(AUTOMATON_RESULTS)/6_final.odb
FINAL_TOP            = $(TOP_RESULTS)/6_final.odb
LAYOUT_BAD           = $(CHECKS_BUILD)/layout_bad
SIGNOFF_REPORTS      = $(CURDIR)/build/signoff

FLAT_TIMING_BAD        = $(CHECKS_BUILD)/flat_timing_bad
VIEW_SLEWS             = $(CHECKS_BUILD)/view_slews
VIEW_SLEWS_BAD         = $(CHECKS_BUILD)/view_slews_bad
VIEW_DERATES_BAD       = $(CHECKS_BUILD)/view_derates_bad
VIEW_CLOCK_BAD         = $(CHECKS_BUILD)/view_clock_bad
VIEW_TRANSITIONS       = 5 15 30 60 120 200 280
VIEW_CLOCK_TRANSITIONS = 95 20 140 60 200 100 280

.PHONY: scan-shift four-state layout-check ir-per-rail flat-timing view-slews

# Each check must first fail on its bad case, and on a failed chain or leak
# rather than on a run that could not start.
scan-shift: $(CHECK_NEEDS_$(CHECK_STAGE))
	mkdir -p $(CHECKS_BUILD)
	if python3 scripts/scan_shift.py $(CHECK_ARGS) --level xfp_automaton --edit $(SCAN_BAD_CASE) \
	     --work $(CHECKS_BUILD)/scan_bad > $(CHECKS_BUILD)/scan_bad.log; then \
	  false; \
	else \
	  grep "^FAIL .* chain .* seen" $(CHECKS_BUILD)/scan_bad.log; \
	fi
	if python3 scripts/scan_shift.py $(CHECK_ARGS) --level xfp_automaton --edit $(SCAN_BALANCE_BAD_EDIT) \
	     --work $(CHECKS_BUILD)/scan_balance_bad > $(CHECKS_BUILD)/scan_balance_bad.log; then \
	  false; \
	else \
	  grep "^FAIL .* balance " $(CHECKS_BUILD)/scan_balance_bad.log; \
	fi
	python3 scripts/scan_shift.py $(CHECK_ARGS) --work $(CHECKS_BUILD)/scan

four-state: $(CHECK_NEEDS_$(CHECK_STAGE))
	mkdir -p $(CHECKS_BUILD)
	if python3 scripts/four_state.py $(CHECK_ARGS) --edit $(FOUR_STATE_BAD_CASE) \
	     --work $(CHECKS_BUILD)/four_state_bad > $(CHECKS_BUILD)/four_state_bad.log; then \
	  false; \
	else \
	  grep "^FAIL .* became unknown" $(CHECKS_BUILD)/four_state_bad.log; \
	fi
	if python3 scripts/four_state.py $(CHECK_ARGS) --edit $(FOUR_STATE_HOLD_CASE) \
	     --work $(CHECKS_BUILD)/four_state_hold > $(CHECKS_BUILD)/four_state_hold.log; then \
	  false; \
	else \
	  grep "^FAIL   up  *verdicts" $(CHECKS_BUILD)/four_state_hold.log; \
	fi
	if python3 scripts/four_state.py $(CHECK_ARGS) --edit $(FOUR_STATE_OPEN_CASE) \
	     --work $(CHECKS_BUILD)/four_state_open > $(CHECKS_BUILD)/four_state_open.log; then \
	  false; \
	else \
	  grep "^FAIL   off  *rst_n .* [1-9][0-9]* known bits unknown" $(CHECKS_BUILD)/four_state_open.log; \
	fi
	python3 scripts/four_state.py $(CHECK_ARGS) --work $(CHECKS_BUILD)/four_state

# The partition's views of ABSTRACT_STAGE against its own timing at input
# transitions between the tables' points, each once with 0 ps on the clock
# and once with the clock transition of the same place between the clock
# tables' points, the checks against its derated timing. A view with one
# value for each check, a view whose checks lack the derates and a view
# written at 0 ps on the clock alone must fail first.
view-slews: abstract-automaton snapshot
	mkdir -p $(VIEW_SLEWS) $(VIEW_SLEWS_BAD) $(VIEW_DERATES_BAD) $(VIEW_CLOCK_BAD)
	for corner in slow typical fast; do \
	  $(AUTOMATON) XFP_STAGE=$(ABSTRACT_STAGE) XFP_VIEW_DIR=$(VIEW_SLEWS) CORNERS=$$corner \
	    XFP_CHECK_TRANSITIONS='$(VIEW_TRANSITIONS)' XFP_CHECK_CLOCK_TRANSITIONS='$(VIEW_CLOCK_TRANSITIONS)' \
	    RUN_SCRIPT=$(SNAPSHOT)/flow/scripts/view_slews.tcl \
	    RUN_LOG_NAME_STEM=view_slews_$$corner run > $(VIEW_SLEWS)/$$corner.log || exit 1; \
	done
	python3 tests/cases/view_slews_bad/make_bad.py $(ABSTRACT_DIR)/xfp_automaton_slow.lib $(VIEW_SLEWS_BAD)/scalar.lib
	if python3 flow/scripts/check_view_slews.py $(VIEW_SLEWS)/xfp_automaton_slow_slews.txt \
	     $(VIEW_SLEWS_BAD)/scalar.lib > $(VIEW_SLEWS_BAD)/check.log; then \
	  false; \
	else \
	  grep "^FAIL .* setup values off" $(VIEW_SLEWS_BAD)/check.log; \
	fi
	python3 tests/cases/view_derates_bad/make_bad.py $(ABSTRACT_DIR)/xfp_automaton_slow.lib \
	  $(VIEW_SLEWS)/xfp_automaton_slow_slews.txt $(VIEW_DERATES_BAD)/underated.lib
	if python3 flow/scripts/check_view_slews.py $(VIEW_SLEWS)/xfp_automaton_slow_slews.txt \
	     $(VIEW_DERATES_BAD)/underated.lib > $(VIEW_DERATES_BAD)/check.log; then \
	  false; \
	else \
	  grep "^FAIL .* setup values off" $(VIEW_DERATES_BAD)/check.log && \
	  grep "^FAIL .* hold values off" $(VIEW_DERATES_BAD)/check.log; \
	fi
	python3 tests/cases/view_clock_bad/make_bad.py $(ABSTRACT_DIR)/xfp_automaton_slow.lib $(VIEW_CLOCK_BAD)/clock0.lib
	if python3 flow/scripts/check_view_slews.py $(VIEW_SLEWS)/xfp_automaton_slow_slews.txt \
	     $(VIEW_CLOCK_BAD)/clock0.lib > $(VIEW_CLOCK_BAD)/check.log; then \
	  false; \
	else \
	  grep "^FAIL .* setup values off" $(VIEW_CLOCK_BAD)/check.log && \
	  grep "^FAIL .* hold values off" $(VIEW_CLOCK_BAD)/check.log && \
	  grep "^FAIL .* clock_latest values off" $(VIEW_CLOCK_BAD)/check.log; \
	fi
	python3 flow/scripts/check_view_slews.py $(VIEW_SLEWS)/xfp_automaton_slow_slews.txt \
	  $(ABSTRACT_DIR)/xfp_automaton_slow.lib --hold-views $(ABSTRACT_DIR)/xfp_automaton_slow_hold.lib
	python3 flow/scripts/check_view_slews.py $(VIEW_SLEWS)/xfp_automaton_typical_slews.txt \
	  $(ABSTRACT_DIR)/xfp_automaton_typical.lib
	python3 flow/scripts/check_view_slews.py $(VIEW_SLEWS)/xfp_automaton_fast_slews.txt \
	  --hold-views $(ABSTRACT_DIR)/xfp_automaton_fast.lib

# ----------------------------------------------------------------------------
# Full build and sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS, the top against the finished partition's views, then
# the sign-off command at each level and the project's own checks on the
# final databases. A failing step does not stop the others, so that one run
# shows every miss.
.PHONY: signoff top-signoff signoff-automaton signoff-top final-checks database-checks output-checks

# The top reads the partition's views, not its sign-off results, so the
# partition's sign-off runs beside the top's build, and a failing partition
# does not stop the top under make -k.
TOP_SIGNOFF_CORES ?= $(SIGNOFF_CORES)

# The project's checks of the final databases run beside the top's sign-off.
# Flat timing, the views and the drop per rail read the netlists, parasitics
# and reports that the sign-off command writes at each level, so they run
# once both levels' runs have ended.
#
# Once the partition is finished, the top's steps must not ask for its finish
# again: the flow merges a level's GDS anew on every request of its finish,
# and the top's levels check needs the partition's run to have judged the
# very GDS that the top merges. PARTITION_FINISHED=1 keeps the partition's
# finish as built (make -o) in every step after it.
PARTITION_FINISHED ?=
KEEP_PARTITION      = $(if $(PARTITION_FINISHED),-o gds-automaton)
DATABASE_CHECKS     = scan-shift four-state layout-check view-slews
OUTPUT_CHECKS       = flat-timing
FINAL_CHECK_FLAGS   = --no-print-directory -k -o gds $(KEEP_PARTITION) ABSTRACT_STAGE=6_final CHECK_STAGE=6_final

signoff:
	$(MAKE) --no-print-directory -j 2 place gds-automaton
	$(MAKE) --no-print-directory ABSTRACT_STAGE=6_final abstract-automaton
	$(MAKE) --no-print-directory -j 2 -k PARTITION_FINISHED=1 signoff-automaton top-signoff; status=$$?; \
	$(MAKE) --no-print-directory -k PARTITION_FINISHED=1 output-checks views ir-per-rail || status=1; \
	exit $$status

top-signoff:
	$(MAKE) --no-print-directory $(KEEP_PARTITION) ABSTRACT_STAGE=6_final gds
	$(MAKE) --no-print-directory -k $(KEEP_PARTITION) signoff-top database-checks

signoff-automaton:
	signoff run signoff/xfp_automaton.toml --record -j $(SIGNOFF_CORES)

signoff-top:
	signoff run signoff/xfp.toml --record -j $(TOP_SIGNOFF_CORES)

final-checks:
	$(MAKE) $(FINAL_CHECK_FLAGS) $(DATABASE_CHECKS) $(OUTPUT_CHECKS)

database-checks:
	$(MAKE) $(FINAL_CHECK_FLAGS) $(DATABASE_CHECKS)

output-checks:
	$(MAKE) $(FINAL_CHECK_FLAGS) $(OUTPUT_CHECKS)

# Regions, rails and SLVT share of the final databases, and flat utilization
# at placement and at the end. The planted faults must give four misses.
layout-check: gds
	mkdir -p $(LAYOUT_BAD)
	openroad -python -no_init -exit tests/cases/layout_bad/make_bad.py $(LAYOUT_BAD)
	if python3 scripts/check_layout.py --placed $(LAYOUT_BAD)/xfp.odb $(LAYOUT_BAD)/xfp_automaton.odb \
	     > $(LAYOUT_BAD)/bad.log; then \
	  false; \
	else \
	  test `grep -c '^FAIL ' $(LAYOUT_BAD)/bad.log` -eq 4; \
	fi
	! python3 scripts/check_layout.py --final tests/cases/layout_bad/not_a_database.odb $(LAYOUT_BAD)/xfp_automaton.odb
	python3 scripts/check_layout.py --final $(FINAL_TOP) $(FINAL_AUTOMATON) \
	  --list $(CHECKS_BUILD)/layout_misses.txt

# The drops of both levels per rail at 1.25 times the workload's power, from
# the sign-off command's own reports of the last full run
ir-per-rail:
	! python3 scripts/ir_per_rail.py tests/cases/ir_bad/large_drop/xfp.json tests/cases/ir_bad/large_drop/xfp_automaton.json
	! python3 scripts/ir_per_rail.py tests/cases/ir_bad/missing_net/xfp.json tests/cases/ir_bad/missing_net/xfp_automaton.json
	python3 scripts/ir_per_rail.py $(SIGNOFF_REPORTS)/xfp/report.json $(SIGNOFF_REPORTS)/xfp_automaton/report.json

# Both levels' final netlists and parasitics, as the sign-off command wrote
# them in its last full run of each level, and the port budget references of
# the top's run. A cut SPEF and a missing partition must each stop the check,
# and so must constraints that name no reference register.
flat-timing:
	mkdir -p $(FLAT_TIMING_BAD)
	python3 tests/cases/flat_timing_bad/bad_inputs.py --top $(SIGNOFF_REPORTS)/xfp \
	  --partition $(SIGNOFF_REPORTS)/xfp_automaton --output $(FLAT_TIMING_BAD)
	for case in short_spef no_partition; do \
	  if python3 scripts/flat_timing.py --top $(SIGNOFF_REPORTS)/xfp --partition $(FLAT_TIMING_BAD)/$$case \
	       --work $(FLAT_TIMING_BAD)/$$case.run > $(FLAT_TIMING_BAD)/$$case.log; then \
	    exit 1; \
	  fi; \
	  grep "^FAIL .* sta stopped in \(parasitics\|netlist\)" $(FLAT_TIMING_BAD)/$$case.log || exit 1; \
	done
	if python3 scripts/flat_timing.py --top $(FLAT_TIMING_BAD)/no_reference \
	     --partition $(SIGNOFF_REPORTS)/xfp_automaton --work $(FLAT_TIMING_BAD)/no_reference.run \
	     > $(FLAT_TIMING_BAD)/no_reference.log; then \
	  exit 1; \
	fi
	grep "^FAIL .*could not run: .* names 0 reference registers for clk" $(FLAT_TIMING_BAD)/no_reference.log
	python3 scripts/flat_timing.py --top $(SIGNOFF_REPORTS)/xfp --partition $(SIGNOFF_REPORTS)/xfp_automaton \
	  --work $(CHECKS_BUILD)/flat_timing --jobs 4

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Views of both levels for chip integration, from the final databases of
# FLOW_BUILD and the extracted parasitics of the last full sign-off run. Each
# view is read back by a tool other than the one that wrote it, and each
# read-back must first fail on its bad case.
VIEWS_BUILD    ?= $(CURDIR)/build/views
VIEWS_JOBS     ?= 3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_BAD       = $(VIEWS_BUILD)/bad
VIEWS_CHECKS    = $(VIEWS_BUILD)/checks
VIEWS_FROM      = --views $(VIEWS_BUILD) --flow-build $(FLOW_BUILD)

.PHONY: views views-write views-abstract views-models views-parasitics views-power

views:
	$(MAKE) --no-print-directory views-write
	$(MAKE) --no-print-directory -k views-abstract views-models views-parasitics views-power

views-write:
	python3 scripts/views/write_views.py $(VIEWS_FROM) --signoff $(SIGNOFF_REPORTS) --jobs $(VIEWS_JOBS)
	python3 tests/cases/views_bad/make_bad.py --views $(VIEWS_BUILD) --output $(VIEWS_BAD)

# LEF against the GDS, in KLayout
views-abstract:
	mkdir -p $(VIEWS_CHECKS)
	if $(KLAYOUT_PYTHON) scripts/views/check_abstract.py --views $(VIEWS_BUILD) --lef $(VIEWS_BAD)/moved_pin.lef \
	     > $(VIEWS_CHECKS)/abstract_bad.log; then \
	  false; \
	else \
	  grep "^FAIL   pins .*m_axis_tvalid on M4" $(VIEWS_CHECKS)/abstract_bad.log; \
	fi
	$(KLAYOUT_PYTHON) scripts/views/check_abstract.py --views $(VIEWS_BUILD)

# Timing models against flat timing of both netlists, in OpenSTA. The flat
# figures are timed once and serve the bad case too.
views-models:
	mkdir -p $(VIEWS_CHECKS)
	python3 scripts/views/check_models.py flat $(VIEWS_FROM) --work $(VIEWS_CHECKS)/models --jobs $(VIEWS_JOBS)
	if python3 scripts/views/check_models.py compare $(VIEWS_FROM) --work $(VIEWS_CHECKS)/models \
	     --model func SS $(VIEWS_BAD)/late_output.lib > $(VIEWS_CHECKS)/models_bad.log; then \
	  false; \
	else \
	  grep "^ *xfp_func_slow setup m_axis_tvalid " $(VIEWS_CHECKS)/models_bad.log; \
	fi
	if python3 scripts/views/check_models.py compare $(VIEWS_FROM) --work $(VIEWS_CHECKS)/models \
	     --model func SS $(VIEWS_BAD)/underated_checks.lib > $(VIEWS_CHECKS)/models_underated.log; then \
	  false; \
	else \
	  grep "^ *xfp_func_slow setup s_axis_tvalid " $(VIEWS_CHECKS)/models_underated.log; \
	fi
	python3 scripts/views/check_models.py compare $(VIEWS_FROM) --work $(VIEWS_CHECKS)/models --jobs $(VIEWS_JOBS)

# Netlists, SPEF and SDC of each level timed in OpenSTA
views-parasitics:
	mkdir -p $(VIEWS_CHECKS)
	if python3 scripts/views/check_parasitics.py $(VIEWS_FROM) --work $(VIEWS_CHECKS)/parasitics_bad \
	     --only xfp_automaton func SS --spef $(VIEWS_BAD)/short.spef > $(VIEWS_CHECKS)/spef_bad.log; then \
	  false; \
	else \
	  grep "^FAIL .*short.spef .*\(stopped in parasitics\|unannotated [1-9]\)" $(VIEWS_CHECKS)/spef_bad.log; \
	fi
	if python3 scripts/views/check_parasitics.py $(VIEWS_FROM) --work $(VIEWS_CHECKS)/parasitics_bad \
	     --only xfp_automaton func SS --sdc $(VIEWS_BAD)/missing_pin.sdc > $(VIEWS_CHECKS)/sdc_bad.log; then \
	  false; \
	else \
	  grep "^FAIL .*missing_pin.sdc .*no_such_register" $(VIEWS_CHECKS)/sdc_bad.log; \
	fi
	python3 scripts/views/check_parasitics.py $(VIEWS_FROM) --work $(VIEWS_CHECKS)/parasitics --jobs $(VIEWS_JOBS)

# Power intent of both levels against the supply pins of their netlists
views-power:
	mkdir -p $(VIEWS_CHECKS)
	if python3 scripts/views/check_power.py $(VIEWS_FROM) --work $(VIEWS_CHECKS)/power \
	     --upf xfp $(VIEWS_BAD)/wrong_supply.upf > $(VIEWS_CHECKS)/power_bad.log; then \
	  false; \
	else \
	  grep "^FAIL   xfp  *supply pins .* [1-9][0-9]* not on their domain's primary supplies" $(VIEWS_CHECKS)/power_bad.log; \
	fi
	python3 scripts/views/check_power.py $(VIEWS_FROM) --work $(VIEWS_CHECKS)/power
