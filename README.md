# Motherwort-FXO

Motherwort-FXO is the FlexO-x-RS framer and lane interleaver of one 400G host
port of a coherent DSP. On transmit it maps OTUC4 into four lock-stepped
FlexO instances, scrambles and encodes each row as an RS(544,514) codeword,
and deals the symbols over 16 logical lanes on eight 40-bit SerDes lanes. On
receive it locks and deskews the 16 lanes and hands four codeword-aligned
streams to the RS decoder. A 32-bit AHB-Lite slave on the fabric clock holds
the lane maps, lock status and skew readback. It is one flat level, `fxo`, in
ASAP7 at 1.45 GHz with 21 register-file macros.

![Routed layout](runs/fxo_routed.png)

**Status: not signed off.** The whole sign-off of the routed layout passes
every check but the static IR drop, which is 9.4% and 10.2% against 2%. The
open items stand in `signoff/pending`. RTL freeze is declared at commit
446497c: from then on an RTL change needs a reason from a report, a review
or a failing test.

## Targets and results

Figures come from the whole sign-off run full2 on the layout of commit
81a1fa8 (RTL of 446497c), unless the run column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, both modes | not negative at 690 ps | +3.97 ps | full2 |
| Hold at SS and FF, both modes | not negative | +9.42 ps | full2 |
| Encoder loop slack at RTL freeze | at least 60 ps | +87.4 ps at SS, extracted | route-limits |
| Core insertion delay | at most 380 ps | 269.6 ps at SS, 212.2 at TT, 183.6 at FF | own clock-tree check on full2's layout |
| Core clock skew | at most 60 ps | 49.8 ps at SS, 40.8 at TT, 38.5 at FF | own clock-tree check on full2's layout |
| Transmit throughput | at least 31.8 symbols a cycle | 31.912 | full2 (bench `workload`) |
| Receive throughput | at least 31.8 symbols a cycle | 31.912 | full2 (bench `workload`) |
| Receive latency | at most 16 cycles | 13 | full2 (bench `workload`) |
| Static IR drop | at most 2% per rail | **9.39% VDD, 10.16% VSS (open)** | full2 |
| SLVT share | at most 32% of instances | 16.7% | own SLVT check on full2's layout |
| Cells | about 80,000 (ceiling 160,000) | 80,948 synthesized, 93,756 placed | full2 |
| Outline | 1.5:1 at 58% starting utilization | 205.5 x 136.9 um, 1.501:1, 58.04% | floorplan check |
| Encoder region density | at most 55% | mean 51.2%, densest bin **60.6% (open)** | floorplan check, 446497c |
| Routing | signals on M1 to M7, no violation | 0 router violations, DRC and LVS pass | full2 |
| Power | none | 292.3 mW at TT | full2 |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | pass; 27 of 30 and 16 of 20 | full2 |

The runs are described in [runs/](runs/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the implementation plan, with sizes, margins,
  floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): the ports and registers, fully
  enough to verify from.
- [doc/integration.rst](doc/integration.rst): what the DSP top must provide.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  tests that cover them.
- [tb/README.rst](tb/README.rst): the testbench runs.

## Building and testing

You need the machine's EDA tools, which [tools/README.rst](tools/README.rst)
lists with the step that each runs, and the `signoff` command, which is the
project's sign-off. The test command is

    make ci

It runs sign-off's checks of the sources, the bench, coverage and mutants,
the bench in the four-state simulator, the flow from synthesis to detailed routing, the floorplan and scan check and
the flow gate (each also on damaged layouts), the early sign-off of the
placed design, the scan shift through every chain, and the equivalence of the
synthesized and the routed netlists with the RTL, and ends with a count of
passed and failed checks. `make signoff` rebuilds to GDS and runs the whole
sign-off and the project's own checks, and `make views` builds the hand-off
views (GDS, LEF, Liberty, netlist, SPEF, SDC and the pin order). `make help`
lists the other targets. Every result is built under `build/`.
