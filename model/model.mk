MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

model_names := tasks pipeline replay
model_sources := $(model_names:%=$(MODEL_BUILD)/%.c)
model_checkers := $(model_names:%=$(MODEL_BUILD)/%)
model_runs := $(model_names:%=model-%)

# Builds of the replay model with constants changed. The rules as the specification states them fail; the candidate rules pass, and each variant drops
# one of the candidate's rules back to release 1.4.1's and must fail.
replay_resume := -e 's/resume_for_expected: false;/resume_for_expected: true;/' -e 's/drop_ends_hold: false;/drop_ends_hold: true;/'
replay_old-afc := $(replay_resume) -e 's/check_control_crc: true;/check_control_crc: false;/'
replay_kept-afc := $(replay_resume) -e 's/drop_ends_hold: true;/drop_ends_hold: false;/' -e 's/clear_on_drop: true;/clear_on_drop: false;/'
replay_builds := replay-old-afc replay-kept-afc replay-resume
replay_variants := replay-old-afc replay-kept-afc
variant_runs := $(replay_variants:%=model-%)

# one thread, so that a counterexample is the shortest one and the same on every run
model_threads = $(MODEL_THREADS)
$(MODEL_BUILD)/replay.c $(replay_builds:%=$(MODEL_BUILD)/%.c): model_threads := 1

.PHONY: model model-variants $(model_runs) $(variant_runs) model-replay-resume

model: $(model_runs)

model-variants: $(variant_runs)

$(model_sources): $(MODEL_BUILD)/%.c: $(MODEL_DIR)%.m
	@mkdir -p $(@D)
	rumur --threads $(model_threads) --output $@ $<

# a build that leaves the model unchanged fails
$(replay_builds:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/replay-%.m: $(MODEL_DIR)replay.m
	@mkdir -p $(@D)
	sed $(replay_$*) $< > $@
	! cmp -s $< $@

$(replay_builds:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(model_threads) --output $@ $<

$(model_checkers) $(replay_builds:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run past the time limit fails like a counterexample
$(model_runs) model-replay-resume: model-%: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	@grep -h -e 'cover' -e 'states, ' $(MODEL_BUILD)/$*.log

# a variant passes only when the checker reports a broken property
$(variant_runs): model-%: $(MODEL_BUILD)/%
	! timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -h -e 'Assertion failed' -e 'liveness property .* violated' $(MODEL_BUILD)/$*.log
	@grep -h -e 'states, ' $(MODEL_BUILD)/$*.log
