include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice.common.toml"]
name = "sf_slice-payload_grid"
design = "build/eco/payload_grid/design.json"

# release 2.2: M8 straps of VDD and VSS over the payload macro, on release
# 2.1's layout
[files]
synth = "build/eco/payload_grid/synth.v"
def = "build/eco/payload_grid/final.def"
gds = "build/eco/payload_grid/final.gds"

# A via counts on the layers below and above its cut, so each new V7 array
# shows supply metal on M7 and each V8 array on M9. M7 and M9 are therefore
# held for every net but VDD and VSS, and the order's script holds the supply
# shapes there to its own via metal inside existing straps.
[frozen]
start = "build/eco/payload_grid/start.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5", "V6", "M7", "M9"]
except = ["VDD", "VSS"]
reason = "a metal-only change of the supply grid: VDD and VSS gain M8 straps over the payload macro with their V7 and V8 arrays, whose via metal lies inside existing M7 and M9 straps"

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

# the frozen check counts a supply net whose wires differ on any layer
[[goal]]
figure = "nets_rerouted"
max = 2

# the grid's design target, on the worse of the two nets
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

# hand-off views of release 2.2, held to the ones that make builds from the
# order's layout
[[rebuilt]]
committed = "views/release_2.2/*.lef"
built = "build/eco/payload_grid/views/*.lef"

[[rebuilt]]
committed = "views/release_2.2/*.lib"
built = "build/eco/payload_grid/views/*.lib"

[[rebuilt]]
committed = "views/release_2.2/sf_slice_*.sdc"
built = "build/eco/payload_grid/views/sf_slice_*.sdc"

[[rebuilt]]
committed = "views/release_2.2/sf_slice_crossing_skew.rpt"
built = "build/eco/payload_grid/views/sf_slice_crossing_skew.rpt"

[[rebuilt]]
committed = "views/release_2.2/*.tcl"
built = "build/eco/payload_grid/views/*.tcl"
