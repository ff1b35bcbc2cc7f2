# Elephantseal-DSK build

DESIGN := flexe_deskew
BUILD_DIR ?= build/flexe_deskew
THREADS ?= 8
STAGING_DEPTH ?= 1

export BUILD_DIR THREADS STAGING_DEPTH

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LOG_DIR := $(BUILD_DIR)/logs
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
RTL_FILES := $(shell grep -v '^\#' flow/rtl_files.f)
FLOW_COMMON := flow/libraries.tcl flow/settings.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan pdn global-place scan place reports picture check-floorplan early ci-flow clean

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
global-place: $(BUILD_DIR)/global_place.odb
scan: $(BUILD_DIR)/scan.odb
place: $(BUILD_DIR)/place.odb

# Stage fingerprints
# A stage reruns when the content of its inputs or settings changes, not their
# dates, so a fresh checkout reuses a build folder that is still valid.
STAMP_DIR := $(BUILD_DIR)/stamps
STAGE_HASH := flow/stage_hash.sh

.PHONY: FORCE
.DELETE_ON_ERROR:
FORCE:

$(STAMP_DIR)/synth.hash: FORCE
	@STAGE_SETTINGS="STAGING_DEPTH" $(STAGE_HASH) $@ flow/synth.tcl flow/abc.script flow/rtl_files.f $(RTL_FILES)

$(STAMP_DIR)/floorplan.hash: FORCE
	@STAGE_SETTINGS="THREADS" $(STAGE_HASH) $@ flow/floorplan.tcl flow/pins.tcl flow/pin_order.tcl flow/scan_swap.tcl $(FLOW_COMMON)

$(STAMP_DIR)/pdn.hash: FORCE
	@STAGE_SETTINGS="THREADS" $(STAGE_HASH) $@ flow/pdn.tcl $(FLOW_COMMON)

$(STAMP_DIR)/global_place.hash: FORCE
	@STAGE_SETTINGS="THREADS" $(STAGE_HASH) $@ flow/global_place.tcl flow/wire_parasitics.tcl $(CONSTRAINTS) $(FLOW_COMMON)

$(STAMP_DIR)/scan.hash: FORCE
	@STAGE_SETTINGS="THREADS" $(STAGE_HASH) $@ flow/scan_stitch.tcl flow/clock_trace.tcl flow/clock_regions.tcl $(FLOW_COMMON)

$(STAMP_DIR)/place.hash: FORCE
	@STAGE_SETTINGS="THREADS" $(STAGE_HASH) $@ flow/detail_place.tcl flow/gate_clusters.tcl flow/clock_trace.tcl flow/clock_regions.tcl flow/scan_enable_tree.tcl flow/free_test_pins.tcl $(CONSTRAINTS) $(FLOW_COMMON)

$(BUILD_DIR)/synth.v: $(STAMP_DIR)/synth.hash
	mkdir -p $(LOG_DIR)
	yosys -c flow/synth.tcl 2>&1 | tee $(LOG_DIR)/synth.log > /dev/null

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(STAMP_DIR)/floorplan.hash
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb $(STAMP_DIR)/pdn.hash
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/pdn.log

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/pdn.odb $(STAMP_DIR)/global_place.hash
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOG_DIR)/global_place.log

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/global_place.odb $(STAMP_DIR)/scan.hash
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOG_DIR)/scan_stitch.log

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/scan.odb $(STAMP_DIR)/place.hash
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOG_DIR)/detail_place.log

# Timing in every mode, the main one first, then counts and the picture
reports: $(BUILD_DIR)/place.odb flow/report.tcl
	for mode in mode_a mode_b shift; do \
	  MODE=$$mode $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOG_DIR)/report_$$mode.log || exit 1; \
	done
	$(MAKE) picture

picture: $(BUILD_DIR)/place.odb flow/picture.tcl flow/picture.py
	$(OPENROAD) flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log
	$(PYTHON_EXE) flow/picture.py 2>&1 | tee -a $(LOG_DIR)/picture.log

# Hold the placed design to the floorplan and scan targets
CHECK_DB ?= $(BUILD_DIR)/scan.odb
check-floorplan: flow/check_floorplan.tcl
	CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

early: $(BUILD_DIR)/scan.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/scan.odb -j 4 --out build/signoff/early

# Run through global placement and the scan chains, then the checks
ci-flow: $(BUILD_DIR)/scan.odb
	$(MAKE) check-floorplan CHECK_DB=$(BUILD_DIR)/scan.odb
	$(MAKE) early

# Project checks on the latest stage database
CHECKS_DB ?= $(BUILD_DIR)/final.odb
CHECKS_SCAN_DEF ?= $(dir $(CHECKS_DB))scan.def
CHECKS_ENV := CHECK_DB=$(CHECKS_DB) CHECK_SCAN_DEF=$(CHECKS_SCAN_DEF) CHECK_THREADS=2
CHECKS_OPENROAD := openroad -no_init -no_splash -exit -threads 2

.PHONY: checks checks-selftest two-unit two-unit-netlist mode-switch mode-switch-netlist mode-switch-no-delays \
  held-reset held-reset-netlist held-reset-release-1.0

checks:
	mkdir -p $(LOG_DIR)
	failed=0; \
	for check in clock_tree gray_skew vt_share clock_mux_duty; do \
	  $(CHECKS_ENV) $(CHECKS_OPENROAD) scripts/$$check.tcl 2>&1 | tee $(LOG_DIR)/check_$$check.log || failed=1; \
	done; \
	for check in ingress_latency scan_shift reset_unknowns; do \
	  $(CHECKS_ENV) python3 scripts/$$check.py 2>&1 | tee $(LOG_DIR)/check_$$check.log || failed=1; \
	done; \
	grep -h '^CHECK' $(LOG_DIR)/check_*.log; \
	exit $$failed

checks-selftest:
	CHECK_DB=$(CHECKS_DB) bash tests/checks/run.sh

# The two results beyond sign-off
two-unit:
	tests/two_unit/run.sh

mode-switch:
	tests/mode_switch/run.sh

# Mode switch on a routed netlist with the delays of one corner (slow or fast)
CORNER ?= slow
MODE_SWITCH_JOBS ?= 5
mode-switch-netlist:
	NETLIST=$(or $(NETLIST),$(BUILD_DIR)/final.v) \
	  SDF=$(or $(SDF),$(BUILD_DIR)/views/$(DESIGN)_$(CORNER).sdf) \
	  CORNER=$(CORNER) JOBS=$(MODE_SWITCH_JOBS) tests/mode_switch/run.sh

# Two-unit test with one unit (ROUTED_UNIT, 0 or 1) as the routed netlist
ROUTED_UNIT ?= 0
TWO_UNIT_JOBS ?= 1
two-unit-netlist:
	NETLIST=$(or $(NETLIST),$(BUILD_DIR)/final.v) \
	  SDF=$(or $(SDF),$(BUILD_DIR)/views/$(DESIGN)_$(CORNER).sdf) \
	  CORNER=$(CORNER) ROUTED_UNIT=$(ROUTED_UNIT) JOBS=$(TWO_UNIT_JOBS) tests/two_unit/run.sh

# Require the netlist test to fail on a delay file whose delays are all zero
mode-switch-no-delays:
	NETLIST=$(or $(NETLIST),$(BUILD_DIR)/final.v) \
	  SDF=$(or $(SDF),$(BUILD_DIR)/views/$(DESIGN)_slow.sdf) \
	  tests/mode_switch/no_delays.sh

# Held-data crossings with one side's reset in each cycle of a transfer, on
# the RTL in both modes and on the synthesized netlist in mode A
HELD_RESET_JOBS ?= 4
held-reset:
	JOBS=$(HELD_RESET_JOBS) tests/held_reset/run.sh

held-reset-netlist:
	NETLIST=$(or $(NETLIST),$(BUILD_DIR)/synth.v) JOBS=$(HELD_RESET_JOBS) tests/held_reset/run.sh

# Require the test to fail on release 1.0's crossings
held-reset-release-1.0:
	tests/held_reset/release_1_0.sh

# Model, test cases and function checks
.PHONY: model cases-check bench function ci ci-function ci-flow-checks signoff

model:
	python3 -m pytest -q model

# Regenerate the bench's case files and require them unchanged
cases-check:
	python3 model/gen_cases.py
	git diff --exit-code -- tests/cases

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/bench

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

# Continuous integration: function checks beside the flow to global placement
ci-function: model cases-check function

ci-flow-checks: ci-flow
	tests/floorplan_bad.sh

ci:
	$(MAKE) -j2 -Otarget ci-function ci-flow-checks
	@echo "ci: function checks, flow to global placement, early sign-off and floorplan checks passed"

clean:
	rm -rf $(BUILD_DIR)

# Clock tree, routing and hand-off views
.PHONY: cts cts-repair global-route detail-route eco finish final-reports gds route-picture clock-picture handoff
cts: $(BUILD_DIR)/cts.odb
cts-repair: $(BUILD_DIR)/cts_repair.odb
global-route: $(BUILD_DIR)/global_route.odb
detail-route: $(BUILD_DIR)/detail_route.odb
eco: $(BUILD_DIR)/eco_swaps.txt
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
PNR_COMMON := flow/corners.tcl flow/settings.tcl flow/stage_report.tcl flow/free_test_pins.tcl

$(STAMP_DIR)/cts.hash: FORCE
	@STAGE_SETTINGS="THREADS" $(STAGE_HASH) $@ flow/cts.tcl flow/clock_regions.tcl flow/wire_parasitics.tcl $(PNR_COMMON) $(CONSTRAINTS)

$(STAMP_DIR)/cts_repair.hash: FORCE
	@STAGE_SETTINGS="THREADS" $(STAGE_HASH) $@ flow/cts_repair.tcl $(PNR_COMMON) $(CONSTRAINTS)

$(STAMP_DIR)/global_route.hash: FORCE
	@STAGE_SETTINGS="THREADS" $(STAGE_HASH) $@ flow/global_route.tcl flow/global_route_shift.tcl flow/port_hold_margin.tcl $(PNR_COMMON) $(CONSTRAINTS)

$(STAMP_DIR)/detail_route.hash: FORCE
	@STAGE_SETTINGS="THREADS" $(STAGE_HASH) $@ flow/detail_route.tcl flow/corners.tcl flow/settings.tcl

$(STAMP_DIR)/eco.hash: FORCE
	@STAGE_SETTINGS="THREADS" $(STAGE_HASH) $@ flow/eco.tcl flow/mux_balance.tcl flow/mux_choice.py scripts/check_session.tcl $(PNR_COMMON) $(CONSTRAINTS)

$(STAMP_DIR)/finish.hash: FORCE
	@STAGE_SETTINGS="THREADS" $(STAGE_HASH) $@ flow/finish.tcl $(PNR_COMMON) $(CONSTRAINTS)

$(STAMP_DIR)/gds.hash: FORCE
	@$(STAGE_HASH) $@ flow/gds.py

$(STAMP_DIR)/views.hash: FORCE
	@STAGE_SETTINGS="THREADS" $(STAGE_HASH) $@ flow/views.tcl $(CONSTRAINTS)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb $(STAMP_DIR)/cts.hash
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/cts.log

$(BUILD_DIR)/cts_repair.odb: $(BUILD_DIR)/cts.odb $(STAMP_DIR)/cts_repair.hash
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOG_DIR)/cts_repair.log

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts_repair.odb $(STAMP_DIR)/global_route.hash
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOG_DIR)/global_route.log
	$(OPENROAD) flow/global_route_shift.tcl 2>&1 | tee $(LOG_DIR)/global_route_shift.log

$(BUILD_DIR)/detail_route.odb: $(BUILD_DIR)/global_route.odb $(STAMP_DIR)/detail_route.hash
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOG_DIR)/detail_route.log

$(BUILD_DIR)/eco_swaps.txt: $(BUILD_DIR)/detail_route.odb $(STAMP_DIR)/eco.hash
	for mode in mode_a mode_b shift; do \
	  ECO_MODE=$$mode $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/eco_$$mode.log || exit 1; \
	done
	for mode in mode_a mode_b; do \
	  for corner in slow typical fast; do \
	    BALANCE_MODE=$$mode BALANCE_CORNER=$$corner CHECK_WORK=$(BUILD_DIR)/balance \
	      openroad -no_init -no_splash -exit -threads 1 flow/mux_balance.tcl \
	      > $(LOG_DIR)/mux_balance_$${mode}_$$corner.log 2>&1 & \
	  done; \
	done; \
	wait
	python3 flow/mux_choice.py $(BUILD_DIR) | tee $(LOG_DIR)/mux_choice.log

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/eco_swaps.txt $(STAMP_DIR)/finish.hash
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/finish.log

# Time the routed layout in every mode on the extracted parasitics
final-reports: $(BUILD_DIR)/final.odb
	for mode in mode_a mode_b shift; do \
	  MODE=$$mode $(OPENROAD) flow/final_report.tcl 2>&1 | tee $(LOG_DIR)/final_report_$$mode.log || exit 1; \
	done

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(STAMP_DIR)/gds.hash
	$(PYTHON_EXE) flow/gds.py 2>&1 | tee $(LOG_DIR)/gds.log

route-picture: $(BUILD_DIR)/final.odb
	$(PYTHON_EXE) flow/route_picture.py 2>&1 | tee $(LOG_DIR)/route_picture.log

# Draw the core clock tree of any stage database from the clock tree on
# The database is not a prerequisite, so an earlier stage's copy can be
# drawn without make rebuilding the stages behind it.
CLOCK_DB ?= $(BUILD_DIR)/final.odb
clock-picture: flow/clock_picture.tcl flow/clock_picture.py
	mkdir -p $(LOG_DIR)
	CLOCK_DB=$(CLOCK_DB) $(OPENROAD) flow/clock_picture.tcl 2>&1 | tee $(LOG_DIR)/clock_picture.log
	$(PYTHON_EXE) flow/clock_picture.py 2>&1 | tee -a $(LOG_DIR)/clock_picture.log

# Liberty, SDF and SDC of every mode, one corner a session
# The Liberty views are read without the port drivers, so they need sessions
# of their own apart from the SDF and SDC.
VIEW_MODES := mode_a mode_b shift
VIEW_CORNERS := slow fast
.PHONY: views layout-views
views: $(BUILD_DIR)/views/views.done

$(BUILD_DIR)/views/views.done: $(BUILD_DIR)/final.odb $(STAMP_DIR)/views.hash
	mkdir -p $(BUILD_DIR)/views
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    for kind in constraints liberty; do \
	      VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_KIND=$$kind $(OPENROAD) flow/views.tcl 2>&1 \
	        | tee $(LOG_DIR)/views_$${mode}_$${corner}_$$kind.log || exit 1; \
	    done; \
	  done; \
	done
	touch $@

# Pin order, scan chains and abstract of the routed layout
$(STAMP_DIR)/layout_views.hash: FORCE
	@$(STAGE_HASH) $@ flow/layout_views.tcl flow/pin_order.tcl flow/settings.tcl flow/clock_trace.tcl

layout-views: $(BUILD_DIR)/views/flexe_deskew_pins.txt

$(BUILD_DIR)/views/flexe_deskew_pins.txt: $(BUILD_DIR)/final.odb $(STAMP_DIR)/layout_views.hash
	mkdir -p $(BUILD_DIR)/views
	$(OPENROAD) flow/layout_views.tcl 2>&1 | tee $(LOG_DIR)/layout_views.log

handoff: gds final-reports route-picture views layout-views

# Copy the hand-off text views of the last build into handoff/
# The build is not a prerequisite, so views written from a layout built before
# can be collected without make rebuilding the stages behind them. Run it after
# make handoff, and commit handoff/ with the layout that it describes. The
# rebuilt check of signoff then compares each copy with the build.
HANDOFF_DIR := handoff
HANDOFF_VIEWS := flexe_deskew_pins.txt flexe_deskew_scan.def flexe_deskew_scan.txt flexe_deskew.lef \
  $(foreach mode,$(VIEW_MODES),flexe_deskew_$(mode).sdc) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),flexe_deskew_$(mode)_$(corner).lib))
.PHONY: handoff-views
handoff-views:
	mkdir -p $(HANDOFF_DIR)
	for view in $(HANDOFF_VIEWS); do \
	  if [ ! -f $(BUILD_DIR)/views/$$view ]; then \
	    echo "handoff-views: $(BUILD_DIR)/views/$$view is missing, run make handoff first"; \
	    exit 1; \
	  fi; \
	  cp $(BUILD_DIR)/views/$$view $(HANDOFF_DIR)/$$view; \
	  echo "handoff-views: $$view"; \
	done

# Clock insertion of the hand-off views and the routed layout, for the
# integration notes; LAYOUT names the layout and the flow commit that built it
.PHONY: clock-insertion
clock-insertion:
	mkdir -p $(LOG_DIR)
	LAYOUT="$(LAYOUT)" CHECK_THREADS=2 openroad -no_init -no_splash -exit -threads 2 scripts/clock_insertion.tcl 2>&1 | tee $(LOG_DIR)/clock_insertion.log

# Power estimate of the synthesized and placed netlists on the workload's activity
# POWER_BUILD may name another build folder, for example a copy of an older
# release's synth.v and place.odb.
POWER_STAGES ?= synth place
POWER_BUILD ?= $(BUILD_DIR)
.PHONY: power-estimate power-estimate-selftest
power-estimate:
	for stage in $(POWER_STAGES); do \
	  POWER_STAGE=$$stage POWER_BUILD=$(POWER_BUILD) POWER_THREADS=4 python3 scripts/power_estimate.py || exit 1; \
	done

power-estimate-selftest:
	POWER_BUILD=$(POWER_BUILD) bash tests/power_estimate/bad_activity.sh

# Full sign-off: the layout from this checkout, the command, then the own checks
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_JOBS ?= 4
signoff: handoff
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) 2>&1 | tee $(LOG_DIR)/signoff.log || status=1; \
	$(MAKE) checks CHECKS_DB=$(BUILD_DIR)/final.odb || status=1; \
	exit $$status
