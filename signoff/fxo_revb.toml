# Revision B of fxo: the loss-of-lock count, a functional ECO on the
# recovered layout, with the same limits, modes and settings, the kit
# update's Liberty and raised capacitance at every corner
include = ["signoff/fxo.limits.toml", "signoff/fxo.sources.toml", "signoff/fxo.common.toml"]
name = "fxo-revb"
design = "build/revb/src/design.json"

[vars]
power = "build/power"
revb = "build/revb"
kit = "build/kit"
lib = "build/kit/lib_kit"

# The patched RTL's netlist is the start of the equivalence check
[files]
synth = "$revb/flow/synth/fxo.v"
def = "$revb/final/fxo.def"
gds = "$revb/final/fxo.gds"

# The kit's Liberty as installed, with the raised extraction rules, as for
# the earlier ECOs. The ECO itself times and repairs with the derived
# Liberty, and the project's banned-instance count stands alone.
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

# The recovered layout of release 1.2 that the ECO starts from. Macros and
# the supply wiring on M1 to M7 are compared by the project's own check.
[frozen]
start = "$power/final/fxo.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "the functional ECO adds, removes and reconnects the changed logic and reroutes its nets, but moves no macro, pin or supply wire"

# Size of the change
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"

# The power given to integration for the 400G hand-off
[[goal]]
figure = "power_mw"
max = 292.2

# Margins kept from the earlier ECOs
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.008
