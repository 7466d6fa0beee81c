# 200G variant of fxo, CW_LANES = 2, built on the kit update from synthesis on
include = ["signoff/fxo_200g.limits.toml", "signoff/fxo_200g.sources.toml", "signoff/fxo.common.toml"]
design = "build/bench/fxo_200g.json"

[vars]
flow = "build/fxo_200g"
kit = "build/kit"
lib = "build/kit/lib"

[files]
synth = "$flow/synth/fxo.v"
def = "$flow/final/fxo.def"
gds = "$flow/final/fxo.gds"

# The derived Liberty, without the banned cells, and the extraction rules
# with the raised capacitance
[[corner]]
name = "SS"
lib = ["$lib/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$lib/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$lib/asap7sc7p5t_*_FF_nldm_*.lib*"]
rcx = "$kit/rcx_patterns.rules"
