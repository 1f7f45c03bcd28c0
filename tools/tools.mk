# synthesis, router, simulator and equivalence checker
SYNTH     ?= gatesyn
ROUTER    ?= laypnr
SIMULATOR ?= poppy
EQCHECK   ?= eqcheck

BUILD ?= build
SYNTH_RTL ?= $(wildcard rtl/*.sv)

# synthesis of one level; the script takes the level as its word
SYNTH_LOG_CODES = FLOW-040|FLOW-041|FLOW-042|PROOF-001

$(BUILD)/%/synth.v: tools/synth.tcl constraints/%_func.sdc constraints/%.sdc $(SYNTH_RTL)
	mkdir -p $(BUILD)/$*
	BUILD=$(BUILD) $(SYNTH) tools/synth.tcl $* > $(BUILD)/$*/synth.log 2>&1 || (tail -40 $(BUILD)/$*/synth.log; exit 1)
	@grep -E '$(SYNTH_LOG_CODES)' $(BUILD)/$*/synth.log || true

# one layout stage: level, stage script, log name, further environment
define router_stage
	LEVEL=$(1) BUILD=$(BUILD) $(4) $(ROUTER) -exit -no_splash -log $(BUILD)/$(1)/$(3).log $(2) > /dev/null 2>&1 \
	  || (tail -40 $(BUILD)/$(1)/$(3).log; exit 1)
	@grep -E '^(Warning|ERROR|\[ERROR|\[CRITICAL)' $(BUILD)/$(1)/$(3).log | sort | uniq -c | sort -rn | head -10 || true
endef

# equivalence of a level's netlist with its reference; scan held off
EQ_NETLIST ?= synth.v
define eqcheck_job
	mkdir -p $(BUILD)/$(1)/eqcheck/in
	cp $(BUILD)/$(1)/ref.v $(BUILD)/$(1)/ref.v.boxes $(BUILD)/$(1)/$(EQ_NETLIST) $(BUILD)/$(1)/eqcheck/in/
	rm -rf $(BUILD)/$(1)/eqcheck/in/stages && cp -r $(BUILD)/$(1)/stages $(BUILD)/$(1)/eqcheck/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/$(EQ_NETLIST)', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$$(paste -sd, $(BUILD)/$(1)/liberty.txt)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk, ring_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1800" \
	  > $(BUILD)/$(1)/eqcheck/job.yaml
	cd $$(realpath $(BUILD)/$(1)/eqcheck) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef

# synthesized netlist of a level against its RTL
equivalence-%: $(BUILD)/%/synth.v
	$(call eqcheck_job,$*)

# simulation of a file list with a top and seed; netlists run on the kit's models without timing
SIM_SEED ?= 1
SIM_THREAD_ARGS = --threads 4
SIM_NETLIST_ARGS = -nospecify
define simulate
	$(SIMULATOR) sim -f $(1) --top $(2) --seed $(SIM_SEED)
endef

.PHONY: tool-versions
tool-versions:
	@$(SYNTH) --version; $(ROUTER) --version; $(SIMULATOR) --version; $(EQCHECK) --version
