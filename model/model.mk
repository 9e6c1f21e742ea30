# Protocol models

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur

MODEL_PIPELINE_TWO := COUNTERS=2 VALUES=4 MAX_UPDATES=10 STAGING_RECORDS=2 FRAME_RECORDS=2
MODEL_PIPELINE_FOUR := COUNTERS=4 VALUES=4 MAX_UPDATES=6 STAGING_RECORDS=2 FRAME_RECORDS=2

MODEL_PASSES :=
MODEL_FAILURES :=

# Declare a run that must find no error: name, model, constants
define model_pass
MODEL_PASSES += $(MODEL_BUILD)/$(1).pass
$(MODEL_BUILD)/$(1).pass: MODEL_SOURCE := $(MODEL_DIR)/$(2)
$(MODEL_BUILD)/$(1).pass: MODEL_SETTINGS := $(3)
endef

# Declare a mistaken variant that must fail: name, model, constants, expected error
define model_failure
MODEL_FAILURES += $(MODEL_BUILD)/$(1).fail
$(MODEL_BUILD)/$(1).fail: MODEL_SOURCE := $(MODEL_DIR)/$(2)
$(MODEL_BUILD)/$(1).fail: MODEL_SETTINGS := $(3)
$(MODEL_BUILD)/$(1).fail: MODEL_EXPECT := $(4)
endef

# Sizes
$(eval $(call model_pass,pipeline_two,cse_pipeline.m,$(MODEL_PIPELINE_TWO) VARIANT=0))
$(eval $(call model_pass,pipeline_four,cse_pipeline.m,$(MODEL_PIPELINE_FOUR) VARIANT=0))
$(eval $(call model_pass,messages_two,cse_messages.m,SLICES=2 VARIANT=0))
$(eval $(call model_pass,messages_three,cse_messages.m,SLICES=3 VARIANT=0))

# Pipeline mistakes
$(eval $(call model_failure,pipeline_no_write_bypass,cse_pipeline.m,$(MODEL_PIPELINE_TWO) VARIANT=1,update lost or applied out of order))
$(eval $(call model_failure,pipeline_shadow_at_read,cse_pipeline.m,$(MODEL_PIPELINE_TWO) VARIANT=2,shadow port used twice|read of undefined value in shadow))
$(eval $(call model_failure,pipeline_saved_at_write,cse_pipeline.m,$(MODEL_PIPELINE_TWO) VARIANT=3,exported value differs))
$(eval $(call model_failure,pipeline_bypass_reversed,cse_pipeline.m,$(MODEL_PIPELINE_TWO) VARIANT=4,update lost or applied out of order))
$(eval $(call model_failure,pipeline_arm_after_freeze,cse_pipeline.m,$(MODEL_PIPELINE_TWO) VARIANT=5,exported value differs))
$(eval $(call model_failure,pipeline_early_first_slot,cse_pipeline.m,$(MODEL_PIPELINE_TWO) VARIANT=6,exported value differs))
$(eval $(call model_failure,pipeline_copy_regfile_word,cse_pipeline.m,$(MODEL_PIPELINE_TWO) VARIANT=7,exported value differs))
$(eval $(call model_failure,pipeline_room_ignores_flight,cse_pipeline.m,$(MODEL_PIPELINE_TWO) VARIANT=8,staging overflow))
$(eval $(call model_failure,pipeline_extra_port_stage,cse_pipeline.m,$(MODEL_PIPELINE_TWO) VARIANT=9,accepted before the freeze copies))
$(eval $(call model_failure,pipeline_staging_below_frame,cse_pipeline.m,$(MODEL_PIPELINE_TWO) STAGING_RECORDS=1 VARIANT=0,deadlock))

# Message mistakes
$(eval $(call model_failure,messages_no_busy_check,cse_messages.m,SLICES=2 VARIANT=1,snap_start while the slice scans))
$(eval $(call model_failure,messages_busy_ends_at_last_slice,cse_messages.m,SLICES=2 VARIANT=2,wrong snapshot number|command taken while busy))
$(eval $(call model_failure,messages_done_splits_response,cse_messages.m,SLICES=2 VARIANT=3,done status splits a response))
$(eval $(call model_failure,messages_status_built_at_accept,cse_messages.m,SLICES=2 VARIANT=4,status word disagrees with the done status))
$(eval $(call model_failure,messages_separate_write_path,cse_messages.m,SLICES=2 VARIANT=5,configuration write while the slice scans))

.PHONY: model model-tools

model: $(MODEL_PASSES) $(MODEL_FAILURES)
	@cat $^
	@echo "model: $(words $(MODEL_PASSES)) runs without error, $(words $(MODEL_FAILURES)) variants failed as they must"

# Install the checker when it is missing.
model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: installing rumur"; \
	  apt-get update -qq && apt-get install -y -qq rumur >/dev/null; }
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found"; exit 1; }

# Set the constants, generate the checker and compile it. The later settings
# win, so a run can override one constant of a size.
define model_compile
	@mkdir -p $(MODEL_BUILD)
	@echo "model $(1): $(MODEL_SETTINGS)"
	@cp $(MODEL_SOURCE) $(MODEL_BUILD)/$(1).m
	@for setting in $(MODEL_SETTINGS); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name : .*;/  $$name : $$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$name : $$value;$$" $(MODEL_BUILD)/$(1).m \
	    || { echo "model $(1): $(MODEL_SOURCE) has no constant $$name"; exit 1; }; \
	done
	@$(RUMUR) --quiet --threads $(2) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# Run the checker under the time limit and leave its status and time behind.
define model_run
	@start=$$(date +%s%N); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	echo $$? > $(MODEL_BUILD)/$(1).status; \
	echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(MODEL_BUILD)/$(1).ms; \
	if [ $$(cat $(MODEL_BUILD)/$(1).status) -eq 124 ]; then \
	  echo "model $(1): FAIL, still running after $(MODEL_TIMEOUT) s"; exit 1; fi
endef

$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/cse_pipeline.m $(MODEL_DIR)/cse_messages.m $(MODEL_DIR)/model.mk | model-tools
	$(call model_compile,$*,$(MODEL_THREADS))
	$(call model_run,$*)
	@log=$(MODEL_BUILD)/$*.log; \
	if [ $$(cat $(MODEL_BUILD)/$*.status) -ne 0 ] || ! grep -q "No error found" $$log; then \
	  echo "model $*: FAIL, see $$log"; \
	  grep -m1 -E "Assertion failed|undefined|deadlock|liveness|invariant" $$log; \
	  exit 1; fi; \
	states=$$(grep -oE "[0-9]+ states" $$log | tail -n 1); \
	ms=$$(cat $(MODEL_BUILD)/$*.ms); \
	printf "model %s: no error, %s in %d.%d s\n" $* "$$states" $$((ms / 1000)) $$((ms % 1000 / 100)) | tee $@

# Variants run on one thread, so the search order and the first
# counterexample are the same on every run.
$(MODEL_BUILD)/%.fail: $(MODEL_DIR)/cse_pipeline.m $(MODEL_DIR)/cse_messages.m $(MODEL_DIR)/model.mk | model-tools
	$(call model_compile,$*,1)
	$(call model_run,$*)
	@log=$(MODEL_BUILD)/$*.log; \
	if [ $$(cat $(MODEL_BUILD)/$*.status) -ne 1 ] || ! grep -qE "$(MODEL_EXPECT)" $$log; then \
	  echo "model $*: FAIL, the variant did not give the expected counterexample ($(MODEL_EXPECT)), see $$log"; \
	  exit 1; fi; \
	found=$$(grep -m1 -oE "$(MODEL_EXPECT)" $$log); \
	steps=$$(grep -cE "^(Rule|Startstate)" $$log); \
	printf "model %s: counterexample as required, %s (%d steps)\n" $* "$$found" $$steps | tee $@
