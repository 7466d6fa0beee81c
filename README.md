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

![ECO layout](runs/fxo_eco.png)

**Status: signed off, release 1.0.** The frozen design (commit e934108)
passes its whole sign-off (run full5), and its kit-update ECO passes the
whole sign-off of `signoff/fxo_eco.toml` at the raised capacitance (run
eco-full2): SIGNOFF PASS for both, with the project's own checks passing on
both layouts. `signoff run --release` passes on both configurations (runs
release-fxo and release-eco). No item is open in `signoff/pending`. Release
1.0 is commit d16d577: the ECO layout that it builds, on the frozen design of
e934108, is the one whose figures are below. A fresh clone of d16d577 with an
empty HOME passed CI (22 checks in about 24 minutes), and its routed DEFs of
both layouts were byte for byte the signed-off ones.

The frozen design is commit e934108: the RTL of commit eb07f91 and the flow
scripts of e934108. The ECO starts from its routed database (`make` rebuilds
it from these scripts) and is a script of its own in `eco/`. The RTL was
frozen at 446497c; commit eb07f91 changed it after freeze, registering the
framer inputs at the block boundary, because sign-off run full4 found its
worst setup and hold on paths from the `otu_` ports straight into the FIFO
register files, the wires that the kit update loads next. That change went
through the same review as the plan (`doc/design_review.rst`, "Framer input
register").

## Targets and results

Frozen design: whole sign-off run full5 on the layout of e934108. ECO: whole
sign-off run eco-full2 of the ECO layout with the raised extraction rules. Own
checks ran on the same layouts.

| Target | Specification | Frozen (e934108) | ECO | Runs |
|---|---|---|---|---|
| Setup at SS, both modes | not negative at 690 ps | +25.32 ps | +23.31 ps | full5, eco-full2 |
| Hold at SS and FF, both modes | not negative | +8.86 ps | +9.64 ps | full5, eco-full2 |
| Encoder loop slack | 60 ps at freeze | +101.4 ps at SS | +38.5 ps at SS | flow3, eco2 (flow reports) |
| Core insertion delay | at most 380 ps | 321.9 SS, 248.6 TT, 208.1 FF ps | 324.2, 250.4, 209.5 ps | own clock-tree check |
| Core clock skew | at most 60 ps | 49.3 SS, 35.9 TT, 31.2 FF ps | 48.9, 35.4, 30.8 ps | own clock-tree check |
| Transmit and receive throughput | at least 31.8 symbols a cycle | 31.912 and 31.912 | same RTL | full5 (bench `workload`) |
| Receive latency | at most 16 cycles | 13 | same RTL | full5 (bench `workload`) |
| Static IR drop | at most 2% per rail | 1.64% VDD, 1.61% VSS | 1.65% VDD, 1.62% VSS | full5, eco-full2 |
| SLVT share | at most 32% of instances | 9.31% | 9.31% | own SLVT check |
| Banned instances | none after the ECO | 27,660 (before the ECO) | 0 | own count |
| Macros, pins, power grid | unchanged by the ECO | n/a | unchanged | eco-full2 frozen check, own compare |
| Cells | about 80,000 (ceiling 160,000) | 81,608 synthesized, 95,989 routed | 95,989 | full5 |
| Outline | 1.5:1 at 58% starting utilization, at most 28,400 um2 | 205.4 x 136.9 um, 1.500:1, 58.41%, 28,112 um2 | same | floorplan check, full5 goal |
| Encoder region density | at most 55% per bin at placement | mean 49.3%, densest bin 54.9% | not measured (the check reads placed layouts) | floorplan check, e934108 |
| Routing | signals on M1 to M7, no violation | 0 violations, DRC and LVS pass | 0 violations, DRC and LVS pass | full5, eco-full2 |
| Power at TT (workload) | none | 292.2 mW as sign-off counts it, 125.2 mW with the register files at the specification's values | 299.4 mW as sign-off counts it, 132.3 mW with the register files at the specification's values | full5, eco-full2 |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines 98.2%, branches 97.9%; 29 of 30 and 17 of 20 | same | full5 |
| Scan | 16 balanced chains | 1 of 961 and 15 of 960 flip-flops, shift passes | shift passes | own scan shift |

The change of the ECO: 27,660 banned instances swapped for the next drive of
their function, 48,283 nets routed again, 6,244 cells moved by legalization,
no cell added or removed (run eco2). The runs are described in
[runs/](runs/README.rst), the closure in
[runs/2026-12-20-closure-margins.rst](runs/2026-12-20-closure-margins.rst)
and the ECO in
[runs/2026-12-20-kit-update-eco.rst](runs/2026-12-20-kit-update-eco.rst).

Nothing is open in `signoff/pending`. Weaknesses that stay listed: the
core clock skew at SS keeps 10.7 ps (frozen) and 11.1 ps (ECO) under the
limit, with the two westmost FIFO register files as the latest sinks; the
exact check of the `otu_ready` threshold needs a white-box monitor that only
the RTL runs of `make sim` hold, since the specification does not say when
the mapper reads a word; the ECO's sign-off reads the kit's own Liberty, so
the project's count alone shows that no banned cell remains; and every power
and drop figure rests on the register files' stated power and is an
estimate.

## Documents

- [doc/plan.rst](doc/plan.rst): the implementation plan, with sizes, margins,
  floorplan, clocking and the kit update.
- [doc/interface.rst](doc/interface.rst): the ports and registers, fully
  enough to verify from.
- [doc/integration.rst](doc/integration.rst): what the DSP top must provide,
  from the ECO layout.
- [doc/fxo_pin_order.csv](doc/fxo_pin_order.csv): the pin order for the DSP
  top, written from the ECO layout by `scripts/pin_order.py`.
- [doc/kit_update.rst](doc/kit_update.rst): how the ban list, the raised
  capacitance and the derived Liberty are made from the installed kit.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  tests that cover them.
- [tb/README.rst](tb/README.rst): the testbench runs.

## Building and testing

You need the machine's EDA tools, which [tools/README.rst](tools/README.rst)
lists with the step that each runs, and the `signoff` command, which is the
project's sign-off. The test command is

    make ci

It runs sign-off's checks of the sources, the bench, coverage and mutants,
the bench in the four-state simulator, the flow from synthesis to detailed
routing, the floorplan and scan check and the flow gate (each also on
damaged layouts), the check that the committed bump feed points match the
power grid (and the feed-point script's own test cases), the early sign-off
of the placed design, the scan shift through every chain, the equivalence
of the synthesized and the routed netlists with the RTL, the kit-update
scripts and the frozen-layout comparison on their bad inputs, and the ECO
through routing and finishing with its banned-instance count, its frozen
macros and supply wiring, the pin order and the equivalence of its netlist.
It ends with a count of passed and failed checks. CI does not run the
whole sign-off of either layout, nor the static IR drop, which only the
whole sign-off measures.

`make signoff` rebuilds the frozen design and its ECO to GDS, runs the whole
sign-off of both (`signoff/fxo.toml` and `signoff/fxo_eco.toml`) and the
project's own checks on both layouts, and builds the hand-off views. `make
views` writes them from the ECO layout into `build/eco/handoff`: GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, the routed
database and DEF, the pin order, and sign-off's timing and drop reports.
`make help` lists the other targets. Every result is built under `build/`.
