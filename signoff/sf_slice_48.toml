include = ["signoff/sf_slice_48.limits.toml", "signoff/sf_slice.common.toml"]
design = "design.json"

# release 4.0: the deep tracker derivative sf_slice_48, release 3.0's function
# with 48 tracker entries and the tracker payload in the 64x64 register file,
# at the requirements' clocks

# the tracker payload, rows 0 to 47 used and the upper 18 bits of each row
# written as zero
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# the flow's hold margin at every corner and mode
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# the grid's design target, on the worse of the two nets
[[goal]]
figure = "ir_drop_pct"
max = 1.5

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
