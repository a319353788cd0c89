include tools/sim.mk

checks_default_goal := $(.DEFAULT_GOAL)

CHECKS := build/checks
CHECK_THREADS ?= 4
CHECK_CPUS ?= 8-11

# The final layout. Every check takes another design through the CHECK_ variables: a placed one with
# CHECK_DEF=build/flow/5_place.def CHECK_SPEF= CHECK_NETLIST=build/checks/netlists/5_place.v, and a
# routed stage without parasitics of its own gets them extracted here.
FINAL_DEF ?= $(BUILD)/8_final.def
FINAL_NETLIST ?= $(BUILD)/8_final.v
FINAL_SPEF ?= $(BUILD)/8_final.spef
CHECK_DEF ?= $(FINAL_DEF)
CHECK_NETLIST ?= $(FINAL_NETLIST)
CHECK_SPEF ?= $(if $(filter $(FINAL_DEF),$(CHECK_DEF)),$(FINAL_SPEF),$(CHECKS)/parasitics/$(basename $(notdir $(CHECK_DEF))).spef)
CHECK_CLOCKS ?= $(if $(CHECK_SPEF),propagated,ideal)
CHECK_BANDS ?= $(BUILD)/reports/floorplan/floorplan.rpt
CHECK_SCAN_ORDER ?= $(BUILD)/reports/place/scan_order.txt
CHECK_SCAN_CHAINS ?= $(BUILD)/reports/place/scan_chains.rpt
XPROP_NETLIST ?= $(BUILD)/1_synth.v
CHECK_CORNERS ?= SS FF
CHECK_MODES ?= func:constraints/func.sdc shift:constraints/shift.sdc

CHECK_RUN_ENV = taskset -c $(CHECK_CPUS) env FLOW_BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS)
check_openroad = $(CHECK_RUN_ENV) $(1) openroad -no_init -no_splash -exit $(2)

# a check's own lines from its log, without the tools' messages
check_show = sed -n '/^$(1)/,$$p' $(2) | grep -v '^\[' || tail -20 $(2)

.PHONY: own_checks own_checks_test gray_bus clock_tree slvt_share layers scan_shift xprop_reset timing_classes timing_851 \
  gray_bus_test clock_tree_test slvt_share_test layers_test scan_shift_test xprop_reset_test timing_classes_test \
  spare_cells spare_cells_test

# one check at a time, each within its own thread limit
.NOTPARALLEL: own_checks own_checks_test

own_checks: gray_bus clock_tree slvt_share layers spare_cells scan_shift xprop_reset timing_851 window_check mutants_check window_mutants \
  open_write_check control_frames_check

own_checks_test: gray_bus_test clock_tree_test slvt_share_test layers_test spare_cells_test scan_shift_test xprop_reset_test timing_classes_test

# parasitics of a routed layout, when the flow gives none
$(CHECKS)/parasitics/%.spef: $(BUILD)/%.def scripts/extract.tcl scripts/checks_common.tcl
	@mkdir -p $(@D)
	$(call check_openroad,CHECK_DEF=$< CHECK_OUT=$@,scripts/extract.tcl) > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# the netlist of a layout
$(CHECKS)/netlists/%.v: $(BUILD)/%.def scripts/def_netlist.tcl scripts/checks_common.tcl
	@mkdir -p $(@D)
	$(call check_openroad,CHECK_DEF=$< CHECK_OUT=$@,scripts/def_netlist.tcl) > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# corners side by side, the threads shared between them
check_corner_threads = $(shell echo $$(( $(CHECK_THREADS) / $(words $(CHECK_CORNERS)) > 0 ? $(CHECK_THREADS) / $(words $(CHECK_CORNERS)) : 1 )))

# Gray buses at both corners; without SPEF on placement estimates and ideal clocks
gray_bus: $(CHECK_SPEF)
	@mkdir -p $(CHECKS)/gray_bus
	@for corner in $(CHECK_CORNERS); do \
	  ( $(call check_openroad,THREADS=$(check_corner_threads) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CLOCKS=$(CHECK_CLOCKS) \
	    CHECK_CORNER=$$corner,scripts/gray_bus.tcl) > $(CHECKS)/gray_bus/$$corner.log 2>&1; \
	    echo $$? > $(CHECKS)/gray_bus/$$corner.status ) & \
	done; wait; \
	status=0; for corner in $(CHECK_CORNERS); do \
	  $(call check_show,gray_bus at,$(CHECKS)/gray_bus/$$corner.log); \
	  test "$$(cat $(CHECKS)/gray_bus/$$corner.status)" = 0 || status=1; \
	done; exit $$status

# insertion delay and skew at the slow corner, the fast one reported; clock-path slew in each mode if limited
clock_tree: $(CHECK_SPEF)
	@mkdir -p $(CHECKS)/clock_tree
	@for corner in $(CHECK_CORNERS); do \
	  ( status=0; for mode in $(CHECK_MODES); do \
	    $(call check_openroad,THREADS=$(check_corner_threads) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$$corner \
	      CHECK_MODE=$${mode%%:*} CHECK_SDC=$${mode#*:},scripts/clock_tree.tcl) \
	      > $(CHECKS)/clock_tree/$$corner.$${mode%%:*}.log 2>&1 || status=1; \
	  done; echo $$status > $(CHECKS)/clock_tree/$$corner.status ) & \
	done; wait; \
	status=0; for corner in $(CHECK_CORNERS); do \
	  for mode in $(CHECK_MODES); do $(call check_show,clock_tree at,$(CHECKS)/clock_tree/$$corner.$${mode%%:*}.log); done; \
	  test "$$(cat $(CHECKS)/clock_tree/$$corner.status)" = 0 || status=1; \
	done; exit $$status

slvt_share: $(CHECK_NETLIST)
	python3 scripts/slvt_share.py $(CHECK_NETLIST)

# Setup and hold in both modes at both corners, with the failing endpoints sorted into classes.
# CORE_PERIOD_PS times clk_core at another period: 851 is the chip's 1.175 GHz.
CORE_PERIOD_PS ?=
TIMING_CLASSES := $(CHECKS)/timing_classes$(if $(CORE_PERIOD_PS),_$(CORE_PERIOD_PS))
timing_session_threads = $(shell echo $$(( $(CHECK_THREADS) / 4 > 0 ? $(CHECK_THREADS) / 4 : 1 )))

timing_classes: $(CHECK_SPEF)
	@mkdir -p $(TIMING_CLASSES)
	@for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  ( $(call check_openroad,THREADS=$(timing_session_threads) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
	    CHECK_CORNER=$$corner CHECK_MODE=$${mode%%:*} CHECK_SDC=$${mode#*:} CHECK_CORE_PERIOD=$(CORE_PERIOD_PS) \
	    CHECK_OUT=$(TIMING_CLASSES),scripts/timing_classes.tcl) > $(TIMING_CLASSES)/$$corner.$${mode%%:*}.log 2>&1; \
	    echo $$? > $(TIMING_CLASSES)/$$corner.$${mode%%:*}.status ) & \
	done; done; wait; \
	status=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  $(call check_show,timing_classes at,$(TIMING_CLASSES)/$$corner.$${mode%%:*}.log); \
	  test "$$(cat $(TIMING_CLASSES)/$$corner.$${mode%%:*}.status)" = 0 || status=1; \
	done; done; exit $$status

# the final layout at the chip's 1.175 GHz
timing_851:
	$(MAKE) timing_classes CORE_PERIOD_PS=851

layers:
	@mkdir -p $(CHECKS)/layers
	@$(call check_openroad,CHECK_DEF=$(CHECK_DEF) CHECK_BANDS=$(CHECK_BANDS),scripts/layers.tcl) > $(CHECKS)/layers/layers.log 2>&1; \
	  status=$$?; $(call check_show,layers of,$(CHECKS)/layers/layers.log); exit $$status

# Spare clusters: counts, distances from the function cells, ties, scan and clocks. A metal-only
# change sets CHECK_SPARES_USED to the number of spare cells that its edit connects.
CHECK_SPARES_USED ?= 0

spare_cells:
	@mkdir -p $(CHECKS)/spare_cells
	@$(call check_openroad,CHECK_DEF=$(CHECK_DEF) CHECK_SPARES_USED=$(CHECK_SPARES_USED),scripts/spare_cells.tcl) > $(CHECKS)/spare_cells/spare_cells.log 2>&1; \
	  status=$$?; $(call check_show,spare_cells of,$(CHECKS)/spare_cells/spare_cells.log); exit $$status

# the kit's RVT models, with copies named for the other thresholds, and the project's own models
$(CHECKS)/models/cells.f: scripts/cell_models.py $(wildcard tb/models/*.sv)
	python3 scripts/cell_models.py $(@D) $(wildcard tb/models/*.sv) > /dev/null

# scan_shift_run DIR NETLIST ORDER CHAINS: shifts a pattern through every chain of the netlist
scan_shift_run = mkdir -p $(1) && python3 scripts/scan_chains.py $(3) $(4) $(1)/scan_chains_pkg.sv && \
  { cat $(CHECKS)/models/cells.f; printf '%s\n' $(2) $(1)/scan_chains_pkg.sv tests/scan/scan_shift_tb.sv; } > $(1)/files.f && \
  taskset -c $(CHECK_CPUS) $(call sim_netlist,$(1)/files.f,scan_shift_tb) > $(1)/sim.log 2>&1

scan_shift: $(CHECKS)/models/cells.f $(CHECK_NETLIST)
	@( $(call scan_shift_run,$(CHECKS)/scan_shift,$(CHECK_NETLIST),$(CHECK_SCAN_ORDER),$(CHECK_SCAN_CHAINS)) ); \
	  status=$$?; $(call check_show,chain,$(CHECKS)/scan_shift/sim.log); exit $$status

# xprop_reset_run DIR NETLIST: every reset from X, then past the sweep
xprop_reset_run = mkdir -p $(1) && \
  { cat $(CHECKS)/models/cells.f; printf '%s\n' $(2) tests/xprop/xprop_reset_tb.sv; } > $(1)/files.f && \
  taskset -c $(CHECK_CPUS) $(call sim_netlist,$(1)/files.f,xprop_reset_tb) > $(1)/sim.log 2>&1

xprop_reset: $(CHECKS)/models/cells.f $(XPROP_NETLIST)
	@( $(call xprop_reset_run,$(CHECKS)/xprop_reset,$(XPROP_NETLIST)) ); \
	  status=$$?; $(call check_show,output,$(CHECKS)/xprop_reset/sim.log); exit $$status

# each check must fail on its bad input
gray_bus_test:
	@mkdir -p $(CHECKS)/tests
	! $(call check_openroad,CHECK_DEF=tests/cases/gray_bus/torn_buses.def CHECK_SPEF=tests/cases/gray_bus/torn_buses.spef \
	  CHECK_SDC=tests/cases/gray_bus/clocks.sdc CHECK_CLOCKS=propagated CHECK_CORNER=FF,scripts/gray_bus.tcl) \
	  > $(CHECKS)/tests/gray_bus_routed.log 2>&1
	! $(call check_openroad,CHECK_DEF=tests/cases/gray_bus/torn_buses.def CHECK_SDC=tests/cases/gray_bus/clocks.sdc \
	  CHECK_CLOCKS=ideal CHECK_CORNER=SS,scripts/gray_bus.tcl) > $(CHECKS)/tests/gray_bus_placed.log 2>&1
	for log in routed placed; do \
	  grep -q "^FAIL u_lane_h0.g_stamp_sync timestamp: launch to first synchronizer" $(CHECKS)/tests/gray_bus_$$log.log && \
	  grep -q "^FAIL u_lane_h0.g_stamp_sync timestamp: bit-to-bit spread" $(CHECKS)/tests/gray_bus_$$log.log && \
	  grep -q "^FAIL u_lane_h0.g_read_sync read pointer: each bit from one register" $(CHECKS)/tests/gray_bus_$$log.log && \
	  grep -q "^FAIL u_lane_h1: timestamp$$" $(CHECKS)/tests/gray_bus_$$log.log && \
	  grep -q "^FAIL timestamp copy u_timestamp.stamp_gray_h0: read by" $(CHECKS)/tests/gray_bus_$$log.log && \
	  grep -q "^pass u_lane_h0.g_write_sync write pointer: bit-to-bit spread" $(CHECKS)/tests/gray_bus_$$log.log || exit 1; \
	done

clock_tree_test:
	@mkdir -p $(CHECKS)/tests
	! $(call check_openroad,CHECK_DEF=tests/cases/clock_tree/long_branch.def CHECK_SPEF=tests/cases/clock_tree/long_branch.spef \
	  CHECK_SDC=tests/cases/clock_tree/clocks.sdc CHECK_CORNER=SS,scripts/clock_tree.tcl) > $(CHECKS)/tests/clock_tree.log 2>&1
	grep -q "^FAIL clk_core: insertion delay" $(CHECKS)/tests/clock_tree.log
	grep -q "^FAIL clk_core: skew" $(CHECKS)/tests/clock_tree.log
	grep -q "^FAIL clk_core: clock-path slew at 12 pins" $(CHECKS)/tests/clock_tree.log
	grep -q "^FAIL rxclk_d1: no tree measured" $(CHECKS)/tests/clock_tree.log
	grep -q "^pass rxclk_h0: skew" $(CHECKS)/tests/clock_tree.log

timing_classes_test:
	@mkdir -p $(CHECKS)/tests
	! $(call check_openroad,CHECK_DEF=tests/cases/gray_bus/torn_buses.def CHECK_SPEF=tests/cases/gray_bus/torn_buses.spef \
	  CHECK_SDC=tests/cases/timing_classes/tight_core.sdc CHECK_CORNER=SS CHECK_OUT=$(CHECKS)/tests/timing_classes,scripts/timing_classes.tcl) \
	  > $(CHECKS)/tests/timing_classes.log 2>&1
	grep -q "^FAIL setup at SS in func, clk_core 20 ps" $(CHECKS)/tests/timing_classes.log
	grep -q "^setup: [1-9][0-9]* failing endpoints" $(CHECKS)/tests/timing_classes.log
	grep -q "^pass hold at SS in func" $(CHECKS)/tests/timing_classes.log

slvt_share_test:
	@mkdir -p $(CHECKS)/tests
	! python3 scripts/slvt_share.py tests/cases/slvt_share/slvt_heavy.v > $(CHECKS)/tests/slvt_share.log 2>&1
	grep -q "^FAIL SLVT cells 2 of 4, 50.0%" $(CHECKS)/tests/slvt_share.log

layers_test:
	@mkdir -p $(CHECKS)/tests
	! $(call check_openroad,CHECK_DEF=tests/cases/layers/reserved_band_routes.def CHECK_BANDS=tests/cases/layers/floorplan.rpt,scripts/layers.tcl) \
	  > $(CHECKS)/tests/layers.log 2>&1
	grep -q "^FAIL routing: signal and clock shapes above M7: 3 shapes of 2 nets" $(CHECKS)/tests/layers.log
	grep -q "^FAIL M8 and M9: shapes of nets other than the supply: 3 shapes of 2 nets" $(CHECKS)/tests/layers.log
	grep -q "^FAIL M7 bands: shapes of any net inside them: 4 shapes of 2 nets" $(CHECKS)/tests/layers.log

spare_cells_test:
	@mkdir -p $(CHECKS)/tests
	! $(call check_openroad,CHECK_DEF=tests/cases/spare_cells/spare_faults.def,scripts/spare_cells.tcl) > $(CHECKS)/tests/spare_cells.log 2>&1
	grep -q "^69 components, 2 macros, 8 function cells, 6 in the logic rows and 2 in the strips" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL full cluster spare_1 incomplete: no g1, .*, flop is SDFHx1_ASAP7_75t_L, not DFFHQNx1_ASAP7_75t_L, flop_set_clear placed" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL strip cluster spare_3 incomplete: no g6, no g7$$" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL clusters: 5 found, complete and fixed 2 full of [0-9]* cells and 1 strip of 9 cells" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL full clusters in the strips: 1 (spare_4 at 64.3 58.3)" $(CHECKS)/tests/spare_cells.log
	grep -q "^pass strip clusters outside the strips: none" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL full clusters: 1 complete outside the strips, at least 85" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL strip clusters: 1 complete in the strips, at least 10" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL lane_h0: 0 clusters inside on rxclk_h0 and 1 on other clocks" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL OR2x2_ASAP7_75t_R (g9) in the logic rows: 32.8 um from u_far at 44.1 30.1 to spare_4_g9, limit 25.0" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL DFFHQNx1_ASAP7_75t_L (flop) on clk_core in the logic rows: no spare of the kind for u_near at 10.1 31.2" $(CHECKS)/tests/spare_cells.log
	grep -q "^pass NOR2x2_ASAP7_75t_SL (g7) in the logic rows: 24.4 um from u_far at 44.1 30.1 to spare_0_g7, limit 25.0" $(CHECKS)/tests/spare_cells.log
	grep -q "^pass INVx2_ASAP7_75t_R (g0) in the strips: 21.5 um from u_strip_far at 97.4 58.2 to spare_3_g0, limit 25.0" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL NOR2x2_ASAP7_75t_R (g6) in the strips: 29.7 um from u_strip_far at 97.4 58.2 to spare_4_g6, limit 25.0" $(CHECKS)/tests/spare_cells.log
	grep -q "^pass AND2x2_ASAP7_75t_R (g8) in the strips: 37.8 um from u_strip_far at 97.4 58.2 to spare_4_g8, limit 75.0" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL DFFASRHQNx1_ASAP7_75t_L (flop_set_clear) on clk_core in the strips: 99.1 um from u_strip_far at 97.4 58.2 to spare_1_flop_set_clear, limit 75.0" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL used spares: 1 of 59 (spare_0_flop), at most 0" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL used spares with every input but the clock on a tie net: 1 (spare_0_flop)" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL used spare flops driving a scan net: 1 (spare_0_flop QN on scan_link)" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL unused spare inputs off their cluster's tie net: 3 of 102 (spare_0_g5 B on near_out driven by u_near" $(CHECKS)/tests/spare_cells.log
	grep -q "^pass unused spare outputs not open: none of 50" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL spare scan flops: 1 (spare_1_flop SDFHx1_ASAP7_75t_L)" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL spare_0_flop_set_clear CLK: reaches ICGx1_ASAP7_75t_L u_gate, expected clk_core" $(CHECKS)/tests/spare_cells.log
	grep -q "^FAIL spare_1_flop CLK: reaches port clk_core, expected rxclk_h0" $(CHECKS)/tests/spare_cells.log
	grep -q "^NOR2x2_ASAP7_75t_R  *g6  *clk_core  *0  *1  *25.9  *29.7$$" $(CHECKS)/tests/spare_cells.log
	! $(call check_openroad,CHECK_DEF=tests/cases/spare_cells/eco_spares.def CHECK_SPARES_USED=5,scripts/spare_cells.tcl) > $(CHECKS)/tests/spare_cells_eco.log 2>&1
	grep -q "^pass used spares: 5 of 38 (spare_0_tie_low; spare_0_g2; spare_0_g4; spare_0_g5; spare_1_g4), at most 5" $(CHECKS)/tests/spare_cells_eco.log
	grep -q "^  spare_0_tie_low TIELOx1_ASAP7_75t_L: L drives spare_0_low to u_tied A$$" $(CHECKS)/tests/spare_cells_eco.log
	grep -q "^  spare_0_g2 BUFx2_ASAP7_75t_R: A on scan_hop_a; Y drives scan_hop_b, a scan net, to u_scan_b SI$$" $(CHECKS)/tests/spare_cells_eco.log
	grep -q "^FAIL used spare inputs unconnected: 1 (spare_1_g4 A)" $(CHECKS)/tests/spare_cells_eco.log
	grep -q "^FAIL used spares with every input but the clock on a tie net: 1 (spare_0_g5)" $(CHECKS)/tests/spare_cells_eco.log
	grep -q "^pass used spare flops driving a scan net: none" $(CHECKS)/tests/spare_cells_eco.log
	grep -q "^FAIL unused spare inputs off their cluster's tie net: 1 of 69 (spare_0_g3 A on chain_c driven by u_scan_b, not spare_0_low from spare_0_tie_low)" $(CHECKS)/tests/spare_cells_eco.log
	grep -q "^FAIL unused spare outputs not open: 1 of 30 (spare_1_g6 Y on stray_out)" $(CHECKS)/tests/spare_cells_eco.log
	grep -q "^FAIL unused spare pins on nets with an SI or SE pin or a scan port: 1 (spare_0_g3 A on chain_c)" $(CHECKS)/tests/spare_cells_eco.log
	grep -q "^pass unused spare flop clocks: 4 of 4 reach" $(CHECKS)/tests/spare_cells_eco.log
	grep -q "^FAIL BUFx2_ASAP7_75t_R (g2) in the logic rows: 57.5 um from u_scan_a at 8.7 31.8 to spare_1_g2, limit 25.0" $(CHECKS)/tests/spare_cells_eco.log
	grep -q "^pass BUFx2_ASAP7_75t_SL (g3) in the logic rows: 10.6 um from u_tied at 24.1 31.2 to spare_0_g3, limit 25.0" $(CHECKS)/tests/spare_cells_eco.log
	grep -q "^BUFx2_ASAP7_75t_R  *g2  *clk_core  *1  *0  *57.5  *-$$" $(CHECKS)/tests/spare_cells_eco.log
	! $(call check_openroad,CHECK_DEF=tests/cases/spare_cells/missing.def,scripts/spare_cells.tcl) > $(CHECKS)/tests/spare_cells_missing.log 2>&1
	grep -q "^FAIL layout: tests/cases/spare_cells/missing.def cannot be read" $(CHECKS)/tests/spare_cells_missing.log

scan_shift_test: $(CHECKS)/models/cells.f
	! ( $(call scan_shift_run,$(CHECKS)/tests/scan_shift,tests/cases/scan_shift/broken_chains.v,tests/cases/scan_shift/scan_order.txt,tests/cases/scan_shift/scan_chains.rpt) )
	grep -q "FAIL scan chain 3: .* (length 2, not inverting)" $(CHECKS)/tests/scan_shift/sim.log
	grep -q "FAIL scan chain 5: .* (length 2, inverting)" $(CHECKS)/tests/scan_shift/sim.log
	grep -q "^scan_shift: 2 chains failed" $(CHECKS)/tests/scan_shift/sim.log

xprop_reset_test: $(CHECKS)/models/cells.f
	! ( $(call xprop_reset_run,$(CHECKS)/tests/xprop_reset,tests/cases/xprop_reset/unreset_valid.v) )
	grep -q "FAIL trace_valid unknown" $(CHECKS)/tests/xprop_reset/sim.log
	grep -q "FAIL sweep: 2816 words unknown" $(CHECKS)/tests/xprop_reset/sim.log
	! grep -q "FAIL reg_ack\|FAIL scan_out" $(CHECKS)/tests/xprop_reset/sim.log

.DEFAULT_GOAL := $(checks_default_goal)
