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

# Equivalence of the ECO's routed netlist with the patched RTL, in the same two proofs: the patched RTL
# against its synthesized netlist, guided by that synthesis's inner stages, and that netlist against
# the ECO's final netlist, which is release 1.5's final netlist with the metal-only edit. The second
# proof reads a copy of the ECO's netlist in which each spare flop of the edit bears the name of the
# register that it stands for: with free registers the checker found no partner for them (a relation
# that names do not give) and ended undecided after 594 s.
EQUIV_ECO_DIR = $(shell realpath -m build)/equiv_eco

.PHONY: equiv_eco
equiv_eco:
	rm -rf $(EQUIV_ECO_DIR)
	mkdir -p $(EQUIV_ECO_DIR)/rtl/in $(EQUIV_ECO_DIR)/layout/in $(LOGS)
	$(PINNED) $(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_ECO_DIR)/rtl/findings.txt -o $(EQUIV_ECO_DIR)/rtl/in/ref.v $(ECO_FILES) > $(LOGS)/equiv_eco_ref.log 2>&1 \
	  || { tail -20 $(LOGS)/equiv_eco_ref.log; exit 1; }
	cp -r $(ECO)/synth_stages $(EQUIV_ECO_DIR)/rtl/in/stages
	$(call drop_scan_out,$(ECO)/synth.v,$(EQUIV_ECO_DIR)/rtl/in/synth.v)
	$(call equiv_job,$(EQUIV_ECO_DIR)/rtl,'in/ref.v' 'in/ref.v.boxes','in/synth.v' 'in/ref.v.boxes',"coarse_cells: true" "hints: ['in/stages']")
	cd $(EQUIV_ECO_DIR)/rtl && $(PINNED) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
	@tail -1 $(EQUIV_ECO_DIR)/rtl/eqcheck.out
	cp $(EQUIV_ECO_DIR)/rtl/in/synth.v $(EQUIV_ECO_DIR)/layout/in/synth.v
	$(call drop_scan_out,$(ECO)/final.v,$(EQUIV_ECO_DIR)/layout/in/routed.v)
	python3 flow/eco_flop_names.py --flops $(ECO)/reports/eco_metal/flops.txt --golden $(EQUIV_ECO_DIR)/layout/in/synth.v \
	  --netlist $(EQUIV_ECO_DIR)/layout/in/routed.v
	$(call equiv_job,$(EQUIV_ECO_DIR)/layout,'in/synth.v','in/routed.v',)
	cd $(EQUIV_ECO_DIR)/layout && $(PINNED) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
	@tail -1 $(EQUIV_ECO_DIR)/layout/eqcheck.out

# The ECO's final netlist against release 1.5's synthesis must fail, at the frame decoders' registers
# that the change gives a new next state, which shows that the change is in the layout. Release 1.5
# has no register for the lost marks, so the proof's copy takes the two spare flops out and ties the
# marks to 'not lost'; every point that differs must lie in a frame decoder. Registers are
# paired by name from the first frame, since the free pairing of the other proofs searches for a
# relation that the changed registers do not have and ends undecided. eqcheck's exit 1 is a proven
# difference; 0 or any other code fails this target.
EQUIV_RELEASE_DIR = $(shell realpath -m build)/equiv_eco_release

.PHONY: equiv_eco_release
equiv_eco_release:
	rm -rf $(EQUIV_RELEASE_DIR)
	mkdir -p $(EQUIV_RELEASE_DIR)/in $(LOGS)
	$(call drop_scan_out,$(SYNTH_NETLIST),$(EQUIV_RELEASE_DIR)/in/synth.v)
	$(call drop_scan_out,$(ECO)/final.v,$(EQUIV_RELEASE_DIR)/in/routed.v)
	python3 flow/eco_flop_names.py --flops $(ECO)/reports/eco_metal/flops.txt --golden $(EQUIV_RELEASE_DIR)/in/synth.v \
	  --netlist $(EQUIV_RELEASE_DIR)/in/routed.v --tie 0
	$(call equiv_job,$(EQUIV_RELEASE_DIR),'in/synth.v','in/routed.v',)
	sed -i -e 's/^mode: replace$$/mode: strict/' -e '/^reset/d' $(EQUIV_RELEASE_DIR)/job.yaml
	printf "%s\n" "registers: paired" "max_reported_differences: 1000" >> $(EQUIV_RELEASE_DIR)/job.yaml
	cd $(EQUIV_RELEASE_DIR) && { $(PINNED) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }
	@tail -1 $(EQUIV_RELEASE_DIR)/eqcheck.out
	@test "$$(cat $(EQUIV_RELEASE_DIR)/status)" = 1 || { echo "equiv_eco_release: eqcheck ended with $$(cat $(EQUIV_RELEASE_DIR)/status), not a proven difference"; exit 1; }
	@python3 -c 'import json, re, collections, sys; d = json.load(open("$(EQUIV_RELEASE_DIR)/report.json"))["diagnosis"]; \
	  print("points that differ:", d["failing_found"]); \
	  print(collections.Counter(re.sub(r"\[\d+\]|\$$.*", "", point["golden"]) for point in d["failing"]).most_common()); \
	  outside = [point["golden"] for point in d["failing"] if not point["golden"].startswith(("u_frame_h2d.", "u_frame_d2h."))]; \
	  sys.exit("equiv_eco_release: points differ outside the frame decoders: %s" % outside[:5] if outside or not d["failing"] else 0)'
