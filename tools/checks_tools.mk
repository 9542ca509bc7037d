CHECK_THREADS ?= 4

# layout database script: $(1) script, $(2) log, environment before the call
LAYOUT_SCRIPT = laypnr -no_init -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1

# simulation: $(1) file list, $(2) top, $(3) log, $(4) further options and plusargs
# the kit's cell models carry timing checks that a zero-delay run must not see
define simulate
poppy sim -f $(1) --top $(2) -nospecify --threads $(CHECK_THREADS) -D SF_TRACKER_ENTRIES=$(TRACKER_ENTRIES) $(4) > $(3) 2>&1
endef

# synthesis again with its inner stages, which guide the equivalence proof:
# $(1) output folder, $(2) tracker entries
# the stages do not change the netlist, and the recipe compares the two
define synthesis_stages
gatesyn -e "set argv [list $(1) $(2) $(CHECK_THREADS)]" \
    'rename synthesize synthesize_without_stages' \
    "proc synthesize {args} { synthesize_without_stages -stages $(1)/stages {*}\$$args }" \
    'source tools/synth.tcl' > $(1)/synth.log 2>&1
endef

# reference for the proof: $(1) output, $(2) tracker entries, $(3) libraries, $(4) sources
# scan_out is left out, because the RTL ties it low and the netlist drives it
# from the chains
define equivalence_reference
gatesyn ref --top sf_slice -D SF_TRACKER_ENTRIES=$(2) $(addprefix --lib ,$(3)) \
    --remove-port scan_out --findings $(1).findings -o $(1) $(4) > $(1).log 2>&1
endef

# proof job: $(1) job file, $(2) reference, $(3) netlist, $(4) stage folder, $(5) libraries,
# $(6) name of the log and report
# every clock input is listed, and with several clocks the pulse rule is off, so
# glitches and crossings are left to the timing checks. scan_en is held at 0,
# the functional mode.
define equivalence_job
printf '%s\n' \
    'input_paths: [$(2), $(3)]' \
    'verilog_design1_top: sf_slice' \
    'verilog_design2_top: sf_slice' \
    'liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(5)))]' \
    'coarse_cells: true' \
    'mode: replace' \
    'golden_x: free' \
    'clock: [clk_core, scan_clk]' \
    'control_rule: off' \
    'constants: {scan_en: 0}' \
    'hints: [$(4)]' \
    'threads: $(CHECK_THREADS)' \
    'budget_wall_s: 600' \
    'report_json: $(6).json' \
    'log_file: $(6).log' > $(1)
endef

# mutant proofs in functional mode
# The reference keeps every port, since the mutant's netlist ties scan_out low
# as the RTL does. The job starts from rst_core_n and holds scan_mode and
# scan_en at 0, so a mutant that only shift mode shows is proved equal.
# reference: $(1) output, $(2) libraries, $(3) sources
define mutant_reference
gatesyn ref --top sf_slice -D SF_TRACKER_ENTRIES=$(TRACKER_ENTRIES) $(addprefix --lib ,$(2)) -o $(1) $(3) > $(1).log 2>&1
endef

# netlist of a patched copy: $(1) RTL folder, $(2) output, $(3) libraries
define mutant_netlist
gatesyn --top sf_slice -D SF_TRACKER_ENTRIES=$(TRACKER_ENTRIES) $(addprefix --lib ,$(3)) --threads $(CHECK_THREADS) --same-polarity -o $(2) \
    $(1)/sf_pkg.sv $$(ls $(1)/*.sv | grep -v '/sf_pkg\.sv$$') > $(2).log 2>&1
endef

# job: $(1) job file, $(2) reference, $(3) netlist, $(4) libraries, $(5) name of
# the log and report, $(6) held inputs
define mutant_job
printf '%s\n' \
    'input_paths: [$(2), $(3)]' \
    'verilog_design1_top: sf_slice' \
    'verilog_design2_top: sf_slice' \
    'liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(4)))]' \
    'coarse_cells: true' \
    'mode: replace' \
    'reset: {rst_core_n: 0}' \
    'reset_cycles: 12' \
    'golden_x: free' \
    'clock: [clk_core, scan_clk]' \
    'control_rule: off' \
    'constants: {$(6)}' \
    'threads: $(CHECK_THREADS)' \
    'budget_wall_s: 600' \
    'report_json: $(5).json' \
    'log_file: $(5).log' > $(1)
endef

comma := ,
empty :=
space := $(empty) $(empty)

# proof: run in the job's own folder, which holds the inputs one folder below
# and is no symbolic link. exit 0 is a proof, 1 a difference, 2 no answer
# and 3 to 5 a refused input or a tool fault.
PROVE = eqcheck --config

# timing of a top that holds the slice's timing model alone: $(1) script, $(2) log
MODEL_TIMING_SCRIPT = sta -no_init -no_splash -exit $(1) > $(2) 2>&1

# flat timing of the layout that sign-off exports, in the timer that sign-off
# runs, which reads that database: $(1) script, $(2) log
# The layout tool's own timer put the ports 2 to 16 ps off sign-off's.
SIGNOFF_TIMING_SCRIPT = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1
