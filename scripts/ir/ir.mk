# static IR drop of each level at the virus power times 1.25, from its feed points
ifndef ROUTER
include tools/tools.mk
endif
PYTHON ?= python3
IR_STAGE ?= 5_dplace
IR_FORMAT ?= odb
IR_SCRIPTS := scripts/ir/ir.tcl scripts/ir/ir_report.py

# solution: voltages, power and power map of one level
$(BUILD)/ir/%/summary.txt: $(BUILD)/%/$(IR_STAGE).$(IR_FORMAT) $(IR_SCRIPTS)
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	IR_LEVEL=$* IR_LAYOUT=$< IR_OUT=$(dir $@) IR_PARTITION_POWER=$(BUILD)/ir/wdma_channel/power.txt \
	  $(ROUTER) -exit -no_splash scripts/ir/ir.tcl > $(dir $@)ir.log 2>&1 \
	  || (tail -20 $(dir $@)ir.log; rm -f $@; exit 1)
	@test -s $@ || (echo "ir: no summary for $*"; exit 1)

# the top draws each partition's current by the partition's own power map
$(BUILD)/ir/wdma/summary.txt: $(BUILD)/ir/wdma_channel/summary.txt

# verdict against the level's limit; runs every time, so that a failed check never stands as done
IR_LEVELS := wdma_channel wdma
.PHONY: ir $(addprefix ir-,$(IR_LEVELS))
$(addprefix ir-,$(IR_LEVELS)): ir-%: $(BUILD)/ir/%/summary.txt
	$(PYTHON) scripts/ir/ir_report.py $(BUILD)/ir/$* --limits signoff/$*.limits.toml

ir: $(foreach level,$(IR_LEVELS),$(BUILD)/ir/$(level)/summary.txt)
	status=0; for level in $(IR_LEVELS); do \
	  $(PYTHON) scripts/ir/ir_report.py $(BUILD)/ir/$$level --limits signoff/$$level.limits.toml || status=1; \
	done; exit $$status
