include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice.common.toml"]
design = "design_24.json"

# the head's RTL and testbench at 24 entries with the 32x46 payload, at the
# requirements' clocks: the function checks only (--only design,bench,...).
# The head lays out sf_slice_48 alone; releases 3.0 and earlier build and
# sign off from their own commits.

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]
