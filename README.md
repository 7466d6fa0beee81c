# Motherwort-FXO

Motherwort-FXO is the FlexO-x-RS framer and lane interleaver of one 400G host
port of a coherent DSP. On transmit it maps OTUC4 into four lock-stepped
FlexO instances, scrambles and encodes each row as an RS(544,514) codeword,
and deals the symbols over 16 logical lanes on eight 40-bit SerDes lanes. On
receive it locks and deskews the 16 lanes and hands four codeword-aligned
streams to the RS decoder. A 32-bit AHB-Lite slave on the fabric clock holds
the lane maps, lock status and skew readback. It is one flat level, `fxo`, in
ASAP7 at 1.45 GHz with 21 register-file macros, closed first on the full
installed library and then, by ECO, against the late kit update.

The 200G variant, `fxo_200g`, is the same RTL at two codeword lanes (OTUC2,
eight logical lanes, four SerDes lanes each way, 11 register files), hardened
as a block of its own on the updated kit from synthesis on.

![ECO layout](runs/fxo_eco.png)

**Status: signed off, release 1.1.** The 400G frozen design (commit e934108)
passes its whole sign-off (run full5), its kit-update ECO passes the whole
sign-off of `signoff/fxo_eco.toml` at the raised capacitance (run eco-full2),
and the 200G variant passes the whole sign-off of `signoff/fxo_200g.toml`
(run 200g-full2). The project's own checks pass on all three layouts, and no
item is open in `signoff/pending`. Release 1.1 is commit 34e8502: from a
fresh clone of it, `make signoff SIGNOFF_FLAGS=--release` rebuilt all three
layouts, ended `signoff run --release` in SIGNOFF PASS for `fxo` (28
checks), `fxo-eco` (29) and `fxo_200g` (28), passed every own check, built
both hand-offs and exited with status 0 after 5,590 s (runs release-fxo-1.1,
release-eco-1.1 and release-200g). The clone lies outside the project's
workspace, so sign-off's lock comparison had nothing to compare there; it
passes in the workspace (run 200g-full2). Its three routed DEFs were byte for
byte the signed-off ones, the 400G block's those of release 1.0.

Release 1.0 is commit d16d577: the 400G block of the frozen design (commit
e934108) and its kit-update ECO. The frozen design is the RTL of commit
eb07f91 and the flow scripts of e934108. The ECO starts from its routed
database (`make` rebuilds it from these scripts) and is a script of its own
in `eco/`. The RTL was frozen at 446497c; commit eb07f91 changed it after
freeze, registering the framer inputs at the block boundary, because
sign-off run full4 found its worst setup and hold on paths from the `otu_`
ports straight into the FIFO register files, the wires that the kit update
loads next. That change went through the same review as the plan
(`doc/design_review.rst`, "Framer input register").

The variant needed no change to the logic of the RTL. `rtl/fxo.sv` names the
top `fxo_200g` at `CW_LANES = 2` when the macro `FXO_200G` is defined, and is
otherwise the 400G block's top: its synthesized netlist is byte for byte
release 1.0's, and the equivalence checker proves the RTL at `CW_LANES = 4`
equal to it. The shared flow scripts took the variant's top, kit and settings
without moving either routed layout of release 1.0: rebuilt from these scripts
in a fresh clone of commit 2543859, both routed DEFs are byte for byte the
signed-off ones.

## Targets and results

400G frozen design: whole sign-off run full5 on the layout of e934108. ECO:
whole sign-off run eco-full2 of the ECO layout with the raised extraction
rules. 200G variant: whole sign-off run 200g-full2 of its layout (commit
2543859). Own checks ran on the same layouts (200g-own1 for the variant).

| Target | Specification | 400G frozen (e934108) | 400G ECO | 200G variant | Runs |
|---|---|---|---|---|---|
| Setup at SS, both modes | not negative at 690 ps | +25.32 ps | +23.31 ps | +41.99 ps | full5, eco-full2, 200g-full2 |
| Hold at SS and FF, both modes | not negative | +8.86 ps | +9.64 ps | +10.69 ps | full5, eco-full2, 200g-full2 |
| Encoder loop slack | 60 ps at freeze (400G) | +101.4 ps at SS | +38.5 ps at SS | +110.6 ps at SS | flow3, eco2, 200g-final-3 (flow reports) |
| Core insertion delay | at most 380 ps | 321.9 SS, 248.6 TT, 208.1 FF ps | 324.2, 250.4, 209.5 ps | 286.8, 218.1, 185.9 ps | own clock-tree check |
| Core clock skew | at most 60 ps | 49.3 SS, 35.9 TT, 31.2 FF ps | 48.9, 35.4, 30.8 ps | 31.8, 22.5, 23.5 ps | own clock-tree check |
| Transmit and receive throughput | at least 31.8 (400G), 15.9 (200G) symbols a cycle | 31.912 and 31.912 | same RTL | 15.956 and 15.956 | full5, 200g-full2 (bench `workload`) |
| Receive latency | at most 16 cycles | 13 | same RTL | 13 | full5, 200g-full2 (bench `workload`) |
| Static IR drop | at most 2% per rail | 1.64% VDD, 1.61% VSS | 1.65% VDD, 1.62% VSS | 1.57% VDD, 1.97% VSS | full5, eco-full2, 200g-full2 |
| SLVT share | at most 32% of instances | 9.31% | 9.31% | 20.35% | own SLVT check |
| Banned instances | none after the kit update | 27,660 (before the ECO) | 0 | 0 (netlist and DEF) | own count |
| Macros, pins, power grid | unchanged by the ECO | n/a | unchanged | n/a | eco-full2 frozen check, own compare |
| Cells | about 80,000 (ceiling 160,000); 200G ceiling 80,000 | 81,608 synthesized, 95,989 routed | 95,989 | 43,421 synthesized, 50,849 routed | full5, 200g-full2 |
| Outline | 1.5:1 at 58% starting utilization | 205.4 x 136.9 um, 1.500:1, 58.41%, 28,112 um2 (at most 28,400) | same | 147.852 x 98.550 um, 1.5003:1, 58.02%, 14,571 um2 | floorplan check, sign-off |
| Encoder region density | at most 55% per bin at placement (400G, for the ECO) | mean 49.3%, densest bin 54.9% | not measured (the check reads placed layouts) | mean 48.9%, densest bin 59.5% | floorplan check |
| Routing | signals on M1 to M7, no violation | 0 violations, DRC and LVS pass | 0 violations, DRC and LVS pass | 0 violations, DRC and LVS pass | full5, eco-full2, 200g-full2 |
| Power at TT (workload) | none | 292.2 mW as sign-off counts it, 125.2 mW with the register files at the specification's values | 299.4 mW, 132.3 mW | 155.3 mW as sign-off counts it, 67.8 mW with the register files at the specification's values | full5, eco-full2, 200g-full2 |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines 98.2%, branches 97.9%; 29 of 30 and 17 of 20 | same | lines 98.2%, branches 97.9%; 28 of 30 and 16 of 20 | full5, 200g-full2 |
| Scan | 16 balanced chains | 1 of 961 and 15 of 960 flip-flops, shift passes | shift passes | 9 of 489 and 7 of 488, shift passes | own scan shift |

The change of the ECO: 27,660 banned instances swapped for the next drive of
their function, 48,283 nets routed again, 6,244 cells moved by legalization,
no cell added or removed (run eco2). The runs are described in
[runs/](runs/README.rst), the closure in
[runs/2026-12-20-closure-margins.rst](runs/2026-12-20-closure-margins.rst),
the ECO in
[runs/2026-12-20-kit-update-eco.rst](runs/2026-12-20-kit-update-eco.rst) and
the variant in
[runs/2026-12-20-200g-variant.rst](runs/2026-12-20-200g-variant.rst), whose
layout picture is [runs/fxo_200g_routed.png](runs/fxo_200g_routed.png).

Sign-off's `rtl` check proves 12,862 of the 400G block's 15,384 registers'
next states, its 683 outputs and its 3,056 register-file inputs equal to the
RTL, and notes that 2,522 of its 49,857 compare points rest on 64 random runs
of 20,000 cycles rather than a proof: 2,480 registers of the encoders, 22 of
the scrambler, 16 marker flags of the lane-lock units and four bits of the
status collector's marker counter (1,278 of 25,437 points in the variant).
The project's own equivalence run (in CI, on the routed netlist and
on the ECO netlist) proves every output and every register-file input pin of
the netlist equal to the RTL over all cycles, with `scan_en` at 0 and the
registers free rather than paired: a difference in those registers that
reaches a port or a register file would be found, but their next states are
not proved one by one.

Nothing is open in `signoff/pending`. Weaknesses that stay listed: the
variant's static drop keeps only 0.03% of the VSS limit, at a register-file
clock buffer at the north end of a deskew channel (a layout with the north
row upside down kept 0.5% but left two router violations); the 400G block's
core clock skew at SS keeps 10.7 ps (frozen) and 11.1 ps (ECO) under the
limit, with the two westmost FIFO register files as the latest sinks; the
variant's densest encoder bin is 59.5%, over the 55% that the 400G plan kept
for its ECO and that the variant, with no ECO to come, does not need; the
exact check of the `otu_ready` threshold needs a white-box monitor that only
the RTL runs of `make sim` hold, since the specification does not say when
the mapper reads a word; the ECO's sign-off reads the kit's own Liberty, so
the project's count alone shows that no banned cell remains there (the
variant's sign-off reads the derived Liberty); and every power and drop
figure rests on the register files' stated power and is an estimate.

## Documents

- [doc/plan.rst](doc/plan.rst): the implementation plan, with sizes, margins,
  floorplan, clocking, the kit update and the 200G variant.
- [doc/interface.rst](doc/interface.rst): the ports and registers, fully
  enough to verify from, at both sizes.
- [doc/integration.rst](doc/integration.rst): what the DSP top must provide,
  from the ECO layout and from the variant's layout.
- [doc/fxo_pin_order.csv](doc/fxo_pin_order.csv) and
  [doc/fxo_200g_pin_order.csv](doc/fxo_200g_pin_order.csv): the pin orders
  for the DSP top, written from the ECO layout and the variant's layout by
  `scripts/pin_order.py`.
- [doc/kit_update.rst](doc/kit_update.rst): how the ban list, the raised
  capacitance and the derived Liberty are made from the installed kit.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  tests that cover them.
- [tb/README.rst](tb/README.rst): the testbench runs at both sizes.

## Building and testing

You need the machine's EDA tools, which [tools/README.rst](tools/README.rst)
lists with the step that each runs, and the `signoff` command, which is the
project's sign-off. The test command is

    make ci

It runs two lanes side by side. The 400G lane runs sign-off's checks of the
sources, the bench, coverage and mutants, the bench in the four-state
simulator, the flow from synthesis to detailed routing, the floorplan and scan
check and the flow gate (each also on damaged layouts), the check that the
committed bump feed points match the power grid (and the feed-point script's
own test cases), the early sign-off of the placed design, the scan shift
through every chain, the equivalence of the synthesized and the routed
netlists with the RTL, the kit-update scripts and the frozen-layout comparison
on their bad inputs, and the ECO through routing and finishing with its
banned-instance count, its frozen macros and supply wiring, the pin order and
the equivalence of its netlist. The 200G lane builds the kit update, runs
sign-off's checks of the sources and the bench and the bench in the four-state
simulator at `CW_LANES = 2`, the variant's flow through detailed routing at
full size, its floorplan and scan check, its feed points, its early sign-off,
its banned count, its pin order and the equivalence of its routed netlist. CI
ends with a count of passed and failed checks. A fresh clone of commit 07cc6d8
ran it with an empty HOME in 1,222 s (20 minutes), 33 checks passed and none
failed, and its three routed DEFs were byte for byte the signed-off ones. CI
does not run the whole sign-off of any layout, nor the static IR drop, which
only the whole sign-off measures.

`make signoff` rebuilds the 400G frozen design, its ECO and the 200G variant
to GDS, runs the whole sign-off of each (`signoff/fxo.toml`,
`signoff/fxo_eco.toml` and `signoff/fxo_200g.toml`), one at a time, the
project's own checks on every layout, and builds the hand-off views of the
ECO and of the variant. `SIGNOFF_FLAGS=--release` gives every sign-off the
release bars. Run so as one command from a fresh clone of commit 34e8502, it
exited with status 0 after 5,590 s (1 hour 33 minutes).

`make views` writes the views of the ECO layout into `build/eco/handoff` and
`make views-200g` those of the variant into `build/fxo_200g/handoff`: GDS,
LEF, Liberty at SS, TT and FF, netlist, parasitics, the SDC of each mode, the
routed database and DEF, the pin order, and sign-off's timing and drop
reports. The three parasitic files of each are one extraction written under
each corner's name, because the kit has one set of extraction rules. `make
fxo_200g-TARGET` runs any flow target for the variant in `build/fxo_200g`,
and `make help` lists the other targets. Every result is built under
`build/`.
