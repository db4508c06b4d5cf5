# Regulator models and reference model

MODEL_BUILD := build/model
MODEL_CC := gcc -std=c11 -O2 -mcx16
MODEL_LIMIT := 280

# Run the verifiers side by side, the longest first. Counterexample runs use one thread, so that
# they find the shortest trace and give the same state count every time.
MODEL_JOBS := 8
MODEL_THREADS := 2

# edits applied to a model source for one run
model_width = -e 's/WMIN: 1;/WMIN: $(1);/' -e 's/WMAX: 3;/WMAX: $(1);/'
MODEL_TRACE := -e 's/NORMALIZE: true;/NORMALIZE: false;/' -e 's/FILL_RESETS: true;/FILL_RESETS: false;/'
MODEL_ABSOLUTE := -e 's/NORMALIZE: true;/NORMALIZE: false;/'
MODEL_SAFETY := -e '/^liveness/d'
MODEL_REPLAY := -e 's/REPLAY: false;/REPLAY: true;/'
MODEL_TWO_BANKS := -e 's/BANKS: 4;/BANKS: 2;/' -e 's/ROWS: 8;/ROWS: 4;/'
MODEL_CUT_AT_RESET := -e 's/CUT_AT_RESET: false;/CUT_AT_RESET: true;/'
MODEL_RESTART_UNTAGGED := -e 's/RESTART_TAGS_LAST: true;/RESTART_TAGS_LAST: false;/'

# one run: name, source, edits, expected outcome (pass or the error text)
define model_run
MODEL_RESULTS += $(MODEL_BUILD)/$(1).result

$(MODEL_BUILD)/$(1).m: model/$(2).m model/model.mk
	mkdir -p $(MODEL_BUILD)
	sed $(3) model/$(2).m > $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	rumur --threads $(if $(filter pass,$(4)),$(MODEL_THREADS),1) --pack-state off --output $$@.c $$<
	$(MODEL_CC) -o $$@ $$@.c -lpthread

$(MODEL_BUILD)/$(1).result: $(MODEL_BUILD)/$(1) model/run_check.sh model-force
	sh model/run_check.sh $$< $(MODEL_BUILD)/$(1).log '$(4)' $(MODEL_LIMIT) > $$@
	cat $$@
endef

# message model
$(eval $(call model_run,msgs,regulator_msgs,-e '',pass))
$(eval $(call model_run,msgs_release_at_start,regulator_msgs,-e 's/RELEASE_AT_START: false;/RELEASE_AT_START: true;/' $(MODEL_TRACE),read of a free bank))
$(eval $(call model_run,msgs_two_banks,regulator_msgs,$(MODEL_TWO_BANKS) $(MODEL_TRACE),no circular wait))
$(eval $(call model_run,msgs_cut_at_reset,regulator_msgs,$(MODEL_CUT_AT_RESET) $(MODEL_ABSOLUTE),host read the row count of another frame))
$(eval $(call model_run,msgs_flush_without_ack,regulator_msgs,-e 's/FLUSH_WAITS: true;/FLUSH_WAITS: false;/' $(MODEL_ABSOLUTE),word sent after a fill reset joined the frame before it))
$(eval $(call model_run,msgs_restart_untagged,regulator_msgs,$(MODEL_RESTART_UNTAGGED) $(MODEL_TRACE),first-row tag does not follow the last-row tag))

# pipeline model as planned, one width per run, and widths 1 and 2 for the restart
$(eval $(call model_run,pipe_w1,regulator_pipe,$(call model_width,1),pass))
$(eval $(call model_run,pipe_w2,regulator_pipe,$(call model_width,2),pass))
$(eval $(call model_run,pipe_w3,regulator_pipe,$(call model_width,3) $(MODEL_SAFETY),pass))
$(eval $(call model_run,pipe_w12,regulator_pipe,-e 's/WMAX: 3;/WMAX: 2;/' $(MODEL_SAFETY),pass))

# pipeline margins that hold
$(eval $(call model_run,pipe_release_at_last_read_w1,regulator_pipe,-e 's/RELEASE_AT: 2;/RELEASE_AT: 1;/' $(call model_width,1) $(MODEL_SAFETY),pass))
$(eval $(call model_run,pipe_release_at_last_read_w3,regulator_pipe,-e 's/RELEASE_AT: 2;/RELEASE_AT: 1;/' $(call model_width,3) $(MODEL_SAFETY),pass))
$(eval $(call model_run,pipe_complete_at_pop_w1,regulator_pipe,-e 's/COMPLETE_AT_POP: false;/COMPLETE_AT_POP: true;/' $(call model_width,1) $(MODEL_SAFETY),pass))
$(eval $(call model_run,pipe_complete_at_pop_w3,regulator_pipe,-e 's/COMPLETE_AT_POP: false;/COMPLETE_AT_POP: true;/' $(call model_width,3) $(MODEL_SAFETY),pass))
$(eval $(call model_run,pipe_replay_w1,regulator_pipe,$(MODEL_REPLAY) $(call model_width,1) $(MODEL_SAFETY),pass))
$(eval $(call model_run,pipe_replay_w3,regulator_pipe,$(MODEL_REPLAY) $(call model_width,3) $(MODEL_SAFETY),pass))
$(eval $(call model_run,pipe_release_at_capture_w1,regulator_pipe,-e 's/RELEASE_AT: 2;/RELEASE_AT: 3;/' $(MODEL_REPLAY) $(call model_width,1),pass))
$(eval $(call model_run,pipe_release_at_capture_w3,regulator_pipe,-e 's/RELEASE_AT: 2;/RELEASE_AT: 3;/' $(MODEL_REPLAY) $(call model_width,3) $(MODEL_SAFETY),pass))

# pipeline faults that must give a counterexample
$(eval $(call model_run,pipe_release_at_accept,regulator_pipe,-e 's/RELEASE_AT: 2;/RELEASE_AT: 0;/' $(call model_width,1) $(MODEL_TRACE),read of a free bank))
$(eval $(call model_run,pipe_write_through,regulator_pipe,-e 's/RELEASE_AT: 2;/RELEASE_AT: 1;/' -e 's/WRITE_THROUGH: false;/WRITE_THROUGH: true;/' $(call model_width,1) $(MODEL_TRACE),captured word from the wrong row))
$(eval $(call model_run,pipe_replay_release_at_last_read,regulator_pipe,-e 's/RELEASE_AT: 2;/RELEASE_AT: 1;/' $(MODEL_REPLAY) $(call model_width,1) $(MODEL_TRACE),repeated read of a free bank))
$(eval $(call model_run,pipe_hold_counts_cycles,regulator_pipe,-e 's/HOLD_COUNTS_CYCLES: false;/HOLD_COUNTS_CYCLES: true;/' $(call model_width,1) $(MODEL_TRACE),command register overwritten before its reads))
$(eval $(call model_run,pipe_two_banks,regulator_pipe,$(MODEL_TWO_BANKS) $(call model_width,1) $(MODEL_TRACE),no circular wait))
$(eval $(call model_run,pipe_cut_at_reset,regulator_pipe,$(MODEL_CUT_AT_RESET) $(call model_width,1) $(MODEL_ABSOLUTE),host read the row count of another frame))
# the old cut behaviour again without the host's count check, which leaves the hold check to see it
$(eval $(call model_run,pipe_cut_at_reset_hold,regulator_pipe,$(MODEL_CUT_AT_RESET) -e '/host read the row count/d' $(call model_width,1) $(MODEL_ABSOLUTE),line of the next frame started before the host cleared the cut))
$(eval $(call model_run,pipe_restart_untagged,regulator_pipe,$(MODEL_RESTART_UNTAGGED) -e 's/WMAX: 3;/WMAX: 2;/' $(MODEL_TRACE),window mixes widths))

# longest runs, started first
MODEL_FIRST := $(patsubst %,$(MODEL_BUILD)/%.result,pipe_w2 msgs pipe_w12 pipe_w3 \
	pipe_release_at_capture_w3 pipe_release_at_last_read_w3 pipe_complete_at_pop_w3 pipe_replay_w3)

.PHONY: model model-runs model-self-test model-tools model-force

model-tools:
	command -v rumur > /dev/null || apt-get install -y rumur

model-self-test:
	python3 model/lbuf_model.py --self-test

$(MODEL_RESULTS): | model-tools

model-runs: $(MODEL_FIRST) $(MODEL_RESULTS)

model: model-self-test model-tools
	$(MAKE) --no-print-directory -j $(MODEL_JOBS) model-runs
	cat $(MODEL_RESULTS) > $(MODEL_BUILD)/summary.txt
	test $$(grep -c ': pass' $(MODEL_BUILD)/summary.txt) -eq $(words $(MODEL_RESULTS))
	@echo "MODEL PASS"
