BUILD ?= build
JOBS ?= 4

include tools/tools.mk
include flow/flow.mk
include scripts/sim_checks.mk
include scripts/ir/ir.mk

LEVEL_CONFIGS := signoff/wdma_channel.toml signoff/wdma.toml

.PHONY: all model bench early checks ci signoff handoff clean picture flat

all: place-wdma_channel views-wdma_channel place-wdma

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
checks: check-wdma_channel check-wdma
	tclsh scripts/flow_gate.tcl $(BUILD) signoff/pending

ci: bench all early checks equivalence-wdma_channel equivalence-wdma xcheck

clean:
	rm -rf $(BUILD)/*

# the README's picture, from the placed top; regenerate after a layout change
picture: $(BUILD)/wdma/5_dplace.odb
	QT_QPA_PLATFORM=offscreen LEVEL=wdma STAGE=5_dplace PICTURE=doc/wdma_layout.png openroad -exit -no_splash scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1

# the whole hierarchy timed flat, each copy with its own parasitics, at the slow and fast corners
flat:
	status=0; for corner in SS FF; do \
	  CORNER=$$corner BUILD=$(BUILD) $(ROUTER) -exit -no_splash scripts/flat_timing.tcl > $(BUILD)/flat_$$corner.log 2>&1 || status=1; \
	  grep -E '^flat ' $(BUILD)/flat_$$corner.log; \
	done; exit $$status
