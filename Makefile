include tools/tools.mk

BUILD := build/flow
TRACKER_ENTRIES ?= 24
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

RTL := $(sort $(wildcard rtl/*.sv))
STAMP := flow/stamp.sh
COMMON := flow/settings.tcl flow/common.tcl constraints/func.sdc tools/tools.mk
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk flow/settings.tcl constraints/func.sdc

.DEFAULT_GOAL := place
.PHONY: synth floorplan scan grid global stitch place report picture check_floorplan cell_counts FORCE
FORCE:
.PRECIOUS: $(BUILD)/entries_%/synth.sum $(BUILD)/entries_%/synth.v

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
grid: $(BUILD)/grid.odb
global: $(BUILD)/global.odb
stitch: $(BUILD)/stitched.odb
place: $(BUILD)/placed.odb $(BUILD)/reports/place_timing.rpt $(BUILD)/place.png
report: $(BUILD)/reports/place_timing.rpt
picture: $(BUILD)/place.png

# synthesis
$(BUILD)/synth.sum: FORCE
	@mkdir -p $(BUILD)
	@$(STAMP) $@ TRACKER_ENTRIES=$(TRACKER_ENTRIES) -- $(RTL) $(SYNTH_INPUTS)

$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(call synthesize,$(BUILD),$(TRACKER_ENTRIES))

# layout stages, each from the database of the one before
$(BUILD)/floorplan.sum: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ -- $< flow/floorplan.tcl $(COMMON)

$(BUILD)/scan.sum: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ -- $< flow/scan.tcl $(COMMON)

$(BUILD)/grid.sum: $(BUILD)/scan.odb FORCE
	@$(STAMP) $@ -- $< flow/grid.tcl $(COMMON)

$(BUILD)/global.sum: $(BUILD)/grid.odb FORCE
	@$(STAMP) $@ -- $< flow/global.tcl $(COMMON)

$(BUILD)/stitched.sum: $(BUILD)/global.odb FORCE
	@$(STAMP) $@ -- $< flow/stitch.tcl $(COMMON)

$(BUILD)/placed.sum: $(BUILD)/stitched.odb FORCE
	@$(STAMP) $@ -- $< flow/detail.tcl $(COMMON)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(call layout,floorplan,$(BUILD))

$(BUILD)/scan.odb: $(BUILD)/scan.sum
	$(call layout,scan,$(BUILD))

$(BUILD)/grid.odb: $(BUILD)/grid.sum
	$(call layout,grid,$(BUILD))

$(BUILD)/global.odb: $(BUILD)/global.sum
	$(call layout,global,$(BUILD))

$(BUILD)/stitched.odb: $(BUILD)/stitched.sum
	$(call layout,stitch,$(BUILD))

$(BUILD)/placed.odb: $(BUILD)/placed.sum
	$(call layout,detail,$(BUILD))

# timing at the slow corner
$(BUILD)/report.sum: $(BUILD)/placed.odb FORCE
	@$(STAMP) $@ -- $< flow/report.tcl $(COMMON)

$(BUILD)/reports/place_timing.rpt: $(BUILD)/report.sum
	$(call layout,report,$(BUILD))

# picture of the placement
$(BUILD)/picture.sum: $(BUILD)/placed.odb FORCE
	@$(STAMP) $@ -- $(BUILD)/placed.def flow/picture.tcl flow/settings.tcl flow/common.tcl

$(BUILD)/place.png: $(BUILD)/picture.sum
	@mkdir -p $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

# floorplan and scan targets held against the placed design
check_floorplan: $(BUILD)/placed.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# cell counts for the allowed tracker sizes
cell_counts: $(BUILD)/entries_24/synth.v $(BUILD)/entries_32/synth.v $(BUILD)/entries_48/synth.v
	@mkdir -p $(BUILD)/reports
	@for entries in 24 32 48; do \
	    awk -v entries=$$entries '$$1 == "cells" { cells = $$2 } $$1 == "registers" { registers = $$2 } $$1 == "area" { area = $$2 } \
	        END { printf "%-16s %8s %10s %10s\n", entries, cells, registers, area }' $(BUILD)/entries_$$entries/synth_results.rpt; \
	done | sed '1i tracker_entries     cells  registers   area_um2' | tee $(BUILD)/reports/cell_counts.rpt

$(BUILD)/entries_%/synth.sum: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ TRACKER_ENTRIES=$* -- $(RTL) $(SYNTH_INPUTS)

$(BUILD)/entries_%/synth.v: $(BUILD)/entries_%/synth.sum
	$(call synthesize,$(@D),$*)

# every landing
.PHONY: ci
ci:
	scripts/ci.sh

# protocol models, outside CI
.PHONY: model
model:
	model/run.sh
