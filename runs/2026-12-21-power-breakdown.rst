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
agree within 0.1 mW. Switching power is about 3% higher here. The next
section gives the cause.

Basis matched to sign-off
-------------------------

Run pb-recovery9 found the cause on the recovered layout in the
workspace's build, the one that gave sign-off's 291.958 mW (its extracted
wire capacitance equals sign-off's to the last digit). Its cell sum with the
earlier method is 256.406 mW, as in pb-recovery8. Sign-off's power step, as
its written script and log show, reads the layout's database with the kit
update's TT Liberty, extracts its own parasitics from the layout with the
kit's extraction rules, defines no clock, and sets every pin's activity from
its own simulation of the workload. Diagnostic OpenROAD sessions, kept
outside the repository, swapped one input of the earlier breakdown at a time
for sign-off's written SPEF, activity or register-file Liberty, and gave the
following cell sums at TT, in mW:

================================================  ========  =========  =======  =======
Session                                           Internal  Switching  Leakage  Total
================================================  ========  =========  =======  =======
Earlier breakdown (router's SPEF, own SAIF)       213.148   40.508     2.751    256.406
Sign-off's extraction instead of the router's     213.132   38.938     2.751    254.821
Sign-off's extraction and activity, new method    213.229   39.177     2.751    255.158
pb-recovery9 (this change)                        213.160   39.243     2.751    255.153
Sign-off's report                                 213.229   39.177     2.751    255.158
================================================  ========  =========  =======  =======

Two causes were found. The larger is the extraction. The router's SPEF of
the recovered layout holds 124.358 pF of wire capacitance (95.670 pF to
ground and 28.688 pF coupling). OpenROAD's ``extract_parasitics`` with the
same rules file on the same DEF gives 112.619 pF (57.681 pF and
54.938 pF), which is sign-off's ``wire_capacitance_TT_pf`` and its SPEF to
the last digit. The median net holds 12.5% more capacitance in the router's
file. That alone took 1.57 mW of switching power off the breakdown, spread
over every unit (0.57 mW in the encoders, 0.32 mW in the clock tree).

The second cause ran the other way. The register files' Liberty times the
read data from ``rclk`` as a clocked arc, but the cell has no flip-flop
model, so the timer's activity propagation never reaches the read data. The
1,344 read-data pins and the 117 cells behind them were left at zero
activity although the SAIF held theirs (for example ``rdata_out[14]`` of
stream 5, 1,792 toggles), while the annotation report still counted them
as annotated. Sign-off reads register-file Liberty in which that arc is
combinational. With that arc the breakdown gains 0.30 mW of switching power
on the read-data nets and 0.05 mW of internal power. The breakdown now
reads its own copy with the arc made combinational, and removes the clocks
after reading the constraints, because a clock would otherwise spread
through the register files onto the read data and the timer would give
those pins the clock's activity (0.45 mW more switching power in a trial).

The set of Liberty files, the clocks, the case analysis on ``scan_en`` and
the ports' drivers and loads made no difference that the sessions could
show. The derived Liberty and the installed one gave the same figures for
the cells of this layout (the third row used the derived Liberty), and the
session without clocks differed from the one with propagated clocks by
0.0005 mW before the register-file change. The ideal clock's activity
(2.89855e9 per second) and the simulated one on the clock tree
(2.89851e9) agree.

What remains, -0.005 mW in total, is the activity source: 0.069 mW less
internal and 0.066 mW more switching power than with sign-off's own
simulation. On 1,705 pins in the deskew read logic the SAIF gives about
three times sign-off's toggle rate (5.0e8 against 1.6e8 per second), and on
1,970 pins of the reset and control nets it gives no toggle where sign-off
counts one. Neither was traced further.

pb-recovery9 ran the three corner sessions of the breakdown recipe
directly, with the inputs of the workspace's build linked into a copy of the
repository at this change, and a fresh simulation of the recovered netlist
(``BENCH PASS``, 16,194 core cycles). Its report ends with::

    power_mw                         291.958   255.153
    internal + switching + leakage   255.158   255.153
    internal_power_mw                213.229   213.160
    switching_power_mw                39.177    39.243
    leakage_power_mw                   2.751     2.751
    clock_power_mw                    13.740    13.706
    sequential_power_mw               41.903    41.845
    combinational_power_mw            32.454    32.557
    macro_power_mw                   203.861   167.045
    Wire capacitance (pF): sign-off 112.619, extracted here 112.619, router's SPEF 124.358

Against sign-off's 291.958 mW, which adds the specification's 36.8 mW for
the register files, the breakdown now stands at 255.153 + 36.8 =
291.953 mW, where it stood at 293.206 mW before.

pb-frozen2 and pb-eco2 ran the same way on the frozen and ECO layouts of
that build, each with a fresh simulation, and again matched sign-off's wire
capacitance (104.869 pF and 113.788 pF, against 115.588 pF and 125.380 pF in
the router's SPEF):

=========  ========================  ===========  ===========  ==========
Layout     Sign-off's sum of kinds   Before       After        After less
                                                               sign-off
=========  ========================  ===========  ===========  ==========
Frozen     255.402                   256.533      255.298      -0.104
ECO        262.561                   263.787      262.450      -0.111
Recovered  255.158                   256.406      255.153      -0.005
=========  ========================  ===========  ===========  ==========

The before figures are pb-frozen1, pb-eco1 and pb-recovery8. In the frozen
and ECO layouts the activity costs 0.17 mW of internal power against
sign-off's and adds 0.06 mW of switching power.

The annotated share now counts a pin only where the activity that the timer
uses for it comes from the SAIF. A register-file test case passes with
8 of 8 pins. Run with the installed register-file Liberty in place of the
copy, the same case failed with ``4 of 8 pins annotated (50.00%), below the
95.0% floor``. The TT session now takes longer, because the extraction
takes about 80 s on one thread: the three sessions of pb-recovery9 took
320 s on a loaded machine.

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
* The toggle-rate differences between the SAIF and sign-off's own
  simulation, in the deskew read logic and on the reset nets, were not
  traced.
* Which extraction is nearer the silicon was not judged. The flow's timing
  reports read the router's SPEF, with about 10% more wire capacitance than
  sign-off's.
* The 200G variant was not run again, because the workspace's build held no
  final layout of it. Its figures still rest on the router's SPEF and leave
  the register files' read data at zero.
* ``make power-recovery`` itself was not run, only its recipe, because the
  copy's make would have rebuilt the kit and the layouts from its empty
  build folder. ``make ci`` and sign-off were not run with this change.
