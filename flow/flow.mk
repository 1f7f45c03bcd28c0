# layout stages of each level; each reads the previous stage's database
LEVELS := wdma_channel wdma
STAGES := 1_floorplan 2_scan 3_pdn 4_gplace 5_dplace
PARTITION_VIEW_STAGE ?= 5_dplace
VIEWS := $(BUILD)/wdma_channel/views
CORNERS := SS TT FF

flow_common = flow/setup.tcl flow/$(1).settings.tcl constraints/$(1).sdc constraints/$(1)_func.sdc

# the top is synthesized against the partition's timing view
$(BUILD)/wdma/synth.v: $(VIEWS)/wdma_channel_SS.lib

.SECONDEXPANSION:
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v flow/floorplan_%.tcl $$(call flow_common,%)
	$(call router_stage,$*,flow/floorplan_$*.tcl,1_floorplan)

$(BUILD)/%/2_scan.odb: $(BUILD)/%/1_floorplan.odb flow/scan_swap.tcl
	$(call router_stage,$*,flow/scan_swap.tcl,2_scan)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_scan.odb flow/pdn_%.tcl
	$(call router_stage,$*,flow/pdn_$*.tcl,3_pdn)

$(BUILD)/%/4_gplace.odb: $(BUILD)/%/3_pdn.odb flow/place_global.tcl flow/scan_stitch.tcl
	$(call router_stage,$*,flow/place_global.tcl,4_gplace)

$(BUILD)/%/5_dplace.odb: $(BUILD)/%/4_gplace.odb flow/place_detail.tcl
	$(call router_stage,$*,flow/place_detail.tcl,5_dplace)

# partition views, one corner a session; the LEF comes with the slow one
$(VIEWS)/wdma_channel_%.lib: $(BUILD)/wdma_channel/$(PARTITION_VIEW_STAGE).odb flow/abstract.tcl | $(VIEWS)
	$(call router_stage,wdma_channel,flow/abstract.tcl,views_$*,CORNER=$* STAGE=$(PARTITION_VIEW_STAGE))

$(VIEWS)/wdma_channel.lef: $(VIEWS)/wdma_channel_SS.lib

$(VIEWS):
	mkdir -p $@

# floorplan and scan targets of a placed level
$(BUILD)/%/check_floorplan.txt: $(BUILD)/%/5_dplace.odb scripts/check_floorplan.tcl
	LEVEL=$* BUILD=$(BUILD) STAGE=5_dplace $(ROUTER) -exit -no_splash scripts/check_floorplan.tcl > $@.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO)' $@.log | tee $@; exit $$status
$(BUILD)/wdma/check_floorplan.txt: $(BUILD)/wdma_channel/check_floorplan.txt

.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) check-$(level)) views-wdma_channel
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/3_pdn.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/5_dplace.odb))
$(foreach level,$(LEVELS),$(eval check-$(level): $(BUILD)/$(level)/check_floorplan.txt))
views-wdma_channel: $(foreach corner,$(CORNERS),$(VIEWS)/wdma_channel_$(corner).lib) $(VIEWS)/wdma_channel.lef

# keep every stage's database
.PRECIOUS: $(BUILD)/%/synth.v $(foreach stage,$(STAGES),$(BUILD)/%/$(stage).odb) $(VIEWS)/wdma_channel_%.lib
