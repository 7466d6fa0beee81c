200G variant
============

The 200G variant, ``fxo_200g``, is the RTL of the 400G block at
``CW_LANES = 2`` under its own top, hardened with the same flow scripts in
``build/fxo_200g`` (``make fxo_200g-TARGET``) on the updated kit: the derived
Liberty without the 42 banned cells, the ban list as ``dont_use`` and the
layer RC and extraction rules with the raised capacitance, from synthesis to
the final extraction. Slacks are at SS with the raised capacitance.

Synthesis and floorplan
-----------------------

The first synthesis (run 200g-synth) gave 43,432 cells with 7,823
flip-flops, 5,198.1 um2 of cells and 2,949.4 um2 of register files. The
floorplan sized the die to 147.852 x 98.550 um (1.5003:1) for a start of
58.02%. The scripts' queries placed eight deskew macros in two rows of four,
two mirrored pairs a row, from x = 87.4 um to the east edge, and the three
FIFO macros in one row at y = 7.6 um. The placement (run 200g-place-1)::

    placement: 47708 cells, 6071.3 um2 of cells, 2949.4 um2 of macros, 64.2% utilization
    placement: setup WNS 82.6 ps, TNS 0.0 ps, hold WNS 21.0 ps (ideal clocks, SS)
    placement: encoder loop slack 82.6 ps
    placement: global route overflow 0, usage 19.9%

The receive logic fills the band and the channels between the deskew rows
and spreads west of them, with no global-route overflow. The floorplan and
scan check passed every item (16 chains of 488 and 489 flip-flops, 10
lockup latches). Its encoder density item holds the mean, 48.9%, against
55%; the densest bin is 59.5% and the 90th percentile 55.7%. The 400G block
kept that bin under 55% to give the kit-update ECO room, which the variant,
built on the updated kit, does not need.

Routing
-------

The first routing (run 200g-final-1) ended with three router violations,
between supply straps on M5 and the obstructions that the route stage lays
along each register file's pin edge. Three M5 straps of the core grid ran
inside those strips beside the variant's macros, where the 400G block's
macro positions keep them clear. The strips now stop two M5 pitches short of
a strap beside them (commit 877de13), and the routing of run 200g-final-3
ended with none::

    route: 0 router violations, 0 antenna violations
    final: func_SS setup WNS 39.7 ps, TNS 0.0 ps, hold WNS 33.5 ps, TNS 0.0 ps
    final: func_FF setup WNS 190.0 ps, TNS 0.0 ps, hold WNS 10.8 ps, TNS 0.0 ps
    final: func_SS encoder loop setup slack 110.6 ps
    final: 50849 cells, 6505.7 um2 of cells, 67.3% utilization with macros, SLVT 20.3% of cells

The 400G block's routed layouts did not move: from the scripts of this
change, its frozen layout and its ECO layout were rebuilt in a copy with the
release's synthesized netlist and kit folder, and both routed DEFs were byte
for byte those of release 1.0.

Bump lattice
------------

The first sign-off with the variant's bench (run 200g-ir1, power and drop
only) failed the drop with the 400G block's bump rule::

    fail drop/VDD: 2.8804 % (at most 2), 20.2 mV at clk_regfile_buffer_5 (128.466, 95.31)
    fail drop/VSS: 2.0306 % (at most 2), 14.2 mV at clk_regfile_buffer_3 (105.84, 95.58)

The worst points are the large buffers that drive the register files' clock
pins, at the north ends of the deskew channels, and the whole east third of
the die was near 2% on VDD: the rule leaves the last VDD column 34 um from
the east edge and no VSS row within 18 um of the north edge. The lattice was
moved, each trial a sign-off of power and drop on the same layout:

==========================================  ==========  ==========  ==========================
Lattice (VDD from the centre, VSS offset)   VDD drop    VSS drop    Worst point
==========================================  ==========  ==========  ==========================
centred, VSS +20 x, +20 y (400G rule)       2.88%       2.03%       north channel ends
+6, 0, VSS +20, +20                         2.29%       under 2%    VDD, channel 2
+10, 0, VSS +20, +20                        2.13%       2.08%       both, channel 1
+10, +4, VSS +20, +20                       2.18%       under 2%    VDD, channel 1
+6, +4, VSS +20, +20                        2.33%       under 2%    VDD, channel 2
-13, 0, VSS +20, +20                        under 2%    2.41%       VSS, channel 1
-17, 0, VSS +20, +20                        under 2%    2.53%       VSS, channel 2
-17, +3, VSS +20, +20                       under 2%    2.44%       VSS, channel 2
-21, 0, VSS +20, +20                        under 2%    2.51%       VSS, channel 2
-13, 0, VSS +20, 0                          under 2%    2.20%       VSS, channel 1
-17, 0, VSS +20, 0                          under 2%    2.30%       VSS, channel 2
-19, +2, VSS +20, 0                         under 2%    2.31%       VSS, channel 2
-14, +2, VSS +20, 0                         1.58%       1.97%       VSS, channel 1
-15, +2, VSS +20, 0                         1.57%       1.97%       VSS, channel 1
-16, +2, VSS +20, 0                         1.57%       1.97%       VSS, channel 1
-15, +3, VSS +20, 0                         1.57%       1.96%       VSS, channel 1
==========================================  ==========  ==========  ==========================

Channel 1 is the channel of the west deskew pair (x = 96.9 to 107.7 um) and
channel 2 that of the east pair (x = 126.5 to 137.3 um). With pads 40 um
apart per rail and the channels 29.6 um apart, one rail can sit over both
channels only with VSS in the same rows as VDD. The lattice 15 um west and
2 um north of the centre, with VSS 20 um east of VDD in the same rows, was
taken: it is in the middle of the flat range, 1.57% and 1.97%.

A layout with the north deskew row upside down, which brings its clock pins
and their buffers to the band between the rows, was also tried (run
200g-flip): with the chosen lattice its drop was 1.27% on VDD and 1.48% on
VSS, but its routing ended with two violations (an end-of-line keep-out on
M2 at the foot of the east pair's channel) that a second detailed routing
did not clear. It was not taken, and the VSS margin of 0.03% stays listed.

Sign-off
--------

The first whole sign-off of the variant (run 200g-full1, layout of run
200g-final-3) ran before the variant's bench was in the project. Its layout
checks passed with the derived Liberty in every corner (design, size, rtl,
equiv, structure, crossings, placement, macros, grid, routing, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions), so sign-off takes the derived Liberty for this level, and every
check that runs the bench failed for want of it.

The whole sign-off on the same layout with the bench and the moved lattice
(run 200g-full2, ``--record``) ended in SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 774 s
    PASS  coverage     3 of 3 items passed, 1406 s
    PASS  ir           2 of 2 items passed, 1621 s
    PASS  gatesim      24 of 24 items passed, 1705 s
    SIGNOFF PASS fxo_200g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ====================================
Figure                             200g-full2
=================================  ====================================
Setup at SS                        +41.99 ps
Hold at FF                         +10.69 ps
Static drop VDD, VSS               1.57%, 1.97%
Power at TT (workload)             155.3 mW, of which 106.7 mW in the
                                   11 register files
Throughput, receive latency        15.956 and 15.956 symbols a cycle,
                                   13 cycles
Coverage                           lines 98.2%, branches 97.9%
Mutants                            28 of 30, 16 of 20
Cells                              43,421 synthesized, 50,849 placed
Die                                147.852 x 98.550 um, 14,571 um2
=================================  ====================================

The project's own checks on the same layout (run 200g-own1) all passed: no
unknown output after either reset, 20.35% SLVT, insertion delay 286.8, 218.1
and 185.9 ps with skew 31.8, 22.5 and 23.5 ps at SS, TT and FF, every
floorplan and scan item, the scan shift through all 16 chains, no banned
instance in the netlist or the DEF, and the pin order of
``doc/fxo_200g_pin_order.csv``.

A fresh clone of commit 2543859 ran CI with an empty HOME in 1,540 s, its two
lanes side by side: 31 checks passed and one failed, the variant's sign-off
of the sources and bench, which started before the lane had built the kit
update whose Liberty its corners read. The lane now builds the kit first,
and a fresh clone of commit 07cc6d8 passed all 33 checks in 1,222 s, with
the same three routed DEFs.
That clone's routed DEFs of the 400G frozen layout and its ECO were byte for
byte release 1.0's, and the variant's was the one signed off in 200g-full2.

Release 1.1
-----------

The release runs of commit 34e8502 (release-fxo-1.1, release-eco-1.1 and
release-200g) are recorded in the Releases record (section "Release 1.1").
