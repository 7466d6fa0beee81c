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

**Status: sign-off passes.** The whole sign-off of the routed layout (run
full4, layout of commit eb2bfc3) ends in SIGNOFF PASS, and the project's own
checks pass on the same layout. One target of the plan stays open in
`signoff/pending`: the densest bin of the encoder region is 55.1% against
55%, while its mean is 47.7%. RTL freeze is declared at commit 446497c: from
then on an RTL change needs a reason from a report, a review or a failing
test.

## Targets and results

Figures come from the whole sign-off run full4 on the layout of commit
eb2bfc3 (RTL of 446497c), unless the run column says otherwise. The own
checks ran on the same layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, both modes | not negative at 690 ps | +7.54 ps | full4 |
| Hold at SS and FF, both modes | not negative | +5.95 ps | full4 |
| Encoder loop slack at RTL freeze | at least 60 ps | +107.8 ps at SS, extracted | flow report of grid-m7 |
| Core insertion delay | at most 380 ps | 295.3 ps at SS, 231.7 at TT, 200.6 at FF | own clock-tree check |
| Core clock skew | at most 60 ps | 55.1 ps at SS, 45.9 at TT, 44.7 at FF | own clock-tree check |
| Transmit throughput | at least 31.8 symbols a cycle | 31.912 | full4 (bench `workload`) |
| Receive throughput | at least 31.8 symbols a cycle | 31.912 | full4 (bench `workload`) |
| Receive latency | at most 16 cycles | 13 | full4 (bench `workload`) |
| Static IR drop | at most 2% per rail | 1.72% VDD, 1.57% VSS, fed at the bumps | full4 |
| SLVT share | at most 32% of instances | 15.6% | own SLVT check |
| Cells | about 80,000 (ceiling 160,000) | 80,948 synthesized, 93,754 routed | full4 |
| Outline | 1.5:1 at 58% starting utilization | 205.4 x 136.9 um, 1.500:1, 58.01% | floorplan check |
| Encoder region density | at most 55% | mean 47.7%, densest bin **55.1% (open)** | floorplan check, eb2bfc3 |
| Routing | signals on M1 to M7, no violation | 0 router violations, DRC and LVS pass | full4 |
| Power | none | 293.2 mW at TT | full4 |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines 98.2%, branches 97.9%; 29 of 30 and 17 of 20 | full4 |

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
the bench in the four-state simulator, the flow from synthesis to detailed
routing, the floorplan and scan check and the flow gate (each also on
damaged layouts), the check that the committed bump feed points match the
power grid (and the feed-point script's own test cases), the early sign-off
of the placed design, the scan shift through every chain, and the
equivalence of the synthesized and the routed netlists with the RTL, and
ends with a count of passed and failed checks. CI does not run the static
IR drop, which only the whole sign-off measures. `make signoff` rebuilds to GDS and runs the whole
sign-off and the project's own checks, and `make views` builds the hand-off
views (GDS, LEF, Liberty, netlist, SPEF, SDC and the pin order). `make help`
lists the other targets. Every result is built under `build/`.
