# Power recovery of fxo: a second ECO on the kit-update ECO's routed layout,
# with the same limits, modes and settings, the kit update's Liberty and the
# raised capacitance at every corner
include = ["signoff/fxo.limits.toml", "signoff/fxo.sources.toml", "signoff/fxo.common.toml"]
name = "fxo-power"
design = "build/release/src/design.json"

[vars]
flow = "build/flow"
eco = "build/eco"
power = "build/power"
kit = "build/kit"
lib = "build/kit/lib_kit"

[files]
synth = "$flow/synth/fxo.v"
def = "$power/final/fxo.def"
gds = "$power/final/fxo.gds"

# The kit's Liberty as installed, with the raised extraction rules, as for
# the kit-update ECO: sign-off reads the frozen netlist's cell types there.
# The recovery itself times and repairs with the derived Liberty, and the
# project's banned-instance count stands alone.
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

# The kit-update ECO's routed layout that the recovery starts from. Macros
# and the supply wiring on M1 to M7 are compared by the project's own check.
[frozen]
start = "$eco/final/fxo.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
layers = ["M8", "M9"]
reason = "the recovery may swap, size, add and remove cells and reroute signal nets, but not move macros, pins or the power grid"

# Power back to the frozen design's figure (run full5)
[[goal]]
figure = "power_mw"
max = 292.2

# Margins kept from the kit-update ECO
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# Size of the change
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"
