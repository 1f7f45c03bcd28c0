# SIM_THREAD_ARGS and SIM_NETLIST_ARGS come from tools/: the simulator's thread limit, and its cell models without timing
.PHONY: xcheck xcheck-selftest scanshift scanshift-selftest

SIM_CHECKS := $(BUILD)/sim_checks
XCHECK_STAGES ?= synth
SCAN_STAGE ?= final
SCAN_CHAINS_wdma_channel := 8
SCAN_CHAINS_wdma := 33

# netlists are read as they stand, so that a check never starts the flow that writes them
define require_netlists
@for netlist in $(1); do test -f $$netlist || { echo "sim_checks: $$netlist does not exist"; exit 1; }; done
endef

define require_sim_args
@test -n "$(SIM_THREAD_ARGS)" -a -n "$(SIM_NETLIST_ARGS)" || \
	  { echo "sim_checks: SIM_THREAD_ARGS and SIM_NETLIST_ARGS are not set"; exit 1; }
endef

# netlist copy for the kit's models: every Vt onto the RVT model, cells without pins dropped
define prepare_netlist
sed -E -e 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' \
	  -e '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ *\(\);$$/d' $(1) > $(2)
endef

# simulation with its log; only the checks' own lines are shown
define run_sim
$(call simulate,$(1),tb) $(SIM_THREAD_ARGS) $(3) > $(2) 2>&1; \
	  status=$$?; grep -E '^(ERROR|xcheck|scanshift)|error:' $(2) | head -40; exit $$status
endef

# four-state check on RTL
xcheck-rtl-%: scripts/xcheck/rtl_%.f scripts/xcheck/xcheck_tb.sv
	$(require_sim_args)
	mkdir -p $(SIM_CHECKS)/xcheck/rtl_$*
	$(call run_sim,scripts/xcheck/rtl_$*.f,$(SIM_CHECKS)/xcheck/rtl_$*/sim.log)

# four-state check on the netlists of one stage; the top runs with the partition's netlist of that stage
define xcheck_stage
xcheck-$(1)-wdma_channel: scripts/xcheck/xcheck_tb.sv scripts/xcheck/cells.f
	$$(require_sim_args)
	$$(call require_netlists,$(BUILD)/wdma_channel/$(1).v)
	mkdir -p $(SIM_CHECKS)/xcheck/$(1)_wdma_channel
	$$(call prepare_netlist,$(BUILD)/wdma_channel/$(1).v,$(SIM_CHECKS)/xcheck/$(1)_wdma_channel/wdma_channel.v)
	printf '%s\n' rtl/wdma_pkg.sv '-f scripts/xcheck/cells.f' $(SIM_CHECKS)/xcheck/$(1)_wdma_channel/wdma_channel.v \
	  +define+XCHECK_CHANNEL scripts/xcheck/xcheck_tb.sv > $(SIM_CHECKS)/xcheck/$(1)_wdma_channel/files.f
	$$(call run_sim,$(SIM_CHECKS)/xcheck/$(1)_wdma_channel/files.f,$(SIM_CHECKS)/xcheck/$(1)_wdma_channel/sim.log,$$(SIM_NETLIST_ARGS))

xcheck-$(1)-wdma: scripts/xcheck/xcheck_tb.sv scripts/xcheck/cells.f
	$$(require_sim_args)
	$$(call require_netlists,$(BUILD)/wdma/$(1).v $(BUILD)/wdma_channel/$(1).v)
	mkdir -p $(SIM_CHECKS)/xcheck/$(1)_wdma
	$$(call prepare_netlist,$(BUILD)/wdma/$(1).v,$(SIM_CHECKS)/xcheck/$(1)_wdma/wdma.v)
	$$(call prepare_netlist,$(BUILD)/wdma_channel/$(1).v,$(SIM_CHECKS)/xcheck/$(1)_wdma/wdma_channel.v)
	printf '%s\n' rtl/wdma_pkg.sv '-f scripts/xcheck/cells.f' $(SIM_CHECKS)/xcheck/$(1)_wdma/wdma_channel.v \
	  $(SIM_CHECKS)/xcheck/$(1)_wdma/wdma.v scripts/xcheck/xcheck_tb.sv > $(SIM_CHECKS)/xcheck/$(1)_wdma/files.f
	$$(call run_sim,$(SIM_CHECKS)/xcheck/$(1)_wdma/files.f,$(SIM_CHECKS)/xcheck/$(1)_wdma/sim.log,$$(SIM_NETLIST_ARGS))

.PHONY: xcheck-$(1)-wdma_channel xcheck-$(1)-wdma
endef
$(foreach stage,$(XCHECK_STAGES),$(eval $(call xcheck_stage,$(stage))))

xcheck: xcheck-rtl-wdma_channel xcheck-rtl-wdma \
  $(foreach stage,$(XCHECK_STAGES),xcheck-$(stage)-wdma_channel xcheck-$(stage)-wdma)

# a copy of the RTL whose stream credit counter has lost its reset must fail on stream_ready
XCHECK_MUTANT := $(SIM_CHECKS)/xcheck/mutant
xcheck-selftest: scripts/xcheck/rtl_wdma_channel.f scripts/xcheck/xcheck_tb.sv
	$(require_sim_args)
	rm -rf $(XCHECK_MUTANT)
	mkdir -p $(XCHECK_MUTANT)/rtl
	cp rtl/*.sv $(XCHECK_MUTANT)/rtl/
	sed -i "/credit_q <= '0;/d" $(XCHECK_MUTANT)/rtl/stream_input.sv
	@! cmp -s rtl/stream_input.sv $(XCHECK_MUTANT)/rtl/stream_input.sv || \
	  { echo "xcheck-selftest: FAIL, the credit counter's reset was not found in stream_input.sv"; exit 1; }
	sed 's|^rtl/|$(XCHECK_MUTANT)/rtl/|' scripts/xcheck/rtl_wdma_channel.f > $(XCHECK_MUTANT)/files.f
	@$(call simulate,$(XCHECK_MUTANT)/files.f,tb) $(SIM_THREAD_ARGS) > $(XCHECK_MUTANT)/sim.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|xcheck)' $(XCHECK_MUTANT)/sim.log | head -5; \
	  if [ $$status -ne 0 ] && grep -q 'xcheck: stream_ready is x' $(XCHECK_MUTANT)/sim.log; then \
	    echo "xcheck-selftest: PASS, the mutant fails on stream_ready (exit $$status)"; \
	  else \
	    echo "xcheck-selftest: FAIL, the mutant was not caught (exit $$status)"; exit 1; \
	  fi

# scan shift through every chain of the delivered netlists; the tracer gives each chain's length and parity
SCAN_DIR := $(SIM_CHECKS)/scanshift
SCAN_NETLISTS_wdma_channel := $(BUILD)/wdma_channel/$(SCAN_STAGE).v
SCAN_NETLISTS_wdma := $(BUILD)/wdma/$(SCAN_STAGE).v $(BUILD)/wdma_channel/$(SCAN_STAGE).v

define scanshift_level
scanshift-$(1): scripts/scanshift/trace_chains.tcl scripts/scanshift/scanshift_tb.sv scripts/xcheck/cells.f
	$$(require_sim_args)
	$$(call require_netlists,$(SCAN_NETLISTS_$(1)))
	mkdir -p $(SCAN_DIR)/$(1)
	tclsh scripts/scanshift/trace_chains.tcl -top $(1) -chains $(SCAN_CHAINS_$(1)) -header $(SCAN_DIR)/$(1)/chains.svh \
	  $(SCAN_NETLISTS_$(1)) > $(SCAN_DIR)/$(1)/trace.log; \
	  status=$$$$?; tail -3 $(SCAN_DIR)/$(1)/trace.log; grep 'error:' $(SCAN_DIR)/$(1)/trace.log | head -20; exit $$$$status
	$$(foreach netlist,$(SCAN_NETLISTS_$(1)),$$(call prepare_netlist,$$(netlist),$(SCAN_DIR)/$(1)/$$(notdir $$(patsubst %/,%,$$(dir $$(netlist)))).v);)
	printf '%s\n' +incdir+$(SCAN_DIR)/$(1) '-f scripts/xcheck/cells.f' \
	  $$(foreach netlist,$(SCAN_NETLISTS_$(1)),$(SCAN_DIR)/$(1)/$$(notdir $$(patsubst %/,%,$$(dir $$(netlist)))).v) \
	  $(if $(filter wdma_channel,$(1)),+define+SCANSHIFT_CHANNEL) scripts/scanshift/scanshift_tb.sv > $(SCAN_DIR)/$(1)/files.f
	$$(call run_sim,$(SCAN_DIR)/$(1)/files.f,$(SCAN_DIR)/$(1)/sim.log,$$(SIM_NETLIST_ARGS))

.PHONY: scanshift-$(1)
endef
$(foreach level,wdma_channel wdma,$(eval $(call scanshift_level,$(level))))

scanshift: scanshift-wdma_channel scanshift-wdma

# hand-made chains: a good one passes, and each fault is rejected by the tracer or by the shift
SCAN_SAMPLE := $(SCAN_DIR)/sample
scanshift-selftest: scripts/scanshift/sample_netlist.tcl scripts/scanshift/trace_chains.tcl scripts/scanshift/scanshift_tb.sv
	$(require_sim_args)
	rm -rf $(SCAN_SAMPLE)
	@failed=0; \
	prepare() { mkdir -p $(SCAN_SAMPLE)/$$1; tclsh scripts/scanshift/sample_netlist.tcl $$2 $(SCAN_SAMPLE)/$$1/wdma_channel.v; }; \
	trace() { tclsh scripts/scanshift/trace_chains.tcl -top wdma_channel -chains 8 \
	  -header $(SCAN_SAMPLE)/$$1/chains.svh $(SCAN_SAMPLE)/$$1/wdma_channel.v > $(SCAN_SAMPLE)/$$1/trace.log; }; \
	shift_run() { printf '%s\n' +incdir+$(SCAN_SAMPLE)/$$1 '-f scripts/xcheck/cells.f' $(SCAN_SAMPLE)/$$1/wdma_channel.v \
	  +define+SCANSHIFT_CHANNEL scripts/scanshift/scanshift_tb.sv > $(SCAN_SAMPLE)/$$1/files.f; \
	  $(call simulate,$(SCAN_SAMPLE)/$$1/files.f,tb) $(SIM_THREAD_ARGS) $(SIM_NETLIST_ARGS) > $(SCAN_SAMPLE)/$$1/sim.log 2>&1; }; \
	report() { if [ $$2 = yes ]; then echo "scanshift-selftest: $$1: $$3"; else echo "scanshift-selftest: $$1: NOT AS EXPECTED"; failed=1; fi; }; \
	prepare good good; \
	if trace good && shift_run good; then report good yes "passes"; else report good no; fi; \
	for case in broken:'is broken' long:'not balanced' invert:'inverts'; do \
	  variant=$${case%%:*}; message=$${case#*:}; prepare $$variant $$variant; \
	  if ! trace $$variant && grep -q "$$message" $(SCAN_SAMPLE)/$$variant/trace.log; then \
	    report $$variant yes "tracer rejects it: $$(grep -m1 'error:' $(SCAN_SAMPLE)/$$variant/trace.log)"; \
	  else report $$variant no; fi; \
	done; \
	prepare stuck_enable stuck_enable; \
	if trace stuck_enable && ! shift_run stuck_enable && grep -q 'chain 6,' $(SCAN_SAMPLE)/stuck_enable/sim.log; then \
	  report stuck_enable yes "shift rejects it: $$(grep -m1 'scanshift: chain' $(SCAN_SAMPLE)/stuck_enable/sim.log)"; \
	else report stuck_enable no; fi; \
	for case in length:"s/LENGTH \[CHAINS\] = '{20,/LENGTH [CHAINS] = '{21,/":'chain 0,' \
	            parity:"s/INVERTS \[CHAINS\] = '{0, 0,/INVERTS [CHAINS] = '{0, 1,/":'chain 1,'; do \
	  name=$${case%%:*}; rest=$${case#*:}; edit=$${rest%:*}; message=$${rest##*:}; \
	  mkdir -p $(SCAN_SAMPLE)/$$name; cp $(SCAN_SAMPLE)/good/wdma_channel.v $(SCAN_SAMPLE)/$$name/; \
	  sed "$$edit" $(SCAN_SAMPLE)/good/chains.svh > $(SCAN_SAMPLE)/$$name/chains.svh; \
	  if ! cmp -s $(SCAN_SAMPLE)/good/chains.svh $(SCAN_SAMPLE)/$$name/chains.svh && ! shift_run $$name && \
	     grep -q "$$message" $(SCAN_SAMPLE)/$$name/sim.log; then \
	    report $$name yes "shift rejects it: $$(grep -m1 'scanshift: chain' $(SCAN_SAMPLE)/$$name/sim.log)"; \
	  else report $$name no; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "scanshift-selftest: FAIL"; exit 1; fi; echo "scanshift-selftest: PASS"
