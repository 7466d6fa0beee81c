# Kit-update ECO of fxo: the same limits, modes and settings, with the kit
# update's Liberty and raised capacitance at every corner
include = ["signoff/fxo.limits.toml", "signoff/fxo.sources.toml", "signoff/fxo.common.toml"]
name = "fxo-eco"
design = "build/release/src/design.json"

[vars]
flow = "build/flow"
eco = "build/eco"
kit = "build/kit"
lib = "build/kit/lib_kit"

[files]
synth = "$flow/synth/fxo.v"
def = "$eco/final/fxo.def"
gds = "$eco/final/fxo.gds"

# The kit's Liberty as installed, and its extraction rules with the raised
# capacitance. With the banned cells taken out of the Liberty, sign-off could
# not read the frozen layout's cells: its frozen logic check counted 41,841
# changes and its size and equivalence checks found 11 cell types without a
# view (run eco-full1). The project's banned-instance count stands alone, and
# the ECO itself times and repairs with the derived Liberty.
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

# The frozen routed layout that the ECO starts from. Macros and the supply
# wiring on M1 to M7 are compared by the project's own check.
[frozen]
start = "$flow/final/fxo.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
layers = ["M8", "M9"]
reason = "the kit update may swap, size and add cells and reroute signal nets, but not move macros, pins or the power grid"

# Size of the change
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"
