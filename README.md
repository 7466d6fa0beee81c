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

![Recovered 400G layout](runs/fxo_power.png)

**Status: release 1.2 (commit 2159f73) is the signed-off release.** It holds
the 400G frozen design (commit e934108), its kit-update ECO, the ECO's power
recovery, from which the 400G hand-off comes, and the 200G variant. From a
fresh clone of 2159f73, `make signoff SIGNOFF_FLAGS=--release` rebuilt the
four layouts byte for byte, passed `signoff run --release` on all four
configurations and every own check, and built both hand-offs: see
[Releases](runs/releases.rst), section "Release 1.2". The recovered layout
meets its power goal (291.96 mW against 292.2). Nothing is open in
`signoff/pending`. The weaknesses that stay listed are in [Design
review](doc/design_review.rst), section "Listed weaknesses".

## Targets and results

Each column is the whole sign-off of one layout,
with the own checks on it:

- 400G frozen: run full5 on the layout of e934108.
- 400G ECO: run eco-full2 of the ECO layout with the raised extraction rules.
- 400G recovered: run power-full1 of the power recovery on the ECO at commit
  b386d65 (run power8), own checks power-own8, and the release run
  release-power-1.2 of 2159f73 (SIGNOFF PASS, same figures).
- 200G variant: run 200g-full2 (commit 2543859), own checks 200g-own1.

| Target | Specification | 400G frozen (e934108) | 400G ECO | 400G recovered (b386d65) | 200G variant | Runs |
|---|---|---|---|---|---|---|
| Setup at SS, both modes | not negative at 690 ps | +25.32 ps | +23.31 ps | +25.48 ps (at least 20 kept from the ECO) | +41.99 ps | full5, eco-full2, power-full1, 200g-full2 |
| Hold at SS and FF, both modes | not negative | +8.86 ps | +9.64 ps | +14.13 ps (at least 8 kept) | +10.69 ps | full5, eco-full2, power-full1, 200g-full2 |
| Encoder loop slack | 60 ps at freeze (400G) | +101.4 ps at SS | +38.5 ps at SS | +20.1 ps at SS | +110.6 ps at SS | flow3, eco2, power8, 200g-final-3 (flow reports) |
| Core insertion delay | at most 380 ps | 321.9 SS, 248.6 TT, 208.1 FF ps | 324.2, 250.4, 209.5 ps | 323.4, 250.4, 210.5 ps | 286.8, 218.1, 185.9 ps | own clock-tree check |
| Core clock skew | at most 60 ps | 49.3 SS, 35.9 TT, 31.2 FF ps | 48.9, 35.4, 30.8 ps | 49.1, 39.6, 34.4 ps (at most 50 kept) | 31.8, 22.5, 23.5 ps | own clock-tree check |
| Transmit and receive throughput | at least 31.8 (400G), 15.9 (200G) symbols a cycle | 31.912 and 31.912 | same RTL | same RTL | 15.956 and 15.956 | full5, 200g-full2 (bench `workload`) |
| Receive latency | at most 16 cycles | 13 | same RTL | same RTL | 13 | full5, 200g-full2 (bench `workload`) |
| Static IR drop | at most 2% per rail | 1.64% VDD, 1.61% VSS | 1.65% VDD, 1.62% VSS | 1.61% VDD, 1.58% VSS | 1.57% VDD, 1.97% VSS | full5, eco-full2, power-full1, 200g-full2 |
| SLVT share | at most 32% of instances | 9.31% | 9.31% | 4.22% | 20.35% | own SLVT check |
| Banned instances | none after the kit update | 27,660 (before the ECO) | 0 | 0 (netlist and DEF) | 0 (netlist and DEF) | own count |
| Macros, pins, power grid | unchanged by the ECO | n/a | unchanged | unchanged against the ECO | n/a | eco-full2 and power-full1 frozen checks, own compare |
| Cells | about 80,000 (ceiling 160,000); 200G ceiling 80,000 | 81,608 synthesized, 95,989 routed | 95,989 | 97,547 routed | 43,421 synthesized, 50,849 routed | full5, 200g-full2 |
| Outline | 1.5:1 at 58% starting utilization | 205.4 x 136.9 um, 1.500:1, 58.41%, 28,112 um2 (at most 28,400) | same | same | 147.852 x 98.550 um, 1.5003:1, 58.02%, 14,571 um2 | floorplan check, sign-off |
| Encoder region density | at most 55% per bin at placement (400G, for the ECO) | mean 49.3%, densest bin 54.9% | not measured (the check reads placed layouts) | mean 56.1%, densest bin 64.8% after the ECO and recovery, not judged (the limit holds at placement) | mean 48.9%, densest bin 59.5% | floorplan check |
| Routing | signals on M1 to M7, no violation | 0 violations, DRC and LVS pass | 0 violations, DRC and LVS pass | 0 violations, DRC and LVS pass | 0 violations, DRC and LVS pass | full5, eco-full2, power-full1, 200g-full2 |
| Power at TT (workload) | none | 292.2 mW as sign-off counts it, 125.2 mW with the register files at the specification's values | 299.4 mW, 132.3 mW | 292.0 mW, 124.9 mW (goal at most 292.2 mW) | 155.3 mW as sign-off counts it, 67.8 mW with the register files at the specification's values | full5, eco-full2, power-full1, 200g-full2 |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines 98.2%, branches 97.9%; 29 of 30 and 17 of 20 | same | same (power-full1) | lines 98.2%, branches 97.9%; 28 of 30 and 16 of 20 | full5, power-full1, 200g-full2 |
| Scan | 16 balanced chains | 1 of 961 and 15 of 960 flip-flops, shift passes | shift passes | shift passes | 9 of 489 and 7 of 488, shift passes | own scan shift |

Sign-off's `rtl` check leaves 2,522 compare points of the 400G block to
random runs. [Integration notes](doc/integration.rst), section "Netlist
equivalence", lists them with what the project's own equivalence run proves.

## Building and testing

You need the machine's EDA tools, listed with their versions and steps in
[Tools](tools/README.rst), and the `signoff` command, which is the project's
sign-off. Only a run that ends in SIGNOFF PASS is signed off. Every result is
built under `build/`.

| Command | Result |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run`), in lanes for the 400G block, its ECO and recovery, and the 200G variant |
| `make -j 12 signoff` | the 400G frozen design, its ECO, the power recovery and the 200G variant rebuilt to GDS side by side, the whole sign-off of each as soon as its layout is done and one at a time (`signoff/fxo.toml`, `signoff/fxo_eco.toml`, `signoff/fxo_power.toml`, `signoff/fxo_200g.toml`), the own checks and both hand-offs |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars |
| `make recovery`, `make check-own-recovery` | the power recovery in `build/power`, and the project's own checks on it |
| `make power-eco`, `make power-recovery` | the power breakdown of a routed layout by group, kind and unit (also `power-frozen`, `power-200g`) |
| `make views`, `make views-200g` | hand-off views of the recovered 400G layout in `build/power/handoff` and of the variant in `build/fxo_200g/handoff` |
| `make fxo_200g-TARGET` | any flow target for the variant in `build/fxo_200g` |
| `make help` | the other targets |

From a fresh clone of commit 016526e with an empty HOME, on an otherwise idle
machine of 15 cores, `make ci` passed all 41 checks in 2,513 s (42 minutes,
over the 30 aimed at: the 400G flow, its ECO and the recovery run one after
the other). Its four routed DEFs were byte for byte those signed off in
release 1.2. CI runs no whole sign-off, so it does not check the
static IR drop. The [implementation plan](doc/plan.rst), section "Checks in
CI", lists its checks.

## Documents

- [Motherwort-FXO implementation plan](doc/plan.rst): sizes, margins, floorplan, the variant and the checks
- [Motherwort-FXO interface specification](doc/interface.rst): ports and registers at both sizes
- [Integration notes](doc/integration.rst): what the DSP top must provide, power by group and unit, hand-off views and netlist equivalence, with the pin orders [doc/fxo_pin_order.csv](doc/fxo_pin_order.csv) and [doc/fxo_200g_pin_order.csv](doc/fxo_200g_pin_order.csv)
- [Kit update](doc/kit_update.rst): ban list, raised capacitance, derived Liberty and the power recovery
- [Design review](doc/design_review.rst): findings, the tests that cover them and the listed weaknesses
- [Testbench](tb/README.rst): the bench runs at both sizes
- [Runs](runs/README.rst) and [Releases](runs/releases.rst): every deciding run, with the variant's layout in [runs/fxo_200g_routed.png](runs/fxo_200g_routed.png)
- [Tools](tools/README.rst): tool versions and the step that each runs
