# the control-frame bench of tests/control_frames: on the RTL, on a final netlist, and on the RTL of
# earlier releases, where the cases of each later change must fail; and the replay model's cases on the RTL

CONTROL_FRAMES_VERILATE ?= poppy verilate
CONTROL_FRAMES_POPPY ?= poppy
CONTROL_FRAMES_CPUS ?= 0-3
CONTROL_FRAMES_THREADS ?= 4
CONTROL_FRAMES_PINNED := taskset -c $(CONTROL_FRAMES_CPUS)

CONTROL_FRAMES_BUILD ?= build/control_frames_tb
CONTROL_FRAMES_NETLIST ?= $(or $(BUILD),build/flow)/8_final.v
CONTROL_FRAMES_PERIOD ?= 0.769

# The change cases of release 1.5 and the window cases of E2, which release 1.4.1 may already meet, the
# hold cases of release 1.5.1, the replay model's counterexamples S1 to S3, and the deskew cases.
CONTROL_FRAMES_CHANGE_CASES := bad_afc_hold afc_pair_wrap crc_next_word cut_short bad_nac two_in_word kept_afc \
  dropped_afc_hold
CONTROL_FRAMES_WINDOW_CASES := e2_afc_first e2_frame_first
CONTROL_FRAMES_HOLD_CASES := framing_afc_hold aborted_afc_hold clear_at_verdict window_loss
CONTROL_FRAMES_MODEL_CASES := model_s1 model_s2 model_s3
CONTROL_FRAMES_DESKEW_CASES := mk0_ends_burst missed_marker_train
CONTROL_FRAMES_CASES ?= $(CONTROL_FRAMES_CHANGE_CASES) $(CONTROL_FRAMES_WINDOW_CASES) $(CONTROL_FRAMES_HOLD_CASES) \
  $(CONTROL_FRAMES_MODEL_CASES) $(CONTROL_FRAMES_DESKEW_CASES)

# Earlier releases and the cases that each must fail: release 1.4.1 those of release 1.5's change,
# release 1.5 every case of release 1.5.1 (a hold left other than by the replay now goes to normal for
# N, so each case counts a sequence gap that release 1.5 does not), and release 1.5.1 the deskew cases.
# A metal-only release is its commit's rtl/ with the patch that the commit holds.
CONTROL_FRAMES_RELEASES := 1.4.1 1.5 1.5.1
CONTROL_FRAMES_COMMIT_1.4.1 := c7a89bd
CONTROL_FRAMES_PATCH_1.4.1 := eco/rtl.patch
CONTROL_FRAMES_FAILING_1.4.1 := $(CONTROL_FRAMES_CHANGE_CASES)
CONTROL_FRAMES_COMMIT_1.5 := 1164086
CONTROL_FRAMES_PATCH_1.5 :=
CONTROL_FRAMES_FAILING_1.5 := $(CONTROL_FRAMES_CHANGE_CASES) $(CONTROL_FRAMES_WINDOW_CASES) \
  $(CONTROL_FRAMES_HOLD_CASES) $(CONTROL_FRAMES_MODEL_CASES)
CONTROL_FRAMES_COMMIT_1.5.1 := a35a6c0
CONTROL_FRAMES_PATCH_1.5.1 := eco/rtl.patch
CONTROL_FRAMES_FAILING_1.5.1 := $(CONTROL_FRAMES_DESKEW_CASES)

CONTROL_FRAMES_DESIGN_FILES := $(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the design files that a copy's own design.json lists, with the copy's folder
CONTROL_FRAMES_FILES_OF := python3 -c 'import json, sys; folder = sys.argv[1]; \
  print(" ".join(folder + "/" + name for name in json.load(open(folder + "/design.json"))["files"]))'

CONTROL_FRAMES_MODELS := $(addprefix tb/models/,ICGx1_ASAP7_75t_L.sv fakeram7_64x256.sv fakeram7_256x32.sv \
  fakeram_256x64.sv fakeram_256x128.sv)
CONTROL_FRAMES_TB := tb/ufs_tb_pkg.sv tb/ufs_lane_port.sv tb/ufs_reg_driver.sv
CONTROL_FRAMES_BENCH := tests/control_frames/control_frames_tb.sv

CONTROL_FRAMES_VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
  --prefix Vbench --top-module control_frames_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -Itb/models -Itb

# $(call control_frames_verilate,FOLDER,DESIGN_FILES[,SOURCE]): the bench's files from the tree SOURCE, by
# default the checkout
define control_frames_verilate
	rm -rf $(1)/obj
	mkdir -p $(1)
	$(CONTROL_FRAMES_PINNED) $(CONTROL_FRAMES_VERILATE) $(if $(3),-I$(strip $(3))/tb/models -I$(strip $(3))/tb) \
	  $(CONTROL_FRAMES_VERILATOR_FLAGS) --Mdir $(1)/obj $(2) \
	  $(addprefix $(if $(3),$(strip $(3))/),$(CONTROL_FRAMES_MODELS) $(CONTROL_FRAMES_TB) $(CONTROL_FRAMES_BENCH)) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	$(CONTROL_FRAMES_PINNED) $(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(CONTROL_FRAMES_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  OBJCACHE= > $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; exit 1; }
endef

# $(call control_frames_cases,FOLDER,COMMAND[,CASES]): each case in its own run and log, timed
define control_frames_cases
	@mkdir -p $(1)
	@for name in $(or $(3),$(CONTROL_FRAMES_CASES)); do \
	  start=$$(date +%s.%N); \
	  $(CONTROL_FRAMES_PINNED) $(2) +test=$$name +period_ns=$(CONTROL_FRAMES_PERIOD) > $(1)/$$name.log 2>&1; \
	  echo "wall time $$(echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f", $$1 - $$2}') s" >> $(1)/$$name.log; \
	done
endef

# $(call control_frames_summary,FOLDER,LABEL[,CASES]): one line a case, then its ERROR lines
define control_frames_summary
	@for name in $(or $(3),$(CONTROL_FRAMES_CASES)); do \
	  log=$(1)/$$name.log; \
	  result=$$(grep -h '^BENCH' $$log || echo 'no result'); \
	  simulated=$$(grep -h ' ns simulated' $$log | sed 's/ ns simulated.*//'); \
	  wall=$$(grep -h '^wall time' $$log | sed 's/wall time //'); \
	  echo "$(2): $$name: $$result, $$simulated ns simulated, $$wall"; \
	  grep -h ' ERROR ' $$log | head -6 | sed "s/^/$(2): $$name: /"; \
	  grep -h 'apart, bound' $$log | awk -v label="$(2): $$name" '{ for (i = 2; i <= NF; i++) if ($$i == "apart,") { \
	    gap = $$(i - 2); if (n == 0 || gap < low) low = gap; if (n == 0 || gap > high) high = gap; n++ } \
	    bound = $$(NF - 1) } \
	    END { if (n) printf "%s: %d pairs %.3f to %.3f ns apart, bound %s ns\n", label, n, low, high, bound }'; \
	done
endef

# every case must pass
control_frames_all_pass = for name in $(or $(3),$(CONTROL_FRAMES_CASES)); do grep -q '^BENCH PASS' $(1)/$$name.log \
  || { echo "$(2): $$name does not pass"; failed=1; }; done; test -z "$$failed"

$(CONTROL_FRAMES_BUILD)/rtl/obj/bench: $(CONTROL_FRAMES_DESIGN_FILES) $(CONTROL_FRAMES_MODELS) $(CONTROL_FRAMES_TB) \
  $(CONTROL_FRAMES_BENCH) design.json
	$(call control_frames_verilate,$(CONTROL_FRAMES_BUILD)/rtl,$(CONTROL_FRAMES_DESIGN_FILES))

# $(call control_frames_release,RELEASE): that release's RTL, made anew on every run, each case that it
# must fail run there and required to fail with an ERROR line, and the others reported only
define control_frames_release
$(CONTROL_FRAMES_BUILD)/release_$(1)/obj/bench: FORCE_CONTROL_FRAMES
	rm -rf $(CONTROL_FRAMES_BUILD)/release_$(1)
	mkdir -p $(CONTROL_FRAMES_BUILD)/release_$(1)/source
	git archive $(CONTROL_FRAMES_COMMIT_$(1)) rtl design.json $(CONTROL_FRAMES_PATCH_$(1)) \
	  | tar -x -C $(CONTROL_FRAMES_BUILD)/release_$(1)/source
	$(if $(CONTROL_FRAMES_PATCH_$(1)),patch -p1 -d $(CONTROL_FRAMES_BUILD)/release_$(1)/source --no-backup-if-mismatch \
	  < $(CONTROL_FRAMES_BUILD)/release_$(1)/source/$(CONTROL_FRAMES_PATCH_$(1)) \
	  > $(CONTROL_FRAMES_BUILD)/release_$(1)/patch.log)
	$$(call control_frames_verilate,$(CONTROL_FRAMES_BUILD)/release_$(1),$$$$($(CONTROL_FRAMES_FILES_OF) \
	  $(CONTROL_FRAMES_BUILD)/release_$(1)/source))

.PHONY: control_frames_release_$(1)
control_frames_release_$(1): $(CONTROL_FRAMES_BUILD)/release_$(1)/obj/bench
	$$(call control_frames_cases,$(CONTROL_FRAMES_BUILD)/release_$(1),$$< +verilator+seed+1,$(CONTROL_FRAMES_FAILING_$(1)))
	$$(call control_frames_summary,$(CONTROL_FRAMES_BUILD)/release_$(1),release $(1),$(CONTROL_FRAMES_FAILING_$(1)))
	@for name in $(CONTROL_FRAMES_FAILING_$(1)); do \
	  log=$(CONTROL_FRAMES_BUILD)/release_$(1)/$$$$name.log; \
	  grep -q '^BENCH FAIL' $$$$log && grep -q ' ERROR ' $$$$log \
	    || { echo "release $(1): $$$$name does not fail"; failed=1; }; \
	done; \
	test -z "$$$$failed" && echo "release $(1): every case of the later changes fails, as it must"
endef

$(foreach release,$(CONTROL_FRAMES_RELEASES),$(eval $(call control_frames_release,$(release))))

# the kit's cell models in four states, with the project's own models, as scripts/checks.mk builds them
$(CONTROL_FRAMES_BUILD)/models/cells.f: scripts/cell_models.py $(wildcard tb/models/*.sv)
	python3 scripts/cell_models.py $(@D) $(wildcard tb/models/*.sv) > /dev/null

.PHONY: control_frames_rtl control_frames_previous control_frames_netlist control_frames_check control_frames_model \
  FORCE_CONTROL_FRAMES
FORCE_CONTROL_FRAMES:

control_frames_rtl: $(CONTROL_FRAMES_BUILD)/rtl/obj/bench
	$(call control_frames_cases,$(CONTROL_FRAMES_BUILD)/rtl,$< +verilator+seed+1)
	$(call control_frames_summary,$(CONTROL_FRAMES_BUILD)/rtl,rtl)
	@$(call control_frames_all_pass,$(CONTROL_FRAMES_BUILD)/rtl,rtl)

# each release in turn, every one run before the target fails
control_frames_previous:
	@failed=""; for release in $(CONTROL_FRAMES_RELEASES); do \
	  $(MAKE) -s control_frames_release_$$release || failed="$$failed $$release"; \
	done; test -z "$$failed" || { echo "control_frames_previous: a case passes on release$$failed"; exit 1; }

# four states from X, the cells' functions without specify blocks
control_frames_netlist: $(CONTROL_FRAMES_BUILD)/models/cells.f $(CONTROL_FRAMES_TB) $(CONTROL_FRAMES_BENCH)
	@test -f $(CONTROL_FRAMES_NETLIST) || { echo "control_frames_netlist: no netlist $(CONTROL_FRAMES_NETLIST)"; exit 1; }
	@mkdir -p $(CONTROL_FRAMES_BUILD)/netlist
	@{ cat $(CONTROL_FRAMES_BUILD)/models/cells.f; printf '%s\n' $(CONTROL_FRAMES_NETLIST) $(CONTROL_FRAMES_TB) \
	  $(CONTROL_FRAMES_BENCH); } > $(CONTROL_FRAMES_BUILD)/netlist/files.f
	@echo "control_frames_netlist: $(CONTROL_FRAMES_NETLIST)"
	$(call control_frames_cases,$(CONTROL_FRAMES_BUILD)/netlist,$(CONTROL_FRAMES_POPPY) sim -nospecify \
	  --threads $(CONTROL_FRAMES_THREADS) --build-threads $(CONTROL_FRAMES_THREADS) --seed 1 \
	  --cache $(CONTROL_FRAMES_BUILD)/netlist/cache -f $(CONTROL_FRAMES_BUILD)/netlist/files.f --top control_frames_tb)
	$(call control_frames_summary,$(CONTROL_FRAMES_BUILD)/netlist,netlist)
	@$(call control_frames_all_pass,$(CONTROL_FRAMES_BUILD)/netlist,netlist)

control_frames_check: control_frames_rtl control_frames_netlist control_frames_previous

# the model's cases on the RTL, every one run and reported; the target fails while any of them fails
control_frames_model: $(CONTROL_FRAMES_BUILD)/rtl/obj/bench
	$(call control_frames_cases,$(CONTROL_FRAMES_BUILD)/model,$< +verilator+seed+1,$(CONTROL_FRAMES_MODEL_CASES))
	$(call control_frames_summary,$(CONTROL_FRAMES_BUILD)/model,model,$(CONTROL_FRAMES_MODEL_CASES))
	@$(call control_frames_all_pass,$(CONTROL_FRAMES_BUILD)/model,model,$(CONTROL_FRAMES_MODEL_CASES))
