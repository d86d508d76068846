# Murphi protocol models, checked with rumur outside CI

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
TIME_LIMIT ?= 600

MODELS := epoch_protocol gridder_pipeline
EPOCH_FAULTS := 1 2 3 4 5
GRIDDER_FAULTS := 1 2 3

.PHONY: all faults clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

faults: $(EPOCH_FAULTS:%=$(BUILD)/epoch_protocol_fault%.log) $(GRIDDER_FAULTS:%=$(BUILD)/gridder_pipeline_fault%.log)

$(BUILD):
	mkdir -p $@

# fault variants
$(BUILD)/epoch_protocol_fault%.m: epoch_protocol.m | $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@

$(BUILD)/gridder_pipeline_fault%.m: gridder_pipeline.m | $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

# A single thread keeps the search breadth first, so a fault gives its shortest counterexample.
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads 1 --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Any error, deadlock or uncovered cover statement makes the verifier exit with a nonzero status.
$(BUILD)/epoch_protocol.log $(BUILD)/gridder_pipeline.log: $(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.tmp 2>&1 || { grep -v 'thread [0-9]*:' $@.tmp | tail -40; exit 1; }
	mv $@.tmp $@
	@grep -A1 'No error found' $@
	@grep 'states, ' $@

# A fault variant must fail with an error trace.
$(BUILD)/%.log: $(BUILD)/%
	if timeout $(TIME_LIMIT) $< > $@.tmp 2>&1; then echo "$*: fault not caught"; exit 1; fi
	grep -q 'error trace for' $@.tmp
	mv $@.tmp $@
	@echo "$*: $$(grep -A2 'error trace for' $@ | tail -1 | sed 's/^[[:space:]]*//'), \
	$$(grep -c '^Rule .* fired' $@) rules after the start state"

clean:
	rm -rf $(BUILD)
