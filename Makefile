include design.mk
include tools/tools.mk

BUILD := build/flow
# an order's folder holds only its own layout, never a run of the flow
ifneq ($(filter build/eco/%,$(BUILD)),)
$(error BUILD names a change order's folder: make views VIEW_BUILD=$(BUILD) makes its views)
endif
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

RTL := $(sort $(wildcard rtl/*.sv))
STAMP := flow/stamp.sh
COMMON := flow/settings.tcl flow/common.tcl constraints/func.sdc tools/tools.mk
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk flow/settings.tcl constraints/func.sdc

.DEFAULT_GOAL := place
.PHONY: synth floorplan scan grid global stitch spares place report picture check_floorplan cell_counts FORCE
FORCE:
.PRECIOUS: $(BUILD)/entries_%/synth.sum $(BUILD)/entries_%/synth.v

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
grid: $(BUILD)/grid.odb
global: $(BUILD)/global.odb
stitch: $(BUILD)/stitched.odb
spares: $(BUILD)/spares.odb
place: $(BUILD)/placed.odb $(BUILD)/reports/place_timing.rpt $(BUILD)/place.jpg
report: $(BUILD)/reports/place_timing.rpt
picture: $(BUILD)/place.jpg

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
	@$(STAMP) $@ -- $< flow/grid.tcl flow/payload_straps.tcl $(COMMON)

$(BUILD)/global.sum: $(BUILD)/grid.odb FORCE
	@$(STAMP) $@ -- $< flow/global.tcl $(COMMON)

$(BUILD)/stitched.sum: $(BUILD)/global.odb FORCE
	@$(STAMP) $@ -- $< flow/stitch.tcl $(COMMON)

$(BUILD)/spares.sum: $(BUILD)/stitched.odb FORCE
	@$(STAMP) $@ -- $< flow/spares.tcl $(COMMON)

$(BUILD)/placed.sum: $(BUILD)/spares.odb FORCE
	@$(STAMP) $@ -- $< flow/detail.tcl flow/session.tcl $(COMMON)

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

$(BUILD)/spares.odb: $(BUILD)/spares.sum
	$(call layout,spares,$(BUILD))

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

$(BUILD)/place.jpg: $(BUILD)/picture.sum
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

# clock tree, routing and the final layout
# Each repair runs in one corner and one mode, as sign-off times them: the
# tree and setup at the slow corner, hold at the fast corner in both modes,
# and once more on the routed layout at the fast and typical corners.
SESSION := flow/session.tcl constraints/clock_means.tcl $(COMMON)
REPAIR_INPUTS := flow/repair.tcl constraints/shift.sdc $(SESSION)
KLAYOUT_TECH := $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)/KLayout/asap7.lyt
SIGNOFF_JOBS ?= 4

.PHONY: cts route final gds views commit_views eco eco_patched signoff cell_classes

cts: $(BUILD)/cts_shift.odb
route: $(BUILD)/routed.odb
final: $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/final.jpg $(BUILD)/gates.jpg
gds: $(BUILD)/final.gds

# one repair: $(1) from, $(2) to, $(3) corner, $(4) mode, $(5) checks, $(6) wires
repair = $(call layout_with,repair,$(BUILD),$(2),REPAIR_FROM=$(1) REPAIR_TO=$(2) REPAIR_CORNER=$(3) REPAIR_MODE=$(4) REPAIR_CHECKS=$(5) REPAIR_WIRES=$(6))

# one hold repair on the routed layout: $(1) from, $(2) to, $(3) corner, $(4) mode
HOLD_INPUTS := flow/routed_hold.tcl constraints/shift.sdc $(SESSION)
hold_round = $(call layout_with,routed_hold,$(BUILD),$(2),HOLD_FROM=$(1) HOLD_TO=$(2) HOLD_CORNER=$(3) HOLD_MODE=$(4))

$(BUILD)/cts.sum: $(BUILD)/placed.odb FORCE
	@$(STAMP) $@ -- $< flow/cts.tcl flow/clocks.tcl $(SESSION)

$(BUILD)/cts_hold.sum: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ fast func hold placement -- $< $(REPAIR_INPUTS)

$(BUILD)/cts_shift.sum: $(BUILD)/cts_hold.odb FORCE
	@$(STAMP) $@ fast shift hold placement -- $< $(REPAIR_INPUTS)

$(BUILD)/route.sum: $(BUILD)/cts_shift.odb FORCE
	@$(STAMP) $@ -- $< flow/route.tcl flow/clocks.tcl flow/branches.tcl $(SESSION)

$(BUILD)/route_hold.sum: $(BUILD)/route.odb FORCE
	@$(STAMP) $@ fast func hold global_routing -- $< $(REPAIR_INPUTS)

$(BUILD)/route_shift.sum: $(BUILD)/route_hold.odb FORCE
	@$(STAMP) $@ fast shift hold global_routing -- $< $(REPAIR_INPUTS)

$(BUILD)/routed.sum: $(BUILD)/route_shift.odb FORCE
	@$(STAMP) $@ -- $< flow/droute.tcl $(SESSION)

$(BUILD)/routed_hold.sum: $(BUILD)/routed.odb FORCE
	@$(STAMP) $@ fast func -- $< $(HOLD_INPUTS)

$(BUILD)/routed_shift.sum: $(BUILD)/routed_hold.odb FORCE
	@$(STAMP) $@ fast shift -- $< $(HOLD_INPUTS)

$(BUILD)/routed_typical.sum: $(BUILD)/routed_shift.odb FORCE
	@$(STAMP) $@ typical func -- $< $(HOLD_INPUTS)

$(BUILD)/final.sum: $(BUILD)/routed_typical.odb FORCE
	@$(STAMP) $@ -- $< flow/final.tcl $(SESSION)

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(call layout,cts,$(BUILD))

$(BUILD)/cts_hold.odb: $(BUILD)/cts_hold.sum
	$(call repair,cts,cts_hold,fast,func,hold,placement)

$(BUILD)/cts_shift.odb: $(BUILD)/cts_shift.sum
	$(call repair,cts_hold,cts_shift,fast,shift,hold,placement)

$(BUILD)/route.odb: $(BUILD)/route.sum
	$(call layout,route,$(BUILD))

$(BUILD)/route_hold.odb: $(BUILD)/route_hold.sum
	$(call repair,route,route_hold,fast,func,hold,global_routing)

$(BUILD)/route_shift.odb: $(BUILD)/route_shift.sum
	$(call repair,route_hold,route_shift,fast,shift,hold,global_routing)

$(BUILD)/routed.odb: $(BUILD)/routed.sum
	$(call layout,droute,$(BUILD))

$(BUILD)/routed_hold.odb: $(BUILD)/routed_hold.sum
	$(call hold_round,routed,routed_hold,fast,func)

$(BUILD)/routed_shift.odb: $(BUILD)/routed_shift.sum
	$(call hold_round,routed_hold,routed_shift,fast,shift)

$(BUILD)/routed_typical.odb: $(BUILD)/routed_typical.sum
	$(call hold_round,routed_shift,routed_typical,typical,func)

$(BUILD)/final.odb $(BUILD)/final.def &: $(BUILD)/final.sum
	$(call layout,final,$(BUILD))

# GDS of the kit's cells with the SRAMs as empty instances, which have no layout
$(BUILD)/final.gds: $(BUILD)/final.def flow/stream.py
	@mkdir -p $(BUILD)/logs
	klayout -zz -r flow/stream.py -rd def=$(BUILD)/final.def -rd gds=$@ -rd tech=$(KLAYOUT_TECH) \
	    -rd lefs="$$(echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)" \
	    -rd cells="$$(echo 'source flow/settings.tcl; puts [glob $$platform_dir/gds/asap7sc7p5t_28_{R,L,SL}_*.gds]' | tclsh)" \
	    -rd empty='fake.*' > $(BUILD)/logs/stream.log 2>&1 || { tail -20 $(BUILD)/logs/stream.log; rm -f $@; exit 1; }

$(BUILD)/final.jpg: $(BUILD)/final.def flow/final_picture.tcl
	@mkdir -p $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final_picture.tcl > $(BUILD)/logs/final_picture.log 2>&1

# the clock gates among the registers that they clock
$(BUILD)/gates.jpg: $(BUILD)/final.def flow/gates_picture.py
	@mkdir -p $(BUILD)/logs
	klayout -zz -r flow/gates_picture.py -rd def=$< -rd image=$@ \
	    -rd lefs="$$(echo 'source flow/settings.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)" \
	    > $(BUILD)/logs/gates_picture.log 2>&1 || { tail -5 $(BUILD)/logs/gates_picture.log; rm -f $@; exit 1; }

# placed cells by class, from the final layout
cell_classes: $(BUILD)/final.def scripts/cell_classes.py
	@mkdir -p $(BUILD)/reports
	python3 scripts/cell_classes.py $(BUILD)/final.def \
	    $$(echo 'source flow/settings.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh) | tee $(BUILD)/reports/cell_classes.rpt

# hand-off views, a session for each corner and each mode
# The slow session also writes the abstract, the netlist and the parasitics.
# VIEW_BUILD=build/eco/NAME makes them from a change order's layout.
VIEW_BUILD ?= $(BUILD)
VIEWS := $(VIEW_BUILD)/views
CORNERS := slow typical fast
# views/ holds the hand-off of release 3.0, and views/release_N that of each
# earlier release, which builds from its own commit
COMMITTED_VIEWS ?= views
COMMITTED_FILES := sf_slice.lef $(foreach corner,$(CORNERS),sf_slice_$(corner).lib sf_slice_arrival_$(corner).tcl) \
    sf_slice_func.sdc sf_slice_shift.sdc sf_slice_crossing_skew.rpt

views: $(VIEWS)/sf_slice.gds $(VIEWS)/sf_slice.v $(VIEWS)/sf_slice.spef $(addprefix $(VIEWS)/,$(COMMITTED_FILES))

$(VIEWS)/sf_slice_%.lib $(VIEWS)/sf_slice_arrival_%.tcl &: $(VIEW_BUILD)/final.def flow/views.tcl flow/view_files.tcl flow/clocks.tcl $(SESSION)
	$(call layout_with,views,$(VIEW_BUILD),views_$*,VIEW_CORNER=$*)

$(VIEWS)/sf_slice.lef $(VIEWS)/sf_slice.v $(VIEWS)/sf_slice.spef: $(VIEWS)/sf_slice_slow.lib
	@test -f $@

# A change order keeps the release's ports and their constraints, so its
# views take the release's SDC as it stands. Written afresh, it would name
# another reference register, whose arrival is as near the clock's mean.
ifneq ($(filter build/eco/%,$(VIEW_BUILD)),)
$(VIEWS)/sf_slice_%.sdc: $(BUILD)/views/sf_slice_%.sdc
	@mkdir -p $(@D)
	cp $< $@
else
$(VIEWS)/sf_slice_%.sdc: $(VIEW_BUILD)/final.def flow/constraints_view.tcl flow/view_files.tcl $(SESSION)
	$(call layout_with,constraints_view,$(VIEW_BUILD),constraints_$*,VIEW_MODE=$*)
endif

$(VIEWS)/sf_slice.gds: $(VIEW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# the figures of check_clocks, measured on the final layout
$(VIEWS)/sf_slice_crossing_skew.rpt: $(VIEW_BUILD)/final.def scripts/check_clocks.tcl scripts/clock_report.py $(COMMON)
	$(MAKE) -f checks.mk view_crossing_skew FLOW=$(VIEW_BUILD)

# the views that the repository keeps, copied from the last build
# The netlist, the parasitics and the GDS stay build outputs.
commit_views: views
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(addprefix $(VIEWS)/,$(COMMITTED_FILES)) $(COMMITTED_VIEWS)/

# change orders on the released layout
# ECO names a folder of eco/ with a change script for the slow session
# (slow.tcl), the fast one (fast.tcl) or both, and any RTL or test patches.
# Each runs in build/eco/ECO from a copy of the final database, which it only
# reads, and a patch goes into a copy of the sources, whose synthesis gives
# the order's netlist. ECO_PARASITICS may name sign-off's parasitics for the
# timing of the sessions.
ECO ?=
ECO_PARASITICS ?=
ECO_SOURCES := Makefile checks.mk design.json constraints flow rtl scripts sim tb tests tools
.PRECIOUS: build/eco/%/eco.sum build/eco/%/final.def

# settings of one session: $(1) order, $(2) corner, $(3) from, $(4) to
eco_session = ECO_NAME=$(1) ECO_CORNER=$(2) ECO_FROM=$(3) ECO_TO=$(4) ECO_PARASITICS=$(ECO_PARASITICS)

# an order stacked on another starts from that order's final layout, with
# its netlist and design file
eco_start = $(if $(ECO_ON.$(1)),build/eco/$(ECO_ON.$(1)),$(BUILD))
eco_design = $(if $(ECO_ON.$(1)),build/eco/$(ECO_ON.$(1))/design.json,design.json)

# the orders from release 2.0's layout up to $(1), and their patches in order
eco_chain = $(if $(ECO_ON.$(1)),$(call eco_chain,$(ECO_ON.$(1))) )$(1)
eco_patches = $(foreach order,$(call eco_chain,$(1)),$(sort $(wildcard eco/$(order)/*.patch)))

# the patched copy of the sources: $(1) order
# The copy starts afresh, since a patch that adds a file does not apply twice.
# Every order's patches along the chain go in, since a later order changes
# lines that an earlier one changed. Its design file names the patched RTL and
# testbench for sign-off.
define eco_patch
	rm -rf build/eco/$(1)/sources
	mkdir -p build/eco/$(1)/sources
	cp -r $(ECO_SOURCES) build/eco/$(1)/sources/
	@for patch in $(call eco_patches,$(1)); do \
	    patch -s -p1 -d build/eco/$(1)/sources < $$patch || { echo "eco $(1): $$patch does not apply"; exit 1; }; \
	done
	sed -E 's#"((rtl|sim|tb|tests)/)#"build/eco/$(1)/sources/\1#g' build/eco/$(1)/sources/design.json > build/eco/$(1)/design.json
endef

# the patched copy and its netlist: $(1) order
# The recursive make stands on a line of its own, which make -n runs.
define eco_sources
	$(call eco_patch,$(1))
	$(MAKE) -C build/eco/$(1)/sources synth THREADS=$(THREADS)
	cp build/eco/$(1)/sources/build/flow/synth.v build/eco/$(1)/synth.v
endef

eco:
	@if [ -z "$(ECO)" ] || [ ! -d eco/$(ECO) ]; then echo "eco: ECO names no folder of eco/"; exit 1; fi
	$(MAKE) build/eco/$(ECO)/final.gds build/eco/$(ECO)/final.jpg build/eco/$(ECO)/order.png

# the patched sources alone, for the order's testbench at RTL
eco_patched:
	@if [ -z "$(ECO)" ] || [ -z "$(call eco_patches,$(ECO))" ]; then echo "eco_patched: ECO names no folder of eco/ with patches along its chain"; exit 1; fi
	$(call eco_patch,$(ECO))

.SECONDEXPANSION:
build/eco/%/eco.sum: $$(call eco_start,$$*)/final.def FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ ECO_PARASITICS=$(ECO_PARASITICS) -- $(call eco_start,$*)/final.odb $< $(call eco_start,$*)/synth.v $(shell find eco/$* -type f | sort) flow/eco.tcl $(SESSION)

build/eco/%/final.def: build/eco/%/eco.sum
	@rm -rf $(@D)/sources $(@D)/reports $(@D)/logs
	@mkdir -p $(@D)/logs
	cp $(call eco_start,$*)/final.odb $(@D)/start.odb
	cp $(call eco_start,$*)/final.def $(@D)/start.def
	$(if $(wildcard eco/$*/*.patch),$(call eco_sources,$*),cp $(call eco_start,$*)/synth.v $(call eco_design,$*) $(@D)/)
	$(if $(wildcard eco/$*/slow.tcl eco/$*/fast.tcl),,@echo "eco $*: neither slow.tcl nor fast.tcl"; exit 1)
	$(if $(wildcard eco/$*/slow.tcl),$(call layout_with,eco,$(@D),eco_slow,$(call eco_session,$*,slow,start,$(if $(wildcard eco/$*/fast.tcl),slow,final))))
	$(if $(wildcard eco/$*/fast.tcl),$(call layout_with,eco,$(@D),eco_fast,$(call eco_session,$*,fast,$(if $(wildcard eco/$*/slow.tcl),slow,start),final)))

# pictures of an order's layout: the routed layout, and the spares and nets
# of the order over its macros and spare clusters
build/eco/%/final.jpg: build/eco/%/final.def flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_BUILD=$(@D) $(OPENROAD) flow/final_picture.tcl > $(@D)/logs/final_picture.log 2>&1

build/eco/%/order.png: build/eco/%/final.def flow/eco_picture.py
	klayout -zz -r flow/eco_picture.py -rd def=$< -rd spares=$(@D)/reports/spares_used.rpt -rd image=$@ \
	    -rd lefs="$$(echo 'source flow/settings.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)" \
	    > $(@D)/logs/order_picture.log 2>&1 || { tail -5 $(@D)/logs/order_picture.log; rm -f $@; exit 1; }

build/eco/%/final.gds: build/eco/%/final.def flow/stream.py
	klayout -zz -r flow/stream.py -rd def=$< -rd gds=$@ -rd tech=$(KLAYOUT_TECH) \
	    -rd lefs="$$(echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)" \
	    -rd cells="$$(echo 'source flow/settings.tcl; puts [glob $$platform_dir/gds/asap7sc7p5t_28_{R,L,SL}_*.gds]' | tclsh)" \
	    -rd empty='fake.*' > $(@D)/logs/stream.log 2>&1 || { tail -20 $(@D)/logs/stream.log; rm -f $@; exit 1; }

# every stage from the sources, the sign-off command and the project's own
# checks, which run whatever the command's verdict
# Each step is a line of its own, because make -n still runs a line that
# holds a recursive make, and would start the whole sign-off with it.
SIGNOFF_CONFIG := signoff/sf_slice_48.toml
SIGNOFF_OUT := build/signoff/sf_slice_48
SIGNOFF_FAILED := $(BUILD)/signoff.failed
SIGNOFF_FLAGS ?=
# own checks of the release, each run whatever the others give
OWN_CHECKS := check_clocks check_slvt check_scan check_xprop check_budget check_top_timing compare_top_timing equiv \
    scan_step_periods inject_sweep inject_handshake_faults mutant_scan_entry mutant_completion_pair \
    mutant_inject_double_reset mutant_victim_wake \
    completion_order_release credit_limit_release record_order_release credit_grant_release

signoff: final views cell_classes
	@rm -f $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "signoff run" >> $(SIGNOFF_FAILED)
	python3 scripts/path_summary.py $(SIGNOFF_OUT)/timing > $(BUILD)/reports/signoff_paths.rpt || echo "path summary" >> $(SIGNOFF_FAILED)
	$(MAKE) -f checks.mk gating_paths || echo "gating paths" >> $(SIGNOFF_FAILED)
	$(MAKE) -k -f checks.mk $(OWN_CHECKS) || echo "own checks" >> $(SIGNOFF_FAILED)
	$(MAKE) check_floorplan || echo "check_floorplan" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed: $$(paste -sd, $(SIGNOFF_FAILED))"; exit 1; fi

# the floorplan check seen to fail: way 0 turned from its mirrored orientation
fault_floorplan: $(BUILD)/placed.odb
	@mkdir -p build/checks/faults
	sed -E '/- u_core\.u_dir\.u_way0\.u_macro fakeram_256x64/ s/\) FN ;/) N ;/' $(BUILD)/placed.def > build/checks/faults/flipped_way0.def
	@if PLACED_DEF=build/checks/faults/flipped_way0.def $(OPENROAD) scripts/check_floorplan.tcl > build/checks/faults/flipped_way0.log 2>&1; then \
	    echo "FAIL fault_floorplan: the check passed a flipped macro"; exit 1; \
	elif grep -q "FAIL macro" build/checks/faults/flipped_way0.log; then \
	    echo "PASS fault_floorplan: the check rejects a flipped macro"; \
	else \
	    tail -5 build/checks/faults/flipped_way0.log; echo "FAIL fault_floorplan: the check failed for another reason"; exit 1; \
	fi

# the same check seen to fail: the M8 strap added over the payload macro moved to M7
fault_floorplan_straps: $(BUILD)/placed.odb
	@mkdir -p build/checks/faults
	sed -E 's/\+ ROUTED M8 1600 \+ SHAPE STRIPE/+ ROUTED M7 1600 + SHAPE STRIPE/' $(BUILD)/placed.def > build/checks/faults/payload_strap_m7.def
	@if cmp -s $(BUILD)/placed.def build/checks/faults/payload_strap_m7.def; then \
	    echo "FAIL fault_floorplan_straps: no added M8 strap in $(BUILD)/placed.def to move"; exit 1; \
	fi
	@if PLACED_DEF=build/checks/faults/payload_strap_m7.def $(OPENROAD) scripts/check_floorplan.tcl > build/checks/faults/payload_strap_m7.log 2>&1; then \
	    echo "FAIL fault_floorplan_straps: the check passed a payload macro with one whole VSS strap"; exit 1; \
	elif grep -q "FAIL macro u_core.u_payload.* whole M8 straps of VSS" build/checks/faults/payload_strap_m7.log; then \
	    echo "PASS fault_floorplan_straps: the check rejects a payload macro with one whole VSS strap"; \
	else \
	    tail -5 build/checks/faults/payload_strap_m7.log; echo "FAIL fault_floorplan_straps: the check failed for another reason"; exit 1; \
	fi

# setup paths by class at the slow corner, from a stage's database
# (CLASS_STAGE, default placed), for the speed grade's timing table
CLASS_STAGE ?= placed
.PHONY: path_classes
path_classes: $(BUILD)/$(CLASS_STAGE).odb flow/path_classes.tcl scripts/path_classes.py
	$(call layout_with,path_classes,$(BUILD),path_classes_$(CLASS_STAGE),CLASS_STAGE=$(CLASS_STAGE))
	python3 scripts/path_classes.py $(BUILD)/reports/$(CLASS_STAGE)_paths.tsv | tee $(BUILD)/reports/$(CLASS_STAGE)_classes.rpt
