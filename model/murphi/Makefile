# Line cache protocol models

BUILD ?= ../../build/murphi
RUMUR ?= rumur
RUMUR_FLAGS := --threads 4 --deadlock-detection stuttering
CC ?= cc
CFLAGS := -O2 -mcx16
TIME_LIMIT := 240

MODELS := row_messages row_pipeline
PLAN_MODELS := plan_messages plan_reads plan_pipeline

.PHONY: all plan clean $(MODELS) $(PLAN_MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# Generate and compile the verifiers
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.exe: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/row_%.m: row_%.m | $(BUILD)
	cp $< $@

# Check the protocol models, which must report no error
$(MODELS): %: $(BUILD)/%.exe
	@echo "model $@: checking"
	@timeout $(TIME_LIMIT) $(BUILD)/$@.exe > $(BUILD)/$@.log 2>&1 \
	  || { grep -v "^	 thread" $(BUILD)/$@.log | tail -60; echo "model $@: FAIL"; exit 1; }
	@grep -q "No error found" $(BUILD)/$@.log || { echo "model $@: FAIL"; exit 1; }
	@grep -A2 "State Space Explored" $(BUILD)/$@.log | grep "states"
	@echo "model $@: PASS"

# Variants with the plan's rules, which must reproduce their counterexamples
$(BUILD)/plan_messages.m: row_messages.m | $(BUILD)
	sed 's/DROP_TAG_AT_ISSUE: true/DROP_TAG_AT_ISSUE: false/' $< > $@

$(BUILD)/plan_reads.m: $(BUILD)/plan_messages.m
	sed '/^invariant "tag names the row in its slot"/,/endforall;/d' $< > $@

$(BUILD)/plan_pipeline.m: row_pipeline.m | $(BUILD)
	sed 's/PROTECT_PIPELINE_ROWS: true/PROTECT_PIPELINE_ROWS: false/' $< > $@

plan_messages: EXPECT := invariant "tag names the row in its slot" failed
plan_reads plan_pipeline: EXPECT := read of a row that is not resident

$(PLAN_MODELS): %: $(BUILD)/%.exe
	@echo "model $@: expecting a counterexample"
	@! timeout $(TIME_LIMIT) $(BUILD)/$@.exe > $(BUILD)/$@.log 2>&1 \
	  || { echo "model $@: FAIL, no counterexample"; exit 1; }
	@grep -q '$(EXPECT)' $(BUILD)/$@.log \
	  || { tail -20 $(BUILD)/$@.log; echo "model $@: FAIL, other error"; exit 1; }
	@echo "model $@: counterexample reproduced, trace in $(BUILD)/$@.log"

plan: $(PLAN_MODELS)

clean:
	rm -rf $(BUILD)
