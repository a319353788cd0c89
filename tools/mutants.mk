# the counter bench of tests/mutants, with the options of the sign-off bench, on the RTL and on the
# mutated netlist of a sign-off run

MUTANT_VERILATE ?= poppy verilate
MUTANT_CPUS ?= 12-13
MUTANT_THREADS ?= 2
MUTANT_PINNED := taskset -c $(MUTANT_CPUS)

MUTANT_DIR ?= build/signoff/ufs_tracer/mutants
MUTANTS_BUILD ?= build/mutants_tb
SURVIVORS ?= 5 97

RTL_FILES := $(addprefix rtl/,ufs_pkg.sv sync_cell.sv reset_sync.sv clock_gate.sv sram_task.sv \
  sram_lun_queue.sv sram_rtt.sv sram_trace.sv timestamp.sv lane_rx.sv deskew_merge.sv frame_decoder.sv \
  upiu_parser.sv header_queue.sv lun_slots.sv window_table.sv correlator.sv trace_buffer.sv reg_port.sv \
  reg_bank.sv ufs_tracer.sv)
MUTATED_FILES := $(MUTANT_DIR)/nets.v $(MUTANT_DIR)/mutated.v
MODEL_FILES := $(addprefix tb/models/,ICGx1_ASAP7_75t_L.sv fakeram7_64x256.sv fakeram7_256x32.sv \
  fakeram_256x64.sv fakeram_256x128.sv)
BENCH_FILES := tb/ufs_tb_pkg.sv tb/ufs_lane_port.sv tb/ufs_reg_driver.sv tests/mutants/counter_tb.sv

VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
  --top-module counter_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -Itb/models -Itb -Irtl

# $(call verilate,FOLDER,DESIGN_FILES)
define verilate
	rm -rf $(1)
	mkdir -p $(1)
	$(MUTANT_PINNED) $(MUTANT_VERILATE) $(VERILATOR_FLAGS) --Mdir $(1)/obj $(2) $(MODEL_FILES) $(BENCH_FILES) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
	$(MUTANT_PINNED) $(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(MUTANT_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; exit 1; }
endef

$(MUTANTS_BUILD)/rtl/obj/bench: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
	$(call verilate,$(MUTANTS_BUILD)/rtl,$(RTL_FILES))

$(MUTANTS_BUILD)/mutated/obj/bench: $(MUTATED_FILES) $(MODEL_FILES) $(BENCH_FILES)
	$(call verilate,$(MUTANTS_BUILD)/mutated,$(MUTATED_FILES))

# the test that catches each survivor of the release 1.5 draw
test_of_5 := overflows_h0
test_of_97 := clears
TESTS := headers resyncs overflows overflows_h0 clears

# mutant 5 first reads wrong at 1,048,576 lane 0 overflows, which the RTL runs in full
OVERFLOW_H0_EVENTS ?= 1048576

# mutant 26 of the release 1.4 draw (MUTANT_DIR at that run's mutants) first reads wrong at 4,194,304
# overflows, about 43 ms of simulated time, so mutants_check runs the lane 1 overflow test at OVERFLOW_EVENTS,
# and mutant26_full runs the full count
test_of_26 := overflows
OVERFLOW_EVENTS ?= 10000
OVERFLOW_MUTANT ?= 26
OVERFLOW_FIRST_WRONG := 4194304
MUTANT26_EVENTS ?= $(OVERFLOW_FIRST_WRONG)
MUTANT26_RUNS ?= rtl $(OVERFLOW_MUTANT)

# $(call run_bench,BENCH,LOG,ARGUMENTS)
run_bench = $(MUTANT_PINNED) $(1) +verilator+seed+1 $(3) > $(2) 2>&1

.PHONY: mutants_rtl mutants_survivors mutants_check mutant26_full
mutants_rtl: $(MUTANTS_BUILD)/rtl/obj/bench
	@for test in $(TESTS); do \
	  case $$test in overflows) count=+events=$(OVERFLOW_EVENTS);; overflows_h0) count=+events=$(OVERFLOW_H0_EVENTS);; \
	    *) count=;; esac; \
	  $(call run_bench,$<,$(MUTANTS_BUILD)/rtl/$$test.log,+test=$$test $$count); \
	  grep -h 'ERROR\|BENCH\|walltime' $(MUTANTS_BUILD)/rtl/$$test.log | sed "s/^/rtl $$test: /"; \
	  grep -q '^BENCH PASS' $(MUTANTS_BUILD)/rtl/$$test.log || exit 1; \
	done

# each survivor must fail its test with an ERROR line
mutants_survivors: $(MUTANTS_BUILD)/mutated/obj/bench
	@for number in $(SURVIVORS); do \
	  case $$number in 5) test=$(test_of_5);; 97) test=$(test_of_97);; \
	    *) echo "no test for $$number"; exit 1;; esac; \
	  log=$(MUTANTS_BUILD)/mutated/$$number.$$test.log; \
	  $(call run_bench,$<,$$log,+test=$$test +signoff_mutant=$$number); \
	  grep -h 'ERROR\|BENCH\|walltime' $$log | sed "s/^/mutant $$number $$test: /"; \
	  grep -q '^BENCH FAIL' $$log && grep -q ' ERROR ' $$log || { echo "mutant $$number survives $$test"; exit 1; }; \
	done

mutants_check: mutants_rtl mutants_survivors

# the runs of MUTANT26_RUNS (rtl, none for the mutated netlist with no mutant, or a mutant's number) go
# side by side, each with its wall time in mutant26_full.times; the RTL and the netlist with no mutant must
# pass, and the mutant must fail from its first wrong count on and pass below it
mutant26_full: $(MUTANTS_BUILD)/rtl/obj/bench $(MUTANTS_BUILD)/mutated/obj/bench
	@rm -f $(MUTANTS_BUILD)/mutant26_full.times
	@for run in $(MUTANT26_RUNS); do \
	  case $$run in \
	    rtl) bench=$(MUTANTS_BUILD)/rtl/obj/bench; select=;; \
	    none) bench=$(MUTANTS_BUILD)/mutated/obj/bench; select=;; \
	    *) bench=$(MUTANTS_BUILD)/mutated/obj/bench; select=+signoff_mutant=$$run;; \
	  esac; \
	  log=$(MUTANTS_BUILD)/mutant26_full.$$run.log; \
	  { start=$$(date +%s.%N); \
	    $(call run_bench,$$bench,$$log,+test=$(test_of_26) +events=$(MUTANT26_EVENTS) $$select); \
	    echo "$$run $(MUTANT26_EVENTS) $$start $$(date +%s.%N)" \
	      | awk '{ printf "%s: %d overflows, %.1f s wall\n", $$1, $$2, $$4 - $$3 }' >> $(MUTANTS_BUILD)/mutant26_full.times; } & \
	done; \
	wait
	@cat $(MUTANTS_BUILD)/mutant26_full.times
	@for run in $(MUTANT26_RUNS); do \
	  log=$(MUTANTS_BUILD)/mutant26_full.$$run.log; \
	  grep -h 'ERROR\|BENCH\|simulated' $$log | sed "s/^/$$run: /"; \
	  case $$run in \
	    rtl|none) grep -q '^BENCH PASS' $$log || { echo "$$run fails the overflow test"; exit 1; };; \
	    *) if [ $(MUTANT26_EVENTS) -ge $(OVERFLOW_FIRST_WRONG) ]; then \
	         grep -q '^BENCH FAIL' $$log && grep -q ' ERROR ' $$log || { echo "mutant $$run survives $(MUTANT26_EVENTS) overflows"; exit 1; }; \
	       else \
	         grep -q '^BENCH PASS' $$log || { echo "mutant $$run fails below its first wrong count"; exit 1; }; \
	       fi;; \
	  esac; \
	done
