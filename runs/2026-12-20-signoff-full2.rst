First whole sign-off
====================

The whole sign-off ran on the routed layout of commit 81a1fa8 (RTL of commit
446497c) with ``signoff run signoff/fxo.toml --record``, in both modes at SS,
TT and FF, with the ``workload`` run's activity for power. It took 45
minutes with four cores. Every check passed but the static IR drop.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 9.3931 % (at most 2), 65.8 mV at u_rx.g_stream[10].u_deskew.u_buffer.u_macro (169.342, 118.08)
           fail drop/VSS: 10.157 % (at most 2), 71.1 mV at clk_regfile_buffer_6 (193.158, 132.3)
   SIGNOFF FAIL fxo (not signed off): 27 passed; failed: ir

==========================  ===================  ==================
Figure                      Specification        full2
==========================  ===================  ==================
Setup slack                 not negative         +3.97 ps
Hold slack                  not negative         +9.42 ps
Power at TT                 none                 292.3 mW
Static IR drop, VDD         at most 2%           9.39%
Static IR drop, VSS         at most 2%           10.16%
Wire length                 none                 617,962 um
Synthesized cells           about 80,000         80,948
==========================  ===================  ==================

An earlier run (full1, on the layout before the renaming of the trunk and
register-file clock nets) failed gate simulation, equivalence, structure,
crossings, power and IR drop because a cell and a net shared a name, and the
electrical check because eight ``scan_in`` ports had no buffer. Both were
mended in the back end, as its record of names and limits says.

The drop is far above the limit even though sign-off fed each rail over all
ten of its M9 straps, which is a more generous feed than the specification's
15 um pad every 40 um. The block draws 292 mW in 0.028 mm2, 10.4 W/mm2,
about two and a half times the density that the plan's review assumed for
the deskew rows. A 20 um map of the VDD drop shows 40 to 65 mV over both
register-file rows and 15 to 30 mV over the logic between them, so the
lower levels of the grid carry most of it, not only the register files'
straps. The grid must be made denser before the bump feed is given to
sign-off. This stands in ``signoff/pending``.

The project's own checks are not part of the command and ran separately on
this layout: the scan shift through all 16 chains, the clock tree (269.6 ps
and 49.8 ps at SS), the SLVT share (16.7%) and the floorplan check passed.
The four-state simulation ran on the synthesized netlist, not the routed one,
and passed.
