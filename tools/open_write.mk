# the open-task write bench of tests/open_write, on the RTL, on a final netlist, and on release 1.4's RTL
# from its commit, where it must fail

OPEN_WRITE_VERILATE ?= poppy verilate
OPEN_WRITE_POPPY ?= poppy
OPEN_WRITE_CPUS ?= 10-11
OPEN_WRITE_THREADS ?= 2
OPEN_WRITE_PINNED := taskset -c $(OPEN_WRITE_CPUS)

OPEN_WRITE_BUILD ?= build/open_write_tb
OPEN_WRITE_NETLIST ?= $(or $(BUILD),build/flow)/8_final.v
OPEN_WRITE_PREVIOUS ?= d10f700

OPEN_WRITE_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPEN_WRITE_MODELS := ICGx1_ASAP7_75t_L.sv fakeram7_64x256.sv fakeram7_256x32.sv fakeram_256x64.sv fakeram_256x128.sv
OPEN_WRITE_TB := ufs_tb_pkg.sv ufs_lane_port.sv ufs_reg_driver.sv
OPEN_WRITE_BENCH := tests/open_write/open_write_tb.sv

OPEN_WRITE_VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
  --prefix Vbench --top-module open_write_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000

# $(call open_write_verilate,FOLDER,SOURCE): the RTL and bench files of SOURCE, a checkout or an earlier release's copy
define open_write_verilate
	rm -rf $(1)/obj
	mkdir -p $(1)
	$(OPEN_WRITE_PINNED) $(OPEN_WRITE_VERILATE) $(OPEN_WRITE_VERILATOR_FLAGS) -I$(2)/tb/models -I$(2)/tb --Mdir $(1)/obj \
	  $(addprefix $(2)/,$(OPEN_WRITE_DESIGN_FILES)) $(addprefix $(2)/tb/models/,$(OPEN_WRITE_MODELS)) \
	  $(addprefix $(2)/tb/,$(OPEN_WRITE_TB)) $(OPEN_WRITE_BENCH) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	$(OPEN_WRITE_PINNED) $(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(OPEN_WRITE_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; exit 1; }
endef

# $(call open_write_netlist_run,FOLDER,NETLIST): four states from X, the cells' functions without specify
# blocks, and the probe on the escaped macro names
define open_write_netlist_run
	@test -f $(2) || { echo "open_write: no netlist $(2)"; exit 1; }
	@mkdir -p $(1)
	@{ cat $(OPEN_WRITE_BUILD)/models/cells.f; printf '%s\n' $(2) $(addprefix tb/,$(OPEN_WRITE_TB)) $(OPEN_WRITE_BENCH); } \
	  > $(1)/files.f
	@echo "open_write: $(2)"
	@start=$$(date +%s); \
	  $(OPEN_WRITE_PINNED) $(OPEN_WRITE_POPPY) sim -nospecify --threads $(OPEN_WRITE_THREADS) \
	  --build-threads $(OPEN_WRITE_THREADS) --seed 1 -DOPEN_WRITE_NETLIST -f $(1)/files.f --top open_write_tb \
	  > $(1)/run.log 2>&1; \
	  echo "wall time $$(( $$(date +%s) - start )) s" >> $(1)/run.log
endef

# $(call open_write_show,LOG,LABEL): the bench's own lines
open_write_show = grep -h 'ERROR\|BENCH\|open-task write\|^[0-9]* records\|^[0-9]* pairs\|simulated\|wall time' $(1) | sed 's/^/$(2): /'

# a failing run must fail with an ERROR line for a response that wrote the table
open_write_expect_fail = grep -q '^BENCH FAIL' $(1) && grep -q ' ERROR RESPONSE on tag [0-9a-f]*h .*wrote the open-task table' $(1) \
  || { echo "$(2): the bench does not fail on a response's write"; exit 1; }; \
  echo "$(2): the bench fails on a response's write, as it must"

$(OPEN_WRITE_BUILD)/rtl/obj/bench: $(OPEN_WRITE_DESIGN_FILES) $(addprefix tb/models/,$(OPEN_WRITE_MODELS)) \
  $(addprefix tb/,$(OPEN_WRITE_TB)) $(OPEN_WRITE_BENCH) design.json
	$(call open_write_verilate,$(OPEN_WRITE_BUILD)/rtl,.)

# release 1.4's RTL and bench files, taken from its commit on every run
$(OPEN_WRITE_BUILD)/previous/obj/bench: FORCE_OPEN_WRITE
	rm -rf $(OPEN_WRITE_BUILD)/previous
	mkdir -p $(OPEN_WRITE_BUILD)/previous/source
	git archive $(OPEN_WRITE_PREVIOUS) rtl tb | tar -x -C $(OPEN_WRITE_BUILD)/previous/source
	$(call open_write_verilate,$(OPEN_WRITE_BUILD)/previous,$(OPEN_WRITE_BUILD)/previous/source)

# the kit's cell models in four states, with the project's own models, as scripts/checks.mk builds them
$(OPEN_WRITE_BUILD)/models/cells.f: scripts/cell_models.py $(wildcard tb/models/*.sv)
	python3 scripts/cell_models.py $(@D) $(wildcard tb/models/*.sv) > /dev/null

.PHONY: open_write_rtl open_write_netlist open_write_previous open_write_check FORCE_OPEN_WRITE
FORCE_OPEN_WRITE:

open_write_rtl: $(OPEN_WRITE_BUILD)/rtl/obj/bench
	@log=$(OPEN_WRITE_BUILD)/rtl/run.log; start=$$(date +%s); \
	  $(OPEN_WRITE_PINNED) $< +verilator+seed+1 > $$log 2>&1; \
	  echo "wall time $$(( $$(date +%s) - start )) s" >> $$log; \
	  $(call open_write_show,$$log,rtl); \
	  grep -q '^BENCH PASS' $$log

open_write_netlist: $(OPEN_WRITE_BUILD)/models/cells.f $(wildcard $(OPEN_WRITE_NETLIST)) $(OPEN_WRITE_BENCH)
	$(call open_write_netlist_run,$(OPEN_WRITE_BUILD)/netlist,$(OPEN_WRITE_NETLIST))
	@$(call open_write_show,$(OPEN_WRITE_BUILD)/netlist/run.log,netlist); \
	  grep -q '^BENCH PASS' $(OPEN_WRITE_BUILD)/netlist/run.log

# release 1.4 writes the table on a response, so the bench must fail its RTL
open_write_previous: $(OPEN_WRITE_BUILD)/previous/obj/bench
	@log=$(OPEN_WRITE_BUILD)/previous/run.log; start=$$(date +%s); \
	  $(OPEN_WRITE_PINNED) $< +verilator+seed+1 > $$log 2>&1; \
	  echo "wall time $$(( $$(date +%s) - start )) s" >> $$log; \
	  grep -h ' ERROR ' $$log | head -8 | sed 's/^/release 1.4 rtl: /'; \
	  $(call open_write_show,$$log,release 1.4 rtl) | grep -v ' ERROR '; \
	  $(call open_write_expect_fail,$$log,release 1.4 rtl)

open_write_check: open_write_rtl open_write_previous open_write_netlist
