include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
