include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice.common.toml"]
name = "sf_slice-repair"
design = "build/eco/repair/design.json"

[files]
synth = "build/eco/repair/synth.v"
def = "build/eco/repair/final.def"
gds = "build/eco/repair/final.gds"

# a round of repair adds and sizes cells and moves their neighbours, but
# leaves the function, the pins and the clock trees as they are
[frozen]
start = "build/eco/repair/start.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["V7", "M8", "V8", "M9"]
reason = "repair buffers and sizes cells on M1 to M7 and leaves the tree, the pins and the supply grid"
