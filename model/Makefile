BUILD := $(abspath $(CURDIR)/../build/model)

RUMUR := rumur
RUMURFLAGS := --deadlock-detection off --threads 4
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
LDLIBS := -lpthread
LIMIT := 300

MODELS := message pipeline
BROKEN := $(basename $(notdir $(wildcard broken/*.sed)))

.PHONY: all broken clean $(MODELS) $(BROKEN:%=broken-%)
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# generated verifiers
$(BUILD)/%.c: wdma_%.m | $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/broken_%.m: broken/%.sed wdma_message.m wdma_pipeline.m | $(BUILD)
	sed -f $< wdma_$(firstword $(subst _, ,$*)).m > $@
	! cmp -s $@ wdma_$(firstword $(subst _, ,$*)).m

$(BUILD)/broken_%.c: $(BUILD)/broken_%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# a model passes only when it finishes within the limit and reports no error
$(MODELS): %: $(BUILD)/%.verifier
	@timeout $(LIMIT) $< > $(BUILD)/$*.log; status=$$?; \
	grep -E '^[[:space:]]+[0-9]+ states, ' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -eq 124 ]; then echo "$*: not finished in $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: error found, trace in $(BUILD)/$*.log"; exit 1; fi; \
	echo "$*: no error found"

# each variant breaks one rule and must be caught
broken: $(BROKEN:%=broken-%)

$(BROKEN:%=broken-%): broken-%: $(BUILD)/broken_%.verifier
	@timeout $(LIMIT) $< > $(BUILD)/broken_$*.log; status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: not finished in $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $(BUILD)/broken_$*.log; then \
	  echo "$*: broken rule not caught"; exit 1; fi; \
	reason=$$(grep -A2 -E 'error trace for|liveness property' $(BUILD)/broken_$*.log \
	  | grep -v -E '^[[:space:]]*$$|error trace for' | head -n 1 | sed 's/^[[:space:]]*//'); \
	echo "$*: caught ($$reason)"

clean:
	rm -rf $(BUILD)
