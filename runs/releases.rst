Releases
========

Each release is a commit whose layouts passed ``signoff run --release``,
which holds every layout to the release bars.

Release 1.0
-----------

Release 1.0 is commit d16d577. It holds the 400G block of the frozen design
and its kit-update ECO. The frozen design is commit e934108, which takes the
RTL of commit eb07f91 and its own flow scripts. The ECO starts from the
frozen routed database, which ``make`` rebuilds from these scripts, and is a
script of its own in ``eco/``.

The RTL was frozen at 446497c. Commit eb07f91 changed it after freeze and
registered the framer inputs at the block boundary. Sign-off run full4 had
found its worst setup and hold on paths from the ``otu_`` ports straight into
the FIFO register files, and these are the wires that the kit update loads
next. The change went through the same review as the plan (Design review,
section "Framer input register").

The whole sign-off of the frozen layout (run full5, 28 checks) and of the
ECO layout at the raised capacitance (run eco-full2, 29 checks) ended in
SIGNOFF PASS. Their figures are given in the run records "Closure of the
thin margins" and "Kit-update ECO".

``signoff run --release`` was then run on both configurations, each into a
folder of its own. The frozen design's run (release-fxo at commit 4fcf24b,
layout of e934108) ended in SIGNOFF PASS with 29 checks, the record check
included, and its 19 figures matched ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fxo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's run (release-eco, commit d16d577) ended in SIGNOFF PASS with 30
checks, and its 20 recorded figures matched::

    PASS  frozen       7 of 7 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fxo-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

A fresh clone of d16d577 passed CI with an empty HOME (22 checks in about 24
minutes), the ECO through finishing included. Its routed DEFs of the frozen
and the ECO layout were byte for byte the signed-off ones.

Release 1.1
-----------

Release 1.1 is commit 34e8502. It adds the 200G variant, ``fxo_200g``, to the
two layouts of release 1.0, which it leaves unchanged.

The variant needed no change to the logic of the RTL. ``rtl/fxo.sv`` names
the top ``fxo_200g`` at ``CW_LANES = 2`` when the macro ``FXO_200G`` is
defined, and is otherwise the 400G block's top. The 400G top's synthesized
netlist is byte for byte release 1.0's, and the equivalence checker proves
the RTL at ``CW_LANES = 4`` equal to it. The shared flow scripts took
the variant's top, kit and settings without moving either routed layout of
release 1.0. Rebuilt from these scripts in a fresh clone of commit 2543859,
both routed DEFs were byte for byte the signed-off ones.

The variant's whole sign-off (run 200g-full2, layout of commit 2543859)
ended in SIGNOFF PASS with 28 checks. The run record "200G variant" gives its
figures, together with a CI run on a fresh clone of 2543859 in which one
check failed. With that fixed, a fresh clone of commit 07cc6d8 ran CI with
an empty HOME in 1,222 s (20 minutes). All 33 checks passed, and its three
routed DEFs were byte for byte the signed-off ones.

From a fresh clone of commit 34e8502 with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt the 400G frozen layout, its ECO and
the variant, ran ``signoff run --release`` on each in turn (runs
release-fxo-1.1, release-eco-1.1 and release-200g), ran the project's own
checks on every layout, built both hand-offs and exited with status 0 after
5,590 s (1 hour 33 minutes)::

    SIGNOFF PASS fxo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxo-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxo_200g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each run's recorded figures matched ``runs/signoff.csv`` (19, 20 and 19
items). The clone lay outside the project's workspace, so sign-off's lock
comparison had nothing to compare there and was not applicable. In the
workspace it passed (run 200g-full2). The three routed DEFs of the clone were
byte for byte the signed-off ones, and those of the 400G block were the ones
of release 1.0.

No item was open in ``signoff/pending`` at this release. The weaknesses that
stay listed are given in the design review (section "Listed weaknesses").

Release 1.2
-----------

Release 1.2 is commit 2159f73. It adds the power recovery on the kit-update
ECO (configuration ``fxo-power``), from which the 400G hand-off now comes, and
leaves the three layouts of release 1.1 unchanged. The RTL and the bench are
those of release 1.1.

From a fresh clone of commit 2159f73 with an empty build folder and an empty
HOME, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the 400G frozen
layout, its ECO, the ECO's power recovery and the 200G variant, ran
``signoff run --release`` on each in turn (runs release-fxo-1.2,
release-eco-1.2, release-power-1.2 and release-200g-1.2), ran the project's
own checks on every layout, built both hand-offs and exited with status 0
after 12,273 s (3 hours 25 minutes; the layouts took about 50 minutes of it,
the four sign-offs the rest)::

    SIGNOFF PASS fxo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxo-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxo-power: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxo_200g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each run's record check passed: its recorded figures matched
``runs/signoff.csv`` (19, 20, 20 and 19 items). The recovered layout's
figures were those of its workspace sign-off power-full1: setup +25.48 ps at
SS, hold +14.13 ps, 291.96 mW as sign-off counts it (goal at most 292.2),
16,363 cells added, removed or resized against the kit-update ECO's layout,
13,145 um2 of cells. Its
goals check passed all 7 items. The clone lay outside the project's
workspace, so sign-off's lock comparison had nothing to compare there and was
not applicable. In the workspace it passed (power-full1).

The own checks in the same run passed on every layout: on the recovered
layout the four-state reset simulation (0 unknown), the SLVT share (4.22%),
the clock tree at SS, TT and FF (insertion 323.4, 250.4 and 210.5 ps, skew
49.1, 39.6 and 34.4 ps against the 50 ps kept), the floorplan and scan check
(19 passed, the encoder density not judged after an ECO), the scan shift
through all 16 chains, the banned count in the netlist and the DEF (0), the
frozen macros and supply wiring, the pin order, and the equivalence of its
netlist with the RTL (proved).

The clone's routed DEFs were byte for byte those signed off: the frozen
layout, the kit-update ECO and the 200G variant those of release 1.1
(md5 485ad841..., 171f7f8e... and 015c16f4...), and the recovered layout the
one of power-full1 (72fae6fc...). The 400G hand-off in ``build/power/handoff``
came from the recovered layout. Its three Liberty views, each written in a
session of its own corner, differ: ``dec_valid[0]`` leaves the clock pin after
425.4, 309.2 and 245.3 ps at SS, TT and FF at the smallest load of the table.

The runs from fresh clones before it:

==========  ===================================================================
Commit      Outcome
==========  ===================================================================
b4d0033     Stopped after 617 s: make had no rule for the ECO's netlist, which
            the recovery's workload activity reads (fixed in 1df7a95).
4bcc4b9     Stopped after 80 s under ``make -j2``: both layouts' builds made
            the kit update at once, and one read a half-written Liberty file
            (e96d3c4 runs without -j).
e96d3c4     Stopped by hand during the builds: sign-off's electrical check
            had failed on the same recovery in the workspace (power-check2).
b70c3ec     Stopped by hand during the builds, for the same reason
            (power-check3).
ce9ea31     Stopped when that session's work landed, during the ECO's
            sign-off. Sign-off's slack on the same recovery in the workspace
            was +19.7 ps, under the goal of 20 ps (power-part4). The frozen
            layout passed its whole ``signoff run --release`` (run
            release-fxo-1.2a, 28 passed).
f685ed4     Stopped when the machine was restarted, during the ECO's
            sign-off, after the frozen layout had passed its whole
            ``signoff run --release`` (28 passed). Its log was lost with the
            machine.
==========  ===================================================================

Commit 2159f73 differs from f685ed4 in documents only.

A fresh clone of 2159f73 then passed CI with an empty HOME (41 passed, 0
failed) in 3,391 s on this machine. With the sources in a lane of their own
and the placed-layout checks after routing (016526e), a fresh clone passed
all 41 in 2,513 s. Both clones' four routed DEFs were the signed-off ones.

No item was open in ``signoff/pending`` at this release. The weaknesses that
stay listed are given in the design review (section "Listed weaknesses").

Release 1.3
-----------

Release 1.3 is commit 414a74f. It adds revision B (configuration
``fxo-revb``), from which the 400G hand-off now comes, and brings the
alignment mend to revision B and to the 200G variant, which was laid out
again from synthesis with its pins kept. The frozen layout, the kit-update
ECO and the power recovery are those of release 1.2, built from the release
RTL that ``eco/release/rtl.patch`` gives back from ``rtl/``.

From a fresh clone of commit 414a74f with an empty build folder and an empty
HOME, ``make -j 12 signoff SIGNOFF_FLAGS=--release`` built the kit update and
the five layouts side by side, ran ``signoff run --release`` on each as soon
as its layout was routed, one at a time (runs release-200g-1.3,
release-fxo-1.3, release-eco-1.3, release-power-1.3 and release-revb-1.3),
ran the project's own checks on every layout beside them, built both
hand-offs and exited with status 0 after 11,755 s (3 hours 16 minutes)::

    SIGNOFF PASS fxo_200g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxo-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxo-power: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxo-revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The run's own summary, in seconds from its start:

==========================  ======  =========  =====
Part                        Result  Took (s)   From
==========================  ======  =========  =====
sign-off of ``fxo_200g``    PASS    1,296      470
sign-off of ``fxo``         PASS    2,951      1,766
sign-off of ``fxo-eco``     PASS    2,327      4,717
sign-off of ``fxo-power``   PASS    2,486      7,044
sign-off of ``fxo-revb``    PASS    2,164      9,530
own checks, ``fxo_200g``    PASS    166        470
own checks, ``fxo``         PASS    282        660
own checks, ``fxo-eco``     PASS    304        943
own checks, ``fxo-power``   PASS    444        1,754
own checks, ``fxo-revb``    PASS    451        2,198
400G hand-off views         PASS    61         11,694
200G hand-off views         PASS    31         1,767
==========================  ======  =========  =====

Every layout was routed within 2,200 s, and the five sign-offs then ran back
to back for 11,224 s, which is most of the run.

Each run's record check passed: its recorded figures matched
``runs/signoff.csv`` (19, 19, 20, 20 and 20 items). Revision B's goals check
passed all 7 items, with the figures of its workspace sign-off revb-full3:
setup +24.08 ps at SS, hold +12.59 ps, 292.14 mW as sign-off counts it (goal
at most 292.2) and 2,435 cells changed against the recovered layout. The
clone lay outside the project's workspace, so sign-off's lock comparison had
nothing to compare there and was not applicable. In the workspace it passed
(revb-full3 and 200g-full4).

The own checks in the same run passed on every layout. On revision B these
were:

* the four-state reset simulation (0 unknown) and the SLVT share (4.57%);
* the clock tree at SS, TT and FF: insertion 324.3, 251.0 and 210.9 ps, and
  skew 49.4, 39.7 and 34.4 ps against the 50 ps kept;
* the floorplan and scan check, with chains of 963 and 962;
* the scan shift through all 16 chains, and the banned count in the netlist
  and the DEF (0);
* the frozen macros and supply wiring, the pin order, and the equivalence of
  its netlist with the patched RTL (proved).

The clone's routed DEFs were byte for byte those signed off:

* the frozen layout, the kit-update ECO and the power recovery those of
  release 1.2 (md5 485ad841..., 171f7f8e... and 72fae6fc...);
* the 200G variant that of 200g-full4 (c0ce5d39...);
* revision B that of revb-full3 (7de2e055...).

The 400G hand-off in ``build/revb/handoff`` came from revision B's layout.
Its three Liberty views, its netlist and its LEF were byte for byte those
built in the workspace, whose ``dec_valid[0]`` clock-to-output is 425.8,
309.5 and 245.6 ps at SS, TT and FF (revb-own3). Its GDS differed from the
workspace's only in the dates of the library and structure headers: with
those left out, all 16,023,331 records were equal.

The clone at 3b1a1e8 passed CI with an empty HOME but for one check, the
power breakdown of the ECO layout (3,269 s). Its fix is in 952fed4, and CI
of the landed 4c99733 then passed in 3,513 s. Commit 414a74f changes
documents only against 4c99733.

No item was open in ``signoff/pending`` at this release. The weaknesses that
stay listed are given in the design review (section "Listed weaknesses").

Figures of the kit-update ECO and the power recovery
----------------------------------------------------

These columns stood in the README until revision B took over the 400G
hand-off. Each is the whole sign-off of one layout with the own checks on
it: run eco-full2 of the ECO layout with the raised extraction rules, and
run power-full1 of the power recovery (commit b386d65, own checks
power-own8), which the release run release-power-1.2 matched.

===============================  ====================================================  =============================================  ===================================================================================================  ====================================================
Target                           Specification                                         400G ECO                                       400G recovered (b386d65)                                                                             Runs
===============================  ====================================================  =============================================  ===================================================================================================  ====================================================
Setup at SS, both modes          not negative at 690 ps                                +23.31 ps                                      +25.48 ps (at least 20 kept from the ECO)                                                            full5, eco-full2, power-full1, 200g-full2
Hold at SS and FF, both modes    not negative                                          +9.64 ps                                       +14.13 ps (at least 8 kept)                                                                          full5, eco-full2, power-full1, 200g-full2
Encoder loop slack               60 ps at freeze (400G)                                +38.5 ps at SS                                 +20.1 ps at SS                                                                                       flow3, eco2, power8, 200g-final-3 (flow reports)
Core insertion delay             at most 380 ps                                        324.2, 250.4, 209.5 ps                         323.4, 250.4, 210.5 ps                                                                               own clock-tree check
Core clock skew                  at most 60 ps                                         48.9, 35.4, 30.8 ps                            49.1, 39.6, 34.4 ps (at most 50 kept)                                                                own clock-tree check
Transmit and receive throughput  at least 31.8 (400G), 15.9 (200G) symbols a cycle     same RTL                                       same RTL                                                                                             full5, 200g-full2 (bench ``workload``)
Receive latency                  at most 16 cycles                                     same RTL                                       same RTL                                                                                             full5, 200g-full2 (bench ``workload``)
Static IR drop                   at most 2% per rail                                   1.65% VDD, 1.62% VSS                           1.61% VDD, 1.58% VSS                                                                                 full5, eco-full2, power-full1, 200g-full2
SLVT share                       at most 32% of instances                              9.31%                                          4.22%                                                                                                own SLVT check
Banned instances                 none after the kit update                             0                                              0 (netlist and DEF)                                                                                  own count
Macros, pins, power grid         unchanged by the ECO                                  unchanged                                      unchanged against the ECO                                                                            eco-full2 and power-full1 frozen checks, own compare
Cells                            about 80,000 (ceiling 160,000); 200G ceiling 80,000   95,989                                         97,547 routed                                                                                        full5, 200g-full2
Outline                          1.5:1 at 58% starting utilization                     same                                           same                                                                                                 floorplan check, sign-off
Encoder region density           at most 55% per bin at placement (400G, for the ECO)  not measured (the check reads placed layouts)  mean 56.1%, densest bin 64.8% after the ECO and recovery, not judged (the limit holds at placement)  floorplan check
Routing                          signals on M1 to M7, no violation                     0 violations, DRC and LVS pass                 0 violations, DRC and LVS pass                                                                       full5, eco-full2, power-full1, 200g-full2
Power at TT (workload)           none                                                  299.4 mW, 132.3 mW                             292.0 mW, 124.9 mW (goal at most 292.2 mW)                                                           full5, eco-full2, power-full1, 200g-full2
Coverage and mutants             90%; 26 of 30 and 14 of 20                            same                                           same (power-full1)                                                                                   full5, power-full1, 200g-full2
Scan                             16 balanced chains                                    shift passes                                   shift passes                                                                                         own scan shift
===============================  ====================================================  =============================================  ===================================================================================================  ====================================================
