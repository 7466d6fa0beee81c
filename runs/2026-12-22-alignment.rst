Alignment rounds and the specification's open figures
=====================================================

A marker that ended a stream's lock could complete an alignment round. The
alignment control counted a marker at its first word (``marker_start``), but
the lane-lock unit judges the marker four cycles later. When the marker was
the last one that a round waited for, the round completed, ``ALIGNED`` read 1
for four cycles, the ``SKEW`` registers were rewritten, and ``ALIGN_LOST`` was
set when the lock fell. A lock lost up to three cycles before the completing
marker did the same. The interface specification, section "Deskew and
alignment", says that such a round ends without alignment.

The mend (85e934f) counts a marker for a round in the cycle after its check
(``marker_counted``), and only while its stream is still locked. A round also
ends, without a skew error, in any cycle in which a lock is down. The start
wait falls from 7 to 3 cycles, so the read schedule, the receive latency (13
cycles), the 406-cycle window and the ``SKEW`` values are unchanged.

Bench
-----

The bench and model are locked, so the new check is a patch
(``tests/bench/alignment.patch``, 50f5fd7) that extends the ``skew`` run at
both sizes. It works the failing case with the lock-losing marker as the last
of a round, with another stream's lock lost 1, 2 and 3 cycles before that
marker, and a round completed by a bad marker of a stream that keeps its
lock. It was written from the specification, without reading the changed RTL
(run bench-alignment1, at 50f5fd7):

=========================================  ====================================
Sources                                    Result
=========================================  ====================================
Release RTL, 400G, locked bench + patch    ``skew`` fails (27 errors), 11 pass
Release RTL + revision B, its bench        ``skew`` fails (27 errors), 11 pass
Mended RTL, 400G                           12 of 12 pass
Mended RTL, 200G                           12 of 12 pass
Mended RTL + revision B                    12 of 12 pass
=========================================  ====================================

The first errors on the release RTL::

    the block is aligned, but a stream that loses lock during a window ends the round without alignment
    STICKY reads 0000001c, expected 0000000c
    SKEW[14] reads 300, taken from the marker that ended the stream's lock

The model needed no change. The locked bench on its own passed all 12 runs
on the mended RTL. ``SKEW`` is only checked for the stream whose marker ends
its lock, because the specification defines ``SKEW`` only while aligned.

Release layouts
---------------

The frozen layout, the kit-update ECO and the power recovery now synthesize
the release RTL, which ``eco/release/rtl.patch`` gives back from ``rtl/``. A
synthesis of the same RTL from another folder gave the same netlist (md5
ea64fc1a), and the three layouts rebuilt in an empty build folder with the
same DEFs as release 1.2 (485ad841, 171f7f8e, 72fae6fc).

Revision B
----------

Revision B's ECO on the recovered layout now brings the mend as well.

revb-eco5 (82b3073) derived 228 changed register inputs, the old 64 and the
alignment control's state, window, ``seen`` and ``SKEW`` registers, and
routed them. Before the routed repair the worst setup at SS was -1,558 ps,
and the router's repair on extracted wires made no setup round, because it
judged the worst miss out of reach::

    changed: func_SS setup WNS -1558.2 ps, TNS -249145.8 ps
    final: func_SS setup WNS -226.9 ps, TNS -17095.4 ps

The worst path ran from a lane-lock unit's ``state`` through 10 new cells,
of weak drives as synthesized, to the alignment control's ``state``.
revb-eco6 (aca6765) sizes and buffers the new logic on placement estimates,
with every old cell and net kept, before the changed nets are routed (146
cells added). The routed repair then started at -11.1 ps and ended at
+15.9 ps.

Its whole sign-off, revb-full2, failed two checks and passed the 27 others::

    FAIL  equiv        fail registers: 1 of 15428 registers' next states differ from the synthesised netlist: u_rx.u_align.skew_error_event
    FAIL  gatesim      fail final/test=skew: fails from seed1, seed2, seed3, ones: BENCH FAIL
    SIGNOFF FAIL fxo-revb (not signed off): 27 passed; failed: gatesim, equiv

The skew error now gives way to a falling lock, which changes
``skew_error_event`` only when all 16 streams are locked in the window's last
cycle, a state that the derivation's 4,096 random values never gave. The
project's proof of that layout's netlist ended without a verdict. The
derivation now adds the points listed in ``eco/revb/points.txt``
(d8f84ae). revb-eco7 derived 229 register inputs (1,884 logic cells added,
570 removed) and ended at +16.2 ps at SS, hold +13.2 ps at FF, 0 router
violations, 1,865 cells added, 570 removed, none resized, 10 moved.
revb-check1 (``--only equiv,gatesim``) passed both checks, and the project's
proof of its netlist against the patched RTL was EQUIVALENT.

The whole sign-off of that layout, revb-full3 with ``--record``, passed::

    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS fxo-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ==================  ==================
Figure                          revb-full1          revb-full3
==============================  ==================  ==================
Setup at SS                     +25.49 ps           +24.08 ps
Hold                            +12.91 ps           +12.59 ps
Power as sign-off counts it     292.10 mW           292.14 mW
Cells changed                   1,670               2,435
Synthesized cells               89,047              89,899
Static drop, VDD and VSS        1.607%, 1.578%      1.607%, 1.578%
Coverage, lines and branches    98.2%, 97.9%        98.2%, 97.9%
Mutants                         29/30, 17/20        29/30, 17/20
==============================  ==================  ==================

The own checks on it (revb-own3) all passed: no unknown after either reset,
SLVT 4.57%, core insertion 324.3, 251.0 and 210.9 ps and skew 49.4, 39.7
and 34.4 ps at SS, TT and FF (at most 50 kept), ``clk_fabric`` spread 35.2,
23.2 and 18.4 ps, the floorplan and scan check, scan shift through all 16
chains, no banned instance, macros and supply wiring equal to the recovered
layout's, the pin order, and the proof against the patched RTL (30 s). In
its views ``dec_valid[0]`` leaves the clock pin after 425.8, 309.5 and
245.6 ps at SS, TT and FF.

200G variant
------------

The variant is built from ``rtl/`` from synthesis on, so it was laid out
again. In 200g-mend1 (85e934f) the pin placer moved 485 of its 770 pins
within their edge ranges, and the pin order check failed. The floorplan now
keeps the pins of ``doc/fxo_200g_pin_order.csv`` (82b3073), and in 200g-mend2
the pin order check passed with the released file's digest. 200g-own2 passed
every own check, and the routed netlist was proved equal to the mended RTL.

Its whole sign-off, 200g-full3, failed the routing check on one wire end::

    FAIL  routing      fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt:
          inst:u_rx.g_stream[3].u_deskew.u_write.write_data[14]$_DFF_P_ and u_rx.g_stream[3].u_deskew.u_write._0098_ at 104.761 27.918 um

The router's own check counted no violation. The flop sits in a full row, so
it cannot move. In a copy, mirroring it in its row and routing its nets and
``_0098_`` again cleared the check (200g-fix1, ``--only routing``). The route
stage now does that for the cells and nets that a variant's settings name.
The frozen route stage, rerun with the new script, wrote the same database
and DEF byte for byte. In 200g-mend3 (5ad6d5e) the route stage mirrored the
flop and routed 6 nets again with no router violation, at +40.3 ps setup at
SS and +12.1 ps hold at FF.

200g-own3 passed every own check: no unknown after either reset, SLVT
12.58%, core insertion 291.6, 220.3 and 180.8 ps and skew 45.3, 31.6 and
25.5 ps at SS, TT and FF, the floorplan and scan check (58.03%, chains of 489
and 488), scan shift, no banned instance and the pin order. The routed
netlist was proved equal to the mended RTL.

Its whole sign-off, 200g-full4 with ``--record``, passed::

    PASS  routing      6 of 6 items passed
    SIGNOFF PASS fxo_200g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==================  ==================
Figure                          200g-full2          200g-full4
==============================  ==================  ==================
Setup at SS                     +41.99 ps           +45.96 ps
Hold                            +10.69 ps           +11.41 ps
Power as sign-off counts it     155.30 mW           153.57 mW
Synthesized cells               43,421              43,552
Cell area                       6,506 um2           6,441 um2
Static drop, VDD and VSS        1.57%, 1.97%        1.55%, 1.98%
Coverage, lines and branches    98.2%, 97.9%        98.2%, 97.9%
Mutants                         28/30, 16/20        28/30, 16/20
==============================  ==================  ==================

The VSS drop keeps 0.02% of its limit, at the same register-file clock
buffer as before.

Specification figures
---------------------

The figures that the interface specification left open were measured in the
simulator on the mended RTL at both sizes (spec-figures1, 85e934f), with
probes in a scratch copy of the bench and a directed receive bench, none
kept, and each was traced in the RTL:

========================================================  ========================
Figure                                                    Value
========================================================  ========================
Mapper read to the slot's first symbol on the line        7 cycles, 13 across a
                                                          marker
First transmit marker after the core logic leaves reset   6 cycles
Marker after the last lock that can open a window         3 cycles (7 before the
                                                          mend)
Lock-losing marker's arrival to ``dec_valid`` at 0        11 cycles
One handshake                                             at most 8 clk_fabric
                                                          plus 8 clk_core cycles
Configuration write to applied in the core                at most 27 ns
``CORE_RESET`` falls after the core leaves reset          within 17 clk_core and
                                                          3 clk_fabric cycles
========================================================  ========================

The first row is stated more closely in the record "Two interface sentences
against the design": 13 cycles for the slots whose first symbol is in the
first five codeword cycles after a marker, 7 for all others.

The simulator showed a handshake of at most 14.0 ns and a write applied
after at most 15.85 ns. The bounds in the specification allow one more
destination edge at each synchronizer, which no simulation shows. The
search after a core reset took every marker that arrived up to 5 cycles
before the core logic left reset.

Not checked
-----------

* ``CW_LANES = 3`` is neither simulated nor laid out. It is built from the
  same RTL as the two sizes above.
* The handshake bounds with an extra synchronizer edge are from a model of
  the edges, not from a run.
