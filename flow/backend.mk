backend_default_goal := $(.DEFAULT_GOAL)

# clock tree
CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_L
CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE ?= 12
CTS_CLUSTER_DIAMETER ?= 25
CTS_MAX_WIRE_LENGTH ?= 50
CTS_BALANCE_TOLERANCE ?= 15
# port clock gates: how far from a clone its tap may lie (um), the offset that it may keep (ps), and the
# sinks a tap net may reach
CTS_TAP_REACH ?= 40
CTS_TAP_TOLERANCE ?= 10
CTS_TAP_FANOUT ?= 12
# drivers that a weak clock net or a late leaf may take, in order of strength
CTS_DRIVE_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# clock slew at the slow corner on placement parasitics, in ps, against 60 at the typical corner routed
CTS_MAX_SLEW ?= 45
# port registers about the mean arrival at the slow corner, in ps, against 58.8 at sign-off
CTS_PORT_TOLERANCE ?= 30

# timing repair, in ps; hold is repaired again at the fast corner alone
SETUP_MARGIN ?= 10
HOLD_MARGIN ?= 15
# factor on the macros' 50 ps hold times in the fast-corner hold repair alone
SRAM_HOLD_DERATE ?= 1.5
HOLD_CORNER ?= fast

# routing
# At 0.15 on every layer, run 08 put 57% of its global-route demand on M2 and M3, which hold the pin access,
# and M7 carried 6%. Its detailed route began with 15,959 markers and took three hours. Reserving more of M2
# and M3 moved 30% of their demand to M4 to M7 at no overflow and 2% less wire (run 10).
ROUTING_ADJUSTMENTS ?= M2 0.55 M3 0.45 M4 0.05 M5 0.05 M6 0.05 M7 0.05
# A clock net whose global route reaches further than this beyond its pins' box (um), or crosses gcells
# for more than twice the box's half perimeter and twice this, is routed again on the finished congestion.
CLOCK_STRAY_REACH ?= 10
ROUTE_ITERATIONS ?= 64
# The router holds about 27 GB whatever its thread count, so it runs with nothing else beside it.
ROUTE_THREADS ?= 12
# A router holds about 31 GB and a sign-off run at four cores up to 13 GB, so no two of them fit the
# machine's memory at once. Each holds this lock, and the two revisions of one make signoff take turns.
MEMORY_LOCK ?= $(dir $(BUILD)).route.lock
# detailed routing took just over three hours on eight threads of a slower host
ROUTE_TIMEOUT ?= 21600

# ECO on the routed database, timed on its extracted wires, and routed again whole from the guides with
# the detailed route's settings and threads
# The ECO route routes every net again, which moves each path's slack by a few ps, so setup is repaired
# with a margin, and the hold repair leaves that margin of setup.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 10
# slew left over the limit less this margin (%) on the extracted wires after the ECO's repair is mended by a
# buffer at the loads (eco.tcl), with this cell
ECO_SLEW_MARGIN ?= 5
ECO_SLEW_BUFFER ?= BUFx4_ASAP7_75t_L
# The ECO's hold pass runs at the fast corner alone. With the slow corner beside it, axi_clk took the slow
# latency up to its gate, and the pass put four hold buffers on a path with 214 ps of hold to spare, which
# left setup at -9.0 ps once routed (run 24).
ECO_HOLD_CORNERS ?= fast
# setup slack at SS below which a hold miss left by the repair gets no delay cell at its pin (ps)
ECO_MEND_SETUP ?= 150

# finishing and views
FILL_CELLS ?= $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
FINAL ?= $(BUILD)/final/$(DESIGN)
VIEWS ?= $(BUILD)/views
PYTHON_EXE ?= python3
GDS_LEFS ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS ?= $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

export CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_WIRE_LENGTH CTS_BALANCE_TOLERANCE \
  CTS_TAP_REACH CTS_TAP_TOLERANCE CTS_TAP_FANOUT CTS_DRIVE_BUFFERS CTS_MAX_SLEW CTS_PORT_TOLERANCE \
  SETUP_MARGIN HOLD_MARGIN SRAM_HOLD_DERATE ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_SLEW_BUFFER ECO_MEND_SETUP ROUTING_ADJUSTMENTS CLOCK_STRAY_REACH ROUTE_ITERATIONS FILL_CELLS CORNERS

CTS_SETTINGS := CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS=$(CTS_BUFFERS) CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) \
  CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) CTS_MAX_WIRE_LENGTH=$(CTS_MAX_WIRE_LENGTH) \
  CTS_BALANCE_TOLERANCE=$(CTS_BALANCE_TOLERANCE) CTS_TAP_REACH=$(CTS_TAP_REACH) CTS_TAP_TOLERANCE=$(CTS_TAP_TOLERANCE) \
  CTS_TAP_FANOUT=$(CTS_TAP_FANOUT) CTS_DRIVE_BUFFERS=$(CTS_DRIVE_BUFFERS) CTS_MAX_SLEW=$(CTS_MAX_SLEW) \
  CTS_PORT_TOLERANCE=$(CTS_PORT_TOLERANCE)
REPAIR_SETTINGS := SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) SLEW_MARGIN=$(SLEW_MARGIN) CAP_MARGIN=$(CAP_MARGIN)
HOLD_SETTINGS := HOLD_MARGIN=$(HOLD_MARGIN) SRAM_HOLD_DERATE=$(SRAM_HOLD_DERATE) HOLD_CORNER=$(HOLD_CORNER)
ROUTE_SETTINGS := ROUTING_ADJUSTMENTS=$(ROUTING_ADJUSTMENTS) CLOCK_STRAY_REACH=$(CLOCK_STRAY_REACH) $(REPAIR_SETTINGS) CORNERS=$(SIGNOFF_CORNERS)
DETAIL_ROUTE_SETTINGS := ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)
ECO_SETTINGS := ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) SLEW_MARGIN=$(SLEW_MARGIN) \
  CAP_MARGIN=$(CAP_MARGIN) ECO_MEND_SETUP=$(ECO_MEND_SETUP)
FINISH_SETTINGS := FILL_CELLS=$(FILL_CELLS) CORNERS=$(SIGNOFF_CORNERS)
BACKEND_STAMPS := $(addprefix $(STAMPS)/,cts.sha scan_order.sha repair.sha repair_hold.sha global_route.sha detail_route.sha eco.sha eco_hold.sha eco_route.sha finish.sha gds.sha views.sha)

.PHONY: cts scan_order repair repair_hold global_route detail_route route eco eco_hold eco_route finish gds views clean_backend

cts: $(BUILD)/cts.odb
scan_order: $(BUILD)/scan_order.odb
repair: $(BUILD)/repair.odb
repair_hold: $(BUILD)/repair_hold.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/detail_route.odb
route: detail_route
eco: $(BUILD)/eco.odb
eco_hold: $(BUILD)/eco_hold.odb
eco_route: $(BUILD)/eco_route.odb
finish: $(FINAL).odb
gds: $(FINAL).gds

# Each stage's own settings join its stamp only, so that a routing setting leaves the clock tree alone.
$(STAMPS)/cts.sha: private SETTINGS += $(CTS_SETTINGS)
$(STAMPS)/repair.sha: private SETTINGS += $(REPAIR_SETTINGS)
$(STAMPS)/repair_hold.sha: private SETTINGS += $(HOLD_SETTINGS)
$(STAMPS)/global_route.sha: private SETTINGS += $(ROUTE_SETTINGS)
$(STAMPS)/detail_route.sha: private SETTINGS += $(DETAIL_ROUTE_SETTINGS)
$(STAMPS)/eco.sha: private SETTINGS += $(ECO_SETTINGS) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER)
$(STAMPS)/eco_hold.sha: private SETTINGS += $(ECO_SETTINGS) CORNERS=$(ECO_HOLD_CORNERS)
$(STAMPS)/eco_route.sha: private SETTINGS += $(DETAIL_ROUTE_SETTINGS)
$(STAMPS)/finish.sha: private SETTINGS += $(FINISH_SETTINGS)

$(STAMPS)/cts.sha: flow/cts.tcl flow/corners.tcl flow/setup.tcl $(BUILD)/detail_place.odb $(FUNC_SDC) FORCE
	$(call stamp,$(SETTINGS))
$(BUILD)/cts.odb: $(STAMPS)/cts.sha
	$(call openroad_stage,cts,$(BUILD)/detail_place.odb)

# chains stitched again by clock leaf, once the leaves exist, so that few scan hops need hold buffers
$(STAMPS)/scan_order.sha: flow/scan_order.tcl flow/corners.tcl flow/setup.tcl $(BUILD)/cts.odb $(FUNC_SDC) FORCE
	$(call stamp,$(SETTINGS))
$(BUILD)/scan_order.odb: $(STAMPS)/scan_order.sha
	$(call openroad_stage,scan_order,$(BUILD)/cts.odb)

$(STAMPS)/repair.sha: flow/repair.tcl flow/corners.tcl flow/setup.tcl $(BUILD)/scan_order.odb $(FUNC_SDC) FORCE
	$(call stamp,$(SETTINGS))
$(BUILD)/repair.odb: $(STAMPS)/repair.sha
	$(call openroad_stage,repair,$(BUILD)/scan_order.odb)

# hold at the fast corner in a session of its own, where generated clocks are timed right
$(STAMPS)/repair_hold.sha: flow/repair_hold.tcl flow/corners.tcl flow/setup.tcl $(BUILD)/repair.odb $(FUNC_SDC) FORCE
	$(call stamp,$(SETTINGS))
$(BUILD)/repair_hold.odb: private CORNERS = $(HOLD_CORNER)
$(BUILD)/repair_hold.odb: $(STAMPS)/repair_hold.sha
	$(call openroad_stage,repair_hold,$(BUILD)/repair.odb)

$(STAMPS)/global_route.sha: flow/global_route.tcl flow/corners.tcl flow/setup.tcl $(BUILD)/repair_hold.odb $(FUNC_SDC) FORCE
	$(call stamp,$(SETTINGS))
$(BUILD)/global_route.odb: private STAGE_TIMEOUT = $(ROUTE_TIMEOUT)
$(BUILD)/global_route.odb: private CORNERS = $(SIGNOFF_CORNERS)
$(BUILD)/global_route.odb: $(STAMPS)/global_route.sha
	$(call openroad_stage,global_route,$(BUILD)/repair_hold.odb)

$(STAMPS)/detail_route.sha: flow/detail_route.tcl flow/routing.tcl flow/corners.tcl flow/setup.tcl $(BUILD)/global_route.odb FORCE
	$(call stamp,$(SETTINGS))
$(BUILD)/detail_route.odb: private THREADS = $(ROUTE_THREADS)
$(BUILD)/detail_route.odb: private STAGE_LOCK = $(MEMORY_LOCK)
$(BUILD)/detail_route.odb: private STAGE_TIMEOUT = $(ROUTE_TIMEOUT)
$(BUILD)/detail_route.odb: $(STAMPS)/detail_route.sha
	$(call openroad_stage,detail_route,$(BUILD)/global_route.odb)

# parasitics of a routed database, from a session that writes no database
define extract_session
	@mkdir -p $(LOGS) $(@D)
	@echo "== $1"
	@start=$$(date +%s); \
	IN_DB=$2 OUT_SPEF=$@ timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	  -log $(LOGS)/$1.log flow/extract.tcl > /dev/null; status=$$?; \
	echo "$1 $$(( $$(date +%s) - start )) s, exit $$status" >> $(LOGS)/times.txt; \
	tail -n 3 $(LOGS)/$1.log; exit $$status
endef

# the last setup and hold misses, repaired on the routed database and routed again incrementally
$(STAMPS)/eco.sha: flow/eco.tcl flow/eco_cells.tcl flow/extract.tcl flow/corners.tcl flow/setup.tcl $(BUILD)/detail_route.odb \
  $(FUNC_SDC) FORCE
	$(call stamp,$(SETTINGS))
$(BUILD)/eco/before.spef: $(STAMPS)/eco.sha
	$(call extract_session,eco_extract,$(BUILD)/detail_route.odb)
$(BUILD)/eco.odb: $(STAMPS)/eco.sha $(BUILD)/eco/before.spef
	$(call openroad_stage,eco,$(BUILD)/detail_route.odb)

# hold again, generated clocks and the shift mode's port budgets included
$(STAMPS)/eco_hold.sha: flow/eco_hold.tcl flow/eco_cells.tcl flow/extract.tcl flow/corners.tcl flow/setup.tcl $(BUILD)/eco.odb \
  $(FUNC_SDC) FORCE
	$(call stamp,$(SETTINGS))
$(BUILD)/eco_hold/before.spef: $(STAMPS)/eco_hold.sha
	$(call extract_session,eco_hold_extract,$(BUILD)/eco.odb)
$(BUILD)/eco_hold.odb: private CORNERS = $(ECO_HOLD_CORNERS)
$(BUILD)/eco_hold.odb: $(STAMPS)/eco_hold.sha $(BUILD)/eco_hold/before.spef
	$(call openroad_stage,eco_hold,$(BUILD)/eco.odb)

$(STAMPS)/eco_route.sha: flow/eco_route.tcl flow/routing.tcl flow/corners.tcl flow/setup.tcl $(BUILD)/eco_hold.odb FORCE
	$(call stamp,$(SETTINGS))
$(BUILD)/eco_route.odb: private THREADS = $(ROUTE_THREADS)
$(BUILD)/eco_route.odb: private STAGE_LOCK = $(MEMORY_LOCK)
$(BUILD)/eco_route.odb: private STAGE_TIMEOUT = $(ROUTE_TIMEOUT)
$(BUILD)/eco_route.odb: $(STAMPS)/eco_route.sha
	$(call openroad_stage,eco_route,$(BUILD)/eco_hold.odb)

# final database with its DEF, netlist, parasitics and constraints beside it
$(STAMPS)/finish.sha: flow/finish.tcl flow/finish_limits.tcl flow/corners.tcl flow/setup.tcl $(BUILD)/eco_route.odb $(FUNC_SDC) FORCE
	$(call stamp,$(SETTINGS))
$(FINAL).odb: private CORNERS = $(SIGNOFF_CORNERS)
$(FINAL).odb: $(STAMPS)/finish.sha
	$(call openroad_stage,finish,$(BUILD)/eco_route.odb)

$(STAMPS)/gds.sha: flow/gds.py $(FINAL).odb FORCE
	$(call stamp,$(SETTINGS))
$(FINAL).gds: $(STAMPS)/gds.sha
	@mkdir -p $(LOGS)
	@echo "== gds"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py --def $(FINAL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) \
	  --gds $(GDS_CELLS) --top $(DESIGN) --empty 'fake.*' --out $@ > $(LOGS)/gds.log 2>&1; status=$$?; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt; \
	tail -n 3 $(LOGS)/gds.log; exit $$status

# hand-off views of the revision in $(BUILD)
# Each corner's timing models and parasitics are written in a session of that corner alone, because with
# several corners loaded the fast model takes the slow clock-to-output. The sessions run one after another
# to bound memory, and the abstract has a session of its own. The session measures each port with and without
# the derates, and flow/model_derates.py writes the late and early models from what it measured.
VIEW_CORNERS := ss tt ff
view_corner.ss := slow
view_corner.tt := typical
view_corner.ff := fast
VIEW_MODES := func scan_shift
VIEW_LIBRARY ?= $(or $(REVISION),$(notdir $(BUILD)))
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner)_early.lib \
  $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
ABSTRACT_CHECK = CHECK_DB=$(FINAL).odb timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
  scripts/check_abstract

.PHONY: check_abstract test_check_abstract check_views test_check_views check_model test_check_model check_gds \
  test_check_gds

views: $(VIEW_FILES) check_abstract check_views check_model check_gds

define views_session
	@mkdir -p $(LOGS) $(REPORTS) $(VIEWS)
	@echo "== views: $1"
	@start=$$(date +%s); \
	VIEW=$1 CORNERS=$2 LIBRARY_NAME=$(VIEW_LIBRARY)_$1 IN_DB=$(FINAL).odb VIEWS_DIR=$(VIEWS) REPORT_DIR=$(REPORTS) \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(LOGS)/views_$1.log \
	  flow/views.tcl > /dev/null; status=$$?; \
	echo "views_$1 $$(( $$(date +%s) - start )) s, exit $$status" >> $(LOGS)/times.txt; \
	tail -n 3 $(LOGS)/views_$1.log; exit $$status
endef

$(STAMPS)/views.sha: flow/views.tcl flow/model_derates.py flow/corners.tcl flow/setup.tcl $(FINAL).odb $(FUNC_SDC) FORCE
	$(call stamp,$(VIEW_LIBRARY))
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%_early.lib $(VIEWS)/$(DESIGN)_%.spef: $(STAMPS)/views.sha
	$(call views_session,$*,$(view_corner.$*))
	@$(PYTHON_EXE) flow/model_derates.py $(REPORTS)/$(DESIGN)_model_$*.lib $(REPORTS)/$(DESIGN)_model_$*.derates \
	  $(VIEWS)/$(DESIGN)_$*.lib $(VIEWS)/$(DESIGN)_$*_early.lib | tee $(LOGS)/model_derates_$*.log
$(VIEWS)/$(DESIGN)_tt.lib $(VIEWS)/$(DESIGN)_tt_early.lib $(VIEWS)/$(DESIGN)_tt.spef: | $(VIEWS)/$(DESIGN)_ss.lib
$(VIEWS)/$(DESIGN)_ff.lib $(VIEWS)/$(DESIGN)_ff_early.lib $(VIEWS)/$(DESIGN)_ff.spef: | $(VIEWS)/$(DESIGN)_tt.lib

$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views.sha
	$(call views_session,abstract,slow)

$(VIEWS)/$(DESIGN).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/$(DESIGN).v: $(FINAL).odb
	@mkdir -p $(@D)
	cp $(FINAL).v $@
$(VIEWS)/$(DESIGN)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# every top-owned M7 track open over the whole block, every other one closed, and the pins as placed
check_abstract: $(VIEWS)/$(DESIGN).lef
	CHECK_LEF=$< $(ABSTRACT_CHECK)

# each case breaks a copy of the abstract; the check must reject every one, with the reason after '# expect:'
ABSTRACT_CASES := $(sort $(wildcard tests/cases/check_abstract/*.sed))
test_check_abstract: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(BUILD)/cases/check_abstract
	@failed=0; test -n "$(ABSTRACT_CASES)" || { echo "no cases in tests/cases/check_abstract"; failed=1; }; \
	for case in $(ABSTRACT_CASES); do \
	  name=$$(basename $$case .sed); broken=$(BUILD)/cases/check_abstract/$$name.lef; \
	  log=$(BUILD)/cases/check_abstract/$$name.log; expected=$$(sed -n 's/^# expect: //p' $$case); \
	  sed -f $$case $< > $$broken; \
	  if cmp -s $< $$broken; then echo "$$name: the edit changed nothing"; failed=1; continue; fi; \
	  if CHECK_LEF=$$broken $(ABSTRACT_CHECK) > $$log 2>&1; then echo "$$name: check passed a bad abstract"; failed=1; \
	  elif ! grep -qF -- "$$expected" $$log; then echo "$$name: check failed without '$$expected' (see $$log)"; failed=1; \
	  else echo "$$name: rejected ($$expected)"; fi; \
	done; exit $$failed

# the timing models, parasitics, constraints and abstract agree with the netlist and with each other, and
# every clock-to-output arc is faster at each faster corner
check_views: $(VIEW_FILES)
	timeout $(STAGE_TIMEOUT) scripts/check_views $(VIEWS) $(VIEW_LIBRARY)

# each case edits one view in a folder that links the others; the check must reject every case, with the
# reason after '# expect:'
VIEWS_CASES := $(sort $(wildcard tests/cases/check_views/*.sed))
test_check_views: $(VIEW_FILES)
	@mkdir -p $(BUILD)/cases/check_views
	@failed=0; test -n "$(VIEWS_CASES)" || { echo "no cases in tests/cases/check_views"; failed=1; }; \
	for case in $(VIEWS_CASES); do \
	  name=$$(basename $$case .sed); folder=$(BUILD)/cases/check_views/$$name; log=$$folder.log; \
	  file=$$(sed -n 's/^# file: //p' $$case); from=$$(sed -n 's/^# from: //p' $$case); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$folder; mkdir -p $$folder; \
	  for view in $(VIEWS)/*; do ln -s $$(realpath $$view) $$folder/; done; \
	  rm -f $$folder/$$file; sed -f $$case $(VIEWS)/$${from:-$$file} > $$folder/$$file; \
	  if cmp -s $(VIEWS)/$$file $$folder/$$file; then echo "$$name: the edit changed nothing"; failed=1; continue; fi; \
	  if timeout $(STAGE_TIMEOUT) scripts/check_views $$folder $(VIEW_LIBRARY) > $$log 2>&1; then \
	    echo "$$name: check passed bad views"; failed=1; \
	  elif ! grep -qF -- "$$expected" $$log; then echo "$$name: check failed without '$$expected' (see $$log)"; failed=1; \
	  else echo "$$name: rejected ($$expected)"; fi; \
	done; exit $$failed

# each timing model against flat timing of the netlist and parasitics of its corner, port by port, after the
# views agree; the flat slacks are kept in MODEL_CHECK_DIR and reused while their inputs are unchanged
MODEL_TOLERANCE ?= 5
MODEL_CHECK_DIR := $(BUILD)/model_check
check_model: $(VIEW_FILES) | check_views
	timeout $(STAGE_TIMEOUT) scripts/check_model $(VIEWS) $(REPORTS) $(MODEL_CHECK_DIR) $(MODEL_TOLERANCE)

# Each case edits one model in a folder that links the other views. The intact views are checked first, and
# every case must be rejected with the reason after '# expect:', which the intact views must not give.
MODEL_CASES := $(sort $(wildcard tests/cases/check_model/*.sed))
test_check_model: $(VIEW_FILES)
	@mkdir -p $(BUILD)/cases/check_model
	@failed=0; test -n "$(MODEL_CASES)" || { echo "no cases in tests/cases/check_model"; failed=1; }; \
	intact=$(BUILD)/cases/check_model/intact.log; \
	timeout $(STAGE_TIMEOUT) scripts/check_model $(VIEWS) $(REPORTS) $(BUILD)/cases/check_model/intact.work \
	  $(MODEL_TOLERANCE) $(MODEL_CHECK_DIR) > $$intact 2>&1; \
	if ! grep -q '^check_model: ' $$intact; then echo "intact views: the check did not finish (see $$intact)"; failed=1; \
	else echo "intact views: $$(grep '^check_model: ' $$intact)"; fi; \
	for case in $(MODEL_CASES); do \
	  name=$$(basename $$case .sed); folder=$(BUILD)/cases/check_model/$$name; log=$$folder.log; \
	  file=$$(sed -n 's/^# file: //p' $$case); from=$$(sed -n 's/^# from: //p' $$case); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$folder $$folder.work; mkdir -p $$folder; \
	  for view in $(VIEWS)/*; do ln -s $$(realpath $$view) $$folder/; done; \
	  rm -f $$folder/$$file; sed -f $$case $(VIEWS)/$${from:-$$file} > $$folder/$$file; \
	  if cmp -s $(VIEWS)/$$file $$folder/$$file; then echo "$$name: the edit changed nothing"; failed=1; continue; fi; \
	  if grep -qF -- "$$expected" $$intact; then echo "$$name: the intact views give '$$expected' too"; failed=1; continue; fi; \
	  if timeout $(STAGE_TIMEOUT) scripts/check_model $$folder $(REPORTS) $$folder.work $(MODEL_TOLERANCE) \
	    $(MODEL_CHECK_DIR) > $$log 2>&1; then \
	    echo "$$name: check passed a bad model"; failed=1; \
	  elif ! grep -qF -- "$$expected" $$log; then echo "$$name: check failed without '$$expected' (see $$log)"; failed=1; \
	  else echo "$$name: rejected ($$expected)"; fi; \
	done; exit $$failed

# the GDS against the abstract: one top cell, its outline, every pin's shape and label, the macros placed and
# no cell left empty, and the views' copy byte for byte the final GDS
GDS_CHECK = timeout $(STAGE_TIMEOUT) $(PYTHON_EXE) scripts/check_gds
check_gds: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef
	$(GDS_CHECK) $(VIEWS) $(FINAL).gds

# Each case writes a broken copy of the views' GDS into a folder that links the other views, and the check
# must reject it with the reason after '# expect:', which the intact views must not give. The views' GDS
# stands in for the final GDS, so every copy also fails the byte comparison. A broken copy is deleted once
# checked, because each is as large as the routed GDS.
GDS_CASES := $(sort $(wildcard tests/cases/check_gds/*.py))
test_check_gds: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(BUILD)/cases/check_gds
	@failed=0; test -n "$(GDS_CASES)" || { echo "no cases in tests/cases/check_gds"; failed=1; }; \
	intact=$(BUILD)/cases/check_gds/intact.log; \
	$(GDS_CHECK) $(VIEWS) $(FINAL).gds > $$intact 2>&1; \
	if ! grep -q '^check_gds: ' $$intact; then echo "intact views: the check did not finish (see $$intact)"; failed=1; \
	else echo "intact views: $$(grep '^check_gds: ' $$intact)"; fi; \
	for case in $(GDS_CASES); do \
	  name=$$(basename $$case .py); folder=$(BUILD)/cases/check_gds/$$name; log=$$folder.log; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$folder; mkdir -p $$folder; \
	  for view in $(VIEWS)/*; do ln -s $$(realpath $$view) $$folder/; done; \
	  rm -f $$folder/$(DESIGN).gds; \
	  if ! $(PYTHON_EXE) $$case $(VIEWS)/$(DESIGN).gds $$folder/$(DESIGN).gds > $$folder.edit.log 2>&1; then \
	    echo "$$name: edit failed (see $$folder.edit.log)"; failed=1; rm -f $$folder/$(DESIGN).gds; continue; fi; \
	  if grep -qF -- "$$expected" $$intact; then echo "$$name: the intact views give '$$expected' too"; failed=1; \
	  elif $(GDS_CHECK) $$folder $(VIEWS)/$(DESIGN).gds > $$log 2>&1; then echo "$$name: check passed a bad GDS"; failed=1; \
	  elif ! grep -qF -- "$$expected" $$log; then echo "$$name: check failed without '$$expected' (see $$log)"; failed=1; \
	  else echo "$$name: rejected ($$expected)"; fi; \
	  rm -f $$folder/$(DESIGN).gds; \
	done; exit $$failed

clean: clean_backend
clean_backend:
	rm -rf $(BUILD)/cts.odb $(BUILD)/scan_order.odb $(BUILD)/repair.odb $(BUILD)/repair_hold.odb $(BUILD)/global_route.odb $(BUILD)/detail_route.odb \
	  $(dir $(FINAL)) $(VIEWS) $(BACKEND_STAMPS)

.DEFAULT_GOAL := $(backend_default_goal)
