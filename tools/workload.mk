# The locked bench's workload and peak runs on the RTL at the chip's 1.175 GHz, outside sign-off, which
# runs every bench run at the period of design.json. The simulator builds the bench as sign-off does.

WORKLOAD_VERILATE ?= poppy verilate
WORKLOAD_CPUS ?= 12-13
WORKLOAD_THREADS ?= 2
WORKLOAD_PINNED := taskset -c $(WORKLOAD_CPUS)
WORKLOAD_BUILD ?= build/workload_851
WORKLOAD_PERIOD_NS ?= 0.851

WORKLOAD_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

WORKLOAD_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
  --top-module ufs_tracer_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -I$(BENCH)/tb/models -I$(BENCH)/tb -Irtl

# the bench files are the patched copy that bench_sources makes
$(WORKLOAD_BUILD)/obj/bench: $(DESIGN_FILES) $(BENCH)/tb.applied
	rm -rf $(WORKLOAD_BUILD)
	mkdir -p $(WORKLOAD_BUILD)
	$(WORKLOAD_PINNED) $(WORKLOAD_VERILATE) $(WORKLOAD_FLAGS) --Mdir $(WORKLOAD_BUILD)/obj $(DESIGN_FILES) $(WORKLOAD_BENCH) \
	  > $(WORKLOAD_BUILD)/build.log 2>&1 || { tail -20 $(WORKLOAD_BUILD)/build.log; exit 1; }
	$(WORKLOAD_PINNED) $(MAKE) -s -C $(WORKLOAD_BUILD)/obj -f Vbench.mk -j $(WORKLOAD_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(WORKLOAD_BUILD)/compile.log 2>&1 || { tail -20 $(WORKLOAD_BUILD)/compile.log; exit 1; }

.PHONY: workload_851
workload_851: $(WORKLOAD_BUILD)/obj/bench
	@for test in workload peak; do \
	  log=$(WORKLOAD_BUILD)/$$test.log; \
	  $(WORKLOAD_PINNED) $< +verilator+seed+1 +test=$$test +period_ns=$(WORKLOAD_PERIOD_NS) > $$log 2>&1; \
	  grep -h 'FIGURE\|BENCH\|ERROR\|period' $$log | sed "s/^/$$test at $(WORKLOAD_PERIOD_NS) ns: /"; \
	  grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || { echo "$$test at $(WORKLOAD_PERIOD_NS) ns failed"; exit 1; }; \
	done
