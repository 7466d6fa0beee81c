Power recovery on the kit-update ECO
====================================

The kit-update ECO replaced 27,660 banned cells by the next stronger drive
and drew 299.36 mW at TT as sign-off counts it (eco-full2), against the
frozen design's 292.20 mW (full5). The power recovery is a second ECO stage
on the routed ECO database (``eco/power.tcl``, ``make recovery``) with
``signoff/fxo_power.toml`` as its sign-off and the goal of 292.2 mW.

Where the kit update's power went
---------------------------------

The power breakdown of the frozen and the ECO layouts (runs pb-frozen1 and
pb-eco1, see the power breakdown record) put the whole increase in the cells
that the swap made stronger and in the nets that drive them:

===================  ==========  =======  ======
Figure at TT (mW)    pb-frozen1  pb-eco1  Change
===================  ==========  =======  ======
Combinational cells  28.06       34.47    +6.42
Registers            42.16       42.82    +0.66
Clock network        19.57       19.75    +0.18
Internal             215.71      218.12   +2.42
Switching            38.03       42.86    +4.83
Encoders (unit)      30.31       36.46    +6.15
===================  ==========  =======  ======

The banned drives cannot come back, so the recovery looked for the power
elsewhere. The breakdown showed three places:

* The clock network draws 19.7 mW, 18.5 mW of it in the tree buffers. Most
  of them are BUFx12f in SLVT, chosen by the tree builder for speed, and the
  registers arrive up to 49 ps before the register files, whose buffers set
  the latest arrival. A smaller or slower buffer over a group of registers
  therefore costs no skew.
* The swapped XOR2 and XNOR2 cells sit in the encoders with slack to spare.
  Their next size up, x2, has a smaller area and about two thirds of the
  input capacitance of x1, so the resizer's power recovery, priced on the
  workload's activity, chooses it where slack allows.
* Leakage is 2.8 mW at TT, 2.7 mW of it in the register files, so threshold
  voltages matter through internal power and pin capacitance rather than
  leakage. RVT cells draw about a tenth less internal power than LVT ones
  and SLVT about a quarter more.

Trials
------

Each trial ran the stage's script, as it then was, in a folder of its own
on the ECO's routed database, with the workload activity of the ECO netlist.
Power and slack are the stage's own report on extracted wires at the raised
capacitance (TT power without sign-off's 36.8 mW of register-file power,
setup at SS, hold at FF). The ECO started at 264.17 mW, +17.5 ps and
+10.3 ps there.

====  =================================================================================  ======  =====  =====  ========================================================================
Run   Steps                                                                              Power   Setup  Hold   Outcome
====  =================================================================================  ======  =====  =====  ========================================================================
pr1   register clock buffers to LVT, data cells up by slack, repair                      262.02  +16.4  +13.3  2.15 mW recovered
pr3   plus register clock buffers sized down under a latest arrival, resizer's recovery  258.49  -0.3   +13.6  buffers that feed clock gates moved whole encoder subtrees, setup missed
pr5   buffers sized by the slack of their registers' paths                               257.35  +12.6  +14.2  the same buffers, repair stopped 2.4 ps short
pr6   buffers that feed clock gates left alone                                           257.37  +15.8  +14.1  sign-off's power 292.53 mW
pr8   every tree buffer over registers alone, RVT allowed                                257.65  +15.4  +9.7   resizer took its work back at 10 and 12 ps
pr9   resizer's margins 16 to 12 ps, arrival margin 5 ps, slew 65 ps                     256.45  +14.5  +14.2  sign-off 291.60 mW, setup +17.49 ps
pr11  constraints read again after the clock step, margin 17.5 ps                        257.31  +18.0  +12.3  resizer took its work back at every margin
pr12  constraints read again before routing, margin 17.5 ps                              256.81  +19.3  +11.9  kept
pr14  registers left out of the threshold passes                                         256.83  +18.3  +12.0  kept, the stage as committed
====  =================================================================================  ======  =====  =====  ========================================================================

The sign-off figures of pr6 and pr9 came from ``signoff run --only
power`` (and ``slack,power,clocks`` for pr9) on the finished trial layouts.
The stage's estimate of the change held within 0.05 mW of sign-off's in both,
so the stage's own power report chose between trials.

pr9 met the power goal but missed the setup goal: sign-off's worst path ran
from ``scan_in[6]`` into the fabric register ``rx_map[38]``, 17.49 ps. The
input budgets follow the registers' mean clock arrival, which the clock step
moved later by about 9 ps, and the stage had read the constraints before that
step. Read again on the finished layout, the stage's timing showed the same
path at 14.7 ps, 2.8 ps below sign-off where paths between registers read
5.8 ps below. The stage now reads the constraints again before routing and
repairs to 17.5 ps. Reading them again straight after the clock step (pr11)
made the resizer take back its work at every margin, so it comes later.

The threshold passes at 70, 50 and 35 ps ended with a path 0.4 ps under its
floor and no moved cell on it or on its nets, and each such pass was taken
back whole (pr12 to pr14). Registers were left out after pr12, since their
clock pins load the tree, but the passes still ended so, and the cause was
not found. They are left out of the stage, which changes nothing in its
result.

The resizer's recovery ends about 1 ps under the margin that it is given and
then takes its whole work back. In the committed order it kept its work at
16 ps in pr12 and pr14 and at 12 ps in pr9, so the stage tries 16, 14, 12 and
10 ps in turn.

The stage
---------

The stage as first committed (08c708d, run power1) gave the same layout as
pr14. Sign-off's electrical check then failed on it (run power-check1):

    FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 19 pins over; worst u_tx.g_encoder[2].u_encoder.feedback_in[134]$_DFF_P_/SE 0.5338 ns (at most 0.32)

Case analysis holds the scan enable tree constant in both modes, so no step
of the stage sees timing or slew on it. The resizer had sized the buffer
``rebuffer10634``, which drives ten SE pins, down from BUFx2 to HB1xp67. The
flow's repair of limits with scan_en free (4bcc4b9) resized two other
instances and left that one (power-check2). With the tree's cells kept
(b70c3ec), the final repair put an HB1xp67 on one of the tree's nets in front
of two SE pins, at 0.5128 ns (power-check3). The stage now keeps the tree's
nets, buffers and inverters (2,281 objects) as the ECO left them, through
every step (ce9ea31), and the ECO's tree passed the check.

``make recovery`` at commit ce9ea31 (run power3), step by step
(``build/power/route/summary.txt``), is the stage as it stands:

==============================  ================  ==============  =============  ============
Step                            Power at TT (mW)  Recovered (mW)  Setup SS (ps)  Hold FF (ps)
==============================  ================  ==============  =============  ============
Kit-update ECO                  264.17                            +17.5          +10.3
Clock tree buffers (877)        258.25            5.92            +17.0          +8.3
Resizer, kept at 12 ps          256.79            1.46            +12.5          +8.3
Threshold passes (1,086 cells)  256.75            0.04            +12.5          +8.3
Budgets read again              256.75                            +12.5          +8.8
Routing and repair              256.77            -0.02           +17.4          +12.0
==============================  ================  ==============  =============  ============

The change against the ECO: 1,558 cells added, none removed, 14,802 resized
or swapped, 87 moved, and no router or antenna violation.

Sign-off of power3
------------------

power-part4 ran size, placement, frozen, electrical, slack, bench, routing
and power of ``signoff/fxo_power.toml`` on power3's layout. All passed,
electrical with 13 of 13 items, but the slack fell short of the setup goal:

================  =========  ===========  ==============
Figure            eco-full2  power-part4  Goal
================  =========  ===========  ==============
``power_mw``      299.361    291.96       at most 292.2
Worst setup (SS)  +23.31 ps  +19.7 ps     at least 20 ps
Worst hold (FF)   +9.64 ps   +14.1 ps     at least 8 ps
================  =========  ===========  ==============

Sign-off's worst setup path runs from ``scan_in[6]`` into the fabric register
``rx_map[38]``, which the stage's repair had left at +17.4 ps. Its input
budget follows the registers' mean clock arrival, which the clock step moved
7.7 ps later at SS. A repair margin of 18.5 ps in place of 17.5 ps (trial
power4) did not help: the repair then ended at +16.8 ps with 28 cells added
rather than 1,558, since its rounds are kept or taken back whole, and
sign-off read +19.5 ps of setup and +7.8 ps of hold (power-part5). That
change was not kept.

Scan input buffers
------------------

The path is short. After the port's budget of 276 ps it passes one buffer
and reaches the scan input of a register in the fabric clock, whose
``set_max_delay 690 -ignore_clock_latency`` gains nothing from the later
clock (power-part5, on power4's layout, where power-part4 read +19.7 ps)::

    0.6023 ^ input external delay
    0.6068 ^ scan_in[6] (in)
    0.6385 ^ scan_in_buffer_6/Y (BUFx2_ASAP7_75t_L)
    0.6400 ^ u_control.u_register_bank.rx_map[38]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
    0.6596   data required time
    0.0195   slack (MET)

The flow sets ``dont_touch`` on the scan inputs' buffers at stitching, so
that repairs do not trade them for pairs of inverters. No repair margin could
therefore speed these paths up. In a scratch session on power4's layout,
the same buffer in SLVT gave the path 6.3 ps more, BUFx3 in LVT 6.4 ps and
BUFx3 in SLVT 11.7 ps. The stage now moves the scan inputs' buffers whose
paths keep less than a given slack to SLVT after the repair. A change of
threshold voltage keeps the footprint and the pins, so nothing is routed
again.

======  =======================================  ================  =======  =====  =====  ====================================
Run     Step                                     Buffers moved     Power    Setup  Hold   Sign-off
======  =======================================  ================  =======  =====  =====  ====================================
power5  before routing, at 17.5 ps               0                 256.77   +17.4  +12.0  not run, the stage's figures are power3's
power6  before routing, at 22.5 ps, 4 masters    0                 256.77   +17.4  +12.0  not run, the stage's figures are power3's
power7  after the repair, at 17.5 ps, SLVT only  1 (scan_in[6])    256.77   +18.4  +12.0  +20.07 ps, 291.96 mW (power-part6)
power8  after the repair, at 20 ps, SLVT only    3 (scan_in[5:7])  256.77   +18.8  +12.0  +25.48 ps, 291.96 mW (power-full1)
======  =======================================  ================  =======  =====  =====  ====================================

Before routing, no such path read under 22.5 ps in the stage (power6). On the routed database of power6 they read +15.7 to +17.0 ps, so
the routing and repair of the resized cells cost them the rest. power7 moved
only ``scan_in[6]``'s buffer and left ``scan_in[5]`` as sign-off's worst
path at +20.07 ps. power8, committed as b386d65, keeps 20 ps for these paths
in the stage and moved three buffers. Its worst setup path at SS is now a
snapshot crossing from ``clk_fabric`` into ``clk_core`` (``applied[94]``),
+25.5 ps.

The refactoring of 892b433 (shared procedures in ``eco/common.tcl``) came
with power8. The frozen layout's and the ECO's routed DEFs rebuilt in the
workspace byte for byte those of release 1.1.

Whole sign-off
--------------

power-full1 ran the whole of ``signoff/fxo_power.toml`` on power8's layout,
with ``--record``. Every check passed but goals, which failed only on the
pending row of the setup goal, since nothing failed under it any more::

    SIGNOFF FAIL fxo-power (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
        fail pending/setup_slack_ns: nothing fails under the pending row fxo-power:goals:setup_slack_ns: remove the row

The row was removed (f685ed4). The figures that the run wrote to
``runs/signoff.csv``:

======================  =========  ===========  ==============
Figure                  eco-full2  power-full1  Goal
======================  =========  ===========  ==============
``power_mw``            299.361    291.958      at most 292.2
Worst setup (SS)        +23.31 ps  +25.48 ps    at least 20 ps
Worst hold (FF)         +9.64 ps   +14.13 ps    at least 8 ps
Static drop VDD/VSS     1.65/1.62  1.61/1.58 %  at most 2%
``eco_cells_changed``   27,660     16,363
Cell area               13,269     13,145 um2
======================  =========  ===========  ==============

DRC (59 windows of 294, as sign-off draws them), LVS, equivalence, the rtl
check, gate-level simulation, clocks, crossings, exceptions and mutants
(29 of 30 and 17 of 20) passed as well. The release run of the same layout
from a fresh clone is in the releases record, section "Release 1.2".

Own checks (``make check-own-recovery`` on power8's layout, run power-own8)
all passed, with the same figures as power3's (power-own3) and power7's
(power-own7):

* four-state reset: no unknown in 7,281 clk_core and 2,522 clk_fabric samples
* SLVT 4.22% of 97,547 instances (limit 32%), LVT 11.12%, RVT 84.66%
* core clock at SS, TT and FF: insertion 323.4, 250.4 and 210.5 ps, skew
  49.1, 39.6 and 34.4 ps, against 380 ps and the 50 ps kept for the recovery
* floorplan and scan check on the routed layout: every item, with the
  encoder density measured at a mean of 56.1% (densest bin 64.8%) and left
  to the placement's check, which passed at 49.3% (54.9%); the kit-update
  ECO's routed layout measures 57.2% there
* scan shift through all 16 chains, banned count 0 in netlist and DEF, macros
  and supply wiring unchanged against the ECO, the pin order unchanged, and
  the netlist proved equal to the RTL

What went unchecked or stays weak
---------------------------------

* The power goal is met by 0.24 mW. The stage's estimate of the change held
  within 0.05 mW of sign-off's in the trials measured, but a later change to
  the flow could cross it.
* The scan inputs' paths into the fabric keep their margin only through
  three SLVT port buffers chosen after the repair. A later change to the
  stage that moves the clock again moves their budgets with it.
* The core clock skew at SS keeps 0.9 ps of the 50 ps kept for the recovery.
* The encoder loop's setup slack at SS in the flow's report fell to
  +20.1 ps, from +38.5 ps in the ECO, as the resizer spent slack there.
* The clock buffers over the ``clk_fabric`` registers were slowed too: their
  spread grew from 4.0 to 18.3 ps at SS in the flow's report. Sign-off's
  clocks check and the project's clock check (which reads ``clk_core``)
  passed, and the port budgets follow the mean.
* The cause of the threshold passes' unexplained 0.4 ps loss was not found.
* Which cells of the final repair the scan enable tree caused (1,504 added
  cells in power1, 29 in power2 and 1,558 in power3) was not traced.
* Why the paths from the scan inputs lose 5 to 7 ps in the routing and repair
  of the resized cells (power6) was not traced.
