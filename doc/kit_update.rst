Kit update
==========

The late kit update bans the weakest drive of XOR2, XNOR2, AOI22 and OAI22 in
every threshold voltage, and every SLVT flip-flop, and raises wire capacitance
by 8% on M1 to M3 and by 5% on M4 to M7. Resistance, vias and the M8 and M9
mesh are unchanged. The block takes the update by ECO on its routed database.

Nothing of the update is committed. Scripts derive the ban list, the raised
extraction rules and layer RC, and Liberty without the banned cells from the
installed ASAP7 kit when you build, and write them to ``build/kit/``. The
figures in this guide come from ``make kit-update`` on the installed kit and
from ``make banned-count`` on the routed netlist of the frozen design
(commit e934108, 96,010 instances).

Running the update
------------------

You build every derived file with::

    make kit-update

Each step reruns only when the content of its inputs changes (the kit files
and the script), as the flow's stages do. The outputs are:

==================================  ==================================================
File                                Contents
==================================  ==================================================
``build/kit/ban_list.txt``          One banned cell a line, followed by its reason
``build/kit/swap_map.txt``          The replacement of each banned cell, with its reason
``build/kit/rcx_patterns.rules``    Extraction rules with the raised capacitance
``build/kit/setRC.tcl``             Layer RC with the raised capacitance
``build/kit/lib/``                  The Liberty files that the ECO stage loads,
                                    without the banned cells, and one list of them
                                    per corner (``liberty_SS.txt`` and so on)
``build/kit/*.log``                 What each script printed, with every figure
==================================  ==================================================

You count the banned instances in a netlist or a DEF with::

    make banned-count NETLIST=build/flow/final/fxo.v

It prints the count of each banned cell and fails while any remains, so it
is the exit check of the ECO. It also fails when the file cannot be read,
holds a statement it cannot parse, or holds no instance. The default
``NETLIST`` is the routed netlist of the flow.

``make check-kit-faults`` runs every script on bad inputs (see `Fault
cases`_) and passes only when each fails with the expected message.

Banned cells
------------

The ban list script reads every Liberty file of the kit, compressed or not,
and takes the threshold voltage and corner from the library name. The kit has
four flavours (LVT, RVT, SLVT and SRAM), and the ban covers all four,
although the flow loads only the first three.

A family is found by function and pin count, never by cell name. A cell
belongs to XOR2 or XNOR2 when it has exactly two inputs, one output and no
storage, and the truth table of the output's ``function`` is that of the
family. AOI22 and OAI22 cells have exactly four inputs, and every pairing of
the inputs is tried. A cell with a second output, such as the half adder,
therefore never counts.

The weakest drive is the candidate with the highest drive resistance, which
is read as the slope of the delay tables (``cell_rise`` and ``cell_fall``)
between 5.76 fF and 11.52 fF of load at 20 ps of input slew. Both loads lie
inside the load index of every candidate, and the slope is the mean of rise
and fall on the worst arc of the output. ``max_capacitance`` cannot decide
the AOI22 and OAI22 families, because their xp33 and xp5 cells both carry
23.04 fF. The script decides at SS, TT and FF and fails when the corners
disagree, or when two candidates lie within 2% of each other. Every corner
gave the same cell:

========  ==========  ===========================  ========================  ==============================
Family    Vt          Banned cell                  Drive resistance (kOhm)   Next weakest at SS (kOhm)
                                                   at SS / TT / FF
========  ==========  ===========================  ========================  ==============================
XOR2      LVT         XOR2xp5_ASAP7_75t_L          8.17 / 5.37 / 3.81        XOR2x1, 4.10
XOR2      RVT         XOR2xp5_ASAP7_75t_R          10.67 / 6.70 / 4.53       XOR2x1, 5.37
XOR2      SLVT        XOR2xp5_ASAP7_75t_SL         6.73 / 4.60 / 3.36        XOR2x1, 3.38
XOR2      SRAM        XOR2xp5_ASAP7_75t_SRAM       14.56 / 8.65 / 5.53       XOR2x1, 7.30
XNOR2     LVT         XNOR2xp5_ASAP7_75t_L         8.16 / 5.39 / 3.81        XNOR2x1, 4.11
XNOR2     RVT         XNOR2xp5_ASAP7_75t_R         10.69 / 6.71 / 4.53       XNOR2x1, 5.36
XNOR2     SLVT        XNOR2xp5_ASAP7_75t_SL        6.72 / 4.60 / 3.35        XNOR2x1, 3.37
XNOR2     SRAM        XNOR2xp5_ASAP7_75t_SRAM      14.57 / 8.65 / 5.53       XNOR2x1, 7.31
AOI22     LVT         AOI22xp33_ASAP7_75t_L        12.23 / 8.07 / 5.71       AOI22xp5, 8.17
AOI22     RVT         AOI22xp33_ASAP7_75t_R        16.02 / 10.05 / 6.78      AOI22xp5, 10.68
AOI22     SLVT        AOI22xp33_ASAP7_75t_SL       10.08 / 6.88 / 5.04       AOI22xp5, 6.72
AOI22     SRAM        AOI22xp33_ASAP7_75t_SRAM     21.86 / 12.97 / 8.28      AOI22xp5, 14.57
OAI22     LVT         OAI22xp33_ASAP7_75t_L        12.24 / 8.06 / 5.71       OAI22xp5, 8.16
OAI22     RVT         OAI22xp33_ASAP7_75t_R        16.01 / 10.04 / 6.78      OAI22xp5, 10.68
OAI22     SLVT        OAI22xp33_ASAP7_75t_SL       10.08 / 6.88 / 5.04       OAI22xp5, 6.72
OAI22     SRAM        OAI22xp33_ASAP7_75t_SRAM     21.84 / 12.97 / 8.27      OAI22xp5, 14.56
========  ==========  ===========================  ========================  ==============================

Every family has three drives in every flavour, and the third (x2 for XOR2
and XNOR2, x1 for AOI22 and OAI22) is stronger again.

An SLVT flip-flop is an SLVT cell with an ``ff`` group, or an ``ff_bank``
group for the multi-bit cells. The script bans 26 of them:

- ``DFFHQNx1``, ``DFFHQNx2``, ``DFFHQNx3``, ``DFFHQx4``, ``DFFLQNx1``,
  ``DFFLQNx2``, ``DFFLQNx3`` and ``DFFLQx4``,
- the scan flip-flops ``SDFHx1`` to ``SDFHx4`` and ``SDFLx1`` to ``SDFLx4``,
- ``DFFASRHQNx1``, with asynchronous set and reset,
- the multi-bit ``DFFHQNV2Xx1`` to ``x3``, ``DFFHQNV4Xx1`` to ``x3`` and
  ``DFFHQNH2V2Xx1`` to ``x3``, which the flow does not load,

each with the suffix ``_ASAP7_75t_SL``. Latches and integrated clock gates
are not flip-flops and stay allowed. A latch has a ``latch`` group, and the
kit's clock gates have a ``statetable`` and the ``clock_gating_integrated_cell``
attribute. The kept SLVT cells are ``DHLx1`` to ``x3``, ``DLLx1`` to ``x3``
(the scan lockup latch is a ``DLLx1``) and the ten ``ICG`` cells. A
sequential cell that is none of the three stops the script.

The list holds 42 cells. The script fails when a family is missing in any
flavour, when a flavour lacks a corner, when a cell cannot be judged, or when
no SLVT flip-flop is found.

Banned instances in the frozen layout
-------------------------------------

The routed netlist of the frozen design (commit e934108) holds 27,660 banned
instances of 12 cells among its 96,010 instances. It holds no SLVT
flip-flop, because synthesis and the scan swap keep every flip-flop LVT, so
the ECO replaces gates only. The ECO layout holds none (``make
eco-banned-count``).

===========================  =========
Cell                         Instances
===========================  =========
OAI22xp33_ASAP7_75t_R        6,084
AOI22xp33_ASAP7_75t_R        5,930
XNOR2xp5_ASAP7_75t_L         5,694
XNOR2xp5_ASAP7_75t_R         4,233
XOR2xp5_ASAP7_75t_L          1,714
XOR2xp5_ASAP7_75t_R          1,370
XNOR2xp5_ASAP7_75t_SL        799
AOI22xp33_ASAP7_75t_L        626
OAI22xp33_ASAP7_75t_L        560
XOR2xp5_ASAP7_75t_SL         350
AOI22xp33_ASAP7_75t_SL       194
OAI22xp33_ASAP7_75t_SL       106
Total                        27,660
===========================  =========

Replacements
------------

``scripts/swap_map.py`` writes ``build/kit/swap_map.txt``, the replacement of
each banned cell from the slow corner's Liberty: the next stronger drive of
the same family and Vt (XOR2xp5 and XNOR2xp5 become x1, AOI22xp33 and
OAI22xp33 become xp5, about half and two thirds of the drive resistance), and
for an SLVT flip-flop the LVT flip-flop of the same name and drive. It fails
when a banned cell has no stronger allowed drive of its family.

Raised capacitance
------------------

Two kit files carry wire capacitance. The extraction rules
(``rcx_patterns.rules``, in OpenRCX format) drive extraction after routing,
and the layer RC (``setRC.tcl``) drives the estimates before it.

In the rules, each pattern starts with ``Metal N`` and a kind (``OVER``,
``UNDER``, ``DIAGUNDER``, ``OVERUNDER`` or ``RESOVER``), and the first number
is the metal of the wire that the pattern describes. ``Metal N`` is the N-th
routing layer of the technology LEF, so 1 to 9 are M1 to M9 and 10 is the
pad layer. The script checks this against the table widths. A row of a
capacitance pattern holds the spacing, the coupling capacitance, the fringe
capacitance and the resistance, each per unit length. The script scales the
second and third numbers by the factor of the wire's metal and copies the
spacing and resistance. ``RESOVER`` rows hold resistance against the
spacings to the neighbours, so they are copied unchanged.

In the layer RC, ``-capacitance`` of each ``set_layer_rc -layer`` line is
scaled, and via lines are copied. The two ``set_wire_rc`` lines (signal and
clock) give averages over several layers, including M1 to M3, so they take
the larger factor, 1.08. This keeps the estimates before routing on the
pessimistic side.

After writing, the script reads the original and the copy again and compares
every value. It fails when a layer from M1 to M9 has no capacitance table,
when a value is not scaled by its layer's factor within one part in a
million, or when a spacing or a resistance has changed. The comparison gave:

=======  ======  ==============  ============  ===========
Layer    Factor  Rules values    Rules ratio   setRC ratio
=======  ======  ==============  ============  ===========
M1       1.08    185             1.080000      1.080000
M2       1.08    331             1.080000      1.080000
M3       1.08    416             1.080000      1.080000
M4       1.05    514             1.050000      1.050000
M5       1.05    546             1.050000      1.050000
M6       1.05    562             1.050000      1.050000
M7       1.05    496             1.050000      1.050000
M8       1.00    351             1.000000      not set
M9       1.00    365             1.000000      not set
=======  ======  ==============  ============  ===========

Every ratio is the same for the smallest and largest value of the layer.
The signal and clock averages of the layer RC rose by 1.080000, and every
resistance and via is unchanged.

To confirm the meaning of the columns, the current routed layout was
extracted with OpenROAD once with the kit's rules and once with the raised
ones. The wire capacitance of all nets rose from 108.00 pF to
114.90 pF (a ratio of 1.064, between the two factors), and the total
resistance was equal to the last digit. This extraction is not a make target.

Derived Liberty
---------------

Sign-off and the ECO load the AO, INVBUF, OA, SEQ and SIMPLE libraries of
LVT, RVT and SLVT at SS, TT and FF, 45 files, taking the first file by name
where the kit has two. ``scripts/derive_liberty.py`` copies each of them to
``build/kit/lib/`` with the banned cells' ``cell`` groups cut out and every
other byte kept, so that no banned instance can be timed. The removals per
corner are:

===========================  ======  ==========================================
Library                      Cells   Removed
===========================  ======  ==========================================
AO, each Vt                  42      1 (AOI22xp33)
OA, each Vt                  34      1 (OAI22xp33)
SIMPLE, each Vt              56      2 (XOR2xp5, XNOR2xp5)
SEQ, SLVT                    33      17 flip-flops, leaving 6 latches and 10
                                     clock gates
INVBUF each Vt, SEQ LVT      37, 33  none
and RVT
===========================  ======  ==========================================

That is 29 cells a corner and 87 in all. The multi-bit flip-flops and the
SRAM cells are in no file that is loaded. The script reads each copy back
and checks that exactly the expected cells remain. It then reads the 15
copies of each corner in OpenSTA, which found 577 cells and no banned one at
every corner, and reports a kept neighbour of each removed cell
(``AOI22xp5``, ``OAI22xp5``, ``XOR2x1`` and ``DHLx1_ASAP7_75t_SL``).

The ECO stage reads these copies, so that its timing and repairs never see a
banned cell. The ECO's sign-off corners do not: given the copies, sign-off
could not read the banned cells of the frozen layout and synthesized netlist
that it compares the ECO with, so its frozen logic check counted 41,841
changes and its size and equivalence checks found 11 cell types without a
view (run eco-full1). Its corners take the kit's files as installed, linked
under ``build/kit/lib_kit``, with the raised extraction rules, and the
banned-instance count of the project is the only check that no banned cell
remains.

The 200G variant is built on these copies from synthesis on, so nothing in
its netlists holds a banned cell, and its sign-off corners read the copies
with the raised rules. Its whole sign-off passed so (run 200g-full2), and
the project's count also finds no banned instance in its netlist and DEF.

Note that these copies are the kit's own files less the banned cells. The
register files keep their own Liberty, which holds no banned cell.

Power recovery
--------------

The kit-update ECO replaces every banned cell by the next stronger drive, so
the ECO layout draws more power than the frozen design. A second ECO stage
takes that power back on the routed ECO database. You run it with::

    make recovery

It reads ``build/eco/route/fxo.odb`` with the derived Liberty, the ban list
as ``dont_use`` and the raised capacitance, and prices every step with the
workload's activity on the ECO netlist (``make power-eco`` writes it, see the
integration notes, section "Power by group and unit"). The script is
``eco/power.tcl``, with its procedures in ``eco/common.tcl``. It keeps the
scan enable tree's nets, buffers and inverters as the ECO left them, because
case analysis holds the tree constant and no step sees its slew. Its steps
are:

1. The clock tree buffers that drive registers alone, the fewest registers
   first, take the smallest size and the highest threshold voltage that keep
   their registers' clock at least 5 ps ahead of the register files', the
   slew at their pins within 65 ps at SS, and the setup and hold margins of
   the paths that the registers launch and capture. The register files hang
   on buffers of their own, which do not change, so the skew does not grow.
2. The resizer's power recovery sizes cells down and changes threshold
   voltages where the workload's power falls. It takes its work back when the
   worst slack ends under its margin, so the stage tries margins of 16, 14,
   12 and 10 ps in turn.
3. Data cells other than registers move one threshold voltage up in passes,
   each pass taking the cells whose worst setup slack is at least 150 or
   100 ps. Where a path then falls under the margin, the moved cells on it and
   on its nets move back, and a pass is taken back whole where none is found.
   Registers stay, because their clock pins load the tree.
4. The constraints are read again, since the port budgets follow the
   registers' mean clock arrival. The cells of a new size are legalized with
   all others locked and their nets routed again.
5. Setup and hold are repaired on extracted wires to 17.5 ps and 9.5 ps, as
   in the kit-update ECO.
6. The buffers of the scan inputs whose paths into the fabric registers are
   keep less than 20 ps move to SLVT. The flow keeps these buffers from every
   repair, and the later budgets of step 4 cost their paths most. The
   footprint and pins stay, so nothing is routed again. The rows are then
   filled and checked.

``build/power/route/summary.txt`` gives the worst slack of each scene and the
power at TT after every step. ``make check-own-recovery`` runs the project's
own checks on the result, with the skew limit held at 50 ps, and
``signoff/fxo_power.toml`` is its sign-off.

Fault cases
-----------

``make check-kit-faults`` runs ``tests/cases/kit_update/run_cases.sh``. The
small library ``neutral_SLVT_TT.lib`` is written for these cases and gives
its cells names that say nothing of their function. Inputs taken from the
kit are cut down at run time under ``build/kit/cases/``. The last run gave:

==========================  ======================================  =========================================
Case                        Input                                   Result
==========================  ======================================  =========================================
ban_neutral                 The small library                       Pass, bans the weak XOR2, the XNOR2,
                                                                    AOI22 and OAI22 and the flip-flop only
ban_no_flop                 The small library less its flip-flop    Fails, no SLVT flip-flop
ban_no_oai22                The kit at TT with OAI22 cut from RVT   Fails, no OAI22 cell in RVT
ban_kit_typical             The kit at TT                           Pass, the list for the count cases
count_planted               Netlist with two banned cells planted   Fails, 2 banned instances
count_planted_def           DEF with one banned cell planted        Fails, 1 banned instance
count_clean                 The planted netlist with both replaced  Pass
count_empty                 Netlist without instances               Fails, no instance
count_missing               A netlist that does not exist           Fails, cannot read
raise_kit                   The kit's rules and layer RC            Pass
raise_no_m3                 The kit's rules with M3 cut             Fails, no capacitance table for M3
raise_unscaled              The kit's files checked as the copies   Fails, M1 scaled by 1.000000
raise_changed_resistance    Raised layer RC with M2 resistance      Fails, resistance of M2 changed
                            changed
derive_neutral              The small library                       Pass, 5 cells removed, read in OpenSTA
derive_cut_off              The small library cut off mid-file      Fails, a group left open
==========================  ======================================  =========================================

The runner itself fails when a case ends otherwise. This was seen once, with
a clean netlist expected to fail.

What is not covered
-------------------

The scripts check the derived files, not the ECO. Whether timing closes at
the raised capacitance is for the ECO's own sign-off, which reads the raised
rules but the kit's own Liberty. The drive figure is a slope at one
input slew and one load range, which is enough to rank the sizes of one
family but is not an output resistance for any other use.
