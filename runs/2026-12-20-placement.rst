Placement at 690 ps
===================

The floorplan follows the plan: a 205.5 x 136.9 um outline (1.501:1) at
58.04% starting utilization, transmit in the west 42%, the 16 deskew register
files in mirrored pairs along the north and south edges of the east part, the
five FIFO register files in a row by the framer pins, and the fabric side of
control held at the west edge. Scan flip-flops replace every flip-flop but the
six of the reset synchronizers, and 16 chains of 940 are stitched by
location. Timing is judged at SS with ideal clocks, scan flip-flops, clock
gates, 5% derates and the uncertainty.

The transmit region is 42% of the width, not 40%, because the deskew rows
need the east 58% and the transmit logic is the larger half.

==========================  ===========  =================  ================
Figure                      place-first  place-small-       place-port-reset
                                         encoder
==========================  ===========  =================  ================
Placed cells                111,828      89,105             88,720
Utilization after repair    63.9%        64.0%              64.0%
SLVT share of cells         8.0%         9.8%               11.6%
Setup WNS                   +24.9 ps     +92.4 ps           +73.1 ps
Encoder loop slack          +24.9 ps     +92.4 ps           +73.1 ps
Hold WNS (before repair)    -9.0 ps      -9.0 ps            -9.0 ps
Global-route overflow       0            0                  0
==========================  ===========  =================  ================

place-first ran the first RTL, with two matrices in each encoder. The smaller
encoder (see the synthesis record) took 23,000 cells off and left the loop
with margin. Barring the adder cells in synthesis had raised the loop from 28
to 57 ps in an earlier trial, because their sum output made a slow XOR.
Setup repair then aims at a 60 ps margin, which the plan requires on the
encoder loop at RTL freeze for the kit update.

The worst setup endpoints of place-port-reset are the encoder's parity
registers at +73.1 ps, then the alignment control's read load at +85.1 ps.
The worst hold endpoints are the FIFO register files' write data, which need
58 ps of hold, at -9.0 ps. Hold repair belongs to the clock-tree stage, so
these are expected here.

.. code-block:: text

   u_tx.g_encoder[0].u_encoder.parity_low[46]$_DFF_P_/D   634.05  560.95   73.10 (MET)
   u_rx.u_align.read_load$_SDFF_PP0_/D                     632.63  547.55   85.08 (MET)
   u_tx.u_fifo.g_macro[2].u_regfile.u_macro/wdata_in[18]    58.00   49.03   -8.97 (VIOLATED)

The placed layout (cells grey, register files green):

.. image:: fxo_placed.png

The encoder region averages 51.1% density over 10.8 um bins, with a 90th
percentile of 54.8% and one bin at 56.9%, against the plan's 55%. The
floorplan check holds the average only. A 55% partial blockage was tried
first, but the legalizer treated it as a hard blockage and the encoders
spilled east, so the encoder cells are padded by two sites instead.

Not run here: the clock tree, hold repair, routing, the fast corner and the
power grid's drop.
