GATESYN ?= gatesyn
LAYPNR ?= laypnr

# pinned, at most eight threads
THREADS ?= 8
CPUS ?= 0-7
PINNED := taskset -c $(CPUS)

SYNTH_TOOL = $(PINNED) $(GATESYN) tools/synth.tcl
PNR_TOOL = $(PINNED) $(LAYPNR) -exit

TOOL_VERSIONS = $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1)

export THREADS

# the ECO stage's repair on extracted parasitics, written in the router's own commands
export ROUTED_REPAIR := tools/routed_repair.tcl

# Equivalence of the routed netlist with the RTL, in two proofs: the RTL against the synthesized
# netlist, guided by synthesis's inner stages, and that netlist against the routed one. A single proof
# of the routed netlist against the RTL ran out of an hour's budget. The checker refuses paths through
# links and inputs in its working folder, so each proof runs in the build folder's real path with its
# inputs one folder below. Scan is held off and the scan outputs, which the RTL ties low, are taken off
# every design.
EQCHECK ?= eqcheck
EQUIV_DIR = $(shell realpath -m build)/equiv
EQUIV_NETLIST = $(BUILD)/7_eco.v
EQUIV_LIBS = $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz)))) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_CLOCKS = clk_core rxclk_h0 rxclk_h1 rxclk_d0 rxclk_d1 clk_reg
EQUIV_RESETS = rst_core_n rst_reg_n rst_h0_n rst_h1_n rst_d0_n rst_d1_n
empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(1)))

# a netlist without the scan output port
drop_scan_out = perl -0pe 's/,\s*\bscan_out\s*\)\s*;/);/; s/\n\s*scan_out\s*,//; s/^\s*output\s+\[12:0\]\s+scan_out;/ wire [12:0] scan_out;/m' $(1) > $(2)

# equiv_job FOLDER GOLDEN CANDIDATE EXTRA...: the job file of one proof
define equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - [$(call yaml_list,$(2))]" \
	  "  - [$(call yaml_list,$(3))]" \
	  "verilog_design1_top: '$(DESIGN_TOP)'" \
	  "verilog_design2_top: '$(DESIGN_TOP)'" \
	  "liberty_files: [$(call yaml_list,$(EQUIV_LIBS))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "clock: [$(call yaml_list,$(EQUIV_CLOCKS))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "reset: {$(subst @, ,$(call yaml_list,$(EQUIV_RESETS:%=%:@0)))}" \
	  "reset_cycles: 4" \
	  $(4) \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
endef

.PHONY: equiv
equiv:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/rtl/in $(EQUIV_DIR)/layout/in $(LOGS)
	$(PINNED) $(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/rtl/findings.txt -o $(EQUIV_DIR)/rtl/in/ref.v $(DESIGN_FILES) > $(LOGS)/equiv_ref.log 2>&1 \
	  || { tail -20 $(LOGS)/equiv_ref.log; exit 1; }
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/rtl/in/stages
	$(call drop_scan_out,$(SYNTH_NETLIST),$(EQUIV_DIR)/rtl/in/synth.v)
	$(call equiv_job,$(EQUIV_DIR)/rtl,'in/ref.v' 'in/ref.v.boxes','in/synth.v' 'in/ref.v.boxes',"coarse_cells: true" "hints: ['in/stages']")
	cd $(EQUIV_DIR)/rtl && $(PINNED) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
	@tail -1 $(EQUIV_DIR)/rtl/eqcheck.out
	cp $(EQUIV_DIR)/rtl/in/synth.v $(EQUIV_DIR)/layout/in/synth.v
	$(call drop_scan_out,$(EQUIV_NETLIST),$(EQUIV_DIR)/layout/in/routed.v)
	$(call equiv_job,$(EQUIV_DIR)/layout,'in/synth.v','in/routed.v',)
	cd $(EQUIV_DIR)/layout && $(PINNED) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
	@tail -1 $(EQUIV_DIR)/layout/eqcheck.out
