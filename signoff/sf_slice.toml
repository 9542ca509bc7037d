include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice.common.toml"]
design = "design.json"

# release 2.0 ceilings: release 1.1's 12.99 mW outside the macros and
# 9,090.7 um2 of cells, each with 1% for the hold repair, and the flow's hold
# margin at every corner and mode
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

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# hand-off views of release 2.0, held to the ones that make views just built
[[rebuilt]]
committed = "views/release_2.0/*.lef"
built = "build/flow/views/*.lef"

[[rebuilt]]
committed = "views/release_2.0/*.lib"
built = "build/flow/views/*.lib"

[[rebuilt]]
committed = "views/release_2.0/sf_slice_*.sdc"
built = "build/flow/views/sf_slice_*.sdc"

[[rebuilt]]
committed = "views/release_2.0/sf_slice_crossing_skew.rpt"
built = "build/flow/views/sf_slice_crossing_skew.rpt"

[[rebuilt]]
committed = "views/release_2.0/*.tcl"
built = "build/flow/views/*.tcl"
