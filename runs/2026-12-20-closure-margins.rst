Closure of the thin margins
===========================

Run full4 (layout of eb2bfc3) passed sign-off with little to spare: setup
+7.54 ps at SS and hold +5.95 ps at FF, both on paths from the ``otu_`` ports
straight into the FIFO register files' write pins, and 55.1 ps of core clock
skew at SS against 60. The encoder region's densest bin stood at 55.1%
against 55%, and the scan chains were stitched twice. This record covers the
runs that fixed those causes before the kit-update ECO.

Framer input register
---------------------

The framer word, valid and frame start are now registered at the block
boundary (commit eb07f91), so no port path ends at a register-file pin. The
count that sets ``otu_ready`` includes the word in the input register, and
the threshold stays at 60 (plan, "Ingress FIFO"). The change added 322 scan
flip-flops: the synthesized area rose from 15,767.1 to 15,875.7 um2, and the
start utilization of the frozen outline from 58.01% to 58.41%, inside the
floorplan check's window, so the outline of the RTL freeze was kept.

In trial flow1 the worst setup at SS after routing moved from +4.3 ps (the
route stage's figure for eb2bfc3) to +34.0 ps, and hold at FF from +7.9 ps to
+10.7 ps. The framer paths left the list of worst paths.

Scan chains
-----------

The placement stage no longer stitches chains, and the stitch stage no longer
undoes them; it stops if any scan flip-flop already has a scan input. Its
sweep removes ties and port buffers that nothing reads (none in these runs).
The floorplan and scan check reads the stitched layout.

Clock skew
----------

=======  =====================================================  ===============  =================
Run      Change                                                 Skew at SS (ps)  Earliest, latest
=======  =====================================================  ===============  =================
full4    register files aimed on placement estimates, lead 10   55.1             register file, register
flow1    aimed again on global routes, lead 0                   54.7             register, register file
flow2    every tree net within 25 um is a candidate             53.8             register file, register file
v5       the buffer is sized for the rest of the gap            50.8             register, register
v6       the tree builder's skew bounded at 12 ps, none useful  38.0             register, register file
=======  =====================================================  ===============  =================

Figures are from the project's clock-tree check on the routed, extracted
layout (flow1 and full4 on the final stage, the others on the route stage's
extraction). In full4 the register files arrived up to 22 ps earlier than the
placement estimate had aimed them. Aiming again on the global routes and
sizing the buffers brought the register files to within 5.5 ps of the aim
(v5), except the FIFO's, for which no tree net within reach came later. The
skew then lay between registers alone: 51.1 ps in flow2. The tree builder
spends skew on data paths by default, up to a tenth of the period, which is
69 ps here. Bounded at 12 ps with no useful skew, the core tree came out at
12.1 ps (against 25.4) with 25 ps more latency, and the routed skew at
38.0 ps. Setup at SS after routing fell from +33.4 ps (v5) to +16.1 ps (v6),
because the tree no longer lends time to the worst paths.

Encoder region density
----------------------

=======  ================================================  =======  ============  ========
Run      Placement                                         Mean     90th pct.     Densest
=======  ================================================  =======  ============  ========
full4    RTL of 446497c, padding 3 sites                   47.7%    51.2%         55.1%
v1       framer input register, no cap                     n/a      n/a           58.0%
flow1    45% cap over the FIFO row and one bin around it   50.8%    54.6%         62.1%
v2       45% cap over the FIFO row's partial rows (3.24)   48.9%    53.9%         55.3%
v3       45% cap 3.24 um around every register file        51.0%    55.2%         57.3%
v4       v2 and the west side of the westmost deskew       49.3%    53.7%         54.9%
         column
=======  ================================================  =======  ============  ========

Figures are from the floorplan check's bins of 10.8 um that hold mostly
encoder cells, on the stitched layout. Without a cap the framer input
register's flip-flops joined the encoder cells on the partial rows at the
FIFO row's top edge (58.0%). A cap over a whole bin pushed cells into the
encoder's inner bins (62.1%), and caps around every register file did the
same (57.3%). Capping only the partial rows, beside the FIFO row and on the
deskew column that the encoder region meets, left the densest bin at 54.9%.
The caps act in global placement only, because legalization takes every
blockage as hard.

Frozen design and its sign-off
------------------------------

Commit e934108 took the changes above: the framer input register, the
chains built once, the register-file aim on global routes with buffer
sizing, the tree bounded at 12 ps of skew, and the caps on the partial rows
of the FIFO row and the west deskew column. Its flow (flow3) ended at +19.9
ps of setup at SS and +9.1 ps of hold at FF on the flow's extraction, with
no router violation. The whole sign-off of that layout (run full5, 28 checks)
ended in SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 722 s
    PASS  ir           2 of 2 items passed, 1752 s
    PASS  drc          3 of 3 items passed, 2433 s
    SIGNOFF PASS fxo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  =====================  =====================
Figure                             full4 (eb2bfc3)        full5 (e934108)
=================================  =====================  =====================
Setup at SS                        +7.54 ps               +25.32 ps
Hold at FF                         +5.95 ps               +8.86 ps
Worst setup path                   otu_data[86] to a      otu_valid to the FIFO
                                   FIFO write-data pin    count register
Worst hold path                    otu_data[255] to a     serdes_rx_data[159] to
                                   FIFO write-data pin    a lane's input register
Static drop VDD, VSS               1.72%, 1.57%           1.64%, 1.61%
Power at TT                        293.2 mW               292.2 mW
Synthesized cells                  80,948                 81,608
Die area                           28,112 um2             28,112 um2
Coverage, lines and branches       98.2%, 97.9%           98.2%, 97.9%
Mutants caught                     29 of 30, 17 of 20     29 of 30, 17 of 20
=================================  =====================  =====================

The project's own checks on the same layout pass:

===========================  =====================  =====================
Check                        full4 (eb2bfc3)        full5 (e934108)
===========================  =====================  =====================
Insertion at SS, TT, FF      295.3, 231.7, 200.6    321.9, 248.6, 208.1
Skew at SS, TT, FF           55.1, 45.9, 44.7       49.3, 35.9, 31.2
Encoder region density       55.1% densest bin      54.9% densest bin
Encoder loop at SS           +107.8 ps (grid-m7)    +101.4 ps (flow3)
SLVT share                   15.6%                  9.31%
Scan chains                  16 of 940, twice       16 (one of 961, 15 of
                             stitched               960), stitched once
===========================  =====================  =====================

The scan shift simulation passes through all 16 chains of the routed
netlist, and the four-state reset simulation of the routed netlist leaves no
control output unknown. The skew margin is 10.7 ps at SS. The two westmost
FIFO register files are the latest sinks there: their buffers found no tree
net that would bring them closer than 22 ps after the aim, which the record
of the aim in the route stage's log shows, and a diagnostic that would have
listed the nets near them crashed the timer and was not repeated.
