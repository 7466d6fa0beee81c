Router violations at a register-file pin edge
=============================================

The first detailed route of the clock-tree database ended with 256 rule
violations that five rounds of the router did not reduce: 96 metal spacing
and 48 end-of-line spacing faults on M4, 53 cut spacing faults on V3, 30
end-of-line keep-out faults and 19 corner spacing faults on M4, and a few on
M2, M3 and V4. The router's report placed them at:

.. code-block:: text

   17 at ( 95.06 103.88 ) - ( 95.12 105.10 )
   15 at ( 95.06 108.06 ) - ( 95.12 109.30 )
   13 at ( 95.06 7.21 ) - ( 95.12 8.42 )

Of the 256, 252 lay on the line x = 95.1 to 95.2 um, which is the pin edge of
the two westmost deskew register files (streams 0 and 1, one in each row).
Their pins are 24 nm squares on M4 at the macro boundary. A picture of the
routed area showed wires that cross the macro rows on M6 and M7 dropping via
stacks to M4 and M3 right at the pin exits, where they crowded the exits and
the vias of neighbouring pins. The other pin edges carried fewer such wires.

=========================================  =================  ===================
Trial                                      After the route    After a clean-up
                                                              pass of the router
=========================================  =================  ===================
route stage, first run                     256                not run
trial route, same settings                 350                317
trial route with wires off the track grid  243                184
trial route, M5 and V4 out of pin strips   0                  0
=========================================  =================  ===================

The route stage now lays an obstruction on M5 and V4 along every register
file's pin edge, from 0.2 um inside the macro to 0.5 um outside it, before
global routing, and removes it before the database is written. Wires from
above can no longer land a via there, and the pins leave on M4 as before. The
detailed route then reached zero violations in its fourth round, and every
later run of the stage has ended at zero. The obstruction costs the M5 tracks
of a 0.7 um strip beside each register file, where no cells stand anyway
because of the 1.08 um halo.

Checked after the fix: the router's rule check (zero), the flow gate's check
that a wire end or via of each net lies on each of its pins (zero misses), and
the antenna check (zero, as ASAP7 states no antenna rules). Not run: sign-off's
KLayout DRC on the streamed GDS.
