# A cone of the routed layout rebuilt from spare cells on a copy, outside the release. The layout is
# read as it stands, never rebuilt from here, so its files are checked rather than named as
# prerequisites.
SPARE_TRIAL ?= $(dir $(BUILD))spare_trial
SPARE_TRIAL_START ?= $(BUILD)/8_final.odb
SPARE_TRIAL_SPEF ?= $(BUILD)/8_final.spef

.PHONY: spare_trial
spare_trial:
	@test -f $(SPARE_TRIAL_START) || { echo "spare_trial: no layout $(SPARE_TRIAL_START)"; exit 1; }
	@test -f $(SPARE_TRIAL_SPEF) || { echo "spare_trial: no parasitics $(SPARE_TRIAL_SPEF)"; exit 1; }
	@mkdir -p $(SPARE_TRIAL)
	FLOW_BUILD=$(SPARE_TRIAL) SPARE_TRIAL_START=$(SPARE_TRIAL_START) SPARE_TRIAL_SPEF=$(SPARE_TRIAL_SPEF) \
	  $(PNR_TOOL) scripts/spare_trial.tcl > $(SPARE_TRIAL)/spare_trial.log 2>&1 || { tail -20 $(SPARE_TRIAL)/spare_trial.log; exit 1; }
	@cat $(SPARE_TRIAL)/reports/spare_trial/spare_trial.rpt
