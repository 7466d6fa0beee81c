# Motherwort-FXO

Motherwort-FXO is the FlexO-x-RS framer and lane interleaver of one 400G host
port of a coherent DSP. On transmit it maps OTUC4 into four lock-stepped
FlexO instances, scrambles and encodes each row as an RS(544,514) codeword,
and deals the symbols over 16 logical lanes on eight 40-bit SerDes lanes. On
receive it locks and deskews the 16 lanes and hands four codeword-aligned
streams to the RS decoder. A 32-bit AHB-Lite slave on the fabric clock holds
the lane maps, lock status and skew readback. It is one flat level, `fxo`, in
ASAP7 at 1.45 GHz with 21 register-file macros, closed first on the full
installed library and then, by ECO, against the late kit update. Revision B,
the 400G hand-off, adds the loss-of-lock count `MARKER_CFG.LOSS` by a
functional ECO on that layout, which also brings the RTL's mended alignment
rounds to it.

The 200G variant, `fxo_200g`, is the same RTL at two codeword lanes (OTUC2,
eight logical lanes, four SerDes lanes each way, 11 register files), hardened
as a block of its own on the updated kit from synthesis on.

![Revision B of the 400G layout](runs/fxo_revb.png)

**Status: release 1.3 (commit 414a74f) is the signed-off release.** Its
five configurations passed `signoff run --release` from a fresh clone with an
empty HOME in one `make -j 12 signoff SIGNOFF_FLAGS=--release` run of
11,755 s ([Releases](runs/releases.rst), section "Release 1.3"), and every
routed DEF was byte for byte the signed-off one. Revision B
(`signoff/fxo_revb.toml`, [its plan](doc/revision_b.rst)) is the 400G
hand-off: its layout, with the alignment mend, passed the whole sign-off (run
revb-full3 with `--record`, SIGNOFF PASS, 29 passed, and release-revb-1.3)
and every own check (revb-own3), and meets its goals: 292.14 mW against
292.2, +24.08 ps setup, +12.59 ps hold, 2,435 cells changed. The 200G
variant was laid out again with the mend, its pins kept, and passed the whole
sign-off (run 200g-full4 with `--record`, SIGNOFF PASS, 28 passed, and
release-200g-1.3) and every own check (200g-own3). The figures of the
kit-update ECO and the power recovery are in [Releases](runs/releases.rst),
section "Figures of the kit-update ECO and the power recovery". Nothing is
open in `signoff/pending`. The weaknesses that stay listed are in
[Design review](doc/design_review.rst), section "Listed weaknesses".

## Targets and results

Each column is the whole sign-off of one layout, with the own checks on it:
run full5 of the frozen layout (commit e934108), run revb-full3 of
revision B (commit d8f84ae, own checks revb-own3), and run
200g-full4 of the 200G variant (commit 5ad6d5e, own checks 200g-own3).

| Target | Specification | 400G frozen (e934108) | Revision B (d8f84ae) | 200G variant | Runs |
|---|---|---|---|---|---|
| Setup at SS, both modes | not negative at 690 ps | +25.32 ps | +24.08 ps (goal at least +20) | +45.96 ps | full5, revb-full3, 200g-full4 |
| Hold at SS and FF, both modes | not negative | +8.86 ps | +12.59 ps (goal at least +8) | +11.41 ps | full5, revb-full3, 200g-full4 |
| Encoder loop slack | 60 ps at freeze (400G) | +101.4 ps at SS | +18.2 ps at SS | +102.8 ps at SS | flow3, revb-eco7, 200g-mend3 (flow reports) |
| Core insertion delay | at most 380 ps | 321.9 SS, 248.6 TT, 208.1 FF ps | 324.3, 251.0, 210.9 ps | 291.6, 220.3, 180.8 ps | own clock-tree check |
| Core clock skew | at most 60 ps | 49.3 SS, 35.9 TT, 31.2 FF ps | 49.4, 39.7, 34.4 ps (at most 50 kept) | 45.3, 31.6, 25.5 ps | own clock-tree check |
| Transmit and receive throughput | at least 31.8 (400G), 15.9 (200G) symbols a cycle | 31.912 and 31.912 | 31.912 and 31.912 | 15.956 and 15.956 | full5, revb-full3, 200g-full4 (bench `workload`) |
| Receive latency | at most 16 cycles | 13 | 13 | 13 | full5, revb-full3, 200g-full4 (bench `workload`) |
| Static IR drop | at most 2% per rail | 1.64% VDD, 1.61% VSS | 1.61% VDD, 1.58% VSS | 1.55% VDD, 1.98% VSS | full5, revb-full3, 200g-full4 |
| SLVT share | at most 32% of instances | 9.31% | 4.57% | 12.58% | own SLVT check |
| Banned instances | none after the kit update | 27,660 (before the ECO) | 0 (netlist and DEF) | 0 (netlist and DEF) | own count |
| Macros, pins, power grid | unchanged by an ECO | n/a | unchanged against release 1.2's recovered layout | n/a | revb-full3 frozen check, own compare |
| Cells | about 80,000 (ceiling 160,000); 200G ceiling 80,000 | 81,608 synthesized, 95,989 routed | 89,899 synthesized (patched RTL, kit update), 98,842 routed | 43,552 synthesized, 51,039 routed | full5, revb-full3, 200g-full4 |
| Change size | recorded | n/a | 2,435 cells (1,865 added, 570 removed, none resized), 44 new flip-flops | n/a | revb-full3 |
| Outline | 1.5:1 at 58% starting utilization | 205.4 x 136.9 um, 1.500:1, 58.41%, 28,112 um2 (at most 28,400) | same | 147.852 x 98.550 um, 1.5003:1, 58.03%, 14,571 um2 | floorplan check, sign-off |
| Routing | signals on M1 to M7, no violation | 0 violations, DRC and LVS pass | 0 violations, DRC and LVS pass | 0 violations, DRC and LVS pass | full5, revb-full3, 200g-full4 |
| Power at TT (workload) | none | 292.2 mW as sign-off counts it | 292.14 mW as sign-off counts it (goal at most 292.2 mW) | 153.6 mW as sign-off counts it | full5, revb-full3, 200g-full4 |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines 98.2%, branches 97.9%; 29 of 30 and 17 of 20 | lines 98.2%, branches 97.9%; 29 of 30 and 17 of 20 (patched bench) | lines 98.2%, branches 97.9%; 28 of 30 and 16 of 20 (patched bench) | full5, revb-full3, 200g-full4 |
| Scan | 16 balanced chains | 1 of 961 and 15 of 960 flip-flops, shift passes | 13 of 963 and 3 of 962, shift passes | 9 of 489 and 7 of 488, shift passes | own scan shift |
| Equivalence | proved | proved | ECO netlist proved equal to the patched RTL | proved | own equivalence check |

Sign-off's `rtl` check leaves 2,522 compare points of the frozen 400G block
to random runs. [Integration notes](doc/integration.rst), section "Netlist
equivalence", lists them with what the project's own equivalence run proves.

## Building and testing

You need the machine's EDA tools, listed with their versions and steps in
[Tools](tools/README.rst), and the `signoff` command, which is the project's
sign-off. Only a run that ends in SIGNOFF PASS is signed off. Every result is
built under `build/`.

| Command | Result |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run`), in lanes for the 400G block, its ECO and recovery, and the 200G variant |
| `make -j 12 signoff` | the 400G frozen design, its ECO, the power recovery, revision B and the 200G variant rebuilt to GDS side by side, the whole sign-off of each as soon as its layout is done and one at a time (`signoff/fxo.toml`, `signoff/fxo_eco.toml`, `signoff/fxo_power.toml`, `signoff/fxo_revb.toml`, `signoff/fxo_200g.toml`), the own checks and both hand-offs |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars |
| `make sim`, `make sim-200g` | every bench run, with the project's own checks patched into the locked bench, on the design's RTL at both sizes |
| `make revb-sim`, `make revb`, `make check-own-revb` | revision B's patched bench, its ECO in `build/revb`, and the project's own checks on it |
| `make recovery`, `make check-own-recovery` | the power recovery in `build/power`, and the project's own checks on it |
| `make power-eco`, `make power-recovery` | the power breakdown of a routed layout by group, kind and unit (also `power-frozen`, `power-200g`) |
| `make views`, `make views-200g` | hand-off views of revision B in `build/revb/handoff` and of the variant in `build/fxo_200g/handoff` |
| `make fxo_200g-TARGET` | any flow target for the variant in `build/fxo_200g` |
| `make help` | the other targets |

A fresh clone of commit 3b1a1e8 with an empty HOME ran CI in 3,269 s (54
minutes): 49 checks passed and one failed. The ECO layout's power breakdown
found its activity file missing, because revision B's lane was writing the
same file again at that moment. The activity file is now replaced in one
step, and the breakdown runs before revision B's lane starts. CI of commit
4c99733, with that fix, passed in 3,513 s (59 minutes), and a fresh clone of
6d86160 passed all 50 checks in 3,684 s. The flow then stopped marking every
file secondary, which had made revision B's lane finish the ECO layout a
second time. CI of that commit (ced361b) passed 49 checks in 3,611 s and
failed revision B's sign-off of sources, which had found the kit's Liberty
links and raised rules made in time only by chance. CI's setup step now
makes them (2851070); CI as a whole has not run since. The [implementation plan](doc/plan.rst), section "Checks in CI",
lists what each lane runs. CI runs no whole sign-off, so it does not check
the static IR drop.

## Documents

- [Motherwort-FXO implementation plan](doc/plan.rst): sizes, margins, floorplan, the variant and the checks
- [Motherwort-FXO interface specification](doc/interface.rst): ports and registers at both sizes
- [Integration notes](doc/integration.rst): what the DSP top must provide, power by group and unit, hand-off views and netlist equivalence, with the pin orders [doc/fxo_pin_order.csv](doc/fxo_pin_order.csv) and [doc/fxo_200g_pin_order.csv](doc/fxo_200g_pin_order.csv)
- [Kit update](doc/kit_update.rst): ban list, raised capacitance, derived Liberty and the power recovery
- [Revision B of the 400G block](doc/revision_b.rst): the change and how it is made as an ECO
- [Design review](doc/design_review.rst): findings, the tests that cover them and the listed weaknesses
- [Testbench](tb/README.rst): the bench runs at both sizes
- [Runs](runs/README.rst) and [Releases](runs/releases.rst): every deciding run, with the variant's layout in [runs/fxo_200g_routed.png](runs/fxo_200g_routed.png)
- [Tools](tools/README.rst): tool versions and the step that each runs
