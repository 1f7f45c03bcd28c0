BUILD := $(abspath $(CURDIR)/../build/model)

RUMUR := rumur
RUMURFLAGS := --deadlock-detection off --threads 4
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
LDLIBS := -lpthread
LIMIT := 300

MODELS := message message_three pipeline
BROKEN := $(basename $(notdir $(wildcard broken/*.sed)))

.PHONY: all broken clean $(MODELS) $(BROKEN:%=broken-%)
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# three tiles of one beat each, the smallest case of an empty line between two
$(BUILD)/wdma_message_three.m: wdma_message.m | $(BUILD)
	sed -e 's/^  TILES: 2;/  TILES: 3;/' -e 's/^  BEATS: 2;/  BEATS: 1;/' $< > $@
	! cmp -s $@ $<

$(BUILD)/message_three.c: $(BUILD)/wdma_message_three.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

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

# a model passes only when it finishes within the limit, reports no error and
# hits every cover property
$(MODELS): %: $(BUILD)/%.verifier
	@start=$$(date +%s); timeout $(LIMIT) $< > $(BUILD)/$*.log; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^[[:space:]]+[0-9]+ states, ' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*/$*: /'; \
	echo "$*: $$seconds s wall"; \
	if [ $$status -eq 124 ]; then echo "$*: not finished in $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: error found, trace in $(BUILD)/$*.log"; exit 1; fi; \
	grep -E '^[[:space:]]+cover ' $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'; \
	echo "$*: no error found"

# each variant breaks one rule and must be caught
broken: $(BROKEN:%=broken-%)

$(BROKEN:%=broken-%): broken-%: $(BUILD)/broken_%.verifier
	@start=$$(date +%s); timeout $(LIMIT) $< > $(BUILD)/broken_$*.log; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: not finished in $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $(BUILD)/broken_$*.log; then \
	  echo "$*: broken rule not caught"; exit 1; fi; \
	reason=$$(grep -A2 -E 'error trace for|liveness property' $(BUILD)/broken_$*.log \
	  | grep -v -E '^[[:space:]]*$$|error trace for' | head -n 1 | sed 's/^[[:space:]]*//'); \
	echo "$*: caught in $$seconds s ($$reason)"

clean:
	rm -rf $(BUILD)
