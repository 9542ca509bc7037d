include design.mk
include tools/checks_tools.mk

CHECKS := build/checks
FLOW := build/flow
PYTHON ?= python3

CHECK_RTL := $(sort $(wildcard rtl/*.sv))
MACRO_MODELS := sim/fakeram_256x64.v sim/fakeregfile_32x46.v sim/fakeregfile_64x64.v
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
CHECK_LIBRARIES = $(shell echo 'source flow/settings.tcl; puts [concat $$slow_libs $$macro_libs]' | tclsh)

# the latest layout that each check reads
CLOCK_DATABASE := $(firstword $(wildcard $(FLOW)/final.odb $(FLOW)/cts.odb))
SCAN_DATABASE := $(firstword $(wildcard $(FLOW)/final.odb) $(FLOW)/placed.odb)
SLVT_DEF := $(firstword $(wildcard $(FLOW)/final.def) $(FLOW)/placed.def)
EQUIV_DATABASE := $(FLOW)/placed.odb

.PHONY: checks check_clocks check_slvt check_scan check_xprop check_budget equiv clock_means view_crossing_skew
.PHONY: check_faults fault_clocks fault_slvt fault_scan fault_xprop fault_budget fault_top_timing fault_equiv
.PHONY: check_top_timing compare_top_timing duty gating_paths

checks: check_clocks check_slvt check_scan check_xprop check_budget check_top_timing equiv

check_faults: fault_clocks fault_slvt fault_scan fault_xprop fault_budget fault_top_timing fault_equiv

$(CELL_MODELS): scripts/kit_models.sh
	@scripts/kit_models.sh $@

# spares that a change order used, held by the clock check on its layout
# An order stacked on another that used spares holds the union of the lists
# along its chain, which make writes beside its checks.
FLOW_ORDER := $(patsubst build/eco/%,%,$(filter build/eco/%,$(FLOW)))
FLOW_SPARE_LISTS = $(if $(wildcard $(FLOW)/reports/spares_used.rpt),$(foreach order,$(filter $(SPARE_ORDERS),$(call order_chain,$(FLOW_ORDER))),build/eco/$(order)/reports/spares_used.rpt))
SPARES_USED ?= $(if $(word 2,$(FLOW_SPARE_LISTS)),$(CHECKS)/spares_chain.rpt,$(wildcard $(FLOW)/reports/spares_used.rpt))

# insertion delay, skew and crossing skew: $(1) database, $(2) folder, $(3) report,
# $(4) make target named in the report, if not check_clocks, $(5) spares that
# an order used, if any
define clock_check
mkdir -p $(2); \
rm -f $(2)/ss.txt $(2)/ff.txt $(3); \
for corner in ss ff; do \
    if ! env CLOCKS_DATABASE=$(1) CLOCKS_CORNER=$$corner CLOCKS_TABLE=$(2)/$$corner.txt \
        $(call LAYOUT_SCRIPT,scripts/check_clocks.tcl,$(2)/$$corner.log); then \
        tail -5 $(2)/$$corner.log; \
        echo "FAIL check_clocks: the $$corner measurement of $(1) did not finish"; \
        exit 1; \
    fi; \
done; \
$(PYTHON) scripts/clock_report.py $(if $(4),--target "$(4)") $(if $(5),--spares $(5)) \
    $(2)/ss.txt $(2)/ff.txt $(3)
endef

check_clocks:
	@if [ -z "$(CLOCK_DATABASE)" ]; then \
	    echo "FAIL check_clocks: neither $(FLOW)/final.odb nor $(FLOW)/cts.odb exists"; \
	    exit 1; \
	fi; \
	$(call clock_check,$(CLOCK_DATABASE),$(CHECKS)/clocks,$(CHECKS)/crossing_skew.rpt,,$(SPARES_USED))

# the crossing skew report of the hand-off views
# The views hand over the figures whether or not they meet the limits, which
# check_clocks judges, so only a measurement that does not finish fails here.
VIEW_CROSSING_SKEW := $(FLOW)/views/sf_slice_crossing_skew.rpt

view_crossing_skew:
	@if [ ! -f $(FLOW)/final.odb ]; then \
	    echo "FAIL view_crossing_skew: $(FLOW)/final.odb does not exist"; \
	    exit 1; \
	fi; \
	mkdir -p $(dir $(VIEW_CROSSING_SKEW)) $(CHECKS); \
	$(if $(word 2,$(FLOW_SPARE_LISTS)),cat $(FLOW_SPARE_LISTS) > $(CHECKS)/spares_chain.rpt || exit 1;) \
	( $(call clock_check,$(FLOW)/final.odb,$(CHECKS)/view_clocks,$(VIEW_CROSSING_SKEW),views,$(SPARES_USED)) ) || [ -s $(VIEW_CROSSING_SKEW) ]

# port timing at a top that reads only the timing model and constraints/top.sdc,
# at SS and FF: $(1) folder of the models and arrival files, $(2) folder,
# $(3) report, $(4) tables of the flat block to compare with, if any
define top_timing
mkdir -p $(2); \
rm -f $(2)/ss.txt $(2)/ff.txt $(3); \
for corner in ss ff; do \
    view=$$(if [ $$corner = ss ]; then echo slow; else echo fast; fi); \
    if ! env TOP_LIBERTY=$(1)/sf_slice_$$view.lib TOP_ARRIVAL=$(1)/sf_slice_arrival_$$view.tcl \
        TOP_CORNER=$$corner TOP_TABLE=$(2)/$$corner.txt \
        $(call MODEL_TIMING_SCRIPT,scripts/top_timing.tcl,$(2)/$$corner.log); then \
        tail -5 $(2)/$$corner.log; \
        echo "FAIL top_timing: the $$corner timing of the models in $(1) did not finish"; \
        exit 1; \
    fi; \
done; \
$(PYTHON) scripts/top_report.py $(TOP_CONFIG) $(2)/ss.txt $(2)/ff.txt $(3) $(4)
endef

TOP_VIEWS ?= $(FLOW)/views
TOP_CONFIG ?= signoff/sf_slice_48.toml

check_top_timing:
	@$(call top_timing,$(TOP_VIEWS),$(CHECKS)/top,$(CHECKS)/top_timing.rpt)

# the same against the flat block's sign-off timing, from the layout and the
# parasitics of a sign-off run
SIGNOFF_OUT ?= build/signoff/sf_slice_48

compare_top_timing:
	@mkdir -p $(CHECKS)/flat; \
	rm -f $(CHECKS)/flat/ss.txt $(CHECKS)/flat/ff.txt; \
	for corner in ss ff; do \
	    if ! env FLAT_DATABASE=$(SIGNOFF_OUT)/layout/final.odb FLAT_CORNER=$$corner \
	        FLAT_SPEF=$(SIGNOFF_OUT)/parasitics/$$(echo $$corner | tr a-z A-Z).spef FLAT_TABLE=$(CHECKS)/flat/$$corner.txt \
	        $(call SIGNOFF_TIMING_SCRIPT,scripts/flat_timing.tcl,$(CHECKS)/flat/$$corner.log); then \
	        tail -5 $(CHECKS)/flat/$$corner.log; \
	        echo "FAIL top_timing: the flat $$corner timing of $(SIGNOFF_OUT) did not finish"; \
	        exit 1; \
	    fi; \
	done; \
	$(call top_timing,$(TOP_VIEWS),$(CHECKS)/top,$(CHECKS)/top_timing.rpt,$(CHECKS)/flat/ss.txt $(CHECKS)/flat/ff.txt)

# worst setup and hold at the clock gates' enables, on the layout and the
# parasitics of a sign-off run, for the run records
gating_paths:
	@mkdir -p $(CHECKS)/gating; \
	for corner in ss ff; do \
	    rm -f $(CHECKS)/gating/$$corner.rpt; \
	    if ! env GATING_DATABASE=$(SIGNOFF_OUT)/layout/final.odb GATING_CORNER=$$corner \
	        GATING_SPEF=$(SIGNOFF_OUT)/parasitics/$$(echo $$corner | tr a-z A-Z).spef GATING_REPORT=$(CHECKS)/gating/$$corner.rpt \
	        $(call SIGNOFF_TIMING_SCRIPT,scripts/gating_paths.tcl,$(CHECKS)/gating/$$corner.log); then \
	        tail -5 $(CHECKS)/gating/$$corner.log; \
	        echo "FAIL gating_paths: the $$corner timing of the clock gates in $(SIGNOFF_OUT) did not finish"; \
	        exit 1; \
	    fi; \
	    grep '^gating' $(CHECKS)/gating/$$corner.rpt; \
	done

# the top timing seen to fail: the RAS ports of both models moved from
# clk_core to scan_clk, the other clock pin of the slice
fault_top_timing:
	@rm -rf $(CHECKS)/faults/top; \
	mkdir -p $(CHECKS)/faults/top/views; \
	for view in slow fast; do \
	    if [ ! -f $(TOP_VIEWS)/sf_slice_$$view.lib ]; then \
	        echo "FAIL fault_top_timing: $(TOP_VIEWS)/sf_slice_$$view.lib does not exist"; \
	        exit 1; \
	    fi; \
	    awk '/^    pin\("/ { ras = ($$0 ~ /pin\("ras_/) } ras && /related_pin : "clk_core"/ { sub(/clk_core/, "scan_clk") } { print }' \
	        $(TOP_VIEWS)/sf_slice_$$view.lib > $(CHECKS)/faults/top/views/sf_slice_$$view.lib; \
	    cp $(TOP_VIEWS)/sf_slice_arrival_$$view.tcl $(CHECKS)/faults/top/views/; \
	done; \
	if ( $(call top_timing,$(CHECKS)/faults/top/views,$(CHECKS)/faults/top,$(CHECKS)/faults/top/top_timing.rpt) ) \
	    > $(CHECKS)/faults/top/check.log 2>&1; then \
	    echo "FAIL fault_top_timing: the top timing passed RAS ports on scan_clk"; \
	    exit 1; \
	fi; \
	grep -m 3 '^- ras' $(CHECKS)/faults/top/check.log; grep '^FAIL' $(CHECKS)/faults/top/check.log; \
	if ! grep -q '^- ras: ras_.* is untimed at ss' $(CHECKS)/faults/top/check.log; then \
	    echo "FAIL fault_top_timing: the top timing failed, but not on the RAS ports"; \
	    exit 1; \
	fi; \
	echo "PASS fault_top_timing: the top timing fails on a model with the RAS ports on scan_clk"

# the fault goes into the clock-tree database, because its new nets have no
# wires, and extraction rightly refuses a routed layout with opens
FAULT_CLOCK_DATABASE := $(firstword $(wildcard $(FLOW)/cts.odb $(FLOW)/final.odb))

fault_clocks:
	@if [ -z "$(FAULT_CLOCK_DATABASE)" ]; then \
	    echo "FAIL fault_clocks: neither $(FLOW)/cts.odb nor $(FLOW)/final.odb exists"; \
	    exit 1; \
	fi; \
	rm -rf $(CHECKS)/faults/clocks; \
	mkdir -p $(CHECKS)/faults/clocks; \
	if ! env FAULT_DATABASE=$(FAULT_CLOCK_DATABASE) FAULT_OUTPUT=$(CHECKS)/faults/clocks/late_clock.odb \
	    $(call LAYOUT_SCRIPT,tests/faults/late_crossing_clock.tcl,$(CHECKS)/faults/clocks/fault.log); then \
	    tail -5 $(CHECKS)/faults/clocks/fault.log; \
	    echo "FAIL fault_clocks: the fault could not be made"; \
	    exit 1; \
	fi; \
	if ( $(call clock_check,$(CHECKS)/faults/clocks/late_clock.odb,$(CHECKS)/faults/clocks,$(CHECKS)/faults/clocks/crossing_skew.rpt) ) \
	    > $(CHECKS)/faults/clocks/check.log 2>&1; then \
	    echo "FAIL fault_clocks: check_clocks passed a register clocked eight buffers late"; \
	    exit 1; \
	fi; \
	grep -E '^(- |FAIL)' $(CHECKS)/faults/clocks/check.log; \
	if ! grep -q 'crossing skew clk_core to clk_div2' $(CHECKS)/faults/clocks/check.log; then \
	    echo "FAIL fault_clocks: check_clocks failed, but not on the crossing skew"; \
	    exit 1; \
	fi; \
	echo "PASS fault_clocks: check_clocks fails on a register clocked eight buffers late"

# mean clock arrival of the final layout at SS and FF: $(1) database, $(2) folder
define clock_means
mkdir -p $(2); \
rm -f $(2)/ss.txt $(2)/ff.txt; \
for corner in slow fast; do \
    table=$(2)/$$(echo $$corner | cut -c1)$$(echo $$corner | cut -c1).txt; \
    if ! env MEANS_DATABASE=$(1) MEANS_CORNER=$$corner MEANS_TABLE=$$table \
        $(call LAYOUT_SCRIPT,scripts/clock_means.tcl,$(2)/$$corner.log); then \
        tail -5 $(2)/$$corner.log; \
        echo "FAIL check_budget: the $$corner measurement of $(1) did not finish"; \
        exit 1; \
    fi; \
done
endef

# the committed slow-corner means, against which the port budgets scale the
# neighbours' arrival, held to the built tree
MEANS_FILE ?= constraints/clock_means.tcl

check_budget:
	@if [ ! -f $(FLOW)/final.odb ]; then \
	    echo "FAIL check_budget: $(FLOW)/final.odb does not exist"; \
	    exit 1; \
	fi; \
	$(call clock_means,$(FLOW)/final.odb,$(CHECKS)/means); \
	$(PYTHON) scripts/clock_means.py check $(MEANS_FILE) $(CHECKS)/means/ss.txt $(CHECKS)/means/ff.txt

# the budget check seen to fail: a committed clk_div4 mean 10 ps early
fault_budget:
	@if [ ! -f $(CHECKS)/means/ss.txt ]; then \
	    echo "FAIL fault_budget: run check_budget first"; \
	    exit 1; \
	fi; \
	mkdir -p $(CHECKS)/faults; \
	awk '/own_slow_arrival\(clk_div4\)/ { $$3 = $$3 - 10 } { print }' $(MEANS_FILE) > $(CHECKS)/faults/clock_means_early.tcl; \
	if $(PYTHON) scripts/clock_means.py check $(CHECKS)/faults/clock_means_early.tcl $(CHECKS)/means/ss.txt $(CHECKS)/means/ff.txt \
	    > $(CHECKS)/faults/budget.log 2>&1; then \
	    echo "FAIL fault_budget: check_budget passed a mean 10 ps off"; \
	    exit 1; \
	fi; \
	cat $(CHECKS)/faults/budget.log; \
	if ! grep -q '^FAIL check_budget: .*clk_div4' $(CHECKS)/faults/budget.log; then \
	    echo "FAIL fault_budget: check_budget failed, but not on the clk_div4 mean"; \
	    exit 1; \
	fi; \
	echo "PASS fault_budget: check_budget fails on a committed mean 10 ps off"

# new committed means from the final layout, by hand after a layout change
clock_means:
	@$(call clock_means,$(FLOW)/final.odb,$(CHECKS)/means); \
	$(PYTHON) scripts/clock_means.py write $(MEANS_FILE) $(CHECKS)/means/ss.txt $(CHECKS)/means/ff.txt \
	    "of commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl flow constraints || echo ' with local changes')"

# worst setup and hold slack of each port group, per mode and corner, for the
# run records: $(PORTS_DATABASE) timed into $(CHECKS)/ports/$(PORTS_NAME)
PORTS_DATABASE ?= $(FLOW)/final.odb
PORTS_NAME ?= final
PORTS_FUNC_SDC ?=

.PHONY: port_slack
port_slack:
	@mkdir -p $(CHECKS)/ports/$(PORTS_NAME); \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        sdc=; [ $$mode = func ] && sdc=$(PORTS_FUNC_SDC); \
	        if ! env PORTS_DATABASE=$(PORTS_DATABASE) PORTS_CORNER=$$corner PORTS_MODE=$$mode PORTS_SDC=$$sdc \
	            PORTS_TABLE=$(CHECKS)/ports/$(PORTS_NAME)/$${mode}_$$corner.txt \
	            $(call LAYOUT_SCRIPT,scripts/port_slack.tcl,$(CHECKS)/ports/$(PORTS_NAME)/$${mode}_$$corner.log); then \
	            tail -5 $(CHECKS)/ports/$(PORTS_NAME)/$${mode}_$$corner.log; \
	            echo "FAIL port_slack: $$mode at $$corner did not finish"; \
	            exit 1; \
	        fi; \
	    done; \
	done; \
	{ head -1 $(CHECKS)/ports/$(PORTS_NAME)/func_slow.txt; \
	  for file in $(CHECKS)/ports/$(PORTS_NAME)/*.txt; do tail -n +2 $$file; done; } | tee $(CHECKS)/ports/$(PORTS_NAME).rpt; \
	if grep -q untimed $(CHECKS)/ports/$(PORTS_NAME).rpt; then \
	    echo "FAIL port_slack: a port group is untimed"; \
	    exit 1; \
	fi

# share of SLVT cells among the placed standard cells
check_slvt:
	@$(PYTHON) scripts/check_slvt.py $(SLVT_DEF)

fault_slvt:
	@mkdir -p $(CHECKS)/faults; \
	if $(PYTHON) scripts/check_slvt.py tests/faults/slvt_heavy.def > $(CHECKS)/faults/slvt.log 2>&1; then \
	    echo "FAIL fault_slvt: check_slvt passed 40% SLVT"; \
	    exit 1; \
	fi; \
	cat $(CHECKS)/faults/slvt.log; \
	if ! grep -q '^FAIL check_slvt: SLVT share 40.00%' $(CHECKS)/faults/slvt.log; then \
	    echo "FAIL fault_slvt: check_slvt failed, but not on the SLVT share"; \
	    exit 1; \
	fi; \
	echo "PASS fault_slvt: check_slvt fails on 40% SLVT"

# scan shift through every chain: $(1) database, $(2) folder, $(3) layout in
# DEF whose scan flops the database must keep, if any
define scan_shift
mkdir -p $(2); \
rm -f $(2)/netlist.v $(2)/netlist.v.count; \
if ! env NETLIST_DATABASE=$(1) NETLIST_FILE=$(2)/netlist.v \
    $(call LAYOUT_SCRIPT,scripts/write_netlist.tcl,$(2)/netlist.log); then \
    tail -5 $(2)/netlist.log; \
    echo "FAIL check_scan: no netlist from $(1)"; \
    exit 1; \
fi; \
flops=$$(awk '$$1 == "scan_flops" { print $$2 }' $(2)/netlist.v.count); \
$(if $(3),kept=$$(awk '$$1 == "COMPONENTS" { inside = 1 } $$1 == "END" && $$2 == "COMPONENTS" { exit } \
    inside && $$1 == "-" && $$3 ~ /^SDF/ { count++ } END { print count + 0 }' $(3)); \
if [ "$$flops" != "$$kept" ]; then \
    echo "FAIL check_scan: $(1) has $$flops scan flops and $(3) has $$kept"; \
    exit 1; \
fi;) \
printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(2)/netlist.v tests/scan/scan_shift_tb.sv > $(2)/files.f; \
if ! $(call simulate,$(2)/files.f,scan_shift_tb,$(2)/shift.log,+scan_flops=$$flops) || \
    ! grep -q '^PASS scan shift' $(2)/shift.log; then \
    grep -E '^(chain|scan_out|chains)' $(2)/shift.log | head -20; \
    echo "FAIL check_scan: the shift simulation of $(1) failed, see $(2)/shift.log"; \
    exit 1; \
fi; \
grep -E '^chain ' $(2)/shift.log; \
echo "PASS check_scan: $$flops scan flops of $(1) shifted through all eight chains"
endef

SCAN_KEPT_DEF ?=

check_scan: $(SCAN_DATABASE) $(CELL_MODELS)
	@$(call scan_shift,$(SCAN_DATABASE),$(CHECKS)/scan,$(SCAN_KEPT_DEF))

fault_scan: $(SCAN_DATABASE) $(CELL_MODELS)
	@rm -rf $(CHECKS)/faults/scan; \
	mkdir -p $(CHECKS)/faults/scan; \
	if ! env FAULT_DATABASE=$(SCAN_DATABASE) FAULT_OUTPUT=$(CHECKS)/faults/scan/broken.odb \
	    $(call LAYOUT_SCRIPT,tests/faults/break_scan_chain.tcl,$(CHECKS)/faults/scan/fault.log); then \
	    tail -5 $(CHECKS)/faults/scan/fault.log; \
	    echo "FAIL fault_scan: the fault could not be made"; \
	    exit 1; \
	fi; \
	if ( $(call scan_shift,$(CHECKS)/faults/scan/broken.odb,$(CHECKS)/faults/scan) ) \
	    > $(CHECKS)/faults/scan/check.log 2>&1; then \
	    echo "FAIL fault_scan: check_scan passed a broken chain"; \
	    exit 1; \
	fi; \
	cat $(CHECKS)/faults/scan/check.log; \
	if ! grep -q '^chains hold' $(CHECKS)/faults/scan/shift.log; then \
	    echo "FAIL fault_scan: check_scan failed, but not on the broken chain"; \
	    exit 1; \
	fi; \
	echo "PASS fault_scan: check_scan fails on a chain whose scan input is tied high"

# control outputs in and after reset from an all-x start: $(1) RTL folder, $(2) folder,
# $(3) the testbench's switches for registers of a change order
# every 1-bit output of the top must be in the testbench's list
define xprop_run
mkdir -p $(2); \
outputs=$$(awk '$$1 == "output" && $$2 == "logic" && $$3 !~ /^\[/ { sub(/,$$/, "", $$3); print $$3 }' $(1)/sf_slice.sv); \
if [ -z "$$outputs" ]; then \
    echo "FAIL check_xprop: no 1-bit output found in $(1)/sf_slice.sv"; \
    exit 1; \
fi; \
for output in $$outputs; do \
    if ! grep -q "\"$$output\"" tests/xprop/xprop_tb.sv; then \
        echo "FAIL check_xprop: $$output is not checked by tests/xprop/xprop_tb.sv"; \
        exit 1; \
    fi; \
done; \
{ echo $(1)/sf_pkg.sv; ls $(1)/*.sv | grep -v '/sf_pkg\.sv$$'; printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) tests/xprop/xprop_tb.sv; } > $(2)/files.f; \
if ! $(call simulate,$(2)/files.f,xprop_tb,$(2)/xprop.log,$(addprefix -D ,$(3))) || \
    ! grep -q '^PASS x-propagation' $(2)/xprop.log; then \
    grep -E 'known from|after the' $(2)/xprop.log; \
    echo "FAIL check_xprop: a control output is unknown after reset or off its reset value, see $(2)/xprop.log"; \
    exit 1; \
fi; \
grep 'known from' $(2)/xprop.log; \
echo "PASS check_xprop: every control output of $(1) is known from R and at its reset value from its clearing"
endef

# the RTL, and the testbench's switches for registers that release 3.0's RTL
# took from the change orders: CTRL bit 2 and the ERR_INJECT pending flag
XPROP_RTL ?= rtl
XPROP_DEFINES ?= UNCORRECTED_REPORT_MASK INJECT_PENDING

check_xprop: $(CELL_MODELS)
	@$(call xprop_run,$(XPROP_RTL),$(CHECKS)/xprop,$(XPROP_DEFINES))

fault_xprop: $(CELL_MODELS)
	@rm -rf $(CHECKS)/faults/xprop; \
	mkdir -p $(CHECKS)/faults/xprop; \
	cp -r rtl $(CHECKS)/faults/xprop/rtl; \
	if ! patch -s -p1 -d $(CHECKS)/faults/xprop < tests/faults/ras_count_unreset.patch; then \
	    echo "FAIL fault_xprop: the patch does not apply"; \
	    exit 1; \
	fi; \
	if ( $(call xprop_run,$(CHECKS)/faults/xprop/rtl,$(CHECKS)/faults/xprop) ) \
	    > $(CHECKS)/faults/xprop/check.log 2>&1; then \
	    echo "FAIL fault_xprop: check_xprop passed a RAS queue count without reset"; \
	    exit 1; \
	fi; \
	grep -E 'ras_valid|FAIL' $(CHECKS)/faults/xprop/check.log; \
	if ! grep -q '^ras_valid unknown' $(CHECKS)/faults/xprop/check.log; then \
	    echo "FAIL fault_xprop: check_xprop failed, but not on an unknown output"; \
	    exit 1; \
	fi; \
	echo "PASS fault_xprop: check_xprop fails on a RAS queue count without reset"

# clock gate duty on the workload run: the share of each domain's edges at
# which a bank's gates are open
BENCH_SOURCES := $(shell $(PYTHON) -c "import json; d = json.load(open('$(DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")
DUTY := $(CHECKS)/duty

duty: $(CELL_MODELS)
	@mkdir -p $(DUTY); \
	printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_SOURCES) tests/duty/duty_tb.sv > $(DUTY)/files.f; \
	if ! $(call simulate,$(DUTY)/files.f,duty_tb,$(DUTY)/workload.log,+test=workload) || \
	    ! grep -q '^BENCH PASS' $(DUTY)/workload.log; then \
	    tail -5 $(DUTY)/workload.log; \
	    echo "FAIL duty: the workload run did not pass"; \
	    exit 1; \
	fi; \
	grep '^DUTY' $(DUTY)/workload.log > $(DUTY)/duty.txt; \
	if [ $$(grep -c 'gates' $(DUTY)/duty.txt) -ne 6 ]; then \
	    echo "FAIL duty: $(DUTY)/workload.log does not give all six banks"; \
	    exit 1; \
	fi; \
	cat $(DUTY)/duty.txt

# the testbench on a copy of the RTL and tb/, with any further patches
# applied in order: $(1) folder, $(2) further patches, $(3) plusargs, $(4) the
# commit whose rtl/ is taken instead of the working tree's, if any
define release_bench
rm -rf $(1); \
mkdir -p $(1)/sources; \
if [ -n "$(4)" ]; then \
    if ! git cat-file -e "$(4)^{commit}" 2>/dev/null; then \
        echo "FAIL $@: commit $(4) is not in this repository"; \
        exit 1; \
    fi; \
    git archive $(4) rtl | tar -x -C $(1)/sources && cp -r tb $(1)/sources/ || exit 1; \
else \
    cp -r rtl tb $(1)/sources/; \
fi; \
for patch in $(2); do \
    if ! patch -s -p1 --no-backup-if-mismatch -d $(1)/sources < $$patch; then \
        echo "FAIL $@: $$patch does not apply"; \
        exit 1; \
    fi; \
done; \
{ printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS); \
  $(PYTHON) -c "import json; d = json.load(open('$(DESIGN)')); print('\n'.join('$(1)/sources/' + f for f in d['files'] + d['bench']['files']))"; } > $(1)/files.f; \
$(call simulate,$(1)/files.f,sf_slice_tb,$(1)/bench.log,$(3))
endef

# the ERR_INJECT collision sweep of release 2.3's order, test=inject_collision
# of the bench: 96 rounds, each a single or double injection or a disarming
# write, at 32 offsets around the second write's use
SWEEP := $(CHECKS)/inject_sweep
SWEEP_ROUNDS := 96
# the period of the design file's first clock, which sign-off's bench also takes
DESIGN_PERIOD := $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN)'))['clocks'][0]['period_ns'])")
SWEEP_TEST := +test=inject_collision +seed=1 +period_ns=$(DESIGN_PERIOD)
SWEEP_FAULTS := $(sort $(wildcard tests/cases/inject_handshake_fault_*.patch))

.PHONY: inject_sweep inject_handshake_faults scan_step_periods

inject_sweep: $(CELL_MODELS)
	@( $(call release_bench,$(SWEEP)/after,,$(SWEEP_TEST)) ); \
	status=$$?; \
	rounds=$$(grep -c '^INJECT offset' $(SWEEP)/after/bench.log); \
	grep '^INJECT summary' $(SWEEP)/after/bench.log; \
	if [ $$status -eq 0 ] && [ "$$rounds" -eq $(SWEEP_ROUNDS) ] && grep -q '^BENCH PASS' $(SWEEP)/after/bench.log \
	    && grep -q '^INJECT summary: no round' $(SWEEP)/after/bench.log; then \
	    echo "PASS inject_sweep: all $(SWEEP_ROUNDS) rounds kept the injection rule"; \
	    exit 0; \
	fi; \
	grep '^BENCH FAIL' $(SWEEP)/after/bench.log | head -5; \
	echo "FAIL inject_sweep: $$rounds of $(SWEEP_ROUNDS) rounds ran (exit $$status), see $(SWEEP)/after/bench.log"; \
	exit 1

# faults planted in the pending flag, each caught by the sweep
inject_handshake_faults: $(CELL_MODELS)
	@missed=""; \
	for fault in $(SWEEP_FAULTS); do \
	    name=$$(basename $$fault .patch | sed 's/^inject_handshake_fault_//'); \
	    ( $(call release_bench,$(SWEEP)/fault_$$name,$$fault,$(SWEEP_TEST)) ); \
	    rounds=$$(grep -c '^INJECT offset' $(SWEEP)/fault_$$name/bench.log); \
	    first=$$(grep -m 1 '^BENCH FAIL cycle' $(SWEEP)/fault_$$name/bench.log); \
	    if [ "$$rounds" -eq $(SWEEP_ROUNDS) ] && [ -n "$$first" ] && ! grep -q '^BENCH PASS' $(SWEEP)/fault_$$name/bench.log; then \
	        echo "caught $$name: $$first"; \
	    else \
	        echo "missed $$name: $$rounds rounds, $$(grep '^INJECT summary\|^BENCH PASS' $(SWEEP)/fault_$$name/bench.log | xargs)"; \
	        missed="$$missed $$name"; \
	    fi; \
	done; \
	if [ -n "$$missed" ]; then \
	    echo "FAIL inject_handshake_faults: not caught:$$missed"; \
	    exit 1; \
	fi; \
	echo "PASS inject_handshake_faults: every planted fault is caught"

# the scan step of test=errors at both grades' periods: it must pass on the
# RTL with scan_mode 2 or 3 clk_core edges after the second write, and fail
# with the pending flag's scan term removed
SCAN_STEP := $(CHECKS)/scan_step
SCAN_STEP_PERIODS := 1.25 1.111

scan_step_periods: $(CELL_MODELS)
	@failed=""; \
	for period in $(SCAN_STEP_PERIODS); do \
	    ( $(call release_bench,$(SCAN_STEP)/rtl_$$period,,+test=errors +period_ns=$$period) ); \
	    step=$$(grep '^INJECT scan: scan_mode rises' $(SCAN_STEP)/rtl_$$period/bench.log); \
	    if grep -q '^BENCH PASS' $(SCAN_STEP)/rtl_$$period/bench.log && echo "$$step" | grep -Eq 'rises [23] edges'; then \
	        echo "pass at $$period ns: $$step"; \
	    else \
	        echo "test=errors at $$period ns: $$(grep -m 1 'BENCH FAIL' $(SCAN_STEP)/rtl_$$period/bench.log)"; \
	        failed="$$failed rtl_$$period"; \
	    fi; \
	    ( $(call release_bench,$(SCAN_STEP)/fault_$$period,tests/cases/inject_handshake_fault_scan.patch,+test=errors +period_ns=$$period) ); \
	    if grep -q '^BENCH FAIL cycle.*while scan_mode is high' $(SCAN_STEP)/fault_$$period/bench.log \
	        && ! grep -q '^BENCH PASS' $(SCAN_STEP)/fault_$$period/bench.log; then \
	        echo "scan fault caught at $$period ns: $$(grep -m 1 '^BENCH FAIL' $(SCAN_STEP)/fault_$$period/bench.log)"; \
	    else \
	        echo "scan fault missed at $$period ns"; \
	        failed="$$failed fault_$$period"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then \
	    echo "FAIL scan_step_periods:$$failed"; \
	    exit 1; \
	fi; \
	echo "PASS scan_step_periods: test=errors passes at $(SCAN_STEP_PERIODS) ns and fails on the scan fault at each"

# the completion order check seen to fail: release 3.0's completion unit picks
# the lowest-numbered finished entry, which test=credits must catch at the
# completion port, while the head's RTL passes the same run. Release 3.0's top
# fixes 24 entries, so the patch gives it the size of the design description.
COMPLETION_ORDER := $(CHECKS)/completion_order
COMPLETION_ORDER_RELEASE := e1bf78b
COMPLETION_ORDER_TEST := +test=credits +period_ns=$(DESIGN_PERIOD)
COMPLETION_ORDER_MESSAGE := ^BENCH FAIL cycle [0-9]*: completion of entry [0-9]* .* completions of later requests

.PHONY: completion_order_release

completion_order_release: $(CELL_MODELS)
	@( $(call release_bench,$(COMPLETION_ORDER)/head,,$(COMPLETION_ORDER_TEST)) ); \
	if ! grep -q '^BENCH PASS' $(COMPLETION_ORDER)/head/bench.log; then \
	    grep -m 3 '^BENCH FAIL' $(COMPLETION_ORDER)/head/bench.log; \
	    echo "FAIL completion_order_release: test=credits does not pass on the head's RTL, see $(COMPLETION_ORDER)/head/bench.log"; \
	    exit 1; \
	fi; \
	echo "pass on the head's RTL: BENCH PASS, no order failure"; \
	( $(call release_bench,$(COMPLETION_ORDER)/release,tests/cases/release_tracker_size.patch,$(COMPLETION_ORDER_TEST),$(COMPLETION_ORDER_RELEASE)) ); \
	status=$$?; \
	if [ ! -s $(COMPLETION_ORDER)/release/bench.log ]; then \
	    echo "FAIL completion_order_release: the run on commit $(COMPLETION_ORDER_RELEASE) did not start (exit $$status)"; \
	    exit 1; \
	fi; \
	first=$$(grep -m 1 '$(COMPLETION_ORDER_MESSAGE)' $(COMPLETION_ORDER)/release/bench.log); \
	if [ -z "$$first" ] || grep -q '^BENCH PASS' $(COMPLETION_ORDER)/release/bench.log; then \
	    grep -m 3 '^BENCH' $(COMPLETION_ORDER)/release/bench.log; \
	    echo "FAIL completion_order_release: the order check missed the lowest-numbered pick of commit $(COMPLETION_ORDER_RELEASE), see $(COMPLETION_ORDER)/release/bench.log"; \
	    exit 1; \
	fi; \
	echo "caught on commit $(COMPLETION_ORDER_RELEASE): $$first"; \
	echo "PASS completion_order_release: the order check fails on release 3.0's completion pick and passes on the head's"

# the credit limit phases of test=credits seen to fail: the frozen RTL of
# release 4.0 (commit 6dc90c7) drops a returned credit above a lowered
# CREDIT_LIMIT, so a lane lowered from 8 to 2 and raised again sends fewer
# snoops than the credits that its partner has returned, while the head's RTL
# passes the same run
CREDIT_LIMIT_CHECK := $(CHECKS)/credit_limit
CREDIT_LIMIT_RELEASE := 6dc90c7
CREDIT_LIMIT_TEST := +test=credits +period_ns=$(DESIGN_PERIOD)
CREDIT_LIMIT_MESSAGE := ^BENCH FAIL cycle [0-9]*: credit limit 8 to 2 to 8: port 2 lane [01] sent [0-9]* snoops on its 8 credits

.PHONY: credit_limit_release

credit_limit_release: $(CELL_MODELS)
	@( $(call release_bench,$(CREDIT_LIMIT_CHECK)/head,,$(CREDIT_LIMIT_TEST)) ); \
	if ! grep -q '^BENCH PASS' $(CREDIT_LIMIT_CHECK)/head/bench.log; then \
	    grep -m 3 '^BENCH FAIL' $(CREDIT_LIMIT_CHECK)/head/bench.log; \
	    echo "FAIL credit_limit_release: test=credits does not pass on the head's RTL, see $(CREDIT_LIMIT_CHECK)/head/bench.log"; \
	    exit 1; \
	fi; \
	echo "pass on the head's RTL: BENCH PASS"; \
	( $(call release_bench,$(CREDIT_LIMIT_CHECK)/release,,$(CREDIT_LIMIT_TEST),$(CREDIT_LIMIT_RELEASE)) ); \
	status=$$?; \
	if [ ! -s $(CREDIT_LIMIT_CHECK)/release/bench.log ]; then \
	    echo "FAIL credit_limit_release: the run on commit $(CREDIT_LIMIT_RELEASE) did not start (exit $$status)"; \
	    exit 1; \
	fi; \
	first=$$(grep -m 1 '$(CREDIT_LIMIT_MESSAGE)' $(CREDIT_LIMIT_CHECK)/release/bench.log); \
	if [ -z "$$first" ] || grep -q '^BENCH PASS' $(CREDIT_LIMIT_CHECK)/release/bench.log; then \
	    grep -m 3 '^BENCH' $(CREDIT_LIMIT_CHECK)/release/bench.log; \
	    echo "FAIL credit_limit_release: the lane credit check missed the lost credits of commit $(CREDIT_LIMIT_RELEASE), see $(CREDIT_LIMIT_CHECK)/release/bench.log"; \
	    exit 1; \
	fi; \
	echo "caught on commit $(CREDIT_LIMIT_RELEASE): $$first"; \
	echo "PASS credit_limit_release: the lane credit check fails on the frozen RTL's credit counter and passes on the head's"

# the record priority seen to fail: the frozen RTL of release 4.0 (commit
# 6dc90c7) queues a POISON_CLEARED or INIT_DONE record raised in the same
# cycle as a LOST_RESPONSE or PROTOCOL record instead of it. test=reset_core
# meets INIT_DONE with a stray acknowledgement at R+256, and test=registers
# meets POISON_CLEARED with a stray response and with a stray acknowledgement.
# Both runs must pass on the head's RTL, and each of the three cases must fail
# on the frozen RTL.
RECORD_ORDER := $(CHECKS)/record_order
RECORD_ORDER_RELEASE := 6dc90c7
RECORD_ORDER_INIT_DONE := reset_core:acknowledgement at R+256: RAS record 20300005 was dropped and 00000007
RECORD_ORDER_RESPONSE := registers:poison clear with a stray response [0-9]* cycles after the write: RAS record 0a300004 was dropped and 00000506
RECORD_ORDER_ACKNOWLEDGEMENT := registers:poison clear with a stray acknowledgement [0-9]* cycles after the write: RAS record 20300005 was dropped and 00000506

.PHONY: record_order_release

record_order_release: $(CELL_MODELS)
	@failed=""; \
	for test in reset_core registers; do \
	    ( $(call release_bench,$(RECORD_ORDER)/head_$$test,,+test=$$test +period_ns=$(DESIGN_PERIOD)) ); \
	    if grep -q '^BENCH PASS' $(RECORD_ORDER)/head_$$test/bench.log; then \
	        echo "pass on the head's RTL: test=$$test"; \
	    else \
	        echo "test=$$test on the head's RTL: $$(grep -m 1 '^BENCH FAIL' $(RECORD_ORDER)/head_$$test/bench.log)"; \
	        failed="$$failed head_$$test"; \
	    fi; \
	    ( $(call release_bench,$(RECORD_ORDER)/release_$$test,,+test=$$test +period_ns=$(DESIGN_PERIOD),$(RECORD_ORDER_RELEASE)) ); \
	    if grep -q '^BENCH PASS' $(RECORD_ORDER)/release_$$test/bench.log; then \
	        echo "test=$$test passes on commit $(RECORD_ORDER_RELEASE)"; \
	        failed="$$failed release_$$test"; \
	    fi; \
	done; \
	for case in '$(RECORD_ORDER_INIT_DONE)' '$(RECORD_ORDER_RESPONSE)' '$(RECORD_ORDER_ACKNOWLEDGEMENT)'; do \
	    test=$${case%%:*}; \
	    first=$$(grep -m 1 "^BENCH FAIL cycle [0-9]*: $${case#*:}, later in the order, left" $(RECORD_ORDER)/release_$$test/bench.log); \
	    if [ -n "$$first" ]; then \
	        echo "caught on commit $(RECORD_ORDER_RELEASE) in test=$$test: $$first"; \
	    else \
	        echo "missed on commit $(RECORD_ORDER_RELEASE) in test=$$test: $${case#*:}"; \
	        failed="$$failed $$test"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then \
	    echo "FAIL record_order_release:$$failed"; \
	    exit 1; \
	fi; \
	echo "PASS record_order_release: the record order checks fail on the frozen RTL's record pick and pass on the head's"

# the initial grant checks of test=reset_all seen to fail: release 4.0 at commit
# 6b7c736 holds a grant to the present CREDIT_LIMIT, so initial grants counted while
# port 3's lanes are at 0 are dropped, and a returned credit that comes after an
# initial grant was taken as a payback is dropped too. Each of the three cases must
# fail on that commit's RTL with its own message, and the run must pass on the head's.
CREDIT_GRANT := $(CHECKS)/credit_grant
CREDIT_GRANT_RELEASE := 6b7c736
CREDIT_GRANT_TEST := +test=reset_all +period_ns=$(DESIGN_PERIOD)
CREDIT_GRANT_STOPPED := initial grants at R+60 under CREDIT_LIMIT 0: 0 of 12 requests that snoop port 3 completed
CREDIT_GRANT_FIRST := initial grant at R+8 under CREDIT_LIMIT 0: port 3 lane 0 sent 1 snoops on its 8 credits
CREDIT_GRANT_PAYBACK := initial grant taken as a payback: port 3 lane 0 sent 7 snoops on its 8 credits

.PHONY: credit_grant_release

credit_grant_release: $(CELL_MODELS)
	@( $(call release_bench,$(CREDIT_GRANT)/head,,$(CREDIT_GRANT_TEST)) ); \
	if ! grep -q '^BENCH PASS' $(CREDIT_GRANT)/head/bench.log; then \
	    grep -m 3 '^BENCH FAIL' $(CREDIT_GRANT)/head/bench.log; \
	    echo "FAIL credit_grant_release: test=reset_all does not pass on the head's RTL, see $(CREDIT_GRANT)/head/bench.log"; \
	    exit 1; \
	fi; \
	grep '^GRANT' $(CREDIT_GRANT)/head/bench.log; \
	echo "pass on the head's RTL at $(TRACKER_ENTRIES) entries: BENCH PASS"; \
	( $(call release_bench,$(CREDIT_GRANT)/release,,$(CREDIT_GRANT_TEST),$(CREDIT_GRANT_RELEASE)) ); \
	status=$$?; \
	if [ ! -s $(CREDIT_GRANT)/release/bench.log ]; then \
	    echo "FAIL credit_grant_release: the run on commit $(CREDIT_GRANT_RELEASE) did not start (exit $$status)"; \
	    exit 1; \
	fi; \
	missed=""; \
	for case in '$(CREDIT_GRANT_STOPPED)' '$(CREDIT_GRANT_FIRST)' '$(CREDIT_GRANT_PAYBACK)'; do \
	    first=$$(grep -m 1 "^BENCH FAIL cycle [0-9]*: $$case" $(CREDIT_GRANT)/release/bench.log); \
	    if [ -n "$$first" ]; then \
	        echo "caught on commit $(CREDIT_GRANT_RELEASE): $$first"; \
	    else \
	        echo "missed on commit $(CREDIT_GRANT_RELEASE): $$case"; \
	        missed="$$missed $${case%%:*};"; \
	    fi; \
	done; \
	if [ -n "$$missed" ] || grep -q '^BENCH PASS' $(CREDIT_GRANT)/release/bench.log; then \
	    echo "FAIL credit_grant_release: not caught on commit $(CREDIT_GRANT_RELEASE):$$missed see $(CREDIT_GRANT)/release/bench.log"; \
	    exit 1; \
	fi; \
	echo "PASS credit_grant_release: the initial grant checks fail on commit $(CREDIT_GRANT_RELEASE)'s credit counter in each of the three cases and pass on the head's"

# equivalence of the placed netlist with the RTL
EQUIV := $(CHECKS)/equiv

$(EQUIV)/in/synthesis/synth.v: $(FLOW)/synth.v $(CHECK_RTL) tools/synth.tcl flow/settings.tcl constraints/func.sdc
	@rm -rf $(@D); \
	mkdir -p $(@D); \
	if ! $(call synthesis_stages,$(abspath $(@D)),$(TRACKER_ENTRIES)); then \
	    tail -5 $(@D)/synth.log; \
	    echo "FAIL equiv: synthesis with stages did not finish"; \
	    exit 1; \
	fi; \
	if ! cmp -s $@ $(FLOW)/synth.v; then \
	    echo "FAIL equiv: synthesis of the current sources differs from $(FLOW)/synth.v, so its stages cannot guide the proof"; \
	    rm -f $@; \
	    exit 1; \
	fi

$(EQUIV)/in/reference.v: $(EQUIV)/in/synthesis/synth.v $(CHECK_RTL)
	@mkdir -p $(@D); \
	if ! $(call equivalence_reference,$@,$(TRACKER_ENTRIES),$(CHECK_LIBRARIES),$(CHECK_RTL)); then \
	    tail -5 $@.log; \
	    rm -f $@; \
	    echo "FAIL equiv: no reference from the RTL"; \
	    exit 1; \
	fi

# proof of a netlist: $(1) database, $(2) name of netlist, job and log
define prove
folder=$$(realpath $(EQUIV)); \
rm -f $(EQUIV)/in/$(2).v $(EQUIV)/$(2).log; \
if ! env NETLIST_DATABASE=$(1) NETLIST_FILE=$(EQUIV)/in/$(2).v NETLIST_REMOVE_PORTS='scan_out*' \
    $(call LAYOUT_SCRIPT,scripts/write_netlist.tcl,$(EQUIV)/$(2)_netlist.log); then \
    tail -5 $(EQUIV)/$(2)_netlist.log; \
    echo "FAIL equiv: no netlist from $(1)"; \
    exit 1; \
fi; \
$(call equivalence_job,$(EQUIV)/$(2).yaml,in/reference.v,in/$(2).v,in/synthesis/stages,$(CHECK_LIBRARIES),$(2)); \
cd $$folder && $(PROVE) $(2).yaml > $(2).out 2>&1; \
status=$$?; \
tail -2 $(2).out; \
exit $$status
endef

equiv: $(EQUIV_DATABASE) $(EQUIV)/in/synthesis/synth.v $(EQUIV)/in/reference.v
	@( $(call prove,$(EQUIV_DATABASE),netlist) ); \
	status=$$?; \
	if [ $$status -ne 0 ]; then \
	    echo "FAIL equiv: $(EQUIV_DATABASE) is not proved equal to the RTL (exit $$status), see $(EQUIV)/netlist.log"; \
	    exit 1; \
	fi; \
	echo "PASS equiv: $(EQUIV_DATABASE) is proved equal to the RTL"

fault_equiv: $(EQUIV_DATABASE) $(EQUIV)/in/synthesis/synth.v $(EQUIV)/in/reference.v
	@rm -rf $(CHECKS)/faults/equiv; \
	mkdir -p $(CHECKS)/faults/equiv; \
	if ! env FAULT_DATABASE=$(EQUIV_DATABASE) FAULT_OUTPUT=$(CHECKS)/faults/equiv/inverted.odb \
	    $(call LAYOUT_SCRIPT,tests/faults/invert_output.tcl,$(CHECKS)/faults/equiv/fault.log); then \
	    tail -5 $(CHECKS)/faults/equiv/fault.log; \
	    echo "FAIL fault_equiv: the fault could not be made"; \
	    exit 1; \
	fi; \
	( $(call prove,$(CHECKS)/faults/equiv/inverted.odb,fault) ); \
	status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "FAIL fault_equiv: the proof of an inverted ha_req_ready ended with exit $$status, not 1"; \
	    exit 1; \
	fi; \
	echo "PASS fault_equiv: equiv finds the inverted ha_req_ready"

# survivors of the mutant draws that only shift mode shows
# Each patched copy of the RTL must be proved equal to the RTL with scan_mode
# and scan_en held at 0. The equivalence checker finds no answer for the
# divider hold, so a property checker proves that one on the clock and reset
# unit alone, which holds the mutant, and must fail once scan_mode is free.
MUTANTS := $(CHECKS)/mutants
SHIFT_MUTANTS := div2_bypass payload_scan_write payload_scan_read
FUNCTIONAL_MODE := scan_en: 0$(comma) scan_mode: 0
MITER_LIBRARIES = $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh)
MITER_SOURCES := sf_clock_mux.sv sf_clock_buffer.sv sf_clock_divider_flop.sv sf_clock_reset.sv

.PHONY: mutant_proofs fault_mutant_proofs

# patched copy of the RTL: $(1) mutant, $(2) folder
define mutant_copy
rm -rf $(2); \
mkdir -p $(2); \
cp -r rtl $(2)/rtl; \
if ! patch -s -p1 -d $(2) < tests/cases/mutant_$(1).patch; then \
    echo "FAIL mutant_proofs: tests/cases/mutant_$(1).patch does not apply"; \
    exit 1; \
fi
endef

$(MUTANTS)/in/reference.v: $(CHECK_RTL)
	@mkdir -p $(@D); \
	if ! $(call mutant_reference,$@,$(CHECK_LIBRARIES),$(CHECK_RTL)); then \
	    tail -5 $@.log; \
	    rm -f $@; \
	    echo "FAIL mutant_proofs: no reference from the RTL"; \
	    exit 1; \
	fi

# proof in functional mode: $(1) mutant, $(2) held inputs, $(3) name of job and log
define mutant_prove
$(call mutant_copy,$(1),$(MUTANTS)/in/$(1)); \
if ! $(call mutant_netlist,$(MUTANTS)/in/$(1)/rtl,$(MUTANTS)/in/$(1).v,$(CHECK_LIBRARIES)); then \
    tail -5 $(MUTANTS)/in/$(1).v.log; \
    echo "FAIL mutant_proofs: no netlist of mutant $(1)"; \
    exit 1; \
fi; \
$(call mutant_job,$(MUTANTS)/$(3).yaml,in/reference.v,in/$(1).v,$(CHECK_LIBRARIES),$(3),$(2)); \
cd $$(realpath $(MUTANTS)) && $(PROVE) $(3).yaml > $(3).out 2>&1; \
status=$$?; \
tail -1 $(3).out; \
exit $$status
endef

# clock and reset unit against its mutant: $(1) task (functional or shift)
# The unit is read without its own assertions, because read_slang does not
# support their |=> implication. The miter is read apart, so its comparison of
# every output stays the property that is proved.
define miter_prove
$(call mutant_copy,div4_settle,$(MUTANTS)/div4_settle); \
sed 's/^module sf_clock_reset (/module sf_clock_reset_mutant (/' $(MUTANTS)/div4_settle/rtl/sf_clock_reset.sv \
    > $(MUTANTS)/div4_settle/mutant.sv; \
{ \
    printf '%s\n' '[tasks]' 'functional' 'shift' '' '[options]' 'mode prove' 'multiclock on' '' \
        '[engines]' 'abc pdr' '' '[script]'; \
    for library in $(MITER_LIBRARIES); do echo "read_liberty -ignore_miss_func $$library"; done; \
    echo "read_slang --ignore-assertions $(MITER_SOURCES) mutant.sv"; \
    for task in functional shift; do \
        value=$$([ $$task = functional ] && echo 1 || echo 0); \
        echo "$$task: read_slang --top clock_reset_miter -G FUNCTIONAL=$$value clock_reset_miter.sv"; \
    done; \
    printf '%s\n' 'prep -top clock_reset_miter' 'setundef -zero -init' '' '[files]'; \
    for source in $(MITER_SOURCES); do realpath rtl/$$source; done; \
    realpath $(MUTANTS)/div4_settle/mutant.sv tests/cases/clock_reset_miter.sv; \
} > $(MUTANTS)/div4_settle/proof.sby; \
rm -rf $(MUTANTS)/div4_settle/proof_$(1); \
sby -f $(MUTANTS)/div4_settle/proof.sby $(1) > $(MUTANTS)/div4_settle/$(1).log 2>&1; \
status=$$?; \
grep -E 'DONE|failed assertion' $(MUTANTS)/div4_settle/$(1).log; \
exit $$status
endef

mutant_proofs: $(MUTANTS)/in/reference.v
	@$(foreach mutant,$(SHIFT_MUTANTS),\
	if ! ( $(call mutant_prove,$(mutant),$(FUNCTIONAL_MODE),$(mutant)) ); then \
	    echo "FAIL mutant_proofs: mutant $(mutant) is not proved equal in functional mode, see $(MUTANTS)/$(mutant).log"; \
	    exit 1; \
	fi; ) \
	if ! ( $(call miter_prove,functional) ); then \
	    echo "FAIL mutant_proofs: mutant div4_settle is not proved equal in functional mode, see $(MUTANTS)/div4_settle/functional.log"; \
	    exit 1; \
	fi; \
	echo "PASS mutant_proofs: div2_bypass, payload_scan_write, payload_scan_read and div4_settle change no output in functional mode"

fault_mutant_proofs: $(MUTANTS)/in/reference.v
	@( $(call mutant_prove,div2_bypass,scan_en: 0,shift_div2_bypass) ); \
	status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "FAIL fault_mutant_proofs: the proof of div2_bypass with scan_mode free ended with exit $$status, not 1"; \
	    exit 1; \
	fi; \
	( $(call miter_prove,shift) ); \
	status=$$?; \
	if [ $$status -ne 2 ]; then \
	    echo "FAIL fault_mutant_proofs: the property check of div4_settle with scan_mode free ended with exit $$status, not 2"; \
	    exit 1; \
	fi; \
	echo "PASS fault_mutant_proofs: both proofs find the mutants once scan_mode is free"

# a survivor of the draws that only a four-state start shows
# Opening the clk_div4 output hold while the domain is still in reset leaves
# ras_valid at 0 in the two-state draw, and unknown in the four-state run.
.PHONY: mutant_xprop
mutant_xprop: $(CELL_MODELS)
	@rm -rf $(MUTANTS)/xprop; \
	mkdir -p $(MUTANTS)/xprop; \
	cp -r rtl $(MUTANTS)/xprop/rtl; \
	if ! patch -s -p1 -d $(MUTANTS)/xprop < tests/cases/mutant_div4_enable.patch; then \
	    echo "FAIL mutant_xprop: tests/cases/mutant_div4_enable.patch does not apply"; \
	    exit 1; \
	fi; \
	if ( $(call xprop_run,$(MUTANTS)/xprop/rtl,$(MUTANTS)/xprop/run) ) > $(MUTANTS)/xprop/check.log 2>&1; then \
	    echo "FAIL mutant_xprop: check_xprop passed the clk_div4 output hold opened in reset"; \
	    exit 1; \
	fi; \
	grep -E '^ras_valid' $(MUTANTS)/xprop/check.log; \
	if ! grep -q '^ras_valid unknown' $(MUTANTS)/xprop/check.log; then \
	    echo "FAIL mutant_xprop: check_xprop failed, but not on ras_valid unknown"; \
	    exit 1; \
	fi; \
	echo "PASS mutant_xprop: check_xprop finds the clk_div4 output hold opened in reset"

# the clk_div2 bypass held at its divider input (mutant 20 of the draw with
# seed 2), which the register reads of test=registers after entry to scan mode
# must catch at both divider levels, at both grades' periods
SCAN_ENTRY := $(MUTANTS)/scan_entry
.PHONY: mutant_scan_entry
mutant_scan_entry: $(CELL_MODELS)
	@failed=""; \
	for period in $(SCAN_STEP_PERIODS); do \
	    ( $(call release_bench,$(SCAN_ENTRY)/rtl_$$period,,+test=registers +period_ns=$$period) ); \
	    if ! grep -q '^BENCH PASS' $(SCAN_ENTRY)/rtl_$$period/bench.log; then \
	        echo "test=registers at $$period ns: $$(grep -m 1 'BENCH FAIL' $(SCAN_ENTRY)/rtl_$$period/bench.log)"; \
	        failed="$$failed rtl_$$period"; \
	    fi; \
	    ( $(call release_bench,$(SCAN_ENTRY)/mutant_$$period,tests/cases/mutant_div2_bypass.patch,+test=registers +period_ns=$$period) ); \
	    for level in high low; do \
	        first=$$(grep -m 1 "^BENCH FAIL cycle [0-9]*: scan entry with clk_div2 $$level" $(SCAN_ENTRY)/mutant_$$period/bench.log); \
	        if [ -n "$$first" ]; then \
	            echo "caught at $$period ns: $$first"; \
	        else \
	            failed="$$failed mutant_$${period}_$$level"; \
	        fi; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then \
	    echo "FAIL mutant_scan_entry:$$failed"; \
	    exit 1; \
	fi; \
	echo "PASS mutant_scan_entry: test=registers passes on the RTL and catches the held clk_div2 bypass after entry at both levels, at $(SCAN_STEP_PERIODS) ns"

# two bits of the completion pick's age matrix held at 0, which the completion
# pair rounds of test=credits must catch: ahead[3][38] (mutant 26 of the default
# draw on sf_slice_48, entry 38 allocated ahead of entry 3) and ahead[44][38]
# (entry 38 ahead of entry 44)
COMPLETION_PAIR := $(MUTANTS)/completion_pair
COMPLETION_PAIR_BITS := 3_38 44_38
.PHONY: mutant_completion_pair
mutant_completion_pair: $(CELL_MODELS)
	@if [ "$(TRACKER_ENTRIES)" != 48 ]; then \
	    echo "FAIL mutant_completion_pair: the mutants need entry 44, which $(DESIGN) with $(TRACKER_ENTRIES) entries does not have"; \
	    exit 1; \
	fi; \
	( $(call release_bench,$(COMPLETION_PAIR)/rtl,,+test=credits +period_ns=$(DESIGN_PERIOD)) ); \
	if ! grep -q '^BENCH PASS' $(COMPLETION_PAIR)/rtl/bench.log; then \
	    echo "FAIL mutant_completion_pair: test=credits fails on the RTL: $$(grep -m 1 'BENCH FAIL' $(COMPLETION_PAIR)/rtl/bench.log)"; \
	    exit 1; \
	fi; \
	failed=""; \
	for bits in $(COMPLETION_PAIR_BITS); do \
	    ( $(call release_bench,$(COMPLETION_PAIR)/$$bits,tests/cases/mutant_completion_pair_$$bits.patch,+test=credits +period_ns=$(DESIGN_PERIOD)) ); \
	    first=$$(grep -m 1 '^BENCH FAIL' $(COMPLETION_PAIR)/$$bits/bench.log); \
	    if [ -z "$$first" ] || grep -q '^BENCH PASS' $(COMPLETION_PAIR)/$$bits/bench.log; then \
	        failed="$$failed $$bits"; \
	    else \
	        echo "caught ahead $$bits: $$first"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then \
	    echo "FAIL mutant_completion_pair: test=credits passes with ahead held at 0 for$$failed"; \
	    exit 1; \
	fi; \
	echo "PASS mutant_completion_pair: test=credits passes on the RTL and catches ahead[3][38] and ahead[44][38] held at 0"

# a test that passes on the RTL and fails on a one-line fault of it:
# $(1) folder, $(2) patch, $(3) test, $(4) pattern that the first failure
# must match
define mutant_caught
( $(call release_bench,$(1)/rtl_$(3),,+test=$(3) +period_ns=$(DESIGN_PERIOD)) ); \
if ! grep -q '^BENCH PASS' $(1)/rtl_$(3)/bench.log; then \
    echo "test=$(3) fails on the RTL: $$(grep -m 1 'BENCH FAIL' $(1)/rtl_$(3)/bench.log)"; \
    failed="$$failed rtl_$(3)"; \
fi; \
( $(call release_bench,$(1)/mutant_$(3),$(2),+test=$(3) +period_ns=$(DESIGN_PERIOD)) ); \
first=$$(grep -m 1 '^BENCH FAIL' $(1)/mutant_$(3)/bench.log); \
if grep -q '^BENCH PASS' $(1)/mutant_$(3)/bench.log || ! echo "$$first" | grep -q -- "$(4)"; then \
    echo "test=$(3) on $(2): $${first:-no failure}"; \
    failed="$$failed mutant_$(3)"; \
else \
    echo "caught by test=$(3): $$first"; \
fi
endef

# ERR_INJECT bit 1 left out of the clk_div2 domain's reset (rtl/sf_axi_regs.sv),
# which the register checks after rst_core_n in test=reset_core and after
# rst_div2_n in test=reset_div2 must catch, since each run writes the field
# ahead of its resets
INJECT_DOUBLE := $(MUTANTS)/inject_double_reset
.PHONY: mutant_inject_double_reset
mutant_inject_double_reset: $(CELL_MODELS)
	@failed=""; \
	$(call mutant_caught,$(INJECT_DOUBLE),tests/cases/mutant_inject_double_reset.patch,reset_core,AXI read of 0x00c returned); \
	$(call mutant_caught,$(INJECT_DOUBLE),tests/cases/mutant_inject_double_reset.patch,reset_div2,AXI read of 0x00c returned); \
	if [ -n "$$failed" ]; then \
	    echo "FAIL mutant_inject_double_reset:$$failed"; \
	    exit 1; \
	fi; \
	echo "PASS mutant_inject_double_reset: test=reset_core and test=reset_div2 pass on the RTL and catch ERR_INJECT bit 1 left without reset"

# the victim retirement's set held at all ones in the replay wake
# (rtl/sf_tracker.sv), which the victim wake rounds of test=hotset must catch:
# a replay woken by a victim retirement alone then sleeps until the held
# acknowledgement of the miss ahead of it
VICTIM_WAKE := $(MUTANTS)/victim_wake
.PHONY: mutant_victim_wake
mutant_victim_wake: $(CELL_MODELS)
	@failed=""; \
	$(call mutant_caught,$(VICTIM_WAKE),tests/cases/mutant_victim_retire_set.patch,hotset,victim wake offset); \
	if [ -n "$$failed" ]; then \
	    echo "FAIL mutant_victim_wake:$$failed"; \
	    exit 1; \
	fi; \
	echo "PASS mutant_victim_wake: test=hotset passes on the RTL and catches the victim retirement's set held at all ones"

# floorplan and scan targets held against a routed layout, whose pin channel
# blockages went before its clock tree and are taken from the release's
# placement: $(1) layout in DEF, $(2) log, $(3) spares that an order used
FLOORPLAN_START_DEF ?= build/flow/scan.def
FLOORPLAN_CHANNEL_DEF ?= build/flow/placed.def

define routed_floorplan
env PLACED_DEF=$(1) START_DEF=$(FLOORPLAN_START_DEF) CHANNEL_DEF=$(FLOORPLAN_CHANNEL_DEF) $(if $(3),SPARES_USED=$(3)) \
    $(call LAYOUT_SCRIPT,scripts/check_floorplan.tcl,$(2))
endef

.PHONY: check_routed_floorplan
check_routed_floorplan:
	@mkdir -p $(CHECKS); \
	if ! $(call routed_floorplan,$(FLOW)/final.def,$(CHECKS)/floorplan.log,$(SPARES_USED)); then \
	    grep -E '^(FAIL|Error|check_floorplan)' $(CHECKS)/floorplan.log | tail -20; \
	    echo "FAIL check_floorplan: $(FLOW)/final.def, see $(CHECKS)/floorplan.log"; \
	    exit 1; \
	fi; \
	grep -E '^(starting|core|chain|spare|used|OPEN)' $(CHECKS)/floorplan.log; \
	echo "PASS check_floorplan: $(FLOW)/final.def"

# change orders on the released layout
# ECO names an order that make has built in build/eco/ECO. order_checks runs
# every own check on its layout, its patched RTL and its views, with the
# outputs in the order's checks folder, and order_faults shows each check
# that an order changes failing on a bad input made from that order.
ECO ?=
ORDER := build/eco/$(ECO)
ORDER_CHECKS := $(ORDER)/checks
ORDER_FAULTS := $(ORDER_CHECKS)/faults
# an order stacked on another keeps the spares of every order below it, so
# the checks take the union of the lists along the chain
ORDER_BASE_payload_grid := uncorrected_mask
ORDER_BASE_inject_handshake := payload_grid
order_chain = $(if $(ORDER_BASE_$(1)),$(call order_chain,$(ORDER_BASE_$(1))) )$(1)
SPARE_ORDERS := uncorrected_mask inject_handshake
ORDER_SPARE_LISTS = $(foreach order,$(filter $(SPARE_ORDERS),$(call order_chain,$(ECO))),build/eco/$(order)/reports/spares_used.rpt)
ORDER_SPARES = $(ORDER_CHECKS)/spares_chain.rpt

# registers of each order that the four-state run checks inside the slice
ORDER_XPROP_uncorrected_mask := UNCORRECTED_REPORT_MASK
ORDER_XPROP_inject_handshake := UNCORRECTED_REPORT_MASK INJECT_PENDING

ORDER_SETTINGS = FLOW=$(ORDER) CHECKS=$(ORDER_CHECKS) SPARES_USED=$(ORDER_SPARES) \
    TOP_VIEWS=$(ORDER)/views TOP_CONFIG=signoff/sf_slice_$(ECO).toml SIGNOFF_OUT=build/signoff/sf_slice-$(ECO) \
    SCAN_KEPT_DEF=$(ORDER)/start.def XPROP_RTL=$(ORDER)/sources/rtl XPROP_DEFINES="$(ORDER_XPROP_$(ECO))"
# The grid order keeps release 2.1's netlist and RTL, so its four-state run
# is release 2.1's.
ORDER_CHECK_TARGETS = check_routed_floorplan check_clocks check_slvt check_scan $(if $(ORDER_XPROP_$(ECO)),check_xprop) \
    check_budget check_top_timing compare_top_timing

.PHONY: order_built order_checks order_faults fault_order_floorplan fault_order_union fault_order_clocks fault_order_scan fault_order_xprop

order_built:
	@if [ -z "$(ECO)" ] || [ ! -f $(ORDER)/final.odb ] || [ ! -f $(ORDER)/final.def ]; then \
	    echo "FAIL order_checks: ECO names no order with a final layout in build/eco"; \
	    exit 1; \
	fi; \
	if [ -z "$(ORDER_SPARE_LISTS)" ]; then \
	    echo "FAIL order_checks: no order along the chain of $(ECO) uses spares"; \
	    exit 1; \
	fi; \
	for list in $(ORDER_SPARE_LISTS); do \
	    if [ ! -s $$list ]; then \
	        echo "FAIL order_checks: no list of used spares $$list"; \
	        exit 1; \
	    fi; \
	done; \
	mkdir -p $(ORDER_CHECKS); \
	cat $(ORDER_SPARE_LISTS) > $(ORDER_SPARES)

# The order's netlist is proved against its patched RTL by sign-off alone. The
# own proof pairs the registers of a placed netlist, and an order has only a
# routed one, in which the tree's copies of the clock gates and the order's
# spare flop find no partner in the RTL.
order_checks: order_built
	@if ! $(MAKE) -k -f checks.mk $(ORDER_SETTINGS) $(ORDER_CHECK_TARGETS); then \
	    echo "FAIL order_checks: own checks of $(ORDER) failed"; \
	    exit 1; \
	fi; \
	echo "PASS order_checks: every own check passes on $(ORDER)"

ORDER_FAULTS_uncorrected_mask := fault_order_floorplan fault_order_clocks fault_order_scan fault_order_xprop
ORDER_FAULTS_payload_grid := fault_order_supply fault_order_layers fault_order_scan
ORDER_FAULTS_inject_handshake := fault_order_floorplan fault_order_clocks fault_order_scan fault_order_xprop fault_order_union
order_faults: $(ORDER_FAULTS_$(ECO))

# the grid order's supply check with a strap drawn on M7
.PHONY: fault_order_supply fault_order_layers
fault_order_supply: order_built
	@rm -rf $(ORDER_FAULTS)/supply; \
	mkdir -p $(ORDER_FAULTS)/supply; \
	if ! env ORDER_START=$(ORDER)/start.odb $(call LAYOUT_SCRIPT,tests/faults/payload_grid_m7.tcl,$(ORDER_FAULTS)/supply/check.log); then \
	    tail -5 $(ORDER_FAULTS)/supply/check.log; \
	    echo "FAIL fault_order_supply: the faulty layout could not be made"; \
	    exit 1; \
	fi; \
	grep '^payload_grid:' $(ORDER_FAULTS)/supply/check.log; \
	if ! grep -q '^payload_grid: new strap VDD M7' $(ORDER_FAULTS)/supply/check.log; then \
	    echo "FAIL fault_order_supply: the order's supply check passed a strap drawn on M7"; \
	    exit 1; \
	fi; \
	echo "PASS fault_order_supply: the order's supply check rejects a strap drawn on M7"

# check_floorplan on the order's layout with one signal wire moved to M8
fault_order_layers: order_built
	@rm -rf $(ORDER_FAULTS)/layers; \
	mkdir -p $(ORDER_FAULTS)/layers; \
	awk '/^NETS / { nets = 1 } nets && !done && / NEW M7 / { sub(/ NEW M7 /, " NEW M8 "); done = 1 } { print }' \
	    $(ORDER)/final.def > $(ORDER_FAULTS)/layers/m8.def; \
	if $(call routed_floorplan,$(ORDER_FAULTS)/layers/m8.def,$(ORDER_FAULTS)/layers/m8.log,$(ORDER_SPARES)); then \
	    echo "FAIL fault_order_layers: check_floorplan passed a signal wire on M8"; \
	    exit 1; \
	fi; \
	grep '^FAIL' $(ORDER_FAULTS)/layers/m8.log; \
	if ! grep -q '^FAIL .*signal wire segments on M8 or M9' $(ORDER_FAULTS)/layers/m8.log; then \
	    echo "FAIL fault_order_layers: check_floorplan failed, but not on the layers"; \
	    exit 1; \
	fi; \
	echo "PASS fault_order_layers: check_floorplan rejects a signal wire on M8"

# an unused spare off its tie, and a used one whose inputs differ from the list
fault_order_floorplan: order_built
	@rm -rf $(ORDER_FAULTS)/floorplan; \
	mkdir -p $(ORDER_FAULTS)/floorplan; \
	for fault in loose swapped; do \
	    if ! $(PYTHON) tests/faults/spare_fault.py $$fault $(ORDER_SPARES) $(ORDER)/final.def $(ORDER_FAULTS)/floorplan/$$fault.def; then \
	        echo "FAIL fault_order_floorplan: the $$fault spare could not be made"; \
	        exit 1; \
	    fi; \
	    if $(call routed_floorplan,$(ORDER_FAULTS)/floorplan/$$fault.def,$(ORDER_FAULTS)/floorplan/$$fault.log,$(ORDER_SPARES)); then \
	        echo "FAIL fault_order_floorplan: check_floorplan passed a $$fault spare"; \
	        exit 1; \
	    fi; \
	    grep '^FAIL' $(ORDER_FAULTS)/floorplan/$$fault.log; \
	done; \
	if ! grep -q '^FAIL spare input .* is not tied by its cluster' $(ORDER_FAULTS)/floorplan/loose.log || \
	    ! grep -q '^FAIL used spare pin .* listed on' $(ORDER_FAULTS)/floorplan/swapped.log; then \
	    echo "FAIL fault_order_floorplan: check_floorplan failed, but not on the spares"; \
	    exit 1; \
	fi; \
	echo "PASS fault_order_floorplan: check_floorplan fails on an unused spare off its tie and on a used one off its listed nets"

# check_floorplan on a stacked order with one list of used spares in place
# of the union along its chain: each list alone leaves the other order's
# spares off their ties
fault_order_union: order_built
	@rm -rf $(ORDER_FAULTS)/union; \
	mkdir -p $(ORDER_FAULTS)/union; \
	if [ $(words $(ORDER_SPARE_LISTS)) -lt 2 ]; then \
	    echo "FAIL fault_order_union: $(ECO) stacks on no other order that uses spares"; \
	    exit 1; \
	fi; \
	for list in $(ORDER_SPARE_LISTS); do \
	    name=$$(basename $$(dirname $$(dirname $$list))); \
	    if $(call routed_floorplan,$(ORDER)/final.def,$(ORDER_FAULTS)/union/$$name.log,$$list); then \
	        echo "FAIL fault_order_union: check_floorplan passed $(ECO) with the spares of $$name alone"; \
	        exit 1; \
	    fi; \
	    grep '^FAIL' $(ORDER_FAULTS)/union/$$name.log | head -3; \
	    if ! grep -q '^FAIL spare input .* is not tied by its cluster' $(ORDER_FAULTS)/union/$$name.log; then \
	        echo "FAIL fault_order_union: check_floorplan failed with the spares of $$name alone, but not on an untied spare"; \
	        exit 1; \
	    fi; \
	done; \
	echo "PASS fault_order_union: check_floorplan fails on $(ECO) with the list of any one order of its chain alone"

# the order's list held against its starting layout, on which its spare flop
# is still tied, so the check leaves it out and must say so
fault_order_clocks: order_built
	@rm -rf $(ORDER_FAULTS)/clocks; \
	mkdir -p $(ORDER_FAULTS)/clocks; \
	if [ ! -f $(ORDER)/start.odb ]; then \
	    echo "FAIL fault_order_clocks: $(ORDER)/start.odb does not exist"; \
	    exit 1; \
	fi; \
	if ( $(call clock_check,$(ORDER)/start.odb,$(ORDER_FAULTS)/clocks,$(ORDER_FAULTS)/clocks/crossing_skew.rpt,,$(ORDER_SPARES)) ) \
	    > $(ORDER_FAULTS)/clocks/check.log 2>&1; then \
	    echo "FAIL fault_order_clocks: check_clocks passed a used spare flop on its tie"; \
	    exit 1; \
	fi; \
	grep -E '^(clk_div2 |clk_core/clk_div2|spare_|- |FAIL)' $(ORDER_FAULTS)/clocks/check.log; \
	if ! grep -q '^- spare flop .* is left out at ss as still tied' $(ORDER_FAULTS)/clocks/check.log; then \
	    echo "FAIL fault_order_clocks: check_clocks failed, but not on the tied spare flop"; \
	    exit 1; \
	fi; \
	echo "PASS fault_order_clocks: check_clocks fails when a spare flop that the order lists is left out as tied"

# the order's layout held to a release with one scan flop fewer
fault_order_scan: order_built
	@rm -rf $(ORDER_FAULTS)/scan; \
	mkdir -p $(ORDER_FAULTS)/scan; \
	awk '!done && $$1 == "-" && $$3 ~ /^SDF/ { done = 1; next } { print }' $(ORDER)/start.def > $(ORDER_FAULTS)/scan/short.def; \
	if ( $(call scan_shift,$(ORDER)/final.odb,$(ORDER_FAULTS)/scan,$(ORDER_FAULTS)/scan/short.def) ) \
	    > $(ORDER_FAULTS)/scan/check.log 2>&1; then \
	    echo "FAIL fault_order_scan: check_scan passed a layout with a scan flop more than its release"; \
	    exit 1; \
	fi; \
	cat $(ORDER_FAULTS)/scan/check.log; \
	if ! grep -q '^FAIL check_scan: .* scan flops and .* has' $(ORDER_FAULTS)/scan/check.log; then \
	    echo "FAIL fault_order_scan: check_scan failed, but not on the count"; \
	    exit 1; \
	fi; \
	echo "PASS fault_order_scan: check_scan fails when the scan flops differ from the release's"

# the order's patched RTL with its new register off its reset value
# The pending flag left without reset is not seen: the first clk_div2 edge
# samples the domain's reset as unknown, takes the flag's hold term, and
# clears the flag while the core holds inject_used low. It is set high at
# reset instead, which raises the arm after reset.
ORDER_XPROP_FAULT_uncorrected_mask := tests/faults/uncorrected_mask_unreset.patch
ORDER_XPROP_FAULT_inject_handshake := tests/faults/inject_handshake_reset_high.patch

fault_order_xprop: order_built $(CELL_MODELS)
	@rm -rf $(ORDER_FAULTS)/xprop; \
	mkdir -p $(ORDER_FAULTS)/xprop; \
	if [ -z "$(ORDER_XPROP_$(ECO))" ] || [ ! -f "$(ORDER_XPROP_FAULT_$(ECO))" ]; then \
	    echo "FAIL fault_order_xprop: no register of $(ECO) for the four-state run"; \
	    exit 1; \
	fi; \
	cp -r $(ORDER)/sources/rtl $(ORDER_FAULTS)/xprop/rtl; \
	if ! patch -s -p1 -d $(ORDER_FAULTS)/xprop < $(ORDER_XPROP_FAULT_$(ECO)); then \
	    echo "FAIL fault_order_xprop: the patch does not apply"; \
	    exit 1; \
	fi; \
	if ( $(call xprop_run,$(ORDER_FAULTS)/xprop/rtl,$(ORDER_FAULTS)/xprop,$(ORDER_XPROP_$(ECO))) ) \
	    > $(ORDER_FAULTS)/xprop/check.log 2>&1; then \
	    echo "FAIL fault_order_xprop: check_xprop passed $(ORDER_XPROP_FAULT_$(ECO))"; \
	    exit 1; \
	fi; \
	grep -E 'u_axi|FAIL' $(ORDER_FAULTS)/xprop/check.log; \
	if ! grep -Eq '^u_axi\..* (unknown|not 0)' $(ORDER_FAULTS)/xprop/check.log; then \
	    echo "FAIL fault_order_xprop: check_xprop failed, but not on the order's register"; \
	    exit 1; \
	fi; \
	echo "PASS fault_order_xprop: check_xprop fails on $(ORDER_XPROP_FAULT_$(ECO))"

# static drop of the grid order, from the sign-off's power of its run and its
# feed on the M9 pins: each plan of eco/payload_grid/candidates drawn on the
# order's start layout, the order's layout itself, and maps of the drop over
# the payload macro before and after
GRID_POWER ?= build/signoff/sf_slice-payload_grid/power/instances.tsv
GRID_DROP := build/eco/payload_grid/checks/drop
GRID_CANDIDATES := $(basename $(notdir $(wildcard eco/payload_grid/candidates/*.tcl)))
grid_solve = env IR_DEF=$(1) IR_POWER=$(GRID_POWER) IR_NET=$(2) IR_OUT=$(3) IR_PLAN=$(4) \
    openroad -no_init -no_splash -threads 2 -exit scripts/ir_static.tcl > $(3).log 2>&1

.PHONY: grid_drop
grid_drop:
	@if [ ! -f $(GRID_POWER) ] || [ ! -f build/eco/payload_grid/final.def ]; then \
	    echo "FAIL grid_drop: needs build/eco/payload_grid/final.def and the sign-off's power at $(GRID_POWER)"; \
	    exit 1; \
	fi; \
	rm -rf $(GRID_DROP); \
	mkdir -p $(GRID_DROP); \
	for net in VDD VSS; do \
	    for candidate in $(GRID_CANDIDATES); do \
	        ( $(call grid_solve,build/eco/payload_grid/start.def,$$net,$(GRID_DROP)/$${candidate}_$$net,eco/payload_grid/candidates/$$candidate.tcl) ) & \
	    done; \
	    ( $(call grid_solve,build/eco/payload_grid/final.def,$$net,$(GRID_DROP)/order_$$net,) ) & \
	    wait; \
	done; \
	for run in $(GRID_CANDIDATES) order; do \
	    for net in VDD VSS; do \
	        if ! python3 scripts/drop_worst.py $(GRID_DROP)/$${run}_$$net.voltage.csv $$net $(GRID_DROP)/$${run}_$$net.log; then \
	            echo "FAIL grid_drop: no result for $$run on $$net"; \
	            exit 1; \
	        fi; \
	    done; \
	done | tee $(GRID_DROP)/drop.rpt; \
	for net in VDD VSS; do \
	    klayout -zz -r flow/drop_map.py -rd before=$(GRID_DROP)/0_none_$$net.voltage.csv \
	        -rd after=$(GRID_DROP)/order_$$net.voltage.csv -rd net=$$net -rd image=$(GRID_DROP)/drop_$$net.png \
	        > $(GRID_DROP)/drop_$$net.map.log 2>&1 || { echo "FAIL grid_drop: no map of $$net"; exit 1; }; \
	done; \
	if awk '$$1 == "order" && $$3 + 0 > 1.5 { bad = 1 } END { exit !bad }' $(GRID_DROP)/drop.rpt; then \
	    echo "FAIL grid_drop: the order's drop exceeds 1.5% on a net"; \
	    exit 1; \
	fi; \
	echo "PASS grid_drop: the order's drop is within 1.5% on VDD and VSS"

# the flow's own DRC deck over the grid order's new shapes with 2 um around
# them, on release 2.1's GDS and on the order's, with every M8, V7 and V8
# rule judged: the order may add no marker there
GRID_DRC := build/eco/payload_grid/checks/drc
GRID_DRC_BOX := 141.7 62.0 179.8 79.6
GRID_DECK := $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)/drc/asap7.lydrc

# the deck's V7.M8.AUX.2 on single crossings: which cuts it passes
GRID_PROBE := build/checks/drc_via_probe

.PHONY: grid_drc_probe
grid_drc_probe:
	@rm -rf $(GRID_PROBE); \
	mkdir -p $(GRID_PROBE); \
	klayout -zz -r scripts/drc_via_probe.py -rd out=$(GRID_PROBE)/probe.gds > $(GRID_PROBE)/draw.log 2>&1 \
	    || { echo "FAIL grid_drc_probe: no probe layout"; exit 1; }; \
	klayout -b -r $(GRID_DECK) -rd in_gds=$(CURDIR)/$(GRID_PROBE)/probe.gds -rd report_file=$(CURDIR)/$(GRID_PROBE)/probe.lyrdb \
	    > $(GRID_PROBE)/deck.log 2>&1; \
	[ -s $(GRID_PROBE)/probe.lyrdb ] || { echo "FAIL grid_drc_probe: the deck gave no report"; exit 1; }; \
	klayout -zz -r scripts/drc_via_probe.py -rd out=$(GRID_PROBE)/probe.gds -rd lyrdb=$(GRID_PROBE)/probe.lyrdb \
	    > $(GRID_PROBE)/probe.rpt 2>&1 || { cat $(GRID_PROBE)/probe.rpt; echo "FAIL grid_drc_probe: report not read"; exit 1; }; \
	cat $(GRID_PROBE)/probe.rpt

.PHONY: grid_drc
grid_drc:
	@rm -rf $(GRID_DRC); \
	mkdir -p $(GRID_DRC); \
	for order in uncorrected_mask payload_grid; do \
	    if ! klayout -zz -r scripts/drc_clip.py -rd gds=build/eco/$$order/final.gds -rd box="$(GRID_DRC_BOX)" \
	        -rd out=$(GRID_DRC)/$$order.gds > $(GRID_DRC)/$$order.clip.log 2>&1; then \
	        echo "FAIL grid_drc: no clip of build/eco/$$order/final.gds"; \
	        exit 1; \
	    fi; \
	    ( klayout -b -r $(GRID_DECK) -rd in_gds=$(GRID_DRC)/$$order.gds -rd report_file=$(CURDIR)/$(GRID_DRC)/$$order.lyrdb \
	        > $(GRID_DRC)/$$order.log 2>&1 ) & \
	done; \
	wait; \
	for order in uncorrected_mask payload_grid; do \
	    if [ ! -s $(GRID_DRC)/$$order.lyrdb ]; then \
	        echo "FAIL grid_drc: the deck gave no report for $$order"; \
	        exit 1; \
	    fi; \
	done; \
	python3 scripts/drc_compare.py $(GRID_DRC)/uncorrected_mask.lyrdb $(GRID_DRC)/payload_grid.lyrdb '^(M8|V7|V8)\.' \
	    | tee $(GRID_DRC)/compare.rpt; \
	python3 scripts/drc_compare.py $(GRID_DRC)/uncorrected_mask.lyrdb $(GRID_DRC)/payload_grid.lyrdb '.*' \
	    > $(GRID_DRC)/all_rules.rpt || true; \
	grep -q '^PASS' $(GRID_DRC)/compare.rpt

# worst setup and hold slack through every spare that an order used, on the
# layout and the parasitics of its sign-off run, for the run records
ORDER_SIGNOFF_OUT = build/signoff/sf_slice-$(ECO)
# the clk_core register whose crossing into an order's flop is listed too
ORDER_CROSSING_inject_handshake := u_core.u_dir.inject_used*

.PHONY: order_paths
order_paths: order_built
	@mkdir -p $(ORDER_CHECKS)/paths; \
	for corner in ss tt ff; do \
	    rm -f $(ORDER_CHECKS)/paths/$$corner.rpt; \
	    if ! env ORDER_DATABASE=$(ORDER_SIGNOFF_OUT)/layout/final.odb ORDER_CORNER=$$corner ORDER_CROSSING='$(ORDER_CROSSING_$(ECO))' \
	        ORDER_SPEF=$(ORDER_SIGNOFF_OUT)/parasitics/$$(echo $$corner | tr a-z A-Z).spef ORDER_SPARES=$(ORDER_SPARES) \
	        ORDER_REPORT=$(ORDER_CHECKS)/paths/$$corner.rpt \
	        $(call SIGNOFF_TIMING_SCRIPT,scripts/order_paths.tcl,$(ORDER_CHECKS)/paths/$$corner.log); then \
	        tail -5 $(ORDER_CHECKS)/paths/$$corner.log; \
	        echo "FAIL order_paths: the $$corner timing of $(ORDER_SIGNOFF_OUT) did not finish"; \
	        exit 1; \
	    fi; \
	done; \
	cat $(ORDER_CHECKS)/paths/ss.rpt $(ORDER_CHECKS)/paths/tt.rpt $(ORDER_CHECKS)/paths/ff.rpt
