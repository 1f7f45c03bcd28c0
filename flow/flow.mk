# layout stages of each level; each reads the previous stage's database
LEVELS := wdma_channel wdma
STAGES := 1_floorplan 2_scan 3_pdn 4_gplace 5_dplace 6_cts 7_groute 8_droute 8_eco 9_final
PARTITION_VIEW_STAGE ?= 9_final
VIEWS := $(BUILD)/wdma_channel/views
CORNERS := SS TT FF

flow_common = flow/setup.tcl flow/$(1).settings.tcl constraints/$(1).sdc constraints/$(1)_func.sdc

# Each stage has a stamp that holds a checksum of its scripts, settings and constraints. A stamp is
# checked on every call and rewritten only when the checksum changes, so a stage is redone for changed
# content and never for a date alone. Databases chain by date, since only a stage writes them.
.PHONY: FORCE
FORCE:
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef
STAMPS := $(BUILD)/%/stamps

.SECONDEXPANSION:
$(STAMPS)/synth: $$(call synth_inputs,$$*) FORCE
	$(call stamp)

$(STAMPS)/1_floorplan: flow/floorplan_$$*.tcl $$(call flow_common,$$*) FORCE
	$(call stamp)
$(BUILD)/%/1_floorplan.odb: $(STAMPS)/1_floorplan $(BUILD)/%/synth.v
	$(call router_stage,$*,flow/floorplan_$*.tcl,1_floorplan)

$(STAMPS)/2_scan: flow/scan_swap.tcl FORCE
	$(call stamp)
$(BUILD)/%/2_scan.odb: $(STAMPS)/2_scan $(BUILD)/%/1_floorplan.odb
	$(call router_stage,$*,flow/scan_swap.tcl,2_scan)

$(STAMPS)/3_pdn: flow/pdn_$$*.tcl FORCE
	$(call stamp)
$(BUILD)/%/3_pdn.odb: $(STAMPS)/3_pdn $(BUILD)/%/2_scan.odb
	$(call router_stage,$*,flow/pdn_$*.tcl,3_pdn)

$(STAMPS)/4_gplace: flow/place_global.tcl flow/scan_stitch.tcl flow/scan_geometry.tcl FORCE
	$(call stamp)
$(BUILD)/%/4_gplace.odb: $(STAMPS)/4_gplace $(BUILD)/%/3_pdn.odb
	$(call router_stage,$*,flow/place_global.tcl,4_gplace)

$(STAMPS)/5_dplace: flow/place_detail.tcl FORCE
	$(call stamp)
$(BUILD)/%/5_dplace.odb: $(STAMPS)/5_dplace $(BUILD)/%/4_gplace.odb
	$(call router_stage,$*,flow/place_detail.tcl,5_dplace)

$(STAMPS)/6_cts: flow/cts.tcl flow/scan_restitch.tcl flow/scan_leaf_delays.tcl flow/scan_geometry.tcl FORCE
	$(call stamp)
$(BUILD)/%/6_cts.odb: $(STAMPS)/6_cts $(BUILD)/%/5_dplace.odb
	$(call router_stage,$*,flow/cts.tcl,6_cts)

$(STAMPS)/7_groute: flow/groute.tcl FORCE
	$(call stamp)
$(BUILD)/%/7_groute.odb: $(STAMPS)/7_groute $(BUILD)/%/6_cts.odb
	$(call router_stage,$*,flow/groute.tcl,7_groute)

$(STAMPS)/8_droute: flow/droute.tcl FORCE
	$(call stamp)
$(BUILD)/%/8_droute.odb: $(STAMPS)/8_droute $(BUILD)/%/7_groute.odb
	$(call router_stage,$*,flow/droute.tcl,8_droute)

# faster cells on the paths that routing left short of its margin
$(STAMPS)/8_eco: flow/eco_vt.tcl FORCE
	$(call stamp)
$(BUILD)/%/8_eco.odb: $(STAMPS)/8_eco $(BUILD)/%/8_droute.odb
	$(call router_stage,$*,flow/eco_vt.tcl,8_eco)

$(STAMPS)/9_final: flow/final.tcl FORCE
	$(call stamp)
$(BUILD)/%/9_final.odb: $(STAMPS)/9_final $(BUILD)/%/8_eco.odb
	$(call router_stage,$*,flow/final.tcl,9_final)

# The top's own scripts, and the partition's views by content: the top is synthesized against the
# slow view and laid out with all of them.
$(BUILD)/wdma/stamps/synth: $(VIEWS)/wdma_channel_SS.lib
$(BUILD)/wdma/stamps/1_floorplan: flow/stream_repeaters.tcl $(VIEWS)/wdma_channel.lef $(foreach corner,$(CORNERS),$(VIEWS)/wdma_channel_$(corner).lib)
$(BUILD)/wdma/stamps/6_cts: flow/clock_trunk.tcl flow/clock_balance.tcl $(VIEWS)/wdma_channel_SS_clock.txt

# layout stream: the cells' own layouts, and at the top the partition's; memories stay empty
PYTHON ?= python3
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
VTS := L R SL
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_MACROS_wdma_channel = fakeregfile_128x64
GDS_MACROS_wdma = fakeram7_64x256 fakeram_32x46
GDS_BLOCKS_wdma = $(BUILD)/wdma_channel/final.gds
GDS_BLOCK_LEFS_wdma = $(VIEWS)/wdma_channel.lef
define gds_merge
	$(PYTHON) flow/gds_merge.py --def $(BUILD)/$(1)/final.def --top $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(GDS_LEFS) $(foreach macro,$(GDS_MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef) $(GDS_BLOCK_LEFS_$(1)),--lef $(lef)) \
	  $(foreach gds,$(GDS_CELLS),--gds $(gds)) $(foreach gds,$(GDS_BLOCKS_$(1)),--block $(gds)) \
	  --allow-empty 'fake(ram|regfile).*' --out $(BUILD)/$(1)/final.gds > $(BUILD)/$(1)/final_gds.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/final_gds.log; exit 1)
	@tail -1 $(BUILD)/$(1)/final_gds.log
endef

$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/9_final.odb
	@test -s $@

$(STAMPS)/gds: flow/gds_merge.py $$(GDS_BLOCKS_$$*) $$(GDS_BLOCK_LEFS_$$*) FORCE
	$(call stamp)
$(BUILD)/%/final.gds: $(STAMPS)/gds $(BUILD)/%/final.def
	$(call gds_merge,$*)

# partition views, one corner a session; the LEF comes with the slow one
$(BUILD)/wdma_channel/stamps/views_%: flow/abstract.tcl $(call flow_common,wdma_channel) FORCE
	$(call stamp)
$(VIEWS)/wdma_channel_%.lib: $(BUILD)/wdma_channel/stamps/views_% $(BUILD)/wdma_channel/$(PARTITION_VIEW_STAGE).odb
	mkdir -p $(VIEWS)
	$(call router_stage,wdma_channel,flow/abstract.tcl,views_$*,CORNER=$* STAGE=$(PARTITION_VIEW_STAGE))

$(VIEWS)/wdma_channel.lef $(VIEWS)/wdma_channel_SS_clock.txt: $(VIEWS)/wdma_channel_SS.lib

# floorplan and scan targets of a laid-out level
# the specification's utilization counts the tree and the hold buffers, so the check reads the final layout
CHECK_STAGE ?= 9_final
$(BUILD)/%/check_floorplan.txt: $(BUILD)/%/$(CHECK_STAGE).odb scripts/check_floorplan.tcl
	LEVEL=$* BUILD=$(BUILD) STAGE=$(CHECK_STAGE) $(ROUTER) -exit -no_splash scripts/check_floorplan.tcl > $@.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO)' $@.log | tee $@; exit $$status
$(BUILD)/wdma/check_floorplan.txt: $(BUILD)/wdma_channel/check_floorplan.txt

.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) cts-$(level) route-$(level) final-$(level) check-$(level)) views-wdma_channel
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/3_pdn.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/5_dplace.odb))
$(foreach level,$(LEVELS),$(eval cts-$(level): $(BUILD)/$(level)/6_cts.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD)/$(level)/8_droute.odb))
$(foreach level,$(LEVELS),$(eval final-$(level): $(BUILD)/$(level)/9_final.odb $(BUILD)/$(level)/final.gds))
$(foreach level,$(LEVELS),$(eval check-$(level): $(BUILD)/$(level)/check_floorplan.txt))
views-wdma_channel: $(foreach corner,$(CORNERS),$(VIEWS)/wdma_channel_$(corner).lib) $(VIEWS)/wdma_channel.lef

# keep every stage's database
.PRECIOUS: $(BUILD)/%/synth.v $(foreach stage,$(STAGES),$(BUILD)/%/$(stage).odb) $(VIEWS)/wdma_channel_%.lib $(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef $(BUILD)/%/final.gds \
  $(foreach stamp,synth $(STAGES) gds,$(STAMPS)/$(stamp)) $(BUILD)/wdma_channel/stamps/views_%
