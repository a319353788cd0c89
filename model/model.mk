MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

model_names := tasks pipeline replay
model_sources := $(model_names:%=$(MODEL_BUILD)/%.c)
model_checkers := $(model_names:%=$(MODEL_BUILD)/%)
model_runs := $(model_names:%=model-%)

# Builds of the replay model with constants changed. The file holds the rules of release 1.5.1, which pass. Each variant must fail.
# replay-release15 has the rules of release 1.5, and the other two each take one rule back to an earlier release's. The alternative sets
# the expected number from the AFC that ends a hold, and it is run by hand.
replay_release15 := -e 's/resume_for_expected: true;/resume_for_expected: false;/' -e 's/drop_ends_hold: true;/drop_ends_hold: false;/'
replay_old-afc := -e 's/check_control_crc: true;/check_control_crc: false;/'
replay_kept-afc := -e 's/drop_ends_hold: true;/drop_ends_hold: false;/' -e 's/clear_on_drop: true;/clear_on_drop: false;/'
replay_alternative := -e 's/expect_from_afc: false;/expect_from_afc: true;/'
replay_builds := replay-release15 replay-old-afc replay-kept-afc replay-alternative
replay_variants := replay-release15 replay-old-afc replay-kept-afc
variant_runs := $(replay_variants:%=model-%)

# one thread, so that a counterexample is the shortest one and the same on every run
model_threads = $(MODEL_THREADS)
$(MODEL_BUILD)/replay.c $(replay_builds:%=$(MODEL_BUILD)/%.c): model_threads := 1

.PHONY: model model-variants $(model_runs) $(variant_runs) model-replay-alternative
.DELETE_ON_ERROR:

model: $(model_runs)

model-variants: $(variant_runs)

$(model_sources): $(MODEL_BUILD)/%.c: $(MODEL_DIR)%.m
	@mkdir -p $(@D)
	rumur --threads $(model_threads) --output $@ $<

# each expression must change exactly one line, so a build whose pattern matches nothing fails
$(replay_builds:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/replay-%.m: $(MODEL_DIR)replay.m
	@mkdir -p $(@D)
	sed $(replay_$*) $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq $(words $(filter -e,$(replay_$*)))

$(replay_builds:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(model_threads) --output $@ $<

$(model_checkers) $(replay_builds:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run past the time limit fails like a counterexample
$(model_runs) model-replay-alternative: model-%: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	@grep -h -e 'cover' -e 'states, ' $(MODEL_BUILD)/$*.log

# a variant passes only when the checker reports a broken property
$(variant_runs): model-%: $(MODEL_BUILD)/%
	! timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -h -e 'Assertion failed' -e 'liveness property .* violated' $(MODEL_BUILD)/$*.log
	@grep -h -e 'states, ' $(MODEL_BUILD)/$*.log
