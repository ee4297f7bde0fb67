SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# revision: tpr (base) or tpr_wb (weighted balancing); the cell is tpr in both
DESIGN := tpr
REVISION ?= tpr
BUILD ?= build/$(REVISION)
SYNTH_DEFINES ?= $(if $(filter tpr_wb,$(REVISION)),TPR_WB)
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
YOSYS ?= yosys
STAGE_TIMEOUT ?= 3600

# synthesis
RTL_FILES ?= rtl/tpr_pkg.sv $(filter-out rtl/tpr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
NETLIST ?= $(BUILD)/synth/$(DESIGN).synth.v
SYNTH_SCRIPT := flow/synth.tcl

# constraints
FUNC_SDC ?= constraints/func.sdc

# floorplan: the outline is sized once, from the logic area, its growth in the final drop and the utilization.
# The logic area is the base's cell area after clock tree and hold repair (run 10's trial, SUB_LANES 2 and
# the measured hold margins); run 03's 10,300 um2 had sized it until then.
LOGIC_AREA_UM2 ?= 9792
LOGIC_GROWTH ?= 1.08
CORE_UTILIZATION ?= 54
ASPECT_RATIO ?= 1.3
CORE_MARGIN ?= 2.16
MACRO_HALO ?= 2.0

# power grid
STRAP_PITCH ?= 5.4
TOP_STRAP_PITCH ?= 10.8

# placement
PLACE_DENSITY ?= 0.60
SIGNAL_LAYERS ?= M2-M7
CLOCK_LAYERS ?= M4-M7

# electrical repair, in percent of the Liberty limits, at the corners that sign-off judges
SLEW_MARGIN ?= 25
CAP_MARGIN ?= 10
SIGNOFF_CORNERS ?= slow typical fast

export PLATFORM_DIR THREADS NETLIST FUNC_SDC LOGIC_AREA_UM2 LOGIC_GROWTH CORE_UTILIZATION ASPECT_RATIO \
  CORE_MARGIN MACRO_HALO STRAP_PITCH TOP_STRAP_PITCH PLACE_DENSITY SIGNAL_LAYERS CLOCK_LAYERS SLEW_MARGIN CAP_MARGIN

# settings that each stage's stamp holds, beside its files
FLOORPLAN_SETTINGS := $(PLATFORM_DIR) $(LOGIC_AREA_UM2) $(LOGIC_GROWTH) $(CORE_UTILIZATION) $(ASPECT_RATIO) \
  $(CORE_MARGIN) $(MACRO_HALO)
PDN_SETTINGS := $(PLATFORM_DIR) $(STRAP_PITCH) $(TOP_STRAP_PITCH)
PLACE_SETTINGS := $(PLATFORM_DIR) $(PLACE_DENSITY) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)
DETAIL_PLACE_SETTINGS := $(PLACE_SETTINGS) $(SLEW_MARGIN) $(CAP_MARGIN) $(SIGNOFF_CORNERS)

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

.PHONY: all synth floorplan pdn scan_swap global_place scan_stitch detail_place placed_timing place \
  check_floorplan test_check_floorplan test_flow_checks ci clean FORCE

all: placed_timing

synth: $(BUILD)/synth/$(DESIGN).synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan_swap: $(BUILD)/scan_swap.odb
global_place: $(BUILD)/global_place.odb
scan_stitch: $(BUILD)/scan_stitch.odb
detail_place: $(BUILD)/detail_place.odb
placed_timing: $(REPORTS)/placed_timing.rpt
place: placed_timing

# A stage runs again only when the content of its inputs changes: each stamp is rewritten only when
# the hash of the stage's files and settings differs from the one it holds.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$1'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define openroad_stage
	@mkdir -p $(LOGS) $(REPORTS) $(@D)
	@echo "== $1"
	@start=$$(date +%s); \
	IN_DB=$2 OUT_DB=$@ REPORT_DIR=$(REPORTS) $(if $(STAGE_LOCK),flock $(STAGE_LOCK) )timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	  -log $(LOGS)/$1.log flow/$1.tcl > /dev/null; status=$$?; \
	echo "$1 $$(( $$(date +%s) - start )) s, exit $$status" >> $(LOGS)/times.txt; \
	tail -n 3 $(LOGS)/$1.log; exit $$status
endef

$(STAMPS)/synth.sha: $(RTL_FILES) $(wildcard $(SYNTH_SCRIPT)) FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_DEFINES))
$(BUILD)/synth/$(DESIGN).synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS) $(@D)
	@echo "== synth"
	@start=$$(date +%s); \
	RTL_FILES="$(RTL_FILES)" SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_DIR=$(@D) TMPDIR=/tmp timeout $(STAGE_TIMEOUT) $(YOSYS) -c $(SYNTH_SCRIPT) > $(LOGS)/synth.log; \
	status=$$?; echo "synth $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt; exit $$status

$(STAMPS)/floorplan.sha: flow/floorplan.tcl flow/setup.tcl $(NETLIST) $(FUNC_SDC) FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call openroad_stage,floorplan,)

$(STAMPS)/pdn.sha: flow/pdn.tcl flow/setup.tcl $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(PDN_SETTINGS))
$(BUILD)/pdn.odb: $(STAMPS)/pdn.sha
	$(call openroad_stage,pdn,$(BUILD)/floorplan.odb)

$(STAMPS)/scan_swap.sha: flow/scan_swap.tcl flow/setup.tcl $(BUILD)/pdn.odb FORCE
	$(call stamp,$(PLATFORM_DIR))
$(BUILD)/scan_swap.odb: $(STAMPS)/scan_swap.sha
	$(call openroad_stage,scan_swap,$(BUILD)/pdn.odb)

$(STAMPS)/global_place.sha: flow/global_place.tcl flow/setup.tcl $(BUILD)/scan_swap.odb $(FUNC_SDC) FORCE
	$(call stamp,$(PLACE_SETTINGS))
$(BUILD)/global_place.odb: $(STAMPS)/global_place.sha
	$(call openroad_stage,global_place,$(BUILD)/scan_swap.odb)

$(STAMPS)/scan_stitch.sha: flow/scan_stitch.tcl flow/setup.tcl $(BUILD)/global_place.odb FORCE
	$(call stamp,$(PLATFORM_DIR))
$(BUILD)/scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call openroad_stage,scan_stitch,$(BUILD)/global_place.odb)

$(STAMPS)/detail_place.sha: flow/detail_place.tcl flow/corners.tcl flow/setup.tcl $(BUILD)/scan_stitch.odb $(FUNC_SDC) FORCE
	$(call stamp,$(DETAIL_PLACE_SETTINGS))
$(BUILD)/detail_place.odb: private CORNERS = $(SIGNOFF_CORNERS)
$(BUILD)/detail_place.odb: $(STAMPS)/detail_place.sha
	$(call openroad_stage,detail_place,$(BUILD)/scan_stitch.odb)

$(STAMPS)/placed_timing.sha: flow/placed_timing.tcl flow/setup.tcl $(BUILD)/detail_place.odb $(FUNC_SDC) FORCE
	$(call stamp,$(PLATFORM_DIR))
$(REPORTS)/placed_timing.rpt: $(STAMPS)/placed_timing.sha
	$(call openroad_stage,placed_timing,$(BUILD)/detail_place.odb)

# floorplan and scan targets, on the stitched placement that CI reaches
CHECK_DB ?= $(BUILD)/scan_stitch.odb
check_floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan

# each case breaks one target on a copy of the stitched placement; the check must reject every one
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/check_floorplan/*.tcl))
test_check_floorplan: $(BUILD)/scan_stitch.odb
	@mkdir -p $(BUILD)/cases
	@failed=0; for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); broken=$(BUILD)/cases/$$name.odb; \
	  IN_DB=$(BUILD)/scan_stitch.odb OUT_DB=$$broken $(OPENROAD) -no_init -no_splash -exit $$case > $(BUILD)/cases/$$name.edit.log 2>&1 || { echo "$$name: edit failed"; failed=1; continue; }; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if CHECK_DB=$$broken $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan > $(BUILD)/cases/$$name.log 2>&1; then \
	    echo "$$name: check passed a broken floorplan"; failed=1; \
	  elif ! grep -qF -- "$$expected" $(BUILD)/cases/$$name.log; then \
	    echo "$$name: check failed without '$$expected'"; failed=1; \
	  else echo "$$name: rejected ($$expected)"; fi; \
	done; exit $$failed

# each case gives a stage check a bad input on the power grid database; the check must stop
FLOW_CASES := $(sort $(wildcard tests/cases/flow_checks/*.tcl))
test_flow_checks: $(BUILD)/pdn.odb
	@mkdir -p $(BUILD)/cases
	@failed=0; for case in $(FLOW_CASES); do \
	  name=$$(basename $$case .tcl); expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if IN_DB=$(BUILD)/pdn.odb $(OPENROAD) -no_init -no_splash -exit $$case > $(BUILD)/cases/$$name.log 2>&1; then \
	    echo "$$name: check passed a bad input"; failed=1; \
	  elif ! grep -qF -- "$$expected" $(BUILD)/cases/$$name.log; then \
	    echo "$$name: check failed without '$$expected'"; failed=1; \
	  else echo "$$name: rejected ($$expected)"; fi; \
	done; exit $$failed

include flow/backend.mk
include scripts/own_checks.mk

# sign-off
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/$(REVISION).toml
SIGNOFF_THREADS ?= 4
CI_MUTANTS ?= mutants,coverage

.PHONY: signoff-function signoff-function-wb signoff-early signoff model ci-count

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,$(CI_MUTANTS) -j $(SIGNOFF_THREADS) \
	  --out build/signoff/ci_function_$(REVISION)

# the weighted-balancing revision's RTL, bench, mutants and coverage, beside the base's
signoff-function-wb:
	$(MAKE) --no-print-directory signoff-function REVISION=tpr_wb

signoff-early: $(BUILD)/scan_stitch.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/scan_stitch.odb -j $(SIGNOFF_THREADS) --out build/signoff/ci_early

# The two revisions' function checks and the flow run side by side (make -j 3), at 4 threads each.
CI_STEPS := signoff-function signoff-function-wb global_place scan_stitch signoff-early check_floorplan \
  test_check_floorplan test_flow_checks

ci: $(CI_STEPS)

ci-count:
	@echo $(words $(CI_STEPS))

# Both revisions from a clean checkout: each through every stage to GDS and its views, then the whole
# sign-off of each and the project's own checks on each. The revisions build side by side (make -j 2);
# their routers and sign-off runs take turns (MEMORY_LOCK), and tpr_wb's sign-off waits for the base's
# final database, which its [frozen] check starts from. SIGNOFF_RECORD names the revisions whose figures
# the run records.
# NETLIST is exported with this make's BUILD, so each revision's make is given its own.
RELEASE_REVISIONS := tpr tpr_wb
SIGNOFF_RECORD ?=
.PHONY: $(addprefix build-,$(RELEASE_REVISIONS)) $(addprefix signoff-,$(RELEASE_REVISIONS))

signoff: $(addprefix signoff-,$(RELEASE_REVISIONS))

$(addprefix build-,$(RELEASE_REVISIONS)): build-%:
	$(MAKE) --no-print-directory finish gds views REVISION=$* BUILD=build/$* NETLIST=build/$*/synth/$(DESIGN).synth.v

signoff-tpr: build-tpr
signoff-tpr_wb: build-tpr_wb build-tpr

# The sign-off and the own checks both run, and the target fails if either does. The own checks' make is
# named through OWN_MAKE so that make -n prints this recipe rather than running it.
OWN_MAKE = $(MAKE)
$(addprefix signoff-,$(RELEASE_REVISIONS)): signoff-%:
	@exec 9> $(MEMORY_LOCK); flock 9; status=0; \
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_THREADS) --out build/signoff/$* \
	  $(if $(filter $*,$(SIGNOFF_RECORD)),--record) || status=1; \
	$(OWN_MAKE) --no-print-directory own-checks REVISION=$* BUILD=build/$* NETLIST=build/$*/synth/$(DESIGN).synth.v \
	  || status=1; \
	exit $$status

model:
	$(MAKE) -C model/murphi check

clean:
	rm -rf $(BUILD)/floorplan.odb $(BUILD)/pdn.odb $(BUILD)/scan_swap.odb $(BUILD)/global_place.odb \
	  $(BUILD)/scan_stitch.odb $(BUILD)/detail_place.odb $(STAMPS) $(LOGS) $(REPORTS) $(BUILD)/cases
