include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice.common.toml"]
design = "design.json"

# release 1.1 targets of the clock gating, against release 1.0's 17.4 mW
# outside the macros and 9,442.8 um2 of cells
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 12.2

[[goal]]
figure = "cell_area_um2"
max = 8970.0

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# hand-off views, held to the ones that make views just built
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
