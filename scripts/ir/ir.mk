# static IR drop at 1.25 times the virus power, from the bumps, per level and in total
ifndef ROUTER
include tools/tools.mk
endif
PYTHON ?= python3
IR_THREADS ?= 3
IR_SCRIPTS := scripts/ir/ir.tcl

# databases: the build's own, or a kept run's under IR_KEEP (IR_RUN=empty3)
IR_RUN ?=
IR_KEEP ?= /var/cache/wdma-keep
IR_STAGE ?= 9_final
ifneq ($(IR_RUN),)
IR_TOP_DB ?= $(IR_KEEP)/$(IR_RUN)/$(IR_STAGE).odb
IR_PARTITION_DB ?= $(IR_KEEP)/$(IR_RUN)/channel/$(IR_STAGE).odb
endif
IR_TOP_DB ?= $(BUILD)/wdma/$(IR_STAGE).odb
IR_PARTITION_DB ?= $(BUILD)/wdma_channel/$(IR_STAGE).odb
IR_SPEF_NAME := $(if $(filter 9_final,$(IR_STAGE)),final.spef)
IR_TOP_SPEF ?= $(if $(IR_SPEF_NAME),$(dir $(IR_TOP_DB))$(IR_SPEF_NAME))
IR_PARTITION_SPEF ?= $(if $(IR_SPEF_NAME),$(dir $(IR_PARTITION_DB))$(IR_SPEF_NAME))
IR_VIEWS ?= $(dir $(IR_PARTITION_DB))views
IR_DIR ?= $(BUILD)/ir/$(or $(IR_RUN),build)

# the workload run's steady four-channel window, from the RTL, and each bit's activity in it
IR_SIM := $(BUILD)/ir/virus
IR_SIM_SOURCES := $(shell grep -v '^-v' scripts/ir/virus.f)
IR_CHANNELS := 0 1 2 3

$(IR_SIM)/sim.log: SIM_THREADS = $(IR_THREADS)
$(IR_SIM)/sim.log: scripts/ir/virus.f $(IR_SIM_SOURCES)
	rm -rf $(IR_SIM) && mkdir -p $(IR_SIM)
	$(call simulate,scripts/ir/virus.f,ir_virus_window) $(SIM_THREAD_ARGS) $(SIM_DUMP_ARGS) \
	  +test=workload +seed=1 +ir_dump=$(IR_SIM)/workload.vcd > $(IR_SIM)/sim.log.part 2>&1 \
	  || (tail -20 $(IR_SIM)/sim.log.part; exit 1)
	@grep -q '^BENCH PASS' $(IR_SIM)/sim.log.part || (echo "ir: the workload run did not pass"; exit 1)
	mv $(IR_SIM)/sim.log.part $@

$(IR_SIM)/activity/window.txt: $(IR_SIM)/sim.log scripts/ir/activity.py
	rm -rf $(dir $@)
	$(PYTHON) scripts/ir/activity.py $(IR_SIM)/workload.vcd $(IR_SIM)/sim.log --design ir_virus_window.bench.dut \
	  --level wdma= $(foreach channel,$(IR_CHANNELS),--level channel$(channel)=u_channel$(channel)) --out $(dir $@)

# one solution of one level: settings in the environment, results beside the summary
define ir_solve
	rm -rf $(dir $@) && mkdir -p $(dir $@) $(IR_DIR)/lib/wdma_channel
	ln -sfn $(abspath $(IR_VIEWS)) $(IR_DIR)/lib/wdma_channel/views
	BUILD=$(IR_DIR)/lib IR_OUT=$(dir $@) IR_THREADS=$(IR_THREADS) $(1) \
	  $(ROUTER) -exit -no_splash scripts/ir/ir.tcl > $(dir $@)ir.log 2>&1 \
	  || (grep -E '^(Error|\[ERROR)' $(dir $@)ir.log | tail -5; rm -f $@; exit 1)
	@test -s $@ || (echo "ir: no summary in $(dir $@)"; exit 1)
endef

IR_PARTITION_RUN = IR_LEVEL=wdma_channel IR_LAYOUT=$(IR_PARTITION_DB) IR_SPEF=$(IR_PARTITION_SPEF)
IR_TOP_RUN = IR_LEVEL=wdma IR_LAYOUT=$(IR_TOP_DB) IR_SPEF=$(IR_TOP_SPEF)

$(IR_DIR)/wdma_channel/channel%/summary.txt: $(IR_SIM)/activity/window.txt $(IR_PARTITION_DB) $(IR_SCRIPTS)
	$(call ir_solve,$(IR_PARTITION_RUN) IR_MODEL=virus IR_ACTIVITY=$(IR_SIM)/activity/channel$*.tsv)

$(IR_DIR)/wdma_channel/vectorless/summary.txt: $(IR_PARTITION_DB) $(IR_SCRIPTS)
	$(call ir_solve,$(IR_PARTITION_RUN) IR_MODEL=vectorless)

# each partition copy draws its own channel's power map
$(IR_DIR)/wdma/virus/summary.txt: $(IR_SIM)/activity/window.txt $(IR_TOP_DB) $(IR_SCRIPTS) \
  $(foreach channel,$(IR_CHANNELS),$(IR_DIR)/wdma_channel/channel$(channel)/summary.txt)
	$(call ir_solve,$(IR_TOP_RUN) IR_MODEL=virus IR_ACTIVITY=$(IR_SIM)/activity/wdma.tsv \
	  IR_PARTITIONS="$(foreach channel,$(IR_CHANNELS),u_channel$(channel)=$(IR_DIR)/wdma_channel/channel$(channel))")

$(IR_DIR)/wdma/vectorless/summary.txt: $(IR_TOP_DB) $(IR_SCRIPTS) $(IR_DIR)/wdma_channel/vectorless/summary.txt
	$(call ir_solve,$(IR_TOP_RUN) IR_MODEL=vectorless IR_PARTITIONS="*=$(IR_DIR)/wdma_channel/vectorless")

IR_SOLUTIONS = $(foreach channel,$(IR_CHANNELS),$(IR_DIR)/wdma_channel/channel$(channel)/summary.txt) \
  $(IR_DIR)/wdma_channel/vectorless/summary.txt $(IR_DIR)/wdma/virus/summary.txt $(IR_DIR)/wdma/vectorless/summary.txt
IR_LIMITS = --top-limits signoff/wdma.limits.toml --partition-limits signoff/wdma_channel.limits.toml

# the verdict runs every time, so that a failed check never stands as done
.PHONY: ir ir-selftest ir-record
ir: $(IR_SOLUTIONS)
	$(PYTHON) scripts/ir/ir_report.py $(IR_DIR) $(IR_LIMITS)

# the record: maps and worst windows of each level, written under build/ir/record/NAME/
IR_RECORD ?= $(BUILD)/ir/record/$(or $(IR_RUN),build)
ir-record: $(IR_SOLUTIONS)
	$(PYTHON) scripts/ir/ir_report.py $(IR_DIR) $(IR_LIMITS) > /dev/null; test $$? -le 1
	$(PYTHON) scripts/ir/ir_record.py $(IR_DIR) --out $(IR_RECORD)

# The check must fail on a partition drawing twice the current, on a partition whose M5 straps are
# taken out, on activity without its register files' outputs, and on a result with one unreadable
# line. Each case runs on copies under selftest/.
IR_SELFTEST := $(IR_DIR)/selftest
ir-selftest: $(foreach channel,$(IR_CHANNELS),$(IR_DIR)/wdma_channel/channel$(channel)/summary.txt)
	rm -rf $(IR_SELFTEST) && mkdir -p $(IR_SELFTEST)
	@failed=0; \
	report() { $(PYTHON) scripts/ir/ir_report.py $$1 $(IR_LIMITS) --partition-only > $$1.log 2>&1; }; \
	expect() { if [ $$2 = yes ]; then echo "ir-selftest: $$1: the check fails, as it must"; \
	  else echo "ir-selftest: $$1: NOT CAUGHT"; failed=1; fi; }; \
	if report $(IR_DIR); then echo "ir-selftest: the unchanged partition passes"; \
	  else echo "ir-selftest: the unchanged partition does not pass, so the cases below prove little"; failed=1; fi; \
	for channel in $(IR_CHANNELS); do mkdir -p $(IR_SELFTEST)/double/wdma_channel; \
	  $(MAKE) --no-print-directory $(IR_SELFTEST)/double/wdma_channel/channel$$channel/summary.txt IR_SELFTEST_CASE=double \
	    > /dev/null || failed=1; done; \
	if ! report $(IR_SELFTEST)/double && grep -q '^ir partition VDD: .*: FAIL' $(IR_SELFTEST)/double.log; then \
	  expect "twice the current ($$(grep -m1 -o '^ir partition VDD: [0-9.]* mV' $(IR_SELFTEST)/double.log | cut -c14-))" yes; \
	else expect "twice the current" no; fi; \
	if ! $(MAKE) --no-print-directory $(IR_SELFTEST)/strap/wdma_channel/channel0/summary.txt IR_SELFTEST_CASE=strap \
	    > $(IR_SELFTEST)/strap.log 2>&1 && ! test -e $(IR_SELFTEST)/strap/wdma_channel/channel0/summary.txt; then \
	  expect "M5 straps taken out ($$(grep -m1 -o 'PSM-[0-9]*' $(IR_SELFTEST)/strap/wdma_channel/channel0/ir.log) and no summary)" yes; \
	else expect "M5 straps taken out" no; fi; \
	grep -v '\.u_macro\.rdata_out\[' $(IR_SIM)/activity/channel0.tsv > $(IR_SELFTEST)/still.tsv; \
	if ! $(MAKE) --no-print-directory $(IR_SELFTEST)/still/wdma_channel/channel0/summary.txt IR_SELFTEST_CASE=still \
	    > $(IR_SELFTEST)/still.log 2>&1 && ! test -e $(IR_SELFTEST)/still/wdma_channel/channel0/summary.txt \
	    && grep -q 'block outputs have no rate' $(IR_SELFTEST)/still/wdma_channel/channel0/ir.log; then \
	  expect "register file outputs without a rate ($$(grep -o -m1 '[0-9]* of [0-9]* block outputs have no rate' $(IR_SELFTEST)/still/wdma_channel/channel0/ir.log) and no summary)" yes; \
	else expect "register file outputs without a rate" no; fi; \
	mkdir -p $(IR_SELFTEST)/garbled/wdma_channel; \
	for channel in $(IR_CHANNELS); do cp -r $(IR_DIR)/wdma_channel/channel$$channel $(IR_SELFTEST)/garbled/wdma_channel/; done; \
	sed -i '5s/,0\./,O./' $(IR_SELFTEST)/garbled/wdma_channel/channel1/VSS.voltage.csv; \
	report $(IR_SELFTEST)/garbled; status=$$?; \
	if [ $$status -eq 2 ]; then expect "one unreadable voltage line (exit 2: $$(grep -o 'VSS.voltage.csv:[0-9]*' $(IR_SELFTEST)/garbled.log))" yes; \
	else expect "one unreadable voltage line" no; fi; \
	if [ $$failed -ne 0 ]; then echo "ir-selftest: FAIL"; exit 1; fi; echo "ir-selftest: PASS"

IR_SELFTEST_CASE ?=
IR_CASE_double = IR_CURRENT_FACTOR=2
IR_CASE_strap = IR_REMOVE_LAYER=M5
IR_CASE_still = IR_ACTIVITY=$(IR_SELFTEST)/still.tsv
$(IR_SELFTEST)/%/summary.txt: $(IR_SIM)/activity/window.txt $(IR_PARTITION_DB) $(IR_SCRIPTS)
	$(call ir_solve,$(IR_PARTITION_RUN) IR_MODEL=virus IR_ACTIVITY=$(IR_SIM)/activity/$(notdir $*).tsv $(IR_CASE_$(IR_SELFTEST_CASE)))
