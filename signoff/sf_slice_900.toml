include = ["signoff/sf_slice_900.limits.toml", "signoff/sf_slice.common.toml"]
design = "design.json"

# release 3.0: speed grade 900, sf_slice at a clk_core period of 1.111 ns,
# made from release 2.3's function and placed in release 2.3's slot

# ceilings of the grade: release 2.x's 9,180 um2 of cells plus 5% for sizing
# and repair
[[goal]]
figure = "cell_area_um2"
max = 9639.0

# release 2.3's 13.01 mW outside the macros scaled by 900/800 (14.64 mW), with
# 0.52 mW for the cells that the area ceiling allows above release 2.3's and
# 0.15 mW for the leakage of SLVT cells
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 15.3

# the flow's hold margin at every corner and mode
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# the grid's design target, on the worse of the two nets, with the power
# scaled to 900 MHz
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# register reads on scan_clk after entry to scan mode, at both phases of
# clk_div2 against scan_clk, for the two clock multiplexers held at their
# functional input
[[extra_bench]]
top = "sf_scan_entry_tb"
files = ["tests/extra/sf_scan_entry_tb.sv"]
plusargs = ["+phase=0", "+phase=1"]

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# release 2.3's outline, ports, pins (supply shapes included) and pin order,
# so that the chip takes release 3.0 in release 2.3's slot unchanged; the
# start holds release 2.3's die, rows and pins
[frozen]
start = "views/release_2.3/sf_slice_outline.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade keeps release 2.3's slot: die, core, ports, pin shapes, pin layers and pin order"

# hand-off views of release 3.0, held to the ones that make views just built
[[rebuilt]]
committed = "views/*.lef"
built = "build/flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/flow/views/*.lib"

[[rebuilt]]
committed = "views/sf_slice_*.sdc"
built = "build/flow/views/sf_slice_*.sdc"

[[rebuilt]]
committed = "views/sf_slice_crossing_skew.rpt"
built = "build/flow/views/sf_slice_crossing_skew.rpt"

[[rebuilt]]
committed = "views/*.tcl"
built = "build/flow/views/*.tcl"
