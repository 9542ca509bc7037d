include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice.common.toml"]
name = "sf_slice-uncorrected_mask"
design = "build/eco/uncorrected_mask/design.json"

# release 2.1: CTRL bit 2 on release 2.0's layout, from the spare cells only
[files]
synth = "build/eco/uncorrected_mask/synth.v"
def = "build/eco/uncorrected_mask/final.def"
gds = "build/eco/uncorrected_mask/final.gds"

# The logic changes through thirteen spares and the nets of the order, so it
# is not held. The clock tree keeps its cells and places, and gains one sink:
# the spare flop that holds the bit, on a clk_div2 leaf.
[frozen]
start = "build/eco/uncorrected_mask/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_7_flop"]
reason = "a metal-only change of function: the spares take the new logic on M1 to M7, and the spare flop that holds the bit joins a clk_div2 leaf"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the order's plan: 13 new nets and 15 nets of the layout that gain or lose pins
[[goal]]
figure = "nets_rerouted"
max = 28

# release 2.0's ceilings
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 13.1

[[goal]]
figure = "cell_area_um2"
max = 9180.0

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# hand-off views of release 2.1, held to the ones that make builds from the
# order's layout
[[rebuilt]]
committed = "views/release_2.1/*.lef"
built = "build/eco/uncorrected_mask/views/*.lef"

[[rebuilt]]
committed = "views/release_2.1/*.lib"
built = "build/eco/uncorrected_mask/views/*.lib"

[[rebuilt]]
committed = "views/release_2.1/sf_slice_*.sdc"
built = "build/eco/uncorrected_mask/views/sf_slice_*.sdc"

[[rebuilt]]
committed = "views/release_2.1/sf_slice_crossing_skew.rpt"
built = "build/eco/uncorrected_mask/views/sf_slice_crossing_skew.rpt"

[[rebuilt]]
committed = "views/release_2.1/*.tcl"
built = "build/eco/uncorrected_mask/views/*.tcl"
