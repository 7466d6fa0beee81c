Scan chains by location
=======================

The stitch stage takes the placed database, takes apart any chains that the
placement stage left (scan inputs, lockup latches and the buffers that only
they used), and stitches 16 chains of its own. The scan flip-flops are sorted
into 16 horizontal bands of equal count. In each band the chain starts at its
``scan_in`` pin on the west edge, takes the band's ``clk_fabric`` flip-flops
first, passes one DLLx1 lockup latch on the fabric clock, runs east through
the lower half of the band's core flip-flops and back west through the upper
half. Within each 10.8 um column it picks the nearest unvisited flip-flop
next. A chain whose last flip-flop is the first stage of a synchronizer is
reordered so that it ends elsewhere. The chain list is written to
``build/flow/stitch/chains.txt``.

On the placement of commit 446497c:

.. code-block:: text

   scan stitch: 15039 scan inputs cleared, 2 unused buffers, inverters and ties removed
   scan stitch: 15039 scan flip-flops in 16 chains
   scan stitch: 8 lockup latches, 20681 um of flop-to-flop distance
   scan stitch: scan_en reaches 15066 SE pins, largest fanout 28

============================  ===============================
Figure                        Result
============================  ===============================
Chain lengths                 15 of 940 and one of 939
Chains with a lockup latch    8, each with one clock change
Chains ending on a stage 1    0
scan_en                       15,039 flip-flops and 27 clock
                              gates, largest fanout 28
Scan shift, routed netlist    16 chains, 128 bits each, 0 wrong
============================  ===============================

The chains that hold fabric flip-flops take a long link from the last of them
(near x = 117 to 142 um, where the placer put the configuration and status
senders) back to the west end of the band. Eight such links are the price of
keeping one clock change per chain.

The scan shift runs the routed netlist in the simulator with the kit's cell
models, both clocks from one 100 MHz tester clock and ``scan_en`` at 1. It
checks 128 bits at every ``scan_out`` after the chain's length, with the
inversion that an odd length gives. A chain list one flip-flop short on
chain 3 failed on chain 3 alone (59 of 128 bits wrong), which is kept as
``make scan-shift-faults``.

Not checked: the capture cycle, stuck-at coverage, and the shift with real
cell delays (the cell models run without their specify blocks, with 10 ps on
each flip-flop output).
