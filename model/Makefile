BUILD ?= ../build/model
THREADS ?= 2
LIMIT ?= 300
RUMUR = rumur --threads $(THREADS) --deadlock-detection stuck
CC = cc -O2 -mcx16

PASSING = messages-0 messages-6 pipeline-0
FAILING = messages-1 messages-2 messages-3 messages-4 messages-5 messages-7 messages-8 \
          pipeline-1 pipeline-2 pipeline-3 pipeline-4 pipeline-5 pipeline-6 pipeline-7 pipeline-8

.PHONY: all faults clean
.SECONDARY:

all: $(PASSING:%=$(BUILD)/%.pass)

faults: $(FAILING:%=$(BUILD)/%.fail)

# VARIANT selects the model as specified (0) or one of its known-bad cases
$(BUILD)/%.m: $(BUILD)/.dir messages.m pipeline.m
	model=$$(echo $* | sed 's/-[0-9]*$$//'); variant=$$(echo $* | sed 's/.*-//'); \
	sed "s/^  VARIANT: 0;/  VARIANT: $$variant;/" $$model.m > $@
	grep -q "^  VARIANT: $$(echo $* | sed 's/.*-//');" $@

$(BUILD)/%: $(BUILD)/%.m
	$(RUMUR) -o $@.c $<
	$(CC) -o $@ $@.c -lpthread

$(BUILD)/%.pass: $(BUILD)/% messages.m pipeline.m
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -E "states, .* rules fired" $(BUILD)/$*.log | tee $@

# A known-bad case passes only if the verifier ran to an error of the model.
$(BUILD)/%.fail: $(BUILD)/% messages.m pipeline.m
	! timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -Eq "[1-9][0-9]* error\(s\) found" $(BUILD)/$*.log
	grep -A2 "error trace for the error" $(BUILD)/$*.log | tail -1 | tee $@

$(BUILD)/.dir:
	mkdir -p $(BUILD)
	touch $@

clean:
	rm -rf $(BUILD)
