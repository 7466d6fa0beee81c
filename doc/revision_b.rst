Revision B of the 400G block
============================

Revision B gives firmware the number of bad markers in a row that loses
marker lock, as the field ``LOSS`` in bits 7:4 of ``MARKER_CFG`` (interface
specification, sections "Marker lock" and "Registers"). It resets to 3, so
revision B out of reset behaves as revision A. It is made as an ECO on the
routed layout of release 1.2 (the power recovery of the kit-update ECO), not
as a new build, and it becomes the 400G hand-off. The 200G variant stays at
revision A.

The change
----------

The frozen design's RTL, model and bench do not change, so every earlier
release still rebuilds from them. Revision B is a patch in ``eco/revb/`` that
make applies to a copy of them in ``build/revb/src`` (``make revb-src``).

=====================  ==============================================================
Unit                   Change
=====================  ==============================================================
Register bank          ``marker_loss``, 4 bits behind the configuration clock gate,
                       reset 3, written from bits 7:4 of a ``MARKER_CFG`` write and
                       read back in the same bits
Configuration sender   The snapshot grows from 149 to 153 bits, ``LOSS`` at the top,
and receiver           so every existing bit keeps its index. The core copy resets
                       to 3
Lane lock (16 units)   The count of bad markers in a row grows from 2 to 4 bits. The
                       compare with 2 becomes a compare with ``LOSS - 1``, where a
                       ``LOSS`` of 0 counts as 1
AHB read data          Bits 7:4 of a ``MARKER_CFG`` read carry ``LOSS``
=====================  ==============================================================

That adds 44 registers: 4 in the register bank, 4 in the snapshot, 4 in the
core copy, and 2 in each lane-lock unit. No port, clock, memory or reset
changes. A write to ``MARKER_CFG`` already sets ``CFG_PENDING``.

How the change is derived
-------------------------

The patched RTL is synthesized with the flow's own synthesis script and the
kit update's Liberty and ban list. Its netlist and the routed netlist of
release 1.2 keep every register under the RTL's name, so the two are
compared point by point. ``eco/revb_derive.py`` gives every net of both a
signature: the value that it takes for 2,048 random values of every register
output, register-file output and input port, with ``scan_en`` at 0. A
register whose data input has a new signature, a register that only the
patched netlist has, and an output port with a new signature are the changed
points. For each changed point, the logic that drives it in the patched
netlist is taken over, and the taking stops at every net whose signature a
net of the routed layout already has. That net is reused, the one nearest to
the changed point where several carry the same value. Cells of the routed
layout that drive nothing once the changed points are reconnected are
removed. The derivation writes what it adds, removes and reconnects to the
stage's folder, and the run record gives the counts. A signature match is
only a likelihood, so the ECO netlist is proved equal to the patched RTL by
the equivalence checker before it is signed off.

Layout
------

The ECO (``eco/revb.tcl``) runs on the routed database of the recovered
layout, under the kit update as the earlier ECO stages do: the derived
Liberty, the ban list as ``dont_use`` and the raised capacitance. Every cell
and net outside the change keeps its master, place and route.

1. Fill is taken out. New cells are placed at the centre of the pins that
   they connect to and legalized into free sites with every other cell
   locked.
2. A new register takes the clock net of the nearest register on the same
   clock gate, so the tree is not rebuilt.
3. A new register joins the scan chain of the nearest register on the same
   clock, right after it, and takes its scan enable net. No chain may grow
   more than 1% past the shortest. The stage writes the new chain list for
   the scan shift test.
4. Only the changed nets are routed again. Extraction and a repair on the
   extracted wires follow, with every cell and net outside the change kept
   as it is, so the repair can only size the new cells and buffer the
   changed nets.

Checks
------

The sign-off configuration ``fxo-revb`` (``signoff/fxo_revb.toml``) reads
the patched RTL and bench, starts its frozen table from the recovered
layout, and keeps the macros, ports, pins, pin order, outline and supply
wiring. Its goals are the change size (``eco_cells_changed``), ``power_mw``
of at most 292.2, worst setup at SS of at least +20 ps and worst hold at FF
of at least +8 ps. The project's own checks on it are the core skew at SS
(at most 50 ps), insertion delay (at most 380 ps at every corner), the SLVT
share (at most 32%), banned instances in the netlist and the DEF, static
drop (at most 2% per rail), the floorplan and scan check, the scan shift
through all 16 chains, the four-state check, frozen items and pin order, and
equivalence of the ECO netlist with the patched RTL.
