# synthesis, router, simulator and equivalence checker
SYNTH     ?= gatesyn
ROUTER    ?= laypnr
SIMULATOR ?= poppy
EQCHECK   ?= eqcheck

BUILD ?= build
SYNTH_RTL ?= $(wildcard rtl/*.sv)

# synthesis of one level; the script takes the level as its word
SYNTH_LOG_CODES = FLOW-040|FLOW-041|FLOW-042|PROOF-001

synth_inputs = tools/synth.tcl constraints/$(1)_func.sdc constraints/$(1).sdc $(SYNTH_RTL)
$(BUILD)/%/synth.v: $(BUILD)/%/stamps/synth
	mkdir -p $(BUILD)/$*
	BUILD=$(BUILD) $(SYNTH) tools/synth.tcl $* > $(BUILD)/$*/synth.log 2>&1 || (tail -40 $(BUILD)/$*/synth.log; exit 1)
	@grep -E '$(SYNTH_LOG_CODES)' $(BUILD)/$*/synth.log || true

# one layout stage: level, stage script, log name, further environment
define router_stage
	LEVEL=$(1) BUILD=$(BUILD) $(4) $(ROUTER) -exit -no_splash -log $(BUILD)/$(1)/$(3).log $(2) > /dev/null 2>&1 \
	  || (tail -40 $(BUILD)/$(1)/$(3).log; exit 1)
	@grep -E '^(Warning|ERROR|\[ERROR|\[CRITICAL)' $(BUILD)/$(1)/$(3).log | sort | uniq -c | sort -rn | head -10 || true
endef

# equivalence of a level's routed netlist with scan against its RTL
# Scan and test mode are held off, and the scan outputs, which the RTL ties low, leave both sides.
EQ_NETLIST ?= final.v
EQ_HOLD = {scan_en: 0, test_mode: 0}
EQ_RESET = {rst_n: 0, ring_rst_n: 0}
EQ_RESET_CYCLES ?= 4
EQ_BUDGET_S ?= 3000
EQ_THREADS ?= 4
EQ_DIR = $(BUILD)/$(1)/eqcheck
EQ_BLACKBOX_wdma = --blackbox wdma_channel
EQ_RTL = $(filter rtl/wdma_pkg.sv,$(SYNTH_RTL)) $(filter-out rtl/wdma_pkg.sv,$(sort $(SYNTH_RTL)))

$(BUILD)/%/eqcheck/in/ref.v: $(BUILD)/%/synth.v
	mkdir -p $(dir $@)
	$(SYNTH) ref --top $* $(EQ_BLACKBOX_$*) $$(sed 's/^/--lib /' $(BUILD)/$*/liberty.txt) --remove-port scan_out \
	  -o $@ --findings $(dir $@)ref.findings $(EQ_RTL) > $(dir $@)ref.log 2>&1 || (tail -20 $(dir $@)ref.log; exit 1)

$(BUILD)/%/eqcheck/in/netlist.v: $(BUILD)/%/$(EQ_NETLIST)
	mkdir -p $(dir $@)
	sed -E -e '1,/\);/{/^ *scan_out,$$/d}' -e 's/^( *)output( \[[0-9]+:0\])? scan_out;/\1wire\2 scan_out;/' $< > $@
	@grep -q '^ *wire.* scan_out;' $@ && ! grep -qE '^ *output.* scan_out;' $@ || (echo "eqcheck: scan_out not taken off $<"; exit 1)

define eqcheck_job
	rm -rf $(call EQ_DIR,$(1))/in/stages && cp -r $(BUILD)/$(1)/stages $(call EQ_DIR,$(1))/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$$(paste -sd, $(BUILD)/$(1)/liberty.txt)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk, ring_clk]" \
	  "control_rule: off" \
	  "constants: $(EQ_HOLD)" \
	  "reset: $(EQ_RESET)" \
	  "reset_cycles: $(EQ_RESET_CYCLES)" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQ_BUDGET_S)" \
	  "threads: $(EQ_THREADS)" \
	  > $(call EQ_DIR,$(1))/job.yaml
	cd $$(realpath $(call EQ_DIR,$(1))) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef

.PRECIOUS: $(BUILD)/%/eqcheck/in/ref.v $(BUILD)/%/eqcheck/in/netlist.v

# routed netlist of a level against its RTL; only exit 0 passes
equivalence-%: $(BUILD)/%/eqcheck/in/netlist.v $(BUILD)/%/eqcheck/in/ref.v
	$(call eqcheck_job,$*)

# simulation of a file list with a top and seed; netlists run on the kit's models without timing
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM_THREAD_ARGS = --threads $(SIM_THREADS)
SIM_NETLIST_ARGS = -nospecify
# a dump of the design takes its unpacked arrays too, register files and tables among them
SIM_DUMP_ARGS = +vcd_arrays
define simulate
	$(SIMULATOR) sim -f $(1) --top $(2) --seed $(SIM_SEED)
endef

.PHONY: tool-versions
tool-versions:
	@$(SYNTH) --version; $(ROUTER) --version; $(SIMULATOR) --version; $(EQCHECK) --version
