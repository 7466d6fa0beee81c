Power grid at the bumps, and repair on extracted wires
======================================================

The study of run pdn-ir-study (`2026-12-20-pdn-ir-study.rst`_) proposed a
denser grid that met the 2% drop limit on the plan's bump feed. This record
covers the layouts built with such a grid, the feed points given to sign-off,
and the changes to routing and placement that the new layouts called for.

.. _`2026-12-20-pdn-ir-study.rst`: 2026-12-20-pdn-ir-study.rst

Grid
----

The study's proposal had an M8/M9 mesh of 0.496 um straps 0.04 um apart.
The kit's LEF allows that spacing, but the flow's DRC deck, which sign-off's
drc check runs, asks for 1 um between M8 (and M9) shapes when either has an
edge of 1 um or more (rules M8.S.8 and M9.S.8), which every long strap has.
The grid in the flow therefore takes the study's trial C: 2 um straps every
6 um a rail, 1 um apart, the widest that rule M8.W.5 allows. The study
measured trial C at 11.2 mV (VDD) and 12.4 mV (VSS) on the bump feed. The
rest is the proposal: M5 straps every 2.7 um, M6 and M7 straps over the
register files joined to the mesh, and no halo around the register files'
grid. ``doc/plan.rst`` lists the grid.

``scripts/feed_points.py`` writes the feed points from the grid stage's DEF:
VDD's 15 um pads on a 40 um lattice centred on the die, VSS's moved by 20 um
in x and y, and a point every 1 um along the centre line of each M9 strap
under a pad. That gives 624 points under 15 pads for VDD and 744 under 24
pads for VSS. The sign-off configuration includes the file it writes, and CI
fails when the committed points differ from the grid (make
check-feed-points). The script fails on its three damaged test cases (a rail
without M9 straps, a pad without a strap under it, a stale points file).

Runs
----

Each run below has the new grid. Slacks are from the flow's reports on
extracted wires, one corner a session, setup at SS and hold at FF; skew is
from the project's clock-tree check (``make check-clock-tree``).

===============  ==============================  ========  =======  =======  ============
Run              Layout                          Setup SS  Hold FF  Skew SS  Drop VDD,
                                                 (ps)      (ps)     (ps)     VSS
===============  ==============================  ========  =======  =======  ============
grid-first       grid of 9a9cc07, route stage    -55.8     +11.3    63.5     1.79%, 1.61%
                 of 61d8ce3, padding 2
route-extracted  9a9cc07 (padding 2)             +9.0      +8.0     63.6     not run
grid-pad3        4c0e8d9 (padding 3)             +9.8      +7.4     55.8     see full3
m7-narrow        M7 0.288 um every 10.8 um       +4.9      +6.6     60.2     1.81%, 1.74%
grid-m7          eb2bfc3 (M7 0.544 um every      +4.2      +8.5     55.1     see full4
                 10.8 um)
===============  ==============================  ========  =======  =======  ============

**grid-first.** The placement had no global-route overflow and met setup by
90.4 ps with ideal clocks, so the grid's M5 straps (18% of M5's tracks) cost
nothing there. ``signoff run --only power,ir`` on its final layout gave
292.5 mW and a worst drop of 12.5 mV on VDD (1.79%) and 11.3 mV on VSS
(1.61%), fed at the 624 and 744 points. Timing failed: setup at SS missed by
52.5 ps on the framer inputs into the FIFO register files. These paths have
a narrow window: the register files ask for 50 ps of hold at every corner,
the framer's outside delay leaves 310 ps of the period at SS, and a delay
cell takes 2.6 to 3 times as long at SS as at FF. Hold padding on global
routes at a 12 ps margin left these paths 25 to 43 ps of hold slack at FF
once extracted, an overshoot of one delay cell, which cost up to 70 ps at
SS. The skew at SS also rose over the limit: the earliest register-file
clock pins arrived 63.5 ps before the latest register.

**Route trials.** On grid-first's clock tree, with 8 threads:

* A repair on the extracted wires after detailed routing (the router's
  ``repair_routed_timing``, through ``tools/layout_hooks.tcl``) took setup
  from -54.5 to +3.3 ps, by sizing the cells on those paths.
* The same with rounds for any gain: +3.3 ps, no change.
* Hold padding at 8 ps on global routes, then the repair on extracted wires:
  +8.4 ps setup and +8.1 ps hold. The flow keeps this (commit 3e509aa).

**route-extracted.** The flow of commit 9a9cc07 with 6 threads in the back
end, as CI runs it, gave +9.0 ps setup and +8.0 ps hold, but the clock-tree
check still read 63.6 ps of skew at SS (52.1 at TT, 49.6 at FF).

**Encoder padding.** Placement alone, on the same grid, with the encoder
cells padded by two, three and four sites on each side:

=======  ==============  ===============  ============  ============
Padding  Setup (ideal    Encoder region   90th          Densest bin
         clocks, ps)     mean density     percentile
=======  ==============  ===============  ============  ============
2        +90.4           51.3%            55.0%         60.0%
3        +95.9           47.4%            51.1%         56.9%
4        +95.3           45.6%            50.5%         57.7%
=======  ==============  ===============  ============  ============

The densest bins lie at the edge of the FIFO register files, where rows
fill only 40 to 60% of a bin. Padding of three sites is kept (commit
4c0e8d9).

**grid-pad3.** The flow of commit 4c0e8d9. Its clock tree came out with
41.9 ps of estimated skew at SS (51.3 with padding 2), and the routed
layout met the clock-tree check: insertion 291.3, 227.0 and 194.3 ps, skew
55.8, 44.4 and 40.2 ps at SS, TT and FF. The encoder loop keeps 97.2 ps at
SS. A trial of the router's ``repair_clock_tree`` with a 45 ps skew bound on
this layout's routes took its one round back, since it cost 2.6 ps of
setup, and the skew stayed at 55.1 ps by the router's own measure.

**signoff-full3.** The whole sign-off on grid-pad3's layout (``signoff run
signoff/fxo.toml -D flow=build/snap3 -j 4 --record``, where build/snap3 was a
copy of the flow's folder whose stage hashes matched commit 4c0e8d9) ended
in SIGNOFF PASS with 28 checks passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1359 s
   drop/VDD  1.8737 % (at most 2), 13.1 mV at clkbuf_2_1__f_u_rx__0951_ (84.51, 134.19)
   drop/VSS  1.9823 % (at most 2), 13.9 mV at input680 (85.32, 134.46)
   setup/func/SS  0.012451 ns, otu_data[252] to u_tx.u_fifo.g_macro[3].u_regfile.u_macro/wdata_in[60]
   figures: power_mw=291.15 setup_slack_ns=0.012451 hold_slack_ns=0.005099
   SIGNOFF PASS fxo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop is higher than on grid-first (1.79% and 1.61%), and VSS has 0.1 mV
to spare. The worst points of both rails are the ends of the top rows
beside the north-west corner of the north register-file row, at x = 84 to
85.5 um, where a clock buffer and three input buffers sit. The core's M6
straps there end at the register files' grid, and the nearest core M7 strap
is 17 um away (M7 every 21.6 um), so those rows reach the mesh through a
long run of M6.

**M7 straps.** Two layouts of commit 4c0e8d9 with denser core M7 straps were
built through routing and measured with ``signoff run --only power,ir``.
Straps of 0.288 um every 10.8 um (m7-narrow) take as many M7 tracks as the
grid of full3, and gave 1.81% and 1.74%, but the placement moved and the
routed skew at SS came to 60.2 ps, over the limit. Straps of 0.544 um every
10.8 um (grid-m7) gave 1.72% and 1.57%, with the worst points now at
register-file clock buffers over the north row, and a skew of 55.1 ps. They
take 12.6% of M7's tracks, against 6.3%, and the flow's final setup at SS
fell from +9.8 to +4.2 ps. Commit eb2bfc3 keeps them, since the grid must
stay put through the kit-update ECO and a drop 0.1 mV under the limit left
that ECO no room.

**signoff-full4.** The whole sign-off on grid-m7's layout (``signoff run
signoff/fxo.toml -D flow=build/snap4 -j 4 --record``, build/snap4 being a
copy of the flow's folder whose stage hashes matched commit eb2bfc3) ended in
SIGNOFF PASS with 28 checks passed:

.. code-block:: text

   drop/VDD  1.7193 % (at most 2), 12 mV at clk_regfile_buffer_2 (163.458, 132.57)
   drop/VSS  1.5734 % (at most 2), 11 mV at clk_regfile_buffer_13 (133.758, 132.84)
   setup/func/SS  0.007539 ns, otu_data[86] to u_tx.u_fifo.g_macro[1].u_regfile.u_macro/wdata_in[22]
   hold/func/FF  0.005954 ns, otu_data[255] to u_tx.u_fifo.g_macro[3].u_regfile.u_macro/wdata_in[63]
   figures: power_mw=293.15 setup_slack_ns=0.007539 hold_slack_ns=0.005954
   SIGNOFF PASS fxo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout: insertion 295.3, 231.7 and
200.6 ps and skew 55.1, 45.9 and 44.7 ps at SS, TT and FF, SLVT 15.6% of
the instances, no unknown control output after reset, every chain shifted,
and the floorplan check passed with the encoder region at a mean of 47.7%
(densest bin 55.1%).

Not run or not checked
----------------------

* Metal density on M8 and M9 was not checked apart from sign-off's drc.
* Only the centred lattices were fed in sign-off. A lattice moved by 10 um
  was measured only in the study, with another tool.
* The skew at SS has 4.9 ps to spare; its cause, the register-file clock
  buffers aimed on placement estimates, is unchanged.
* Setup at SS has 7.5 ps and hold at FF 6.0 ps to spare, both on the framer
  inputs into the FIFO register files.
