# Motherwort-FXO

Motherwort-FXO is the FlexO-x-RS framer and lane interleaver of one 400G host
port of a coherent DSP. On transmit it maps OTUC4 into four lock-stepped
FlexO instances, scrambles and encodes each row as an RS(544,514) codeword,
and deals the symbols over 16 logical lanes on eight 40-bit SerDes lanes. On
receive it locks and deskews the 16 lanes and hands four codeword-aligned
streams to the RS decoder. A 32-bit AHB-Lite slave on the fabric clock holds
the lane maps, lock status and skew readback. It is one flat level, `fxo`, in
ASAP7 at 1.45 GHz with 21 register-file macros.

![Placed layout](runs/fxo_placed.png)

**Status: not signed off.** The design is placed with real timing. The clock
tree, routing and the whole sign-off run are the next work, and the RTL is not
frozen yet.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock | 690 ps (1.45 GHz) | setup WNS +73.1 ps at SS, ideal clocks, placed | place-port-reset (446497c) |
| Encoder loop slack at RTL freeze | at least 60 ps | +73.1 ps, placed | place-port-reset (446497c) |
| Hold at SS and FF | no violation | -9.0 ps at SS before hold repair | place-port-reset (446497c) |
| Transmit throughput | at least 31.8 symbols a cycle | 31.912 | bench `workload` (c45318d) |
| Receive throughput | at least 31.8 symbols a cycle | 31.912 | bench `workload` (c45318d) |
| Receive latency | at most 16 cycles | 13 | bench `workload` (c45318d) |
| Cells | about 80,000 (ceiling 160,000) | 80,969 synthesized | synthesis (446497c) |
| SLVT share | at most 32% of instances | 11.6% of placed cells | place-port-reset (446497c) |
| Outline | 1.5:1 at 58% starting utilization | 205.5 x 136.9 um, 1.501:1, 58.04% | floorplan (446497c) |
| Global-route overflow | none | 0 | place-port-reset (446497c) |
| Core insertion delay and skew | at most 380 ps and 60 ps | not built yet | |
| Static IR drop | at most 2% per rail | not measured yet | |
| Coverage | 90% of lines and branches | pass | sign-off coverage (c45318d) |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | sign-off mutants (446497c) |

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
the flow from synthesis to detailed placement, the floorplan and scan check
(also on damaged layouts), the early sign-off of the placed design and the
equivalence of the synthesized netlist with the RTL, and ends with a count of
passed and failed checks. `make help` lists the other targets. Every result
is built under `build/`.
