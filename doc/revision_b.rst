Revision B of the 400G block
============================

Revision B gives firmware the number of bad markers in a row that loses
marker lock, as the field ``LOSS`` in bits 7:4 of ``MARKER_CFG`` (interface
specification, sections "Marker lock" and "Registers"). It resets to 3, so
revision B out of reset behaves as revision A. It is made as an ECO on the
routed layout of release 1.2 (the power recovery of the kit-update ECO), not
as a new build, and it becomes the 400G hand-off. The 200G variant stays at
revision A.

The same ECO brings the alignment rounds of the RTL to the layout. A marker
counts for a round only once it has been judged, and only if its stream is
still locked then, so a marker that ends a lock never completes a round
(interface specification, section "Deskew and alignment"). Releases 1.0 to
1.2 were laid out before that mend.

The change
----------

Revision B is a patch in ``eco/revb/`` that make applies to a copy of the
RTL, model and bench in ``build/revb/src`` (``make revb-src``), followed by
the project's own bench checks (``tests/bench/``). The RTL, model and bench
themselves do not change. Earlier releases rebuild from the release RTL,
which ``eco/release/rtl.patch`` gives back in ``build/release/src``.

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
                       compare with 2 becomes "the run is at least ``LOSS - 1``",
                       where a ``LOSS`` of 0 counts as 1
AHB read data          Bits 7:4 of a ``MARKER_CFG`` read carry ``LOSS``
Lane lock and          From the RTL: a marker counts for a round in the cycle after
alignment control      its check, while its stream is locked, and a round ends in
                       any cycle with a lock down. The start wait is 3 cycles, not 7
=====================  ==============================================================

That adds 44 registers: 4 in the register bank, 4 in the snapshot, 4 in the
core copy, and 2 in each lane-lock unit. The alignment mend adds none. No
port, clock, memory or reset changes. A write to ``MARKER_CFG`` already sets ``CFG_PENDING``.

How the change is derived
-------------------------

The patched RTL is synthesized with the flow's own synthesis script and the
kit update's Liberty and ban list (``make revb-synth``). Its netlist and the
routed netlist of release 1.2 keep every register under the RTL's name, so
``eco/revb_derive.py`` compares the two point by point. Every register
output, register-file output and input takes the same 4,096 random values in
both, with ``scan_en`` at 0. The changed points are:

* a register whose data input takes other values, or a clock gate whose
  enable does,
* a register that only the patched netlist has,
* an output that takes other values, or that reads a new register. Random
  values miss a change that only a rare decode shows, such as a read of one
  register address.

Each changed point takes the patched netlist's whole logic, down to
registers and inputs. A register or input that this logic reads comes from
the same register or port of the routed layout, or a buffer that it drives,
never from a net that only looks equal on the random values. A new buffer
beside that source takes the new loads, so the old paths through it keep
their delay. Logic that the patched netlist shares between units (the
decode of ``LOSS`` that every lane-lock unit reads) is taken once for each
unit and placed beside it. Cells of the routed layout that drive nothing
once the changed points are reconnected are removed. The changed netlist is
read back and held to the patched netlist on the same values, and the
stage writes what it adds, removes and reconnects to its folder. The ECO
layout's netlist is proved equal to the patched RTL by the equivalence
checker before it is signed off.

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
3. The new registers are shared out over the 16 chains so that the chains
   end within one flop of each other, as stitching left them, each to the
   chain with room whose nearest register on the same clock lies nearest. A
   new register joins right after that register and takes the scan enable
   net of its nearest old neighbour. The derivation writes the new chain
   list for the scan shift test.
4. The new cells are sized and the changed nets buffered on placement
   estimates, with every other cell and net kept. The change reaches from
   the 16 lane-lock units to the alignment control, and routed as
   synthesized it starts more than a nanosecond short, which the repair on
   routed wires does not take on.
5. Only the changed nets are routed again. Extraction and a repair on the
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
of at least +8 ps. Every limit of the frozen design still holds, because the
locked limits file is included whole. The project's own checks on it are
the core skew at every corner (at most 50 ps, as kept for the recovery),
insertion delay (at most 380 ps at every corner), the SLVT
share (at most 32%), banned instances in the netlist and the DEF, the
floorplan and scan check, the scan shift
through all 16 chains, the four-state check, frozen items and pin order, and
equivalence of the ECO netlist with the patched RTL.

The static drop (at most 2% per rail) is judged by sign-off's drop check
alone. The project has no drop analysis of its own, and writes none beside
sign-off's. The change leaves every supply wire in place, which the own
frozen-layout comparison checks.
