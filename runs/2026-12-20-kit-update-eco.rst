Kit-update ECO
==============

The kit update bans the weakest drive of XOR2, XNOR2, AOI22 and OAI22 in
every Vt and every SLVT flip-flop, and raises wire capacitance by 8% on M1 to
M3 and 5% on M4 to M7. ``make kit-update`` derives the ban list (42 cells),
the replacement of each, the raised extraction rules and layer RC, and the
Liberty without the banned cells, all under ``build/kit`` (the kit-update
guide lists them). The frozen design is commit e934108, whose whole sign-off
is run full5.

Trial on the frozen layout
--------------------------

Before any change, the frozen layout of e934108 was timed at the raised
capacitance with the ECO's sign-off configuration and the kit's unchanged
Liberty (run eco-trial: ``signoff run signoff/fxo_eco.toml --only timing -D
eco=build/snap5 -D flow=build/snap5 -D lib=build/kit/lib_kit``). Its slack
check passed at every corner in both modes. The table compares sign-off's own
extraction of full5 (nominal) with the trial's (raised), each read by
``scripts/port_paths.tcl`` with the kit's Liberty of that corner.

==================  ======  ===========  ==========  ======
Paths               Check   Nominal      Raised      Cost
                            (ps)         (ps)        (ps)
==================  ======  ===========  ==========  ======
Encoder loop        setup   +113.3 (SS)  +105.4      -7.9
Framer inputs       setup   +25.3 (SS)   +24.9       -0.4
Framer inputs       hold    +30.1 (FF)   +29.7       -0.4
SerDes receive      setup   +112.2 (SS)  +107.8      -4.4
SerDes receive      hold    +8.9 (FF)    +9.4        +0.5
SerDes transmit     setup   +145.1 (SS)  +137.2      -7.9
Decoder streams     setup   +158.5 (SS)  +152.8      -5.7
Decoder streams     hold    +52.0 (FF)   +52.4       +0.4
Whole block         setup   +32.5 (SS)   +28.0       -4.5
Whole block         hold    +8.9 (FF)    +9.4        +0.5
==================  ======  ===========  ==========  ======

The raised capacitance alone costs the encoder loop 7.9 ps of the 60 ps that
the plan keeps for the update (R8, R9), which leaves +105.4 ps. The plan's
estimate of 57 ps counted the loop's XOR cells too, which the swap makes
stronger. The worst framer path is ``otu_valid`` into the FIFO count, now a
path between a port and flip-flops; the worst SerDes hold at FF is a receive
lane's input register.

Trial of the scripts on an earlier layout
-----------------------------------------

The ECO stage was first run on the signed-off layout of eb2bfc3 (run eco1).
It swapped 26,335 instances, routed their 47,579 nets again and repaired at
the raised capacitance to +8.1 ps setup at SS and +8.4 ps hold at FF, with
29 buffers added and no router violation, in 90 s on four threads. That run
found nothing to change in the scripts.

ECO of the frozen design
------------------------

``make eco`` on the frozen layout of e934108 (run eco2, six threads, 49 s for
the swap, repair and routing):

==================================  ========
Change                              Count
==================================  ========
Banned instances swapped            27,660
Nets routed again after the swap    48,283
Cells added by the repair           0
Cells removed                       0
Cells resized or swapped            27,660
Cells moved                         6,244
Banned instances left               0
Router and antenna violations       0
==================================  ========

=====================  ==================  ==================  ==================
Step                   Setup at SS (ps)    Hold at SS (ps)     Hold at FF (ps)
=====================  ==================  ==================  ==================
Frozen (nominal)       +22.5               +28.4               +9.1
Swapped (raised)       +71.8               -1.2                -14.8
Repaired (raised)      +17.5               +28.0               +10.3
=====================  ==================  ==================  ==================

Figures are the flow's, on its own extraction. The stronger cells shorten
most paths, so setup improves after the swap, while hold misses appear at FF
on 505.7 ps of total negative slack. The repair on the extracted wires
cleared them by sizing alone. The encoder loop, which the swap loads with the
larger input pins of the x1 XOR cells, fell from +101.4 ps to +38.5 ps at
SS, against the 57 ps that the plan expected the update to cost.

The project's own checks on the ECO layout pass: no unknown control output
after reset, 9.31% SLVT, insertion delay 324.2, 250.4 and 209.5 ps with skew
48.9, 35.4 and 30.8 ps at SS, TT and FF, the scan shift through all 16
chains, no banned instance, the macros and supply wiring equal to the frozen
layout's, and the pin order of ``doc/fxo_pin_order.csv``.

Sign-off of the ECO
-------------------

The first whole sign-off of the ECO layout (run eco-full1) gave its corners
the derived Liberty. It was stopped after these lines, because they show
that sign-off cannot read the frozen layout and the synthesized netlist of
the frozen design with the banned cells taken out::

    FAIL  size         1 of 2 items passed, 85 s
            fail mapped: 11 cell types with no Liberty and no [[macro]] entry: AOI22xp33_ASAP7_75t_L, ...
    ERROR equiv        0 of 1 items passed, 88 s
            error run: these cells are in no Liberty file and no [[macro]]: AOI22xp33_ASAP7_75t_L, ...
    FAIL  frozen       6 of 7 items passed, 315 s
            fail logic: 41841 changes: _2350_ (removed), _2355_ (removed), ...

Both the frozen layout and the synthesized netlist that sign-off compares
the ECO with hold the banned cells, which the ECO replaces. The corners now
take the kit's Liberty as installed, with the raised rules (commit d88adf8),
and the project's banned-instance count stands alone.

The second whole sign-off of the ECO layout (run eco-full2, corners with the
kit's Liberty and the raised rules) ended in SIGNOFF PASS::

    PASS  frozen       7 of 7 items passed, 321 s
    PASS  slack        36 of 36 items passed, 1440 s
    PASS  ir           2 of 2 items passed, 2442 s
    PASS  drc          3 of 3 items passed, 2729 s
    SIGNOFF PASS fxo-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ===================  ===================
Figure                          Frozen (full5)       ECO (eco-full2)
==============================  ===================  ===================
Setup at SS                     +25.32 ps            +23.31 ps
Hold at FF                      +8.86 ps             +9.64 ps
Static drop VDD, VSS            1.64%, 1.61%         1.65%, 1.62%
Power at TT                     292.2 mW             299.4 mW
Cell area                       12,650 um2           13,269 um2
Frozen items (ports, pins,      n/a                  0 changes each
pin order, outline, logic,
M8, M9)
Cells resized, moved            n/a                  27,660, 6,244
Cells added, removed            n/a                  0, 0
Nets rerouted                   n/a                  41,606
Equivalence with the frozen     n/a                  15,384 registers and
synthesized netlist                                  683 outputs proved
==============================  ===================  ===================

Sign-off counts 41,606 nets rerouted, the ECO stage 48,283 nets routed
again: the stage counts every net of a swapped cell, sign-off the nets whose
wires differ at the end. The worst setup path is the same as the frozen
design's, ``otu_valid`` into the FIFO count register, and the worst hold
path at FF is a SerDes receive lane's input register.

Release runs
------------

The release runs of both configurations (release-fxo and release-eco) and
the fresh-clone CI run of release 1.0 are recorded in the Releases record
(section "Release 1.0").
