include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice.common.toml"]
name = "sf_slice-inject_handshake"
design = "build/eco/inject_handshake/design.json"

# release 2.3: the ERR_INJECT pending flag on release 2.2's layout, from the
# spare cells only
[files]
synth = "build/eco/inject_handshake/synth.v"
def = "build/eco/inject_handshake/final.def"
gds = "build/eco/inject_handshake/final.gds"

# The logic changes through spares and the order's nets on M1 to M7, so the
# netlist is not held. V7 to M9 of every net stay as release 2.2 drew them,
# and the clock tree keeps its cells and places and gains one sink: the spare
# flop that holds the pending flag, on a clk_div2 leaf.
[frozen]
start = "build/eco/inject_handshake/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_6_flop"]
reason = "a metal-only change of function: the spares take the pending flag's logic on M1 to M7, and the spare flop that holds the flag joins a clk_div2 leaf"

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

# the order's plan: 8 new nets and 10 nets of the layout that gain or lose pins
[[goal]]
figure = "nets_rerouted"
max = 18

# release 2.2's design target of the grid, on the worse of the two nets
[[goal]]
figure = "ir_drop_pct"
max = 1.5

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

# hand-off views of release 2.3, held to the ones that make builds from the
# order's layout
[[rebuilt]]
committed = "views/*.lef"
built = "build/eco/inject_handshake/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/eco/inject_handshake/views/*.lib"

[[rebuilt]]
committed = "views/sf_slice_*.sdc"
built = "build/eco/inject_handshake/views/sf_slice_*.sdc"

[[rebuilt]]
committed = "views/sf_slice_crossing_skew.rpt"
built = "build/eco/inject_handshake/views/sf_slice_crossing_skew.rpt"

[[rebuilt]]
committed = "views/*.tcl"
built = "build/eco/inject_handshake/views/*.tcl"
