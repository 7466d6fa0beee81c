include = ["signoff/fxo.limits.toml", "signoff/fxo.sources.toml", "signoff/fxo.common.toml"]
design = "build/release/src/design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/fxo.v"
def = "$flow/final/fxo.def"
gds = "$flow/final/fxo.gds"
