BUILD ?= build
JOBS ?= 4
HANDOFF := $(BUILD)/handoff

# the flow's platform files; the simulator's file lists and the router's scripts read it from the environment
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include flow/flow.mk
include scripts/sim_checks.mk
include scripts/ir/ir.mk

LEVEL_CONFIGS := signoff/wdma_channel.toml signoff/wdma.toml

.PHONY: all model bench early checks ci ci-layout signoff handoff clean picture flat size

all: final-wdma_channel views-wdma_channel final-wdma

# protocol models, outside CI
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model

# sign-off of the sources: lock, design description and testbench
bench:
	signoff run signoff/wdma_channel.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/wdma_channel.bench
	signoff run signoff/wdma.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/wdma.bench

# constraints and taps of each placed level
early: $(BUILD)/wdma_channel/5_dplace.odb $(BUILD)/wdma/5_dplace.odb
	signoff run signoff/wdma_channel.toml -j $(JOBS) --early $(BUILD)/wdma_channel/5_dplace.def --out $(BUILD)/signoff/wdma_channel.early
	signoff run signoff/wdma.toml -j $(JOBS) --early $(BUILD)/wdma/5_dplace.def --out $(BUILD)/signoff/wdma.early

# the project's own checks of the placed levels
checks: check-wdma_channel check-wdma power-sources
	tclsh scripts/flow_gate.tcl $(BUILD) signoff/pending

# the top's sign-off configuration carries the bump feed points that the grid stage writes
.PHONY: power-sources
power-sources: $(BUILD)/wdma/3_pdn.odb
	grep '^sources\.' $(BUILD)/wdma/power_sources.toml > $(BUILD)/wdma/power_sources.built
	grep '^sources\.' signoff/wdma.toml > $(BUILD)/wdma/power_sources.configured
	cmp -s $(BUILD)/wdma/power_sources.built $(BUILD)/wdma/power_sources.configured \
	  || { echo "power-sources: FAIL, signoff/wdma.toml's feed points differ from $(BUILD)/wdma/power_sources.toml"; exit 1; }
	@echo "power-sources: PASS, signoff/wdma.toml's feed points equal the grid stage's"

# sign-off of the sources with coverage and mutants, which runs beside the layout in CI
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function-%:
	signoff run signoff/$*.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/$*.function

# the top is judged at the last stage it reaches; the slack gate fails unless the pending list names the stop
ci-layout:
	$(MAKE) --no-print-directory final-wdma_channel views-wdma_channel
	$(MAKE) --no-print-directory final-wdma || echo "CI: the top stopped before its final database"
	stage=$$(test -f $(BUILD)/wdma/9_final.odb && echo 9_final || echo 5_dplace); \
	  netlist=$$(test -f $(BUILD)/wdma/final.v && echo final.v || echo 5_dplace.v); \
	  status=0; \
	  $(MAKE) --no-print-directory early || status=1; \
	  $(MAKE) --no-print-directory check-wdma_channel || status=1; \
	  LEVEL=wdma BUILD=$(BUILD) STAGE=$$stage $(ROUTER) -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/wdma/check_floorplan.txt.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO)' $(BUILD)/wdma/check_floorplan.txt.log; \
	  tclsh scripts/flow_gate.tcl $(BUILD) signoff/pending || status=1; \
	  $(MAKE) --no-print-directory equivalence-wdma_channel || status=1; \
	  $(MAKE) --no-print-directory equivalence-wdma EQ_NETLIST=$$netlist || status=1; \
	  $(MAKE) --no-print-directory xcheck || status=1; \
	  exit $$status

ci:
	$(MAKE) --no-print-directory -j 3 function-wdma_channel function-wdma ci-layout

clean:
	rm -rf $(BUILD)/*

# the README's picture of the routed top, drawn from the DEFs; regenerate after a layout change
PICTURE_LEFS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram_32x46 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
picture: $(BUILD)/wdma/final.def $(BUILD)/wdma_channel/final.def
	$(PYTHON) scripts/floorplan_picture.py $(BUILD)/wdma/final.def $(BUILD)/wdma_channel/final.def \
	  $(VIEWS)/wdma_channel.lef $(PICTURE_LEFS) --out doc/wdma_layout.png

# the whole hierarchy timed flat in both modes, each copy with its own parasitics, at the slow and fast
# corners, under the top's hand-off constraints
flat: $(HANDOFF)/wdma_func.sdc $(HANDOFF)/wdma_shift.sdc
	status=0; for mode in func shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner BUILD=$(BUILD) $(ROUTER) -exit -no_splash scripts/flat_timing.tcl \
	    > $(BUILD)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^flat ' $(BUILD)/flat_$${mode}_$$corner.log; \
	done; done; exit $$status

# the core reset through the synchronizers' clear to the handshake outputs, which sign-off's timer leaves out
.PHONY: reset-outputs
reset-outputs:
	status=0; for level in $(LEVELS); do \
	  LEVEL=$$level BUILD=$(BUILD) $(ROUTER) -exit -no_splash scripts/reset_outputs.tcl \
	    > $(BUILD)/$$level/reset_outputs.log 2>&1 || status=1; \
	  grep -E '^reset_outputs: ' $(BUILD)/$$level/reset_outputs.log || { echo "reset-outputs: $$level gave no result"; status=1; }; \
	done; exit $$status

# placed instances of each level's final layout by the step that placed them, against the estimates
# The target has no prerequisites, so that it reads the layouts in the build folder as they stand and
# never starts a build; the script fails when a layout or netlist is missing.
SIZE_LEFS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(GDS_MACROS_wdma_channel) $(GDS_MACROS_wdma),$(PLATFORM_DIR)/lef/$(macro).lef) $(VIEWS)/wdma_channel.lef
.PHONY: size
size:
	@mkdir -p $(BUILD)/size
	$(PYTHON) scripts/size_breakdown.py $(BUILD) $(SIZE_LEFS) --out $(BUILD)/size/size_breakdown.txt

# the partition's scan links at FF and SS in shift: hold slack with and without their delay cells, and
# whether each joins flops on one clock leaf
.PHONY: scan-links hold-compare
scan-links:
	@mkdir -p $(BUILD)/size
	status=0; for corner in FF SS; do \
	  LEVEL=wdma_channel BUILD=$(BUILD) CORNER=$$corner OUT=$(BUILD)/size/scan_links_$$corner.txt \
	    $(ROUTER) -exit -no_splash scripts/scan_links.tcl > $(BUILD)/size/scan_links_$$corner.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/size/scan_links_$$corner.log; \
	done; test $$status = 0
	$(PYTHON) scripts/scan_links_summary.py $(BUILD)/size/scan_links_FF.txt $(BUILD)/size/scan_links_SS.txt

# each level's hold slack at every end at FF, timed alone and inside the hierarchy, in both modes
hold-compare: $(HANDOFF)/wdma_func.sdc $(HANDOFF)/wdma_shift.sdc
	@mkdir -p $(BUILD)/size
	status=0; for level in $(LEVELS); do for mode in func shift; do for view in alone flat; do \
	  LEVEL=$$level VIEW=$$view MODE=$$mode CORNER=FF BUILD=$(BUILD) OUT=$(BUILD)/size/hold_$${level}_$${view}_$$mode.txt \
	    $(ROUTER) -exit -no_splash scripts/endpoint_hold.tcl > $(BUILD)/size/hold_$${level}_$${view}_$$mode.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/size/hold_$${level}_$${view}_$$mode.log; \
	done; done; done; test $$status = 0
	for level in $(LEVELS); do for mode in func shift; do echo "$$level, mode $$mode"; \
	  $(PYTHON) scripts/hold_compare.py $(BUILD)/size/hold_$${level}_alone_$$mode.txt $(BUILD)/size/hold_$${level}_flat_$$mode.txt || exit 1; done; done

# timing reports of both levels and of the hierarchy timed flat, one corner a session: setup at SS,
# hold at SS and FF
REPORTS := $(BUILD)/reports
REPORT_THREADS ?= 2
TIMING_LEVELS := wdma_channel wdma flat
MODES := func shift
timing_inputs_wdma_channel = flow/setup.tcl flow/wdma_channel.settings.tcl constraints/wdma_channel.sdc \
  constraints/wdma_channel_$(1).sdc $(BUILD)/wdma_channel/9_final.odb $(BUILD)/wdma_channel/final.spef
timing_inputs_wdma = flow/setup.tcl flow/wdma.settings.tcl constraints/wdma.sdc constraints/wdma_$(1).sdc \
  $(BUILD)/wdma/9_final.odb $(BUILD)/wdma/final.spef $(VIEWS)/wdma_channel.lef $(foreach corner,$(CORNERS),$(VIEWS)/wdma_channel_$(corner).lib)
timing_inputs_flat = $(HANDOFF)/wdma_$(1).sdc $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef)

define timing_session
	@mkdir -p $(REPORTS)/$(1)
	LEVEL=$(1) MODE=$(2) CORNER=$(3) CHECKS='$(4)' BUILD=$(BUILD) THREADS=$(REPORT_THREADS) $(ROUTER) -exit -no_splash \
	  scripts/timing_report.tcl > $(REPORTS)/$(1)/$(2)_$(3).log 2>&1 || (tail -20 $(REPORTS)/$(1)/$(2)_$(3).log; exit 1)
endef

define timing_rules
$(REPORTS)/$(1)/$(2)_SS_setup.rpt $(REPORTS)/$(1)/$(2)_SS_hold.rpt &: scripts/timing_report.tcl $(call timing_inputs_$(1),$(2))
	$(call timing_session,$(1),$(2),SS,setup hold)
$(REPORTS)/$(1)/$(2)_FF_hold.rpt: scripts/timing_report.tcl $(call timing_inputs_$(1),$(2))
	$(call timing_session,$(1),$(2),FF,hold)
endef
$(foreach level,$(TIMING_LEVELS),$(foreach mode,$(MODES),$(eval $(call timing_rules,$(level),$(mode)))))

TIMING_REPORTS := $(foreach level,$(TIMING_LEVELS),$(foreach mode,$(MODES),\
  $(foreach check,SS_setup SS_hold FF_hold,$(REPORTS)/$(level)/$(mode)_$(check).rpt)))

.PHONY: timing-reports timing-excerpts handoff-check
timing-reports: $(TIMING_REPORTS)

# the excerpts in runs/timing, cut from the reports
timing-excerpts: $(TIMING_REPORTS)
	$(PYTHON) scripts/timing_excerpts.py $(REPORTS) runs/timing

# hand-off views of both levels, from the final databases
TOP_VIEWS := $(BUILD)/wdma/views

$(TOP_VIEWS)/wdma_%.lib: $(BUILD)/wdma/9_final.odb flow/abstract.tcl $(call flow_common,wdma) $(VIEWS)/wdma_channel_%.lib $(VIEWS)/wdma_channel.lef
	mkdir -p $(TOP_VIEWS)
	$(call router_stage,wdma,flow/abstract.tcl,views_$*,CORNER=$* STAGE=9_final)
$(TOP_VIEWS)/wdma.lef: $(TOP_VIEWS)/wdma_SS.lib

HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(foreach suffix,.gds .lef .v .spef $(CORNERS:%=_%.lib) $(MODES:%=_%.sdc),\
  $(HANDOFF)/$(level)$(suffix)))

$(HANDOFF)/%.gds: $(BUILD)/%/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/%.v: $(BUILD)/%/final.v
	@mkdir -p $(HANDOFF)
	cp $< $@
# ASAP7 has one set of extraction rules, so one SPEF of each level serves every corner
$(HANDOFF)/%.spef: $(BUILD)/%/final.spef
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/wdma_channel.lef $(CORNERS:%=$(HANDOFF)/wdma_channel_%.lib): $(HANDOFF)/%: $(VIEWS)/%
	@mkdir -p $(HANDOFF)
	cp $< $@
$(CORNERS:%=$(HANDOFF)/wdma_%.lib): $(HANDOFF)/%: $(TOP_VIEWS)/%
	@mkdir -p $(HANDOFF)
	cp $< $@
# the top's abstract, opened over the monitor's keep-out (M1 to M7) and bump squares (M8, M9), where
# the layout has no metal of its own
$(HANDOFF)/wdma.lef: $(TOP_VIEWS)/wdma.lef $(BUILD)/wdma/final.def $(BUILD)/wdma/final.gds scripts/handoff_lef.py
	@mkdir -p $(HANDOFF)
	$(PYTHON) scripts/handoff_lef.py $(TOP_VIEWS)/wdma.lef $(BUILD)/wdma/final.def $(BUILD)/wdma/final.gds --top wdma --out $@

# an opening over the VDD strap under the bump at (213.19, 75 um) must fail the check
.PHONY: handoff-lef-selftest
handoff-lef-selftest: $(TOP_VIEWS)/wdma.lef $(BUILD)/wdma/final.def $(BUILD)/wdma/final.gds
	@mkdir -p $(BUILD)/handoff_lef
	if $(PYTHON) scripts/handoff_lef.py $(TOP_VIEWS)/wdma.lef $(BUILD)/wdma/final.def $(BUILD)/wdma/final.gds --top wdma \
	    --add-blockage M9 209 70 214 80 --out $(BUILD)/handoff_lef/wdma.lef; then \
	  echo "handoff-lef-selftest: FAIL, an opening over a supply strap passed"; exit 1; fi
	@echo "handoff-lef-selftest: PASS, the check failed on an opening over a supply strap"

# constraints of each level and mode, written back from a session that applied them to the final database
define handoff_sdc
$(HANDOFF)/$(1)_$(2).sdc: scripts/handoff_sdc.tcl $(call timing_inputs_$(1),$(2))
	@mkdir -p $(HANDOFF)
	LEVEL=$(1) MODE=$(2) OUT=$$@ BUILD=$(BUILD) THREADS=$(REPORT_THREADS) $(ROUTER) -exit -no_splash scripts/handoff_sdc.tcl \
	  > $(BUILD)/$(1)/handoff_$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/handoff_$(2).log; rm -f $$@; exit 1)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

handoff: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-lef-selftest handoff-check

# Each level, mode and corner is timed in a session that reads the hand-off views alone, with the
# kit's cells and memories. The check runs every time, so that a failed check never stands as done.
HANDOFF_CHECKS := $(BUILD)/handoff_check
handoff-check:
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; for level in $(LEVELS); do for mode in $(MODES); do for corner in $(CORNERS); do \
	  log=$(HANDOFF_CHECKS)/$${level}_$${mode}_$$corner.log; \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner HANDOFF=$(HANDOFF) THREADS=$(REPORT_THREADS) \
	    $(ROUTER) -exit -no_splash scripts/handoff_check.tcl > $$log 2>&1 || status=1; \
	  grep -E '^handoff check ' $$log || { tail -5 $$log; status=1; }; \
	done; done; done; exit $$status

# every level from its sources to GDS, then the sign-off command and the project's own checks
# The partition runs first, since the top's levels check reads its report. The own checks run beside
# the sign-off runs, with their output in $(BUILD)/own_checks.log. Every check runs, and any failure
# fails the target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=
signoff: all
	status=0; \
	$(MAKE) --no-print-directory -k checks flat ir ir-selftest xcheck scanshift reset-outputs > $(BUILD)/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/wdma_channel.toml -j $(JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/wdma_channel || status=1; \
	signoff run signoff/wdma.toml -j $(JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/wdma || status=1; \
	wait $$own || { echo "own checks failed, see $(BUILD)/own_checks.log"; status=1; }; \
	tail -30 $(BUILD)/own_checks.log; \
	exit $$status
