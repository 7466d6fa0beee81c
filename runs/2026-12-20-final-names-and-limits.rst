Names, scan ports and slew after routing
========================================

A whole sign-off run on the final layout of route-reserve-order passed
placement, macros, grid, routing, DRC, LVS, slack and clocks, and failed
elsewhere for three faults of the back end.

**Shared names.** The trunk buffers and their nets were both named
``clk_core_trunk_N``, the register-file clock buffers and their nets
``clk_regfile_N``, and the lockup latches and their outputs
``scan_lockup_N``. A Verilog netlist keeps instances and nets in one name
space, so the netlist could not be read:

.. code-block:: text

   ERROR: Cannot add cell `\clk_core_trunk_0' because a signal with the same
   name was already created

This stopped gate simulation, equivalence, structure, crossings, power and
IR drop, and the same 31 nets lost their parasitics. The nets now take their
own names (``clk_trunk_N``, ``clk_regfile_N`` beside ``clk_regfile_buffer_N``,
``scan_lockup_out_N``), and the flow gate fails on any net that shares its
name with an instance. On the old layout it found the same 31.

**Scan input buffers.** Eight ``scan_in`` ports drove the first flip-flop of
their chain through pairs of inverters, which sign-off does not count as a
port buffer. The stitch stage now puts a BUFx2 beside each ``scan_in`` pin and
marks it and each ``scan_out`` buffer dont_touch, so that later repairs keep
them.

**Slew on the scan enable tree.** With the router's repair on extracted wires
left out (run route-portable), 25 pins at SS went over the 320 ps slew limit,
all on the ``scan_en`` buffer tree, the worst at 528 ps. Both modes hold
``scan_en`` by case analysis, and repair leaves such nets alone. The clock
tree and route stages now repair slew, load and fanout with ``scan_en`` free
and 20% margin on slew and capacitance, and then read the constraints again.

==========================  ==========================  ===================
Sign-off item               Before                      After (route-limits)
==========================  ==========================  ===================
parasitics SS, TT, FF       31 nets without             pass
port_buffers                8 ports without a buffer    pass
slew, func and shift, SS    25 pins over (route-        0 over
                            portable)
setup slack                 +11.4 ps                    +4.0 ps
hold slack                  +12.7 ps                    +9.4 ps
==========================  ==========================  ===================

The "before" slacks are from the whole run on route-reserve-order, the
"after" ones from ``--only parasitics,electrical,slack`` on route-limits. The
extra repair raised the SLVT share from 9.4% to 16.7% of the cells, against
the cap of 32%, and the flow's own setup WNS at SS fell to +1.4 ps. Not re-run
after the renaming: gate simulation, equivalence, structure, crossings,
power, IR drop, DRC and LVS.
