include tools/tools.mk

DESIGN_JSON ?= design.json
DESIGN_PARAMETERS ?=
BUILD ?= build/flow
LOGS := $(BUILD)/logs
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS := fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeram_256x128

json = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')
ifneq ($(wildcard $(DESIGN_JSON)),)
DESIGN_TOP := $(call json,d["top"])
DESIGN_FILES := $(call json," ".join(d["files"]))
endif

export PLATFORM_DIR DESIGN_TOP DESIGN_FILES DESIGN_PARAMETERS MACROS
export FLOW_BUILD := $(BUILD)
export SYNTH_NETLIST := $(BUILD)/1_synth.v
export SYNTH_REPORTS := $(BUILD)/reports/synth
export SYNTH_STAGES := $(BUILD)/synth_stages
export SYNTH_SDC := constraints/func.sdc

CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings/platform.tcl flow/procs.tcl

.PHONY: all synth floorplan scan pdn place cts route final views check_floorplan check_floorplan_test check_route \
  check_route_test check_floorplan_routed check_bumps check_bumps_test check_bumps_case early picture signoff signoff_run ci ci_function ci_early \
  release check_abstract clean_flow FORCE
.DELETE_ON_ERROR:

all: final

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb

# routed and repaired on extracted parasitics
route: $(BUILD)/7_eco.odb

# filled, extracted and streamed
final: $(BUILD)/8_final.gds

# A stage is redone only when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when these differ, so dates alone never start a stage.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@sha256sum $(1) > $@.new
	@printf '%s\n' $(2) | sha256sum | sed 's/-$$/settings/' >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(BUILD)/1_synth.stamp: FORCE
	@test -n "$(DESIGN_FILES)" || { echo "$(DESIGN_JSON) names no design files"; exit 1; }
	$(call stamp,$(DESIGN_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS),"$(DESIGN_TOP)" "$(DESIGN_PARAMETERS)" "$(TOOL_VERSIONS)")

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(SYNTH_TOOL) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@sed -n 2,4p $(SYNTH_REPORTS)/results.rpt

$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v flow/floorplan.tcl flow/settings/floorplan.tcl flow/pins.cfg $(FLOW_COMMON) $(CONSTRAINTS),"$(TOOL_VERSIONS)")

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(PNR_TOOL) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

$(BUILD)/3_scan.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb flow/scan_swap.tcl flow/settings/scan.tcl $(FLOW_COMMON) $(CONSTRAINTS),"$(TOOL_VERSIONS)")

$(BUILD)/3_scan.odb: $(BUILD)/3_scan.stamp
	$(PNR_TOOL) flow/scan_swap.tcl > $(LOGS)/3_scan.log 2>&1 || { tail -20 $(LOGS)/3_scan.log; exit 1; }

$(BUILD)/4_pdn.stamp: $(BUILD)/3_scan.odb FORCE
	$(call stamp,$(BUILD)/3_scan.odb flow/pdn.tcl flow/settings/floorplan.tcl flow/settings/pdn.tcl $(FLOW_COMMON) $(CONSTRAINTS),"$(TOOL_VERSIONS)")

$(BUILD)/4_pdn.odb: $(BUILD)/4_pdn.stamp
	$(PNR_TOOL) flow/pdn.tcl > $(LOGS)/4_pdn.log 2>&1 || { tail -20 $(LOGS)/4_pdn.log; exit 1; }

$(BUILD)/5_place.stamp: $(BUILD)/4_pdn.odb FORCE
	$(call stamp,$(BUILD)/4_pdn.odb flow/place.tcl flow/spares.tcl flow/settings/scan.tcl flow/settings/place.tcl flow/settings/spares.tcl flow/settings/floorplan.tcl flow/settings/cts.tcl $(FLOW_COMMON) $(CONSTRAINTS),"$(TOOL_VERSIONS)")

$(BUILD)/5_place.odb: $(BUILD)/5_place.stamp
	$(PNR_TOOL) flow/place.tcl > $(LOGS)/5_place.log 2>&1 || { tail -20 $(LOGS)/5_place.log; exit 1; }
	@cat $(BUILD)/reports/place/summary.rpt

$(BUILD)/6_cts.stamp: $(BUILD)/5_place.odb FORCE
	$(call stamp,$(BUILD)/5_place.odb flow/cts.tcl flow/settings/cts.tcl $(FLOW_COMMON) $(CONSTRAINTS),"$(TOOL_VERSIONS)")

$(BUILD)/6_cts.odb: $(BUILD)/6_cts.stamp
	$(PNR_TOOL) flow/cts.tcl > $(LOGS)/6_cts.log 2>&1 || { tail -20 $(LOGS)/6_cts.log; exit 1; }
	@cat $(BUILD)/reports/cts/clocks.rpt $(BUILD)/reports/cts/timing.rpt

$(BUILD)/7_route.stamp: $(BUILD)/6_cts.odb FORCE
	$(call stamp,$(BUILD)/6_cts.odb flow/route.tcl flow/settings/cts.tcl flow/settings/route.tcl $(FLOW_COMMON) $(CONSTRAINTS),"$(TOOL_VERSIONS)")

$(BUILD)/7_route.odb: $(BUILD)/7_route.stamp
	$(PNR_TOOL) flow/route.tcl > $(LOGS)/7_route.log 2>&1 || { tail -20 $(LOGS)/7_route.log; exit 1; }
	@cat $(BUILD)/reports/route/summary.rpt $(BUILD)/reports/route/clocks.rpt

$(BUILD)/7_eco.stamp: $(BUILD)/7_route.odb FORCE
	$(call stamp,$(BUILD)/7_route.odb flow/eco.tcl $(ROUTED_REPAIR) flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco.tcl $(FLOW_COMMON) $(CONSTRAINTS),"$(TOOL_VERSIONS)")

$(BUILD)/7_eco.odb: $(BUILD)/7_eco.stamp
	$(PNR_TOOL) flow/eco.tcl > $(LOGS)/7_eco.log 2>&1 || { tail -20 $(LOGS)/7_eco.log; exit 1; }
	@cat $(BUILD)/reports/eco/summary.rpt

$(BUILD)/8_final.stamp: $(BUILD)/7_eco.odb FORCE
	$(call stamp,$(BUILD)/7_eco.odb flow/finish.tcl flow/settings/floorplan.tcl flow/settings/finish.tcl $(FLOW_COMMON) $(CONSTRAINTS),"$(TOOL_VERSIONS)")

$(BUILD)/8_final.odb: $(BUILD)/8_final.stamp
	$(PNR_TOOL) flow/finish.tcl > $(LOGS)/8_final.log 2>&1 || { tail -20 $(LOGS)/8_final.log; exit 1; }
	@cat $(BUILD)/reports/finish/summary.rpt

STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# the SRAMs have no layout in the kit and stay empty cells, black boxes for the checks
$(BUILD)/8_final.gds: $(BUILD)/8_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd design=$(DESIGN_TOP) -rd def_file=$(BUILD)/8_final.def \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" \
	  -rd allow_empty='fakeram.*' -rd out=$@ > $(LOGS)/8_final_gds.log 2>&1 || { tail -20 $(LOGS)/8_final_gds.log; exit 1; }

check_floorplan: $(BUILD)/5_place.odb
	scripts/check_floorplan $(BUILD)/5_place.def > $(LOGS)/check_floorplan.log 2>&1 || { grep FAIL $(LOGS)/check_floorplan.log; exit 1; }
	@tail -1 $(LOGS)/check_floorplan.log

# the routed layout too: no wire in the M7 bands, no signal above M7
check_floorplan_routed: $(BUILD)/7_eco.odb
	scripts/check_floorplan $(BUILD)/7_eco.def > $(LOGS)/check_floorplan_routed.log 2>&1 || { grep FAIL $(LOGS)/check_floorplan_routed.log; exit 1; }
	@tail -1 $(LOGS)/check_floorplan_routed.log

# the check must fail on a floorplan that breaks its targets
check_floorplan_test: $(BUILD)/1_synth.v
	@mkdir -p $(LOGS)
	! scripts/check_floorplan tests/cases/check_floorplan/bad_floorplan.def tests/cases/check_floorplan/signals_on_m8.tcl \
	  > $(LOGS)/check_floorplan_test.log 2>&1
	grep -q "^FAIL macro lun_west_facing" $(LOGS)/check_floorplan_test.log
	grep -q "^FAIL M7 bands: 1 shapes" $(LOGS)/check_floorplan_test.log
	grep -q "^FAIL settings: signal routing on M2-M8" $(LOGS)/check_floorplan_test.log

# router violations, overflow and negative slack of the routed stage, unless signoff/pending lists them
check_route: $(BUILD)/7_eco.odb
	scripts/check_route $(BUILD)/reports/eco/summary.rpt signoff/pending > $(LOGS)/check_route.log 2>&1 || { grep FAIL $(LOGS)/check_route.log; exit 1; }
	@tail -1 $(LOGS)/check_route.log

# the check must fail on unlisted violations and slack, and pass a listed miss
check_route_test:
	@mkdir -p $(LOGS)
	! scripts/check_route tests/cases/check_route/bad_summary.rpt tests/cases/check_route/pending > $(LOGS)/check_route_test.log 2>&1
	grep -q "^FAIL setup at slow" $(LOGS)/check_route_test.log
	grep -q "^FAIL router_violations: 3" $(LOGS)/check_route_test.log
	grep -q "^pass hold at fast.*listed" $(LOGS)/check_route_test.log

# The bump points that the sign-off configuration includes must be the ones that the final layout
# gives, so that the static drop is fed where the grid is.
BUMPS := signoff/bumps.toml

check_bumps: $(BUILD)/8_final.odb
	scripts/check_bumps $(BUILD)/reports/finish/bumps.toml $(BUMPS)

# the check must fail on the points of a moved outline
check_bumps_test:
	@mkdir -p $(LOGS)
	! scripts/check_bumps tests/cases/check_bumps/moved_outline.toml $(BUMPS) > $(LOGS)/check_bumps_test.log 2>&1
	grep -q "^FAIL bump points" $(LOGS)/check_bumps_test.log

# that test's input: the final layout's bump points with the outline moved
check_bumps_case: $(BUILD)/8_final.odb
	$(PNR_TOOL) tests/cases/check_bumps/moved_outline.tcl > $(LOGS)/check_bumps_case.log 2>&1 || { tail -20 $(LOGS)/check_bumps_case.log; exit 1; }

equiv: $(BUILD)/7_eco.odb

early: $(BUILD)/5_place.odb bench_sources
	signoff run signoff/ufs_tracer.toml --early $(BUILD)/5_place.def

# hand-off views: abstract, netlist, parasitics and layout of the final stage, constraints of both
# modes, and a timing model for each corner, each written in a session of its own
VIEWS := build/views
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN_TOP),.lef .v .spef .gds _func.sdc _shift.sdc $(VIEW_CORNERS:%=_%.lib))
export VIEWS

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).v &: $(BUILD)/8_final.odb views/abstract.tcl flow/settings/finish.tcl
	@mkdir -p $(VIEWS)
	$(PNR_TOOL) views/abstract.tcl > $(LOGS)/views_abstract.log 2>&1 || { tail -20 $(LOGS)/views_abstract.log; exit 1; }

$(VIEWS)/$(DESIGN_TOP).spef: $(BUILD)/8_final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/8_final.spef $@

$(VIEWS)/$(DESIGN_TOP).gds: $(BUILD)/8_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN_TOP)_%.sdc: $(BUILD)/8_final.odb views/sdc.tcl $(CONSTRAINTS)
	@mkdir -p $(VIEWS)
	VIEW_MODE=$* $(PNR_TOOL) views/sdc.tcl > $(LOGS)/views_sdc_$*.log 2>&1 || { tail -20 $(LOGS)/views_sdc_$*.log; exit 1; }

# the functional constraints without the neighbours' driving cells
$(VIEWS)/timing_model.sdc: $(VIEWS)/$(DESIGN_TOP)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN_TOP)_%.lib: $(BUILD)/8_final.odb $(VIEWS)/timing_model.sdc views/liberty.tcl
	VIEW_CORNER=$* $(PNR_TOOL) views/liberty.tcl > $(LOGS)/views_liberty_$*.log 2>&1 || { tail -20 $(LOGS)/views_liberty_$*.log; exit 1; }

# The locked bench in tb/ is release 1.5's. The change of its reference model for the hold rules of
# release 1.5.1 stands as a patch that goes onto a copy, and the design's bench and model are that copy.
BENCH := build/bench
BENCH_PATCH := tests/locked_bench/tb.patch

.PHONY: bench_sources
bench_sources: $(BENCH)/tb.applied

$(BENCH)/tb.stamp: FORCE
	$(call stamp,$(BENCH_PATCH) $(sort $(shell find tb -type f)),)

$(BENCH)/tb.applied: $(BENCH)/tb.stamp
	rm -rf $(BENCH)/tb
	cp -r tb $(BENCH)/tb
	patch -p1 -s --forward --no-backup-if-mismatch -d $(BENCH) < $(BENCH_PATCH) \
	  || { echo "bench_sources: $(BENCH_PATCH) does not apply to tb/"; exit 1; }
	touch $@

# the layout picture of the documents, generated from the final DEF
picture: $(BUILD)/8_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/8_final.def PICTURE=doc/layout.png PICTURE_WIDTH=700 \
	  $(PINNED) openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

# Sign-off: every stage from the checkout to the GDS and views, release 1.5.1 rebuilt from its commit
# with its abstract compared, the sign-off run, and the project's own checks on the final layout. A
# failed sign-off run is remembered and fails the target once the own checks have run.
SIGNOFF_OUT := build/signoff/$(DESIGN_TOP)
SIGNOFF_JOBS ?= 8
SIGNOFF_CPUS ?= 0-13
SIGNOFF_ARGS ?=

-include scripts/checks.mk
include model/model.mk
ifneq ($(wildcard scripts/checks.mk),)
OWN_CHECKS := own_checks
own_checks: | signoff_run
endif

signoff: signoff_run $(OWN_CHECKS)
	@test "$$(cat build/signoff/$(DESIGN_TOP).status)" = 0 || { echo "signoff: the sign-off run failed"; exit 1; }

signoff_run:
	$(MAKE) clean_flow
	$(MAKE) final views bench_sources
	$(MAKE) check_bumps
	$(MAKE) release RELEASE=$(ABSTRACT_RELEASE)
	$(MAKE) check_abstract
	@mkdir -p build/signoff
	( taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(DESIGN_TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) \
	  > build/signoff/$(DESIGN_TOP).log 2>&1; echo $$? > build/signoff/$(DESIGN_TOP).status )
	tail -40 build/signoff/$(DESIGN_TOP).log

# CI, in this order: the function checks with the patched bench and the control-frame bench on the
# RTL, the flow at full size through detailed routing with its gate, the early sign-off of the placed
# design, the floorplan and spare-cell checks, and equivalence of the routed netlist
ci:
	$(MAKE) ci_function
	$(MAKE) control_frames_rtl
	$(MAKE) route check_route check_route_test
	$(MAKE) ci_early
	$(MAKE) check_floorplan check_floorplan_routed check_floorplan_test check_bumps_test
	$(MAKE) spare_cells spare_cells_test CHECK_DEF=$(BUILD)/7_eco.def
	$(MAKE) equiv

CI_JOBS ?= 8

ci_function: bench_sources
	@mkdir -p build/signoff
	$(PINNED) signoff run signoff/ufs_tracer.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out build/signoff/ci_function

ci_early: $(BUILD)/5_place.odb bench_sources
	$(PINNED) signoff run signoff/ufs_tracer.toml --early $(BUILD)/5_place.def -j $(CI_JOBS) --out build/signoff/ci_early

# An earlier release, rebuilt from its commit, since the tree no longer holds it: the commit's files by
# git archive in build/release/NAME/src, its own make there, and the SHA-256 of each final DEF, netlist
# and SPEF, compared with those that the release's sign-off run gave. Release 1.0 is the released
# layout alone; release 1.1.1 is that layout and the functional ECO on it; releases 1.2 and 1.3 are
# the gated layout alone, release 1.4 that layout with its spare cells, release 1.4.1 release 1.4's
# layout and its metal-only change, release 1.5 the respin's layout, release 1.5.1 release 1.5's
# layout and its metal-only change, and release 1.6 its own layout. The hand-off views are built too.
RELEASE ?= 1.2
RELEASE_COMMIT_1.0 := 088aba9
RELEASE_TARGETS_1.0 := final views
RELEASE_FILES_1.0 := flow/8_final.def flow/8_final.v flow/8_final.spef
RELEASE_COMMIT_1.1.1 := 626424b
RELEASE_TARGETS_1.1.1 := final views eco eco_views
RELEASE_FILES_1.1.1 := $(RELEASE_FILES_1.0) eco/final.def eco/final.v eco/final.spef
RELEASE_COMMIT_1.2 := 15ee0f8
RELEASE_TARGETS_1.2 := final views
RELEASE_FILES_1.2 := $(RELEASE_FILES_1.0)
RELEASE_COMMIT_1.3 := f3e2550
RELEASE_TARGETS_1.3 := final views
RELEASE_FILES_1.3 := $(RELEASE_FILES_1.0)
RELEASE_COMMIT_1.4 := d10f700
RELEASE_TARGETS_1.4 := final views
RELEASE_FILES_1.4 := $(RELEASE_FILES_1.0)
RELEASE_COMMIT_1.4.1 := c7a89bd
RELEASE_TARGETS_1.4.1 := final views eco_sources eco_synth eco eco_views
RELEASE_FILES_1.4.1 := $(RELEASE_FILES_1.0) eco/final.def eco/final.v eco/final.spef
RELEASE_COMMIT_1.5 := 1164086
RELEASE_TARGETS_1.5 := final views
RELEASE_FILES_1.5 := $(RELEASE_FILES_1.0)
RELEASE_COMMIT_1.5.1 := a35a6c0
RELEASE_TARGETS_1.5.1 := final views eco_sources eco_synth eco eco_views
RELEASE_FILES_1.5.1 := $(RELEASE_FILES_1.4.1)
RELEASE_COMMIT_1.6 := 47f812f
RELEASE_TARGETS_1.6 := final views
RELEASE_FILES_1.6 := $(RELEASE_FILES_1.0)
RELEASE_DIR := build/release/$(RELEASE)

release:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "release: no commit for release $(RELEASE)"; exit 1; }
	@test -f runs/release_$(RELEASE).sha256 || { echo "release: no runs/release_$(RELEASE).sha256"; exit 1; }
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)/src
	git archive $(RELEASE_COMMIT_$(RELEASE)) | tar -x -C $(RELEASE_DIR)/src
	$(MAKE) -C $(RELEASE_DIR)/src $(RELEASE_TARGETS_$(RELEASE)) > $(RELEASE_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_DIR)/build.log; exit 1; }
	cd $(RELEASE_DIR)/src/build && sha256sum $(RELEASE_FILES_$(RELEASE)) > ../../final.sha256
	diff runs/release_$(RELEASE).sha256 $(RELEASE_DIR)/final.sha256
	@echo "release $(RELEASE): every final DEF, netlist and SPEF equals its sign-off run's"

# This release's abstract must be release 1.5.1's, byte for byte, so that the chip's floorplan, pins
# and M7 bands stay: the rebuild above gives release 1.5.1's, the views of its metal-only change.
ABSTRACT_RELEASE := 1.5.1
RELEASE_ABSTRACT := build/release/$(ABSTRACT_RELEASE)/src/build/views_eco/$(DESIGN_TOP).lef

check_abstract: $(VIEWS)/$(DESIGN_TOP).lef
	@test -f $(RELEASE_ABSTRACT) || { echo "FAIL abstract: $(RELEASE_ABSTRACT) is missing, run make release RELEASE=$(ABSTRACT_RELEASE)"; exit 1; }
	@cmp -s $< $(RELEASE_ABSTRACT) || { echo "FAIL abstract: $< differs from release $(ABSTRACT_RELEASE)'s $(RELEASE_ABSTRACT)"; exit 1; }
	@echo "pass abstract: $< equals release $(ABSTRACT_RELEASE)'s"

clean_flow:
	rm -rf $(BUILD) $(VIEWS) $(BENCH)

# the extra bench that reaches the counters' surviving carry mutants (tests/mutants)
include tools/mutants.mk

# the workload at the chip's 1.175 GHz, outside sign-off
include tools/workload.mk

# the spare trial: a cone rebuilt from spare cells by metal-only edits on a copy of the final database
include scripts/spare_trial.mk

# the window table's bench of tests/window: on the RTL, on the final netlist, and failing on the RTL
# with the entry's write moved into a third cycle
include tools/window.mk

# the bench that watches the open-task table's writes (tests/open_write): on the RTL, on a final
# netlist, and failing on release 1.4's RTL
include tools/open_write.mk

# the control-frame bench of tests/control_frames: on the RTL, on a final netlist, and failing on
# release 1.4.1's RTL
include tools/control_frames.mk
