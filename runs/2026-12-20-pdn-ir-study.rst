Power grid for the bump feed
============================

This is a study on a copy of the routed block. Its grid was a proposal for
the next layout run. The flow later took it with the wider mesh of trial C,
because the deck's spacing rules on M8 and M9 rule out the narrow mesh (see
`2026-12-20-grid-bump-feed.rst`_). The study's own measuring script is not in
the repository.

.. _`2026-12-20-grid-bump-feed.rst`: 2026-12-20-grid-bump-feed.rst

The static drop of the routed block was measured again outside sign-off, and
denser grids were tried on the same placement until the bump feed of the plan
met 2% on both rails. The measurement is OpenROAD's ``analyze_power_grid`` on
sign-off's own database of the full2 run, with sign-off's layer and cut
resistances (M8 and M9 at 0.401 ohm a square, V8 at 6.3 ohm a cut) and its
per-instance power (292.3 mW, the 1.8 mW and 1.6 mW register-file adders
included). Each trial grid was built by pdngen on that database after its
supply wires had been removed, so the cells and their power stay where the
routed block has them. On the routed grid, fed over all ten M9 straps as
sign-off feeds it, the measurement gave 65.8 mV (9.39%) on VDD, the same as
sign-off, and the grid rebuilt from the current settings gave the same figure.

Cause
-----

The block draws 292.3 mW at TT, 418 mA a rail, in 28,100 um2 (10.4 W/mm2).
The 21 register files take 204.5 mW of it (70%). Sign-off's power gives
every one the same 7.8 mW of internal power from its Liberty view, and adds the
1.8 mW or 1.6 mW of the specification on top, so every register file draws
9.5 to 9.8 mW, about 14 mA, through a footprint of 8.36 um by 33.6 um (28 um
for the FIFO macros). The plan's review assumed 1.8 mW each (28.8 mW for the
deskew rows), five times less. The logic between the macro rows adds 88 mW,
about 6.7 W/mm2.

The routed grid has every level too sparse for that density:

* Half of the deskew macros have no M7 strap over them (M7 every 21.6 um),
  so their 14 mA runs sideways on the 0.288 um M6 straps over up to 10 um.
* The macros' M5 straps reach M6 only where a core M6 strap crosses them,
  every 10.8 um a rail.
* In the logic band the M5, V5, M6 and M7 levels each add 5 to 8 mV, by the
  usual estimate for a load spread between the crossing straps.
* The M8 and M9 mesh (1.6 um every 20 um a rail) is about 5 ohm a square for
  each rail, so a feed at bumps instead of all straps adds a third (VDD)
  to three fifths (VSS) to the drop.

With the plan's bumps on the routed grid, the drop was 89.1 mV (12.7%) on VDD
and 114 mV (16.3%) on VSS.

Grid
----

The grid that met 2% keeps the rails and the core M6 and M7 straps, and
changes these:

==============================  =====================  =====================
Level                           Routed                 Proposed
==============================  =====================  =====================
M5 core straps                  0.12 um every 10.8 um  0.12 um every 2.7 um
M6 core straps                  0.288 um every 10.8    unchanged
M7 core straps                  0.544 um every 21.6    unchanged
M8 and M9 mesh                  1.6 um every 20 um     0.496 um every 1.072
Register files, M5              0.12 um every 2.16     unchanged
Register files, M6              none                   0.288 um every 2.16
Register files, M7              none                   0.544 um every 4.32
Register files, vias            M4 to M6               M4 to M8
Halo of the macro grid          1.08 um                none
==============================  =====================  =====================

The dense M5 straps matter most. With M5 every 5.4 um and M6 every 5.4 um the
worst drop stayed at 18.7 mV, in the rows at the edges of the deskew channels
where the register-file clock buffers sit, because those rail ends were fed
from one side only. With M5 every 2.7 um it fell to 11.6 mV. The remaining
VSS hot spot (14.0 mV) was in the row under the FIFO macros, whose rails had no
via up inside the grid's halo, as the grid stage warned. Without the halo it
fell to 12.4 mV and the warning went away. The M8 and M9 mesh was first made
of 2.0 um straps every 6.0 um a rail, a third of the area for each rail and
the most that straps of 1 um or wider allow, since those need 1 um of
spacing. Straps of 0.496 um need only 0.04 um, so the proposed mesh gives
each rail 46% of the area and took another 0.9 mV and 2.1 mV off.

Measured drop
-------------

Every figure below is the worst drop of this study's measurement. The bump
feed puts each rail's 15 um pads on a 40 um lattice centred on the die, with
VSS moved by 20 um in x and y, and feeds the part of each pad that lies over
the rail's M9 straps.

====================================  ==========  ============  ============
Grid                                  Feed        VDD           VSS
====================================  ==========  ============  ============
Routed                                all straps  65.8 mV       not measured
Routed                                bumps       89.1 mV       114 mV
Routed, with the mesh of trial C      bumps [1]_  52.4 mV       not measured
Trial A (M5 and M6 at 5.4)            bumps       18.7 mV       18.7 mV
Trial A (M5 and M6 at 5.4)            all straps  14.5 mV       not measured
Trial A with M5 at 2.7                bumps       11.6 mV       not measured
Trial B (M5 at 2.7, M6 at 10.8)       bumps       11.8 mV       14.0 mV
Trial B without halo                  bumps       11.7 mV       12.4 mV
Trial B without halo                  all straps  9.0 mV        9.1 mV
Trial B without halo                  bumps [1]_  20.1 mV       19.0 mV
Trial C (mesh 2.0 um every 6.0)       bumps       11.2 mV       12.4 mV
Trial C                               bumps [1]_  19.2 mV       18.2 mV
Trial C with M5 at 3.6                bumps       15.8 mV       14.7 mV
Proposed                              bumps       10.3 mV       10.3 mV
Proposed                              bumps [1]_  15.4 mV       14.8 mV
====================================  ==========  ============  ============

Trials A and B have the register-file straps of the proposed grid, a mesh of
2.0 um straps every 6.0 um, and M7 core straps of 0.288 um every 10.8 um.
Trial B without halo and trial C differ only in the M7 core straps, which
trial C returns to those of the routed grid. That changed the drop by less
than 0.6 mV. The proposed grid is trial C with the narrow mesh.

.. [1] With the lattice moved 10 um towards the south-west for VDD and 10 um
   towards the north-east for VSS. Each rail then has no bump row over one of
   the two macro rows.

Sign-off's limit is 14 mV. The proposed grid meets it with 3.7 mV to spare on
the centred lattice and fails by 0.8 mV (VSS) and 1.4 mV (VDD) on the moved
one. The integration notes must therefore ask for a bump row of each
rail over each register-file row, or denser bumps, and not only for a bump
every 40 um.

Feed points
-----------

``feed_points.py`` reads the M9 straps of each rail from the grid stage's DEF
and writes the pads of the centred lattice and the list for sign-off's
``[power]`` sources. It gives a point every 2.5 um along each strap under a
pad: 1,533 points under 15 pads for VDD, and 1,846 under 24 pads for VSS,
eight of which lie partly outside the die. It stops with an error when a rail
has no M9 strap or no strap under any pad.

Routing cost
------------

The share of signal tracks that the straps block is estimated from the strap
width, the pair spacing and 0.072 um of wide-wire spacing on each side. The
register files cover 20% of the die.

=====  =================  ===================  =================
Layer  Routed, whole die  Proposed, logic      Proposed, over
                                               register files
=====  =================  ===================  =================
M5     8.0%               17.8%                22.2%
M6     7.9%               7.9%                 39.3%
M7     6.3%               6.3%                 31.5%
=====  =================  ===================  =================

Over the whole die this is 18.7% of M5, 14.2% of M6 and 11.4% of M7, against
8.0%, 7.9% and 6.3% today. That is well above the few percent that the
routing was meant to lose. M5 at 3.6 um (13.3% of the logic's M5 tracks)
missed the limit by 1.8 mV. The block was not placed or routed with the new
grid, so whether it still routes is open.

Not run or not checked
----------------------

* No placement, routing, DRC or sign-off ran with the new grid. Only the
  flow's grid stage ran, on the scan-stage database, and its supply shapes
  match the measured grid in stripes and vias on every layer, except 10 small
  M7 to M8 via arrays on VDD and 4 on VSS, which the measured grid has twice.
* ``check_shorts.py`` found no VDD strap overlapping a VSS strap on any layer
  of the grid stage's DEF, and found the overlap in a damaged two-strap case.
  Spacing between the straps was not checked.
* Sign-off takes feed points, not boxes. The measurement fed whole pad areas
  of the straps, while the feed list gives sign-off a point every 2.5 um
  along each strap under a pad. How sign-off turns a point into a feed was not
  checked, so its figure may differ from the one above.
* The VSS figure on the routed grid with all straps fed was not measured here.
  Sign-off read 71.1 mV for it.
* Only two lattice positions were measured, so the worst alignment is unknown.
* The mesh of narrow straps has 22,692 M8 to M9 via arrays a rail and 3,400
  feed points. The kit's rules for metal density on M8 and M9, if any, were
  not checked, and neither was the run time of sign-off's drc and ir checks
  on it.
* The register files' Liberty power was not judged. If the 1.8 mW and
  1.6 mW of the specification were meant to replace it rather than add to
  it, the block would draw about 125 mW and a much lighter grid would do.
