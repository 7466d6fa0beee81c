Power breakdown
===============

Runs pb-frozen1, pb-eco1 and pb-200g1 broke the power of the three routed
layouts down by group, kind and unit at TT, with leakage at SS, TT and FF.
They ran ``make power-all`` in a copy of the repository with this change on
top of 2d83bf5, on the last built final layouts of the frozen block, the ECO
and the 200G variant, whose cell areas are those of runs signoff-full5,
eco-full2 and 200g-full2. The frozen layout read the installed Liberty, the
ECO and the variant the kit update's derived Liberty. Sign-off's
``power_mw`` stays the figure of record.

pb-recovery3 and pb-recovery8 ran ``make power-recovery`` in the workspace
on the recovered layouts of runs power3 (ce9ea31) and power8 (b386d65),
beside sign-off's power-part4 and power-full1. The two layouts differ in
the threshold voltage of three port buffers, and both runs gave the same
figures to the last digit that the integration notes show (section "Power
by group and unit").

Activity
--------

Each run simulates the ``workload`` test of the testbench on the routed
netlist, with the kit's cell models and no cell delays, and records the
toggle counts of the design's nets over the whole run. Every run passed the
bench::

    FIGURE tx_symbols_per_cycle 31.912
    FIGURE rx_latency_cycles 13
    run workload: 16194 core cycles, 2 transmit frames, 15208 framer words, 0 fill words, ...
    BENCH PASS

The first breakdown read that net file directly and annotated only the
ports. The timer's SAIF reader matches a name inside the design to a pin of
an instance, never to a net, and it did not match the register files'
instance scopes either, whose dots and brackets the simulator escapes::

    saif         1414
    unannotated 368115

The simulator leaves the nets inside cell models out of the file, with or
without the cell models marked as a library. ``scripts/saif_pins.py`` now
gives each pin its net's record from the connections of the netlist and
writes the instance names unescaped. With it every pin was annotated:

======  ==================  ===========  =============  =============
Layout  Pins annotated      Window (ns)  Net file (MB)  Pin file (MB)
======  ==================  ===========  =============  =============
Frozen  369,529 of 369,529  11,174       7.6            22
ECO     369,529 of 369,529  11,174       7.6            22
200G    196,050 of 196,050  11,146       4.1            12
======  ==================  ===========  =============  =============

The window equals sign-off's workload time for each layout. Only the small
SAIF files were stored, never a value dump.

Unit attribution
----------------

Of the 96,010 cells of the 400G layouts, 76,285 carry a unit in their
names. The other 19,725 were attributed by their connections: 18,005 by the
units of the cells that they drive, 1,718 by the cell that drives them, and
two not at all. Those two are a tie cell and the buffer that it drives onto
``ahb_hresp``, with no power. The variant had 8,672 such cells, 7,761 by
fanout, 909 by fan-in and two left.

Results
-------

Figures are in mW at TT.

===========================  ========  =========  =======  ========
Group, frozen                Internal  Switching  Leakage  Total
===========================  ========  =========  =======  ========
Clock trunk buffers          0.069     0.047      0.000    0.116
Clock tree buffers           9.005     9.270      0.034    18.309
Register-file clock buffers  0.198     0.751      0.000    0.949
Clock gates                  0.140     0.055      0.000    0.195
Flip-flops and latches       34.283    7.866      0.008    42.157
Combinational cells          7.969     20.042     0.048    28.059
Register files               164.041   0.000      2.707    166.748
Total                        215.705   38.031     2.797    256.533
===========================  ========  =========  =======  ========

===========================  ========  =========  =======  ========
Group, ECO                   Internal  Switching  Leakage  Total
===========================  ========  =========  =======  ========
Clock trunk buffers          0.069     0.048      0.000    0.117
Clock tree buffers           9.011     9.439      0.034    18.483
Register-file clock buffers  0.198     0.751      0.000    0.949
Clock gates                  0.140     0.055      0.000    0.196
Flip-flops and latches       34.278    8.534      0.008    42.820
Combinational cells          10.386    24.029     0.058    34.474
Register files               164.041   0.000      2.707    166.748
Total                        218.123   42.857     2.807    263.787
===========================  ========  =========  =======  ========

===========================  ========  =========  =======  ========
Group, 200G                  Internal  Switching  Leakage  Total
===========================  ========  =========  =======  ========
Clock trunk buffers          0.068     0.033      0.000    0.101
Clock tree buffers           4.572     4.735      0.017    9.324
Register-file clock buffers  0.104     0.393      0.000    0.497
Clock gates                  0.075     0.035      0.000    0.110
Flip-flops and latches       18.116    4.065      0.004    22.186
Combinational cells          5.548     11.540     0.059    17.147
Register files               85.920    0.000      1.418    87.338
Total                        114.404   20.802     1.498    136.703
===========================  ========  =========  =======  ========

The ECO's total is 7.3 mW above the frozen layout's, of which 6.4 mW is in
the combinational cells and 6.2 mW in the encoders. The units, with the
register files that the deskew and FIFO rows hold:

===========================  ========  ========  ========
Unit                         Frozen    ECO       200G
===========================  ========  ========  ========
Encoders                     30.306    36.460    19.401
Scrambler and mapper         4.408     4.640     2.480
Distributor                  0.042     0.042     0.043
Lane lock                    13.595    13.898    6.850
Deskew                       139.125   139.317   69.638
of which register files      127.112   127.112   63.557
Crossbar                     3.368     3.465     1.251
Control                      1.274     1.282     0.795
Ingress FIFO                 41.780    41.801    24.895
of which register files      39.636    39.636    23.781
Transmit lane map            2.318     2.388     1.011
Alignment control            0.823     0.823     0.352
Receive lane clock gates     0.121     0.121     0.064
Clock buffers                19.374    19.550    9.922
===========================  ========  ========  ========

Leakage alone, with the register files on their typical view at every
corner:

======  ========  ========  ========
Corner  Frozen    ECO       200G
======  ========  ========  ========
SS      3.344     3.425     1.952
TT      2.797     2.807     1.498
FF      2.764     2.770     1.469
======  ========  ========  ========

The FF corner leaks less than TT because the kit's FF Liberty is
characterized at 0 C, against 25 C at TT and 100 C at SS.

Against sign-off
----------------

=======================================  ========  ========  ========
Figure (mW)                              Frozen    ECO       200G
=======================================  ========  ========  ========
Sign-off's ``power_mw``                  292.202   299.361   155.304
Sign-off's internal, switching, leakage  255.402   262.561   136.104
Breakdown total                          256.533   263.787   136.703
Sign-off's internal                      215.789   218.209   114.439
Sign-off's switching                     36.816    41.545    20.167
Sign-off's leakage                       2.797     2.808     1.498
Sign-off's clock                         19.288    19.448    9.877
Timer's clock group here                 19.569    19.746    10.033
Sign-off's register files                203.836   203.862   106.668
=======================================  ========  ========  ========

``power_mw`` exceeds the sum of sign-off's three kinds by exactly 36.8 mW
(19.2 mW in the variant), the specification's register-file power, and its
register-file figure holds the same addition. The breakdown carries only
the register files' Liberty power, so its total is compared with the sum of
the kinds, which it exceeds by 0.4% to 0.5%. Internal and leakage power
agree within 0.1 mW. Switching power is about 3% higher here. The cause was
not found, because sign-off's activity and extraction were not read. Its
activity comes from its own simulation of the same window, and it may
extract its own parasitics where the breakdown reads the layout's TT SPEF.

Run time
--------

==========================  ==========  ==========  ==========
Step (s)                    Frozen      ECO         200G
==========================  ==========  ==========  ==========
Simulation of the workload  64          37          24
Cell models and pin file    3           3           3
Breakdown, three sessions   74          77          45
==========================  ==========  ==========  ==========

The simulations ran with 8 threads, the frozen and 200G ones side by side.
The three corner sessions of a layout run in parallel. Sampled while they
ran, each held about 1.5 GB.
``make power-eco`` took 1 min 57 s from nothing. ``make -j3 power-all``
took 5 min 0 s from nothing, because its three simulations side by side took
141 s to 203 s, and 1 min 57 s with the activity already made.

Checks and what was not run
---------------------------

``make power-breakdown-faults`` passed. A copy of the good test activity
with one pin removed leaves 16 of 17 pins annotated (94.12%), and the script
failed with that figure and the 95% floor. It also failed on a wrong scope,
a missing activity file and a TT session without parasitics, and the good
case attributed the input, hold and output buffers of its small layout to
the expected units.

The following were not run or not checked:

* No simulation with cell delays, so glitches are not counted and the
  switching power is low in that respect.
* The window is the whole run. The first 4,776 of its 16,194 core cycles
  (4,736 of 16,153 in the variant) come before the decoder streams start, so the receive path's share is
  below its share in steady traffic. No steady-state window was run.
* The SS and FF sessions read no parasitics and report leakage only.
* The register files' views are typical only, so their leakage does not
  change with the corner and all their power is an estimate.
* The 3% switching difference to sign-off was not traced.
* ``make ci`` and sign-off were not run with this change.
