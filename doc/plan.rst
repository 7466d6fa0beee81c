Motherwort-FXO implementation plan
==================================

Motherwort-FXO is the FlexO-x-RS framer and lane interleaver of one 400G host
port of a coherent DSP. The DSP carries two instances, one per host port. On
transmit the block maps OTUC4 into four lock-stepped FlexO instances,
scrambles them, encodes each row as an RS(544,514) codeword and spreads the
symbols over 16 logical lanes carried on eight 40-bit SerDes lanes. On receive
it locks and deskews the 16 logical lanes and hands four codeword-aligned
streams to the RS decoder. A 32-bit AHB-Lite slave on the fabric clock holds
the lane maps, lock status and skew readback.

The block is one flat hardened level, ``fxo``, in ASAP7 at 1.45 GHz, with 21
register-file macros. What is seen at the ports and registers, including the
frame, codeword, dealing and marker formats, the lock and deskew rules and
the resets, is given in the Motherwort-FXO interface specification. This
document gives the structure, the sizes and margins, the floorplan and the
clocking.

Units
-----

=========================  ===============================  ===========================================
Unit                       Module                           Contents
=========================  ===============================  ===========================================
Ingress FIFO               ``fxo_ingress_fifo``             Input register for the framer word, valid
                                                            and ``otu_sof``, 64 x 320 bits in five
                                                            fakeregfile_64x64, 64 x 1 flop column for
                                                            ``otu_sof``
Mapper                     ``fxo_mapper``                   Frame counter, FAM, overhead, payload
                                                            gearbox, fill words, SOF prediction
Scrambler                  ``fxo_scrambler``                Frame-synchronous, 80 bits a cycle
Encoder (x4)               ``fxo_rs_encoder``               RS(544,514), 8 symbols a cycle
Distributor                ``fxo_distributor``              Interval counter, dealing, lane markers,
                                                            transmit lane map, bit interleave
Lane lock (x16)            ``fxo_lane_lock``                Bit and marker lock of one stream
Deskew lane (x16)          ``fxo_deskew_lane``              Gearboxes and one fakeregfile_128x64
Alignment control          ``fxo_align_control``            Arming, skew window, lock-step reads
Crossbar                   ``fxo_crossbar``                 Receive lane map, four decoder streams
Control                    ``fxo_control``                  AHB-Lite slave, registers, snapshots
=========================  ===============================  ===========================================

The size parameter is ``CW_LANES``, planned 4 and accepted 2 to 4. Each
codeword lane adds 8 symbols a cycle, four logical lanes, two SerDes lanes
each way and four deskew macros.

Sizes and margins
-----------------

Throughput. 32 symbols of 10 bits at 1.45 GHz is 464 Gb/s. Markers take 6 of
every 2,182 cycles, so codeword symbols use 2,176 of them, or 31.91 symbols a
cycle (462.7 Gb/s), which covers the port's coded rate.

Frame. A row is 514 message and 30 parity symbols, 68 cycles of 8 symbols,
because 514 = 64 x 8 + 2. A frame of 128 rows is 8,704 codeword cycles. Row 0
gives 256 message symbols to the FAM (96), pad (32) and overhead (128), so an
instance carries 128 x 514 - 256 = 65,536 payload symbols, or 8,192 framer
words, a frame. A frame with its four markers takes 8,728 cycles, so the
mapper takes a word in 8,192 / 8,728 = 93.9% of cycles. Because a frame holds a
whole number of words, the payload gearbox is empty at every frame start.

Ingress FIFO. 64 entries of 320 bits use five 64 x 64 macros (320 / 64). The
framer word, its ``otu_sof`` flag and the handshake are registered at the
block boundary, so that the 310 ps framer budget ends at flip-flops and not
at register-file pins. The word and its flag are written into the same entry
at the next edge. The count that sets ``otu_ready`` includes the word in the
input register, and the ``otu_ready`` register takes its next value from that
count and the handshake of the current edge, through a last select on
``otu_valid``. A word arrives in a cycle that starts at a count of 60, so the
count peaks at 61 and three entries stay free: one for the read side, which
acts a cycle after its decision, and two to spare, since a write must always
name a free entry. The FIFO is readable only when it holds a word that has
been written, which the count less the input register gives. The input
register adds one cycle to the transmit latency. At 94% average drain, a full
FIFO covers a framer stall of about 60 cycles before fill words appear.

SOF prediction. The client is OTUCn with n equal to ``CW_LANES``. An OTUC4
frame is 489,472 bits, 1,529.6 words of 320 bits, and an OTUC2 frame 244,736
bits, 1,529.6 words of 160 bits. Word-aligned frame starts recur every five
frames, 7,648 words, at either size. That is less than the
8,192 words of a FlexO frame, so every frame holds at least one expected
marked word, and its offset fits 13 bits.

Deskew depth. A fakeregfile_128x64 holds 8,192 bits, 409.6 words of 20 bits,
or 282 ns at 0.69 ns a word. A lane that leads by 406 cycles stores at most
406 data words (8,120 bits), because marker words are not written. The 72
bits left over cover the write gearbox, which holds at most 63 bits before a
write. The skew limit is therefore 406 cycles (280 ns).

Receive latency. For the latest lane, whose skew wait is zero:

=====================================  ======
Step                                   Cycles
=====================================  ======
Input register                         1
Demultiplex into the lock window       1
Bit align                              1
Marker strip                           1
Write gearbox fill, then write         up to 3 + 1
Register file write to read            1
Register file read                     1
Read gearbox                           1
Crossbar                               1
Output register                        1
Total                                  13
=====================================  ======

This leaves 3 cycles of the 16-cycle limit, so the register-file read and the
crossbar are not pipelined further, and the crossbar's wires must be short.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) with 5% derate, a 690 ps cycle less
20 ps of uncertainty, about 65 ps of clock to output, about 15 ps of setup
and about 30 ps of derate leaves about 560 ps for logic and wire. An XOR2
costs 25 to 35 ps. The register files' 218 ps read (typical view only) takes
a 10% derate, 240 ps, and every figure that rests on it is an estimate.

The encoder loop holds only the feedback matrix on the top eight parity
symbols, because the message term is computed and registered one cycle
ahead. Each next-state bit is an XOR of at most about 55 inputs, six levels
of XOR2, and each feedback bit drives about 145 gates, so the feedback
registers are kept in four copies. The loop must keep at least 60 ps of
setup slack at SS at RTL freeze, because the kit update costs it about 57 ps.

The framer inputs end at the input register. At SS that path has 690 - 310
- 20 - 15 ps of setup and about 19 ps of derate, about 326 ps, for the wire
from the south pins, and at FF it needs only the flip-flop's hold and 8 ps
of uncertainty. The register files' 50 ps write hold then falls on paths
between flip-flops, which at SS also have 690 - 20 - 65 - 50 = 555 ps from
the flip-flop to the register files' setup. ``otu_ready`` leaves a register with 690 - 310 - 20 - 65 = 295 ps for its
wire.

Floorplan
---------

The outline is a 1.5:1 rectangle, wider than tall, sized for 58% starting
utilization. With the planned 10,500 um2 of cells and 5,665 um2 of macros
that is about 205 x 137 um. The layout scripts size it from the synthesized
area.

The data flow sets the regions. Transmit takes the west 40% of the width:
the five FIFO macros stand in a row near the south edge under the framer
pins, the mapper and encoders sit above them, and the distributor lies under
the transmit pins at the north-west. The encoder region is held at no more
than 55% local density, so that the kit-update ECO can grow its cells in
place. Receive takes the east 60%, because it holds 80% of the macro area.
Its 16 deskew macros (8.36 x 33.6 um) stand in two rows of eight, one along
the north edge under the receive pins and one along the south edge, in
mirrored pairs with their pin edges facing shared channels. The two rows
take 67.2 um of the height and leave the band between them for the lock
units, gearboxes and crossbar, with the crossbar by the east edge beside the
decoder pins. Receive lane data crosses the north row on M5 to M7, which the
macros leave free. Control sits at the west edge beside the AHB pins.

=============  ==================================================
Edge           Pins
=============  ==================================================
North          ``serdes_tx_data`` (west part), ``serdes_rx_data`` (east part)
South          ``otu_`` ports
East           ``dec_`` ports
West           ``ahb_`` ports, ``clk_fabric``, resets, scan ports
South-west     ``clk_core``
=============  ==================================================

Clocking
--------

``clk_core`` enters at the south-west corner and must reach the deskew macros
at the north-east. The insertion delay is at most 380 ps from the port and
the skew at most 60 ps, over registers and register-file clock pins at every
corner. A scripted trunk of large buffers on M6 and M7 runs from the corner
to a central tap, and the tree builder builds the leaves below it. The
register-file clock pins hang on the register tree. Clock gates sit in the
mapper, scrambler and encoders (marker hold), in each receive lane (lane
disabled) and in the register bank. Every gate's functional enable is ORed
with its domain's reset, so that synchronous resets reach the flip-flops
behind it, and its test enable is ``scan_en``.

``clk_fabric`` enters at the west edge and clocks only the control unit. The
two clocks are asynchronous. Configuration and status cross as held
snapshots under a four-phase handshake, and only the request and acknowledge
pass through synchronizers.

Each reset pin passes a two-stage synchronizer in its own domain, for
assertion and release alike, and a register after it drives the domain's
synchronous reset. No flip-flop has an asynchronous reset, because no ASAP7
scan flip-flop has one. The synchronizers' flip-flops are the only unscanned
registers.

Port budgets count from the mean clock arrival at the block's registers. The
DSP must clock its registers at the block's ports at that arrival, which the
integration notes give for each corner.

Scan
----

In the ``shift`` mode both clocks run at 100 MHz from one tester clock and 16
balanced chains run from ``scan_in`` to ``scan_out``. Flip-flops are replaced
by scan flip-flops after the floorplan and stitched by location after a first
global placement. A chain that passes from one domain to the other does so
once, through a DLLx1 lockup latch, and no chain ends on a synchronizer's
first stage.

Power
-----

The grid uses M1 and M2 rails, straps on M5 to M7 where the lower grid and the
register files' M4 supply pins need them, and a mesh on M8 and M9, which carry
no signals. Static IR drop is at most 2% of the supply per rail (14 mV at the
typical corner of 0.7 V), with 1.6 mW per fakeregfile_64x64 and 1.8 mW per
fakeregfile_128x64 added to the workload's power. The deskew macros alone draw
28.8 mW, so they are spread over two rows. The supply is modelled as a bump
per rail every 40 um, each a pad of about 15 um that feeds the M9 straps under
it. The integration notes state this as a requirement on the DSP.

Sign-off counts each register file's own Liberty power, about 7.8 mW in the
kit's views, and adds the figures above to it, so the 21 register files draw
about 205 mW of the block's 292 mW in about 28,000 um2. The grid is sized for
that load:

==========================  ==========================================
Level                       Straps (width, pitch of one rail's straps)
==========================  ==========================================
M1, M2                      rails on every row
M5                          0.12 um every 2.7 um
M6                          0.288 um every 10.8 um
M7                          0.544 um every 10.8 um
M8, M9 mesh                 2.0 um every 6.0 um, 1.0 um apart
Register files, M5          0.12 um every 2.16 um
Register files, M6          0.288 um every 2.16 um
Register files, M7          0.544 um every 4.32 um
==========================  ==========================================

The register files' straps join their M4 supply stripes to the mesh through
M5, M6 and M7, and their grid has no halo, so that the rails of the rows
beside them keep their vias to M5. The mesh straps are the widest that the
deck allows on M8 and M9 (2 um), and straps with an edge of 1 um or more need
1 um between them there. The bump feed points for sign-off are generated from
the grid stage's layout by ``scripts/feed_points.py`` into
``signoff/fxo.sources.toml``; CI fails when the grid moves away from them.

Kit update
----------

After the first sign-off on the full library, a scripted ECO on the routed
database removes every banned cell (the weakest drive of XOR2, XNOR2, AOI22
and OAI22 in every threshold voltage, and every SLVT flip-flop) and closes
timing with wire capacitance raised 8% on M1 to M3 and 5% on M4 to M7. The ban
list and the raised parasitics are derived by script from the installed kit
at build time. Macros, pins and the power grid stay put.

Each banned cell is swapped for the next stronger drive of its family in
the same Vt, and an SLVT flip-flop for the LVT flip-flop of the same drive.
The swapped cells are legalized with every other cell locked, their nets are
routed again, and setup and hold are repaired on the extracted wires at the
raised capacitance with the banned cells barred. Latches and clock gates are
not flip-flops and stay allowed. The ECO has its own sign-off configuration,
``signoff/fxo_eco.toml``, with the same limits, the kit's Liberty, the
raised rules and a frozen table that holds ports, pins, pin order, outline,
logic and the M8 and M9 grid to the frozen layout. ``scripts/compare_frozen.py``
holds the macros and the supply wiring of M1 to M7, for which sign-off has
no item.

200G variant
------------

The 200G variant, level ``fxo_200g``, is the same RTL at ``CW_LANES = 2``
under its own top-module name (the macro ``FXO_200G`` selects it). It is a
new tape-out after the kit update, so it is built on the updated kit from
synthesis on rather than by ECO. The banned cells are ``dont_use`` in
synthesis, in every repair and in the clock tree. Synthesis and every layout
stage read the derived Liberty, without the banned cells, and the layer RC
with the raised capacitance, which the placement and global-route estimates,
the clock tree, the repair on extracted wires and the final extraction all
use. Its sign-off corners read the same Liberty and the raised extraction
rules. Clocks, uncertainty, modes, port budgets, the insertion and skew
limits, the SLVT cap, the 1.5:1 outline at 58% starting utilization, the pin
edges, the layers, the drop limit and the receive latency are those of the
400G block.

=============================================  ===========  ============
Quantity                                       400G         200G
=============================================  ===========  ============
Symbols a cycle each way                       32           16
Throughput after the marker gap                31.91        15.96
Logical lanes, lane-lock units, deskew macros  16           8
SerDes lanes each way                          8            4
Ingress FIFO macros (160 / 64, rounded up)     5            3
Synthesized cells                              81,629       43,432
Flip-flops                                     15,367       7,823
=============================================  ===========  ============

The variant's figures come from its first synthesis and floorplan, with the
kit update's Liberty (run 200g-place-1).

Outline. The synthesized cells take 5,198.1 um2 and the 11 register files
2,949.4 um2 (eight of 8.36 x 33.6 um and three of 8.36 x 28.0 um), so a 58%
start needs 14,047 um2 of core. With the 1.08 um core margin and whole rows
and sites, the die is 147.852 x 98.550 um (1.500:1, 14,571 um2) and the core
145.692 x 96.390 um (14,043 um2), a start of 58.02%.

Register-file rows. The eight deskew macros stand in two rows of four, two
mirrored pairs a row, with the pins of each pair facing a 10.8 um channel.
Lane ``p`` feeds streams ``2p`` (north row) and ``2p+1`` (south row) in column
``p``. A pair is 2 x 8.36 + 10.8 = 27.52 um wide, so the rows span 57.2 um
from the east edge and the receive region starts at x = 87.4 um, 41% of the
width (60% in the 400G block, whose rows are twice as long for a die 1.39
times as wide). The rows take 67.2 um of the 98.55 um height and leave a band
of 24.9 um between their halos for the lock units, gearboxes and crossbar,
against 63.5 um in the 400G block. Receive logic is about 2,380 um2 (Liberty
area of the lock, gearbox, alignment and crossbar units), and the band and
the four channels beside the macros hold about 2,900 um2 of rows, so the
placer spreads the rest of it west of the rows. The three FIFO macros stand
in one row at y = 7.6 um (5.4 um above the 2.16 um edge clearance), a facing
pair and a single macro, each pin edge facing an 8.64 um channel, 44.5 um
wide in all (3 x 8.36 + 2 x 8.64 + 2 x 1.08 um of halo), centred in the
85.2 um transmit region.

Pins. The north edge carries the four transmit lanes, 40 pins each, spread
over the transmit region (21.3 um a lane), and the four receive lanes, each
straight above the north deskew macro of its even stream (13.76 um a lane).
The south edge carries ``otu_data`` in groups of 64, 64 and 32 below the FIFO
macros that store them, and ``otu_valid``, ``otu_sof`` and ``otu_ready`` at
its west end. The east edge carries the two decoder streams, 82 pins each, in
the band between the deskew rows: 164 pins at two M4 tracks (0.096 um) need
15.7 um of the 24.9 um band. The west edge carries the 86 ``ahb_`` pins, the
fabric clock, the resets and ``scan_en`` in 40 um, and the 32 scan pins in 12
um, as in the 400G block. ``clk_core`` enters at the south-west corner.

Clock. The trunk runs from the south-west corner pin to a central tap as in
the 400G block. The farthest register files, at the north-east, lie about
240 um of Manhattan distance from the pin, against about 340 um in the 400G
block, so the insertion delay is expected below the 400G block's 322 ps at SS.
The register-file clock pins hang on the register tree, and the tree builder
may spend at most 12 ps of skew.

Power grid and bumps. The straps and mesh are those of the 400G block.
Sign-off counts each register file at its Liberty power plus the
specification's figure, about 9.5 mW for a 64 x 64 and 9.7 mW for a 128 x 64,
so the 11 register files draw about 106 mW and the logic about half of the
400G block's 88 mW, some 150 mW in 14,571 um2, the 400G block's power
density. The drop is set less by that density than by how far the bumps lie
from the register-file rows and from the large clock buffers that drive the
register files' clock pins, which sit where the pin edges of each deskew pair
meet the north and south ends of the rows. The 400G block's rule (VDD centred
on the die, VSS moved by 20 um in x and y) leaves the variant without a VDD
column over the east deskew pair and without a VSS row along the north edge,
and gave 2.88% on VDD and 2.03% on VSS. The variant's lattice is therefore
placed 15 um west and 2 um north of the die's centre, with VSS 20 um east of
VDD in the same rows:

======  ===================================  ======================
Rail    Pad columns, x (um)                  Pad rows, y (um)
======  ===================================  ======================
VDD     18.9, 58.9, 98.9, 138.9              11.3, 51.3, 91.3
VSS     38.9, 78.9, 118.9                    11.3, 51.3, 91.3
======  ===================================  ======================

Each pad row lies over one end of the register-file rows or over the band,
and each channel between a deskew pair has a pad of each rail within 8 um of
it. The feed points are generated from the variant's grid into
``signoff/fxo_200g.sources.toml``. The trials of other lattices are in the
variant's run record.

Scan. The 7,817 scan flip-flops (the six flip-flops of the two reset
synchronizers stay unscanned, and the handshake synchronizers are scanned) are stitched into 16 chains of about 489 by location, with lockup
latches where a chain passes from the fabric to the core domain.

Timing. At placement, with ideal clocks at SS and the raised capacitance,
setup has 82.6 ps of slack, on the encoder loop, and hold 21.0 ps (run
200g-place-1). The loop is built from the allowed cells from the start, so it
needs no reserve for a later update.

Sign-off
--------

The machine's ``signoff`` command is the sign-off, configured for ``fxo`` in
``signoff/fxo.toml``, for its ECO in ``signoff/fxo_eco.toml``, for the power
recovery in ``signoff/fxo_power.toml``, for revision B in
``signoff/fxo_revb.toml`` and for the 200G variant in
``signoff/fxo_200g.toml``, with the specification's limits.

Each configuration reads the sources that its layout was built from. The
frozen layout, the ECO and the recovery read the release RTL, which is
``rtl/`` before the alignment mend (``eco/release/rtl.patch``, written to
``build/release/src``), with the locked bench. Revision B reads ``rtl/`` with
its own patches, and revision B and the 200G variant read the locked bench
with the project's own checks patched in (``tests/bench/``).

The project's own scripts cover what sign-off does not measure:

===========================  =============================================
Check                        Target
===========================  =============================================
Scan shift simulation        A pattern flushes through every chain
Four-state simulation        No port unknown after either reset
Clock tree                   ``clk_core`` insertion at most 380 ps, skew
                             at most 60 ps. ``clk_fabric`` reported only,
                             because no limit applies to it
SLVT share                   At most 32% of instances
Starting utilization         58% at 1.5:1
Floorplan and scan targets   Pin sides, macro rows and orientation,
                             keep-outs, routing layers, chains, encoder
                             region density
Banned instances (ECO and    None in the netlist or DEF of the ECO and
200G variant)                of the variant
Frozen macros and supplies   Macros and supply wiring of the ECO layout
(ECO)                        equal the frozen layout's
===========================  =============================================

The block is one flat level, so the flat timing across a hierarchy that a
partitioned design would need does not apply.

Checks in CI
~~~~~~~~~~~~

``make ci`` runs the checks of every landing in lanes side by side and ends
with a count of passed and failed checks. It first patches the bench,
writes the release RTL, links the kit's unchanged Liberty and raises its
extraction rules, which the lanes then only read. The sources lane
runs revision B's patched bench, sign-off's checks of revision B's sources,
bench, coverage and mutants, and the patched bench on the design's RTL in the
four-state simulator (every run, a few seconds each). The 400G lane builds
the frozen layout of releases 1.0 to 1.2 from the release RTL and runs:

* the flow from synthesis to detailed routing
* the floorplan and scan check and the flow gate, each also on damaged
  layouts
* the check that the committed bump feed points match the power grid, and
  the feed-point script's own test cases
* the early sign-off of the placed design and the scan shift through every
  chain
* the equivalence of the synthesized and the routed netlists with the RTL
* the kit-update scripts, the frozen-layout comparison and the power
  breakdown on their bad inputs

Once the 400G block is routed, the ECO lane starts beside it and runs:

* the ECO through routing and finishing, with its banned-instance count, its
  frozen macros and supply wiring, the pin order and the equivalence of its
  netlist
* the power recovery through routing and finishing, which makes the ECO
  layout's workload activity first, with its banned-instance count in the
  netlist and the DEF, its macros and supply wiring against the ECO,
  sign-off's frozen items, the pin order and the equivalence of its netlist
* the power breakdown of the ECO layout, before revision B's lane starts

Once the recovery is routed and the ECO layout's breakdown is written, the
revision B lane starts beside the ECO lane
and runs the synthesis of the patched RTL, the derivation of the change and
the ECO through routing and finishing, then its banned-instance count in the netlist and the DEF, the
pin order, its macros and supply wiring against the recovered layout,
sign-off's frozen items and the scan shift through every chain. The proof of
the ECO netlist against the patched RTL, the longest of them, runs beside
these.

The checks that read only the placed 400G layout (the floorplan check on
damaged layouts and the early sign-off) run after the routing, beside the
ECO lane, so that the ECO starts as early as it can.

The 200G lane builds the kit update first. It then runs sign-off's checks of
the sources and the bench and the bench in the four-state simulator at
``CW_LANES = 2``, followed by the variant's flow through detailed routing at
full size, its floorplan and scan check, its feed points, its early
sign-off, its banned-instance count, its pin order and the equivalence of its
routed netlist.

CI runs no whole sign-off of any layout. The static IR drop, which only the
whole sign-off measures, is therefore not checked in CI.

Release run
~~~~~~~~~~~

``make -j 12 signoff`` builds the kit update, then the layouts side by side,
and signs off each configuration as soon as its layout is routed, one
sign-off at a time. The 200G layout is routed first, so its sign-off runs
while the 400G layouts still build, and the other sign-offs follow it back to
back. The own checks of each layout run beside the sign-offs, and only the
hand-off views follow the last one.

You can therefore estimate a release run as the kit update and the 200G
layout, plus every sign-off, plus the views. In the serial release run of
release 1.2 (commit 2159f73, 12,273 s) the kit update and the 200G layout
took about 400 s, the 400G layouts about 1,300 s, and the sign-offs of
``fxo_200g``, ``fxo``, ``fxo-eco`` and ``fxo-power`` 1,275, 2,295, 2,325 and
2,820 s. The views took about 70 s. With ``fxo-revb`` as a fifth
configuration that takes as long as ``fxo-power``, the release run is
estimated at 400 + 11,535 + 100 s, about 12,000 s (3 hours 20 minutes),
against about 16,000 s (4 hours 30 minutes) in the serial order.

The release run of release 1.3 (commit 414a74f) took 11,755 s (3 hours 16
minutes). The 200G sign-off started 470 s in, every layout was routed within
2,200 s, and the five sign-offs ran back to back for 11,224 s: 1,296 s for
``fxo_200g``, which had 7 cores while the 400G layouts built, then 2,951,
2,327, 2,486 and 2,164 s for ``fxo``, ``fxo-eco``, ``fxo-power`` and
``fxo-revb``. The sign-offs, one at a time, set the length of the run.
