Integration notes
=================

Motherwort-FXO is hardened as one flat level, ``fxo``, and placed twice in the
DSP, once per host port. This guide gives what the DSP top must provide
around it. The ports and registers are specified in the Motherwort-FXO
interface specification, and the hand-off views are built by ``make views``.

Placement and pins
------------------

The SerDes lanes enter and leave at the north edge, the framer at the south
edge, the decoder streams at the east edge, and AHB-Lite, ``clk_fabric``, the
resets and the scan ports at the west edge. ``clk_core`` enters at the
south-west corner, where the DSP's clock spine ends beside its PLL. The pin
order for the DSP top is ``doc/fxo_pin_order.csv``: each port bit with its
edge, its order along the edge, its layer and its place, written by
``scripts/pin_order.py`` from the kit-update ECO's layout (``make pin-order``).
The power recovery and revision B keep every pin, and CI fails when the file
no longer matches the ECO layout, the recovered layout or revision B.
Signals use M1 to M7 only. M8 and M9 carry the block's power mesh, and the
DSP's own wires must not cross the block on them.

Clocks
------

``clk_core`` runs at 1.45 GHz and ``clk_fabric`` at 500 MHz. The two are
asynchronous to each other. The SerDes, framer and decoder ports are timed by
``clk_core``, and the ``ahb_`` ports by ``clk_fabric``.

Port budgets count from the block's mean clock arrival at its own registers,
not from the clock pin. The DSP must clock the registers that face the
block's ports at that arrival, at every corner, so the DSP's clock tree must
be balanced to the block's insertion delay. The Liberty views of ``make
views`` carry the arrival of each corner. In the recovered layout (the
power recovery on the kit-update ECO, at the raised capacitance), the
``clk_core`` arrivals from the corner pin are, with the ECO layout's for
comparison:

======  =====================  ===============  =====================  ==========
Corner  Earliest register or   Mean register    Latest register or     Mean in
        register file (ps)     (ps)             register file (ps)     the ECO
======  =====================  ===============  =====================  ==========
SS      274.3                  302.0            323.4                  294.3
TT      210.8                  233.9            250.4                  229.3
FF      176.1                  196.8            210.5                  194.1
======  =====================  ===============  =====================  ==========

The earliest and latest figures come from the project's clock-tree check, the
means from the flow's clock report, which averages the early and late arrival
at each register. The recovery slowed the clock buffers over the registers,
so their mean arrival is 7.7 ps later at SS than in the ECO layout, and a DSP
top balanced to the ECO's views must be balanced again to the recovered
layout's. The ``clk_fabric`` registers' mean arrival is 120.4 ps at SS, with
18.3 ps between the earliest and the latest (119.1 and 4.0 ps in the ECO).

The clock-tree check reports ``clk_fabric`` beside ``clk_core`` at every
corner. The specification sets no limit on ``clk_fabric``, so these figures
are reported only and never fail the check. Run clock-fabric1 read the
recovered layout with the kit update's Liberty (``make check-clock-tree``
with ``CLOCK_TREE_LIB_DIR=build/kit/lib``), and run 200g-own3 the variant's
present layout with the installed Liberty, which gave the same figures as
the kit's in clock-fabric1:

======  =================  ==============  ============  =============
Corner  Layout             Earliest (ps)   Latest (ps)   Spread (ps)
======  =================  ==============  ============  =============
SS      400G recovered     103.3           138.0         34.7
TT      400G recovered     74.4            97.3          22.9
FF      400G recovered     58.3            76.4          18.1
SS      200G variant       96.4            116.9         20.5
TT      200G variant       72.1            84.9          12.9
FF      200G variant       56.2            69.8          13.6
======  =================  ==============  ============  =============

The installed Liberty gave the same figures (run clock-fabric2). As for
``clk_core``'s skew, the spread runs from the earliest early arrival to the
latest late arrival over every register clock pin of the clock, the scan
lockup latches included, with no derates. Even without derates the timer's
early and late arrivals at one register differ (by 14.1 ps at the latest
``clk_fabric`` register of the recovered layout at SS), so this spread is
wider than the flow's 18.3 ps, which is taken between the mean arrivals of
the rising-edge flip-flops.

A single latency used at every corner would hide hold failures at FF, so the
DSP must time its side with the arrival of each corner.

====================  ===========  ======================================
Interface             Budget       Meaning
====================  ===========  ======================================
SerDes lanes          250 ps       Outside delay, each way
OTUC4 framer          310 ps       Outside delay, each way
RS decoder            275 ps       Outside delay of the decoder's input
AHB-Lite              1.0 ns       Outside delay, each way
====================  ===========  ======================================

Resets
------

``rst_core_n`` and ``rst_fabric_n`` may be asserted and released at any time,
independently. Each passes a two-stage synchronizer for both edges, so the
clock of the domain must run while its reset is asserted, for at least four
cycles.

While ``rst_fabric_n`` holds the fabric logic in reset, ``ahb_hreadyout`` is
low. This departs from the usual AHB-Lite convention of HREADYOUT high during
reset. An address phase that the bus accepts during that time, with
``ahb_hready`` high from another slave, is held and completed after the
release. The interconnect must present at least one cycle with ``ahb_hready``
high during the reset, as it does during its own reset.

Framer
------

The framer must be rate-locked to the block and keep ``otu_valid`` high
while ``otu_ready`` is high, except in a stall. The block, not the framer,
sets the average input rate (93.9% of cycles). The block registers the
framer word, valid and frame start at its boundary, so the framer's 310 ps
budget ends at flip-flops beside the south pins. If the FIFO is empty at a
payload slot after a stall, an all-ones fill word is sent there and counted.

Decoder
-------

The decoder streams carry scrambled codewords. The RS decoder, or the logic
after it, must descramble the message with the frame-synchronous sequence of
the interface specification, aligned on the FAM.

Power
-----

Sign-off measures the block's power on the testbench's ``workload`` run
(full-rate traffic both ways, 11.2 us) in the functional mode at TT, at the
signed-off period. The register files have no power model of their own.
Sign-off therefore counts each at the internal power that its Liberty view
states (about 7.95 mW) and adds the specification's 1.6 mW (64 x 64) or
1.8 mW (128 x 64) on top. For the DSP's budget, the figure with the register
files at the specification's values alone is the better estimate:

=================================================  ==========  ======
Figure                                             Power (mW)  Run
=================================================  ==========  ======
Block as sign-off counts it                        292.2       full5
Register files in that figure (21)                 203.8       full5
Block with the register files at 1.6 and 1.8 mW    125.2       full5
ECO layout as sign-off counts it                   299.4       eco-full2
ECO layout with the register files at 1.6, 1.8 mW  132.3       eco-full2
Recovered layout as sign-off counts it             292.0       power-full1
Recovered layout with the register files at 1.6,   124.9       power-full1
1.8 mW
=================================================  ==========  ======

The ECO's stronger cells add 7.2 mW, and the power recovery, from which the
hand-off views come, takes 7.4 mW back (see the kit-update guide, section
"Power recovery"). The figures with the register files at
the specification's values are the totals less the register files' 203.8 mW
(203.9 mW in eco-full2) plus 36.8 mW, for example 292.2 - 203.8 + 36.8 mW (five 64 x 64 at 1.6 mW and
sixteen 128 x 64 at 1.8 mW). Every figure rests on the register files'
stated power and is an estimate. The power grid is sized for sign-off's
292.2 mW, so the drop below is pessimistic for the smaller figure.

The static IR drop limit of 2% per rail is the block's share. The drop in the
DSP's own grid adds to it. The block's analysis feeds each rail through a
bump every 40 um, each a pad of 15 um over the M9 straps:

* VDD's pads sit on a 40 um lattice centred on the block, at x = 22.7, 62.7,
  102.7, 142.7 and 182.7 um and y = 28.4, 68.4 and 108.4 um from the block's
  lower left corner.
* VSS's pads sit on the same lattice moved by 20 um in x and in y, at x = 2.7
  to 202.7 um and y = 8.4, 48.4, 88.4 and 128.4 um.
* Sign-off feeds a point every 1 um along the centre line of each M9 strap of
  the rail under a pad (``signoff/fxo.sources.toml``, which
  ``scripts/feed_points.py`` writes from the power grid).

The register files draw about 70% of the block's power, in a row along the
south edge (the FIFO and half the deskew buffers) and a row along the north
edge. The DSP must provide bumps at least this dense over the block, and
each rail must have a row of bumps over each of the two register-file rows,
as the lattices above have. In a study of this grid on an earlier
layout, with OpenROAD's own drop analysis rather than sign-off's, lattices
moved by 10 um, which leave each rail without a bump row over one
register-file row, gave 19.2 mV on VDD and 18.2 mV on VSS against the 14 mV
limit. Other feed points need the block's drop analysed again.

Power by group and unit
~~~~~~~~~~~~~~~~~~~~~~~

``make power-frozen``, ``make power-eco``, ``make power-recovery`` and ``make
power-200g`` (``make power-all`` makes all but the recovered layout's) break a
routed layout's power down by group, kind and unit. Each
runs the ``workload`` test on the routed netlist, takes the toggle counts of
every net over the whole run (11,174 ns, or 11,146 ns for the 200G variant)
and moves them onto the cell pins. OpenROAD then reads the layout and the
Liberty of the layout's kit (the installed kit for the frozen layout, the
kit update for the ECO, the recovered layout and the variant). At TT it
extracts the wires itself with that kit's extraction rules, as sign-off
does, because the router's SPEF of the same layout holds about 10% more wire
capacitance. The register files are read from a copy of their Liberty in
which the read arc is combinational, since the timer otherwise gives their
read data and the cells behind it no activity. The functional constraints
give the drivers, loads and constants, and their clocks are removed, so
every pin, clock pins included, keeps its simulated activity. The run fails
unless the activity that the timer uses comes from the workload for at
least 95% of the pins. You find the report and a CSV of every row in
``build/power_breakdown/NAME/power.rpt`` and ``power.csv``.

The figures are for the workload at the signed-off period, in mW, from runs
pb-frozen2, pb-eco2 and pb-recovery9, which read the layouts that sign-off
judged (their extracted wire capacitance equals sign-off's to the last
digit). The 200G column is from run pb-200g1, made with the earlier method,
which read the router's SPEF and left the register files' read data at zero
activity. Every figure rests on the register files' stated power in their
Liberty views, which are typical only, and is an estimate. pb-recovery9
read the recovered layout that gave sign-off's 291.958 mW.

=============================  ===========  ===========  ============  ============
Group                          Frozen       ECO          Recovered     200G
                               pb-frozen2   pb-eco2      pb-recovery9  pb-200g1
=============================  ===========  ===========  ============  ============
Clock trunk buffers            0.116        0.117        0.118         0.101
Clock tree buffers             17.892       18.048       12.450        9.324
Register-file clock buffers    0.947        0.947        0.947         0.497
Clock gates                    0.194        0.195        0.190         0.110
Clock network                  19.149       19.307       13.706        10.033
Flip-flops and latches         41.784       42.419       41.845        22.186
Combinational cells            27.345       33.677       32.557        17.147
Register files                 167.021      167.047      167.045       87.338
Total                          255.298      262.450      255.153       136.703
=============================  ===========  ===========  ============  ============

=============================  ===========  ===========  ============  ============
Kind                           Frozen       ECO          Recovered     200G
                               pb-frozen2   pb-eco2      pb-recovery9  pb-200g1
=============================  ===========  ===========  ============  ============
Internal                       215.622      218.033      213.160       114.404
Switching                      36.880       41.610       39.243        20.802
Leakage                        2.797        2.807        2.751         1.498
=============================  ===========  ===========  ============  ============

A cell belongs to the unit that its instance name holds. The cells that the
flow added, and those that synthesis placed at the top of ``u_tx``, ``u_rx``
or the block, carry no unit in their names. Each of them takes the unit of
the cells that it drives, by a majority of the driven pins, and a chain of
such cells is followed to its end. A cell whose outputs reach no unit takes
the unit of the cell that drives it. The clock buffers make a row of their own,
while each clock gate stays in the unit that its name gives.

=============================  ===========  ===========  ============  ============
Unit                           Frozen       ECO          Recovered     200G
                               pb-frozen2   pb-eco2      pb-recovery9  pb-200g1
=============================  ===========  ===========  ============  ============
Encoders                       29.628       35.701       34.255        19.401
Scrambler and mapper           4.349        4.574        4.545         2.480
Distributor                    0.041        0.042        0.041         0.043
Lane lock                      13.425       13.715       13.669        6.850
Deskew                         139.201      139.415      139.286       69.638
Crossbar                       3.322        3.415        3.392         1.251
Control                        1.273        1.281        1.283         0.795
Ingress FIFO                   41.884       41.908       41.903        24.895
Transmit lane map              2.276        2.344        2.322         1.011
Alignment control              0.823        0.824        0.822         0.352
Receive lane clock gates       0.120        0.121        0.121         0.064
Clock buffers                  18.955       19.112       13.515        9.922
=============================  ===========  ===========  ============  ============

The deskew and FIFO rows hold the register files, 127.3 mW and 39.8 mW of
the 400G block (63.6 mW and 23.8 mW in the variant). A tie cell and the
buffer that it drives onto ``ahb_hresp`` belong to no unit and draw no power.

Leakage alone follows at each corner. The register files keep their typical
view at every corner, so their 2.707 mW (1.418 mW in the variant) is the
same in each row.

======  ===========  ===========  ============  ============
Corner  Frozen       ECO          Recovered     200G
        pb-frozen2   pb-eco2      pb-recovery9  pb-200g1
======  ===========  ===========  ============  ============
SS      3.344        3.425        3.069         1.952
TT      2.797        2.807        2.751         1.498
FF      2.764        2.770        2.735         1.469
======  ===========  ===========  ============  ============

Sign-off's ``power_mw`` stays the figure of record. It is the sum of its
internal, switching and leakage figures plus the specification's register
file power (36.8 mW, or 19.2 mW in the variant), as described above. The
breakdown's total carries only the register files' Liberty power, so you
compare it with that sum:

=======================================  ===========  ===========  ============  ============
Figure (mW)                              Frozen       ECO          Recovered     200G
=======================================  ===========  ===========  ============  ============
Sign-off's ``power_mw``                  292.202      299.361      291.958       155.304
Sign-off's internal, switching, leakage  255.402      262.561      255.158       136.104
Breakdown total                          255.298      262.450      255.153       136.703
Breakdown less sign-off's sum            -0.104       -0.111       -0.005        +0.599
=======================================  ===========  ===========  ============  ============

Each figure of the 400G layouts now agrees with sign-off's within 0.2 mW.
The breakdown's internal power is 0.07 to 0.18 mW lower and its switching
power 0.06 to 0.07 mW higher, because its activity comes from its own run of
the workload rather than sign-off's simulation. The earlier method stood
1.1 to 1.2 mW above sign-off (256.406 against 255.158 mW on the recovered
layout) for two reasons. The router's SPEF holds about 10% more wire
capacitance than the extraction that sign-off makes with the same rules,
which added 1.6 mW of switching power. The register files' read data and
the cells behind it had no activity, which took 0.35 mW away. The 200G
figure still carries both. The breakdown's run has no cell delays, so it
counts no glitches, and neither does sign-off's.

Revision B
----------

The 400G hand-off is revision B. It adds ``MARKER_CFG.LOSS`` (bits 7:4), the
number of bad markers in a row that loses marker lock, reset 3, so
``MARKER_CFG`` resets to 0x00000033 (interface specification, sections
"Marker lock" and "Registers"). No port, clock, memory, reset or other
register changes. Firmware written for revision A must write ``MARKER_CFG``
by read, modify and write, because a write of 0x00000003 sets ``LOSS`` to 0,
which acts as 1. The 200G variant stays at revision A.

Revision B also brings the mended alignment rounds of the RTL to the layout:
a marker that ends a stream's lock never completes a round, so ``ALIGNED``
no longer shows for four cycles and ``ALIGN_LOST`` is not set for a round
that should have ended (interface specification, section "Deskew and
alignment"). The 200G variant has the same mend. Firmware needs no change.

Revision B is an all-layer ECO of release 1.2's layout, the power recovery
of the kit-update ECO. It adds 44 scan flip-flops and the logic that they
need, removes the logic that they replace, and routes only the changed nets
again (run records "Revision B by functional ECO" and "Alignment rounds and
the specification's open figures"). Every macro, port, pin,
power-grid wire and every other cell keeps its place, so the pin order and
the block's outline do not change. The views of revision B replace those of
release 1.2 at the DSP top.

Kit update
----------

The hand-off views come from revision B, a functional ECO on the recovered
layout, the power recovery on the ECO layout, which was closed against the
late kit update. It holds none of
these cells, and its timing views and parasitics are at the raised
capacitance:

* XOR2xp5, XNOR2xp5, AOI22xp33 and OAI22xp33 in each of the LVT, RVT, SLVT
  and SRAM flavours (``_ASAP7_75t_L``, ``_R``, ``_SL`` and ``_SRAM``), the
  weakest drive of each family.
* Every SLVT flip-flop: DFFHQNx1 to x3, DFFHQx4, DFFLQNx1 to x3, DFFLQx4,
  SDFHx1 to x4, SDFLx1 to x4, DFFASRHQNx1 and the multi-bit DFFHQNV2X,
  DFFHQNV4X and DFFHQNH2V2X cells, each ``_ASAP7_75t_SL``. SLVT latches and
  clock gates stay allowed.
* Wire capacitance 8% higher on M1 to M3 and 5% higher on M4 to M7, with
  resistance, vias and M8 and M9 unchanged.

The kit-update guide gives how each was derived from the installed kit.

200G variant
------------

The 200G variant, ``fxo_200g``, is hardened as a block of its own from the
same RTL at ``CW_LANES = 2``, on the updated kit from synthesis on. Its
layout was made again from synthesis for the alignment mend, with every pin
kept where release 1.2 put it. It holds
none of the banned cells, and its timing views and parasitics are at the
raised capacitance. Its die is 147.852 x 98.550 um. Its pins keep the 400G
block's edges, with four SerDes lanes each way on the north edge, 160 framer
bits on the south edge and two decoder streams on the east edge, and
``doc/fxo_200g_pin_order.csv`` gives their order, written from its routed
layout by ``scripts/pin_order.py``.

Its ``clk_core`` arrivals from the corner pin are:

======  =======================  =================  ===================
Corner  Earliest register or     Mean register      Latest register
        register file (ps)       (ps)               or register file (ps)
======  =======================  =================  ===================
SS      246.4                    260.6              291.6
TT      188.8                    201.7              220.3
FF      155.3                    169.9              180.8
======  =======================  =================  ===================

The earliest and latest figures come from the project's clock-tree check and
the means from sign-off's clock arrival at the block's port registers (runs
200g-own3 and 200g-full4). The DSP must clock the registers that face the variant's ports
at these arrivals, which differ from the 400G block's.

The variant's bumps lie on the same 40 um lattice per rail with 15 um pads,
but placed for its die, 15 um west and 2 um north of its centre, with VSS
20 um east of VDD in the same rows. Measured from the block's lower left
corner:

======  ===================================  ======================
Rail    Pad columns, x (um)                  Pad rows, y (um)
======  ===================================  ======================
VDD     18.9, 58.9, 98.9, 138.9              11.3, 51.3, 91.3
VSS     38.9, 78.9, 118.9                    11.3, 51.3, 91.3
======  ===================================  ======================

Sign-off feeds a point every 1 um along the centre line of each M9 strap of
the rail under a pad (``signoff/fxo_200g.sources.toml``). With the 400G
block's rule on this die the drop was 2.88% on VDD, so other feed points need
the variant's drop analysed again.

=================================================  ==========  ==========
Figure                                             Power (mW)  Run
=================================================  ==========  ==========
Block as sign-off counts it                        153.6       200g-full4
Register files in that figure (11)                 106.7       200g-full4
Block with the register files at 1.6 and 1.8 mW    66.1        200g-full4
Static drop, VDD and VSS                           1.55%,      200g-full4
                                                   1.98%
=================================================  ==========  ==========

The figure with the register files at the specification's values is the
total less the register files' 106.7 mW plus 19.2 mW (three 64 x 64 at
1.6 mW and eight 128 x 64 at 1.8 mW). The drop is for sign-off's 153.6 mW and
leaves 0.02% of the VSS limit, at a register-file clock buffer at the north
end of a deskew channel.

``make views-200g`` writes the variant's views into ``build/fxo_200g/handoff``
under the name ``fxo_200g``: GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, parasitics, the SDC of each mode (shared with the 400G block), the
routed database and DEF, the pin order, and sign-off's timing and drop
reports. As for the 400G block, its three parasitic files are one extraction
written under each corner's name.

Hand-off views
--------------

``make views`` writes the views of revision B into ``build/revb/handoff``
(``make recovery-views`` and ``make eco-views`` write those of the recovered
layout and the kit-update ECO's layout). It copies the timing and drop
reports of the layout's whole sign-off (revb-full3 for revision B), and
stops and names the missing reports when that has not run. The
hand-off holds the GDS, the abstract LEF, Liberty timing views at SS, TT and FF, the netlist,
the parasitics, the SDC of each mode, the routed database and DEF, the pin
order, and sign-off's timing and drop reports.

Each Liberty view is written in a layout session that loads its own corner
alone. With several corners loaded, the fast view would take the slow
corner's clock-to-output and hide hold misses at the DSP top. The views are
also written from constraints without the board's driving cell, which would
count in every arc. In revision B's views (layout of commit d8f84ae, run
revb-full3, and byte for byte the same in the release run
release-revb-1.3), ``dec_valid[0]`` leaves the clock pin after 425.8, 309.5 and
245.6 ps at SS, TT and FF at the smallest load of the table; in the
recovered layout's views (release run of commit 2159f73,
release-power-1.2), after 425.4, 309.2 and 245.3 ps, and in the ECO's views
after 430.3, 312.2 and 247.3 ps.

The three parasitic files ``fxo_SS.spef``, ``fxo_TT.spef`` and
``fxo_FF.spef`` are byte for byte the same. The kit has one set of extraction
rules, which holds one process corner for every timing corner, so the layout
is extracted once (at the raised capacitance) and the file is written under
each corner's name. They are not three corner extractions. The corners differ
only in the cells' Liberty, and you should read the same parasitics with each
of them.

Netlist equivalence
-------------------

Sign-off's ``rtl`` check proves 12,862 of the 400G block's 15,384 registers'
next states, its 683 outputs and its 3,056 register-file inputs equal to the
RTL. It also notes that 2,522 of its 49,857 compare points rest on 64 random
runs of 20,000 cycles rather than on a proof:

==========================================  ==============
Compare points left to random runs          Points
==========================================  ==============
Registers of the encoders                   2,480
Registers of the scrambler                  22
Marker flags of the lane-lock units         16
Bits of the status collector's marker       4
counter
==========================================  ==============

In the variant, 1,278 of 25,437 compare points rest on the random runs.

The project's own equivalence run covers these registers in a different way.
In CI it proves every output and every register-file input pin of the
netlist equal to the RTL over all cycles, on the 400G block's routed netlist,
on the ECO netlist and on the variant's routed netlist. It holds ``scan_en``
at 0 and leaves the registers free rather than paired with the RTL's. A
difference in those registers that reaches a port or a register file would
be found, but their next states are not proved one by one.
