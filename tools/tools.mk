THREADS ?= 8

# laypnr's hold repair pads every end that meets hold narrowly, against
# crosstalk that no limit asks for (RSZ-9495). In release 2.0 that took 1,242
# buffers for 78 ends in one round on the routed layout, so each round keeps
# only the margin, and the last round reads the extracted wires.
export HOLD_REPAIR_OPTIONS := -hold_missed_only

# Before detailed routing laypnr's setup repair sizes every cell together,
# most of them on paths that met (RSZ-9969); at 1.111 ns that resized 15,491
# cells after the tree. The speed grade sizes and swaps thresholds on the
# failing paths alone.
export SETUP_REPAIR_OPTIONS := -few_cells

# synthesis: $(1) output folder, $(2) tracker entries
# the synthesizer only warns of a constraint that fails or matches nothing
# (SDC-002) and of flops that no clock reaches (SDC-003), so the log is
# searched for both
define synthesize
	@mkdir -p $(1)
	@start=$$(date +%s); \
	if ! gatesyn tools/synth.tcl $(1) $(2) $(THREADS) > $(1)/synth.log 2>&1; then \
	    tail -40 $(1)/synth.log; exit 1; \
	fi; \
	if grep -E 'SDC-00[23]' $(1)/synth.log; then \
	    echo "synthesis: constraints failed, see $(1)/synth.log"; exit 1; \
	fi; \
	echo "synth $(2) $$(( $$(date +%s) - start )) s" | tee -a $(1)/times.txt
endef

# layout stage: $(1) stage script in flow/, $(2) build folder
define layout
	@mkdir -p $(2)/logs
	@start=$$(date +%s); \
	if ! laypnr -no_init -no_splash -threads $(THREADS) -exit flow/$(1).tcl > $(2)/logs/$(1).log 2>&1; then \
	    tail -40 $(2)/logs/$(1).log; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(2)/times.txt
endef

# layout stage with settings in its environment: $(1) stage script in flow/,
# $(2) build folder, $(3) name of the step and its log, $(4) settings
define layout_with
	@mkdir -p $(2)/logs
	@start=$$(date +%s); \
	if ! env LAYOUT_BUILD=$(2) $(4) laypnr -no_init -no_splash -threads $(THREADS) -exit flow/$(1).tcl > $(2)/logs/$(3).log 2>&1; then \
	    tail -40 $(2)/logs/$(3).log; exit 1; \
	fi; \
	echo "$(3) $$(( $$(date +%s) - start )) s" | tee -a $(2)/times.txt
endef
