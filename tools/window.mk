# the window table bench of tests/window, on the RTL, on a final netlist, on the RTL with the entry
# write moved into a third cycle and on the mutated netlist of a sign-off run

WINDOW_VERILATE ?= poppy verilate
WINDOW_POPPY ?= poppy
WINDOW_CPUS ?= 8-11
WINDOW_THREADS ?= 4
WINDOW_PINNED := taskset -c $(WINDOW_CPUS)

WINDOW_BUILD ?= build/window_tb
WINDOW_NETLIST ?= $(BUILD)/8_final.v
WINDOW_PATCH := tests/cases/window/third_cycle.patch

# mutant numbers move when the RTL changes, so they are given with the run folder
WINDOW_MUTANT_DIR ?= build/signoff/ufs_tracer/mutants
WINDOW_SURVIVORS ?= 10
WINDOW_MUTATED_FILES := $(WINDOW_MUTANT_DIR)/nets.v $(WINDOW_MUTANT_DIR)/mutated.v

WINDOW_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
WINDOW_MODEL_FILES := $(addprefix tb/models/,ICGx1_ASAP7_75t_L.sv fakeram7_64x256.sv fakeram7_256x32.sv \
  fakeram_256x64.sv fakeram_256x128.sv)
WINDOW_BENCH_FILES := tb/ufs_tb_pkg.sv tb/ufs_lane_port.sv tb/ufs_reg_driver.sv tests/window/window_tb.sv

WINDOW_VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
  --prefix Vbench --top-module window_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -Itb/models -Itb

# WINDOW_PROBE reads the correlator's signals by name, so it is set for RTL builds only
WINDOW_PROBE := -DWINDOW_PROBE

# $(call window_verilate,FOLDER,DESIGN_FILES,FLAGS)
define window_verilate
	rm -rf $(1)/obj
	mkdir -p $(1)
	$(WINDOW_PINNED) $(WINDOW_VERILATE) $(WINDOW_VERILATOR_FLAGS) $(3) --Mdir $(1)/obj $(2) $(WINDOW_MODEL_FILES) \
	  $(WINDOW_BENCH_FILES) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	$(WINDOW_PINNED) $(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(WINDOW_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; exit 1; }
endef

# $(call window_show,LOG,LABEL): the bench's own lines
window_show = grep -h 'ERROR\|BENCH\|repetitions\|^RTT history\|issue to trace\|simulated' $(1) | sed 's/^/$(2): /'

$(WINDOW_BUILD)/rtl/obj/bench: $(WINDOW_DESIGN_FILES) $(WINDOW_MODEL_FILES) $(WINDOW_BENCH_FILES) design.json
	$(call window_verilate,$(WINDOW_BUILD)/rtl,$(WINDOW_DESIGN_FILES),$(WINDOW_PROBE))

# the patched copy is made anew on every run, so that it follows rtl/
$(WINDOW_BUILD)/third_cycle/obj/bench: FORCE_WINDOW
	rm -rf $(WINDOW_BUILD)/third_cycle
	mkdir -p $(WINDOW_BUILD)/third_cycle
	cp -r rtl $(WINDOW_BUILD)/third_cycle/rtl
	patch -d $(WINDOW_BUILD)/third_cycle -p1 --no-backup-if-mismatch < $(WINDOW_PATCH) > $(WINDOW_BUILD)/third_cycle/patch.log
	$(call window_verilate,$(WINDOW_BUILD)/third_cycle,$(addprefix $(WINDOW_BUILD)/third_cycle/,$(WINDOW_DESIGN_FILES)),$(WINDOW_PROBE))

# the build follows the run folder that it was made from, as well as its files
$(WINDOW_BUILD)/mutants/source: FORCE_WINDOW
	@mkdir -p $(@D)
	@echo '$(abspath $(WINDOW_MUTANT_DIR))' | cmp -s - $@ || echo '$(abspath $(WINDOW_MUTANT_DIR))' > $@

# a flat netlist, so without the probe
$(WINDOW_BUILD)/mutants/obj/bench: $(WINDOW_BUILD)/mutants/source $(wildcard $(WINDOW_MUTATED_FILES)) $(WINDOW_MODEL_FILES) \
  $(WINDOW_BENCH_FILES)
	@for file in $(WINDOW_MUTATED_FILES); do test -f $$file || { echo "window_mutants: no $$file"; exit 1; }; done
	$(call window_verilate,$(WINDOW_BUILD)/mutants,$(WINDOW_MUTATED_FILES))

# the kit's cell models in four states, with the project's own models, as scripts/checks.mk builds them
$(WINDOW_BUILD)/models/cells.f: scripts/cell_models.py $(wildcard tb/models/*.sv)
	python3 scripts/cell_models.py $(@D) $(wildcard tb/models/*.sv) > /dev/null

.PHONY: window_rtl window_netlist window_third_cycle window_mutants window_check FORCE_WINDOW
FORCE_WINDOW:

window_rtl: $(WINDOW_BUILD)/rtl/obj/bench
	@$(WINDOW_PINNED) $< +verilator+seed+1 > $(WINDOW_BUILD)/rtl/run.log 2>&1; \
	  $(call window_show,$(WINDOW_BUILD)/rtl/run.log,rtl); \
	  grep -q '^BENCH PASS' $(WINDOW_BUILD)/rtl/run.log

# four states from X, the cells' functions without specify blocks, scan held off by the bench
window_netlist: $(WINDOW_BUILD)/models/cells.f $(wildcard $(WINDOW_NETLIST)) $(WINDOW_BENCH_FILES)
	@test -f $(WINDOW_NETLIST) || { echo "window_netlist: no netlist $(WINDOW_NETLIST)"; exit 1; }
	@mkdir -p $(WINDOW_BUILD)/netlist
	@{ cat $(WINDOW_BUILD)/models/cells.f; printf '%s\n' $(WINDOW_NETLIST) $(WINDOW_BENCH_FILES); } > $(WINDOW_BUILD)/netlist/files.f
	@echo "window_netlist: $(WINDOW_NETLIST)"
	@$(WINDOW_PINNED) $(WINDOW_POPPY) sim -nospecify --threads $(WINDOW_THREADS) --build-threads $(WINDOW_THREADS) \
	  --seed 1 -f $(WINDOW_BUILD)/netlist/files.f --top window_tb > $(WINDOW_BUILD)/netlist/run.log 2>&1; \
	  $(call window_show,$(WINDOW_BUILD)/netlist/run.log,netlist); \
	  grep -q '^BENCH PASS' $(WINDOW_BUILD)/netlist/run.log

# the bench must fail the patched RTL with an ERROR line
window_third_cycle: $(WINDOW_BUILD)/third_cycle/obj/bench
	@$(WINDOW_PINNED) $< +verilator+seed+1 > $(WINDOW_BUILD)/third_cycle/run.log 2>&1; \
	  grep -h ' ERROR ' $(WINDOW_BUILD)/third_cycle/run.log | head -8 | sed 's/^/third cycle: /'; \
	  $(call window_show,$(WINDOW_BUILD)/third_cycle/run.log,third cycle) | grep -v ' ERROR '; \
	  grep -q '^BENCH FAIL' $(WINDOW_BUILD)/third_cycle/run.log && grep -q ' ERROR ' $(WINDOW_BUILD)/third_cycle/run.log \
	  || { echo "third cycle: the bench passes the patched RTL"; exit 1; }; \
	  echo "third cycle: the bench fails the patched RTL, as it must"

# the bench must pass the mutated build with no mutant and fail it with an ERROR line for each survivor
window_mutants: $(WINDOW_BUILD)/mutants/obj/bench
	@test -n '$(strip $(WINDOW_SURVIVORS))' || { echo "window_mutants: no survivors listed"; exit 1; }
	@echo "window_mutants: $(WINDOW_MUTANT_DIR)"
	@log=$(WINDOW_BUILD)/mutants/none.log; \
	  $(WINDOW_PINNED) $< +verilator+seed+1 > $$log 2>&1; \
	  $(call window_show,$$log,no mutant); \
	  grep -q '^BENCH PASS' $$log || { echo "no mutant: the bench fails the mutated build with no mutant on"; exit 1; }
	@for number in $(WINDOW_SURVIVORS); do \
	  log=$(WINDOW_BUILD)/mutants/$$number.log; \
	  $(WINDOW_PINNED) $< +verilator+seed+1 +signoff_mutant=$$number > $$log 2>&1; \
	  grep -h ' ERROR ' $$log | head -4 | sed "s/^/mutant $$number: /"; \
	  grep -h 'BENCH\|^RTT history\|simulated' $$log | sed "s/^/mutant $$number: /"; \
	  grep -q '^BENCH FAIL' $$log && grep -q ' ERROR ' $$log || { echo "mutant $$number: the bench passes it"; exit 1; }; \
	  echo "mutant $$number: the bench fails it, as it must"; \
	done

window_check: window_rtl window_netlist window_third_cycle
