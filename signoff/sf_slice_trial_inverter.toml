include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice.common.toml"]
name = "sf_slice-trial_inverter"
design = "build/eco/trial_inverter/design.json"

[files]
synth = "build/eco/trial_inverter/synth.v"
def = "build/eco/trial_inverter/final.def"
gds = "build/eco/trial_inverter/final.gds"

# a metal-only trial: one function inverter hands its nets to the spare
# inverter beside it, and every cell, the fill and the supply grid stay
[frozen]
start = "build/eco/trial_inverter/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "logic"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change reconnects placed cells on M1 to M7 and adds, removes or moves none"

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

# the input and output nets of the inverter and the cluster's tie net
[[goal]]
figure = "nets_rerouted"
max = 3
