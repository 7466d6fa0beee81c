Revision B by functional ECO
============================

Revision B adds ``MARKER_CFG.LOSS`` (interface specification, section
"Marker lock"). It was made on the routed database of the recovered layout
(release 1.2, build/power/route), under the kit update, by ``make revb``.
The plan is in the document "Revision B of the 400G block".

Derivation
----------

The patched RTL was synthesized with the flow's own script, the kit update's
Liberty and its ban list (89,068 cells, 15,411 flip-flops, 44 more than the
frozen synthesis). ``eco/revb_derive.py`` compared that netlist with the
recovered layout's routed netlist (97,568 instances). Every register output,
register-file output and input had the same random values in both, 4,096
sets with ``scan_en`` at 0. A register whose data input took other values, a
register of the patched netlist alone, and an output that reads a new
register were the changed points::

    derive: changed register inputs 64
    derive: changed outputs 4
    derive: new registers 44
    derive: logic cells added 1322
    derive: routed cells removed 262
    derive: pins reconnected 68
    derive: scan pins reconnected 30
    derive: nets added 1366
    derive: chain lengths 962 to 963

The 64 register inputs are ``bad_count[0]``, ``bad_count[1]``, ``state[2]``
and ``lock_lost_event`` of each lane-lock unit. The 4 outputs are
``ahb_hrdata[7:4]``, which the random values alone did not show, because
``LOSS`` is read at one address only. The 44 new registers are
``marker_loss[3:0]`` in the register bank, snapshot bits 149 to 152 in the
configuration sender and receiver, and ``bad_count[3:2]`` in each lane-lock
unit. Each changed point takes the patched netlist's whole logic down to
registers and inputs, with one copy for each unit. Each register or input
that the new logic reads is taken from the same register or port, through a
new buffer beside it (287 of the 1,322 cells). The routed cells that drive
nothing afterwards are removed. The stage's ``summary.txt`` lists every
changed point, new register, added and removed cell.

Three faults were found on the way:

* The first derivation took nets that only looked equal on the random
  values. A gate-level run of the patched bench's ``core_reset`` failed: a
  write to ``RX_LANE_EN`` changed ``LOSS``. A sweep of every address showed
  that the register bank's new inputs read a routed net that carries
  ``ahb_hwdata`` except at address 2. Registers and inputs now come only from
  the same register or port or its buffers.
* The decode of ``LOSS``, shared by all 16 units in the patched netlist, was
  taken once and placed at one unit. The ECO read -385 ps at SS after repair.
  With one copy for each unit it read -63.7 ps.
* The remaining path was an old one, from the configuration receiver's
  acknowledge register, whose output had gained the new capture logic's
  load and wire. With the new loads behind a new buffer, setup returned to
  the recovered layout's figure.

The changed netlist was proved equal to the patched RTL by the equivalence
checker (run proof3, 15 minutes, with the patched synthesis's stages as
hints). The frozen synthesis's stages as hints gave no verdict in 13
minutes (proof4), and so did earlier runs on netlists with the faults above.

Layout
------

``eco/revb.tcl`` applied the change, legalized the 1,366 new cells with
every other cell locked, routed the 1,387 changed nets again (incremental
global route and the detailed router) and repaired on extracted wires with
every old cell and net kept. The router's figures at the raised capacitance:

=========  ===========  ==========  ===========  ==========  ==========
Step       Setup SS     Hold SS     Setup FF     Hold FF     Power TT
=========  ===========  ==========  ===========  ==========  ==========
Start      +17.2 ps     +37.8 ps    +169.0 ps    +9.9 ps     256.78 mW
Changed    -649.0 ps    +39.5 ps    +86.7 ps     +11.4 ps    256.93 mW
Repaired   +17.1 ps     +39.5 ps    +169.0 ps    +12.4 ps    256.93 mW
Final      +17.1 ps     +39.5 ps    +169.0 ps    +12.4 ps    256.94 mW
=========  ===========  ==========  ===========  ==========  ==========

The router reported no violation and no antenna fault. 1,405 cells were
added (the repair added 39 buffers), 262 removed and none resized, and 29
old cells moved by legalization. The router's power is the workload's
activity on the recovered layout's nets, so the new nets carry estimates.
The worst setup endpoint at SS is the encoder loop's, as in the recovered
layout (+19.5 ps against +20.1 ps in the finish report).

The first layout (revb-eco3) passed its own checks (revb-own1), but its
sign-off (revb-part1) failed the electrical check on four SE pins of new
flip-flops, 523 ps of slew at SS against 320. A new flip-flop had taken the
scan enable branch of its chain neighbour, which ended up to 65 um away, and
no repair sees that slew because case analysis holds the enable constant. A
new flip-flop now takes the branch of its nearest old flip-flop
(revb-eco4), and the check passed.

Scan
----

The 44 new flip-flops were shared out so that the chains end at 963 (13
chains) and 962 flip-flops (3 chains), within one flop as stitching left
them. Each goes to the chain with room whose nearest register on the same
clock lies nearest. For 34 of them that register is within 17 um, and for
the other 10 it lies 21 to 65 um away, because the nearer chains had no room
left. The scan shift through all 16 chains passed on the chain list that the
derivation wrote, and the floorplan check traced the same lengths in the
layout.

Scan-input paths
----------------

The recovery lost 5 to 7 ps on the paths from ``scan_in`` into the fabric
registers during its routing and repair. Revision B routes none of their
nets again (no ``scan_in`` net is among the changed ones), and sign-off's
slack on them moved by +0.3 to +0.8 ps, from the capture clock, whose tree
gained the new registers' loads, and the port budgets, which follow the
registers' mean clock arrival:

==========================  ===============  ===============
Path at SS (sign-off)       Recovered        Revision B
==========================  ===============  ===============
``scan_in[6]`` to fabric    +25.7 ps         +26.4 ps
``scan_in[5]`` to fabric    +27.1 ps         +27.4 ps
``scan_in[7]`` to fabric    +28.4 ps         +29.2 ps
==========================  ===============  ===============

The port buffer's delay is the same in both (26.3 ps), so the loss did not
come back, and its cause in the recovery stays untraced.

Sign-off
--------

``signoff run signoff/fxo_revb.toml -j 12 --record`` on revb-eco4's layout
(run revb-full1) ended::

    SIGNOFF PASS fxo-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its goals, and the recovered layout's figures (power-full1) beside them:

=====================  =================  ===============  ==============
Figure                 Goal               Revision B       Recovered
=====================  =================  ===============  ==============
``power_mw``           at most 292.2      292.10           291.958
``setup_slack_ns``     at least 0.020     0.025493         0.025483
``hold_slack_ns``      at least 0.008     0.012911         0.014128
``eco_cells_changed``  recorded           1,670            16,363
=====================  =================  ===============  ==============

The change is 1,408 cells added, 262 removed and none resized, with 24 old
cells moved and 2,482 nets routed again by sign-off's count. Static drop is
1.607% on VDD and 1.578% on VSS, DRC and LVS pass, coverage is 98.2% of
lines and 97.9% of branches, and the mutant check caught 29 of 30 and 17 of
20. The frozen check found no change to ports, pins, pin order, outline or
M8 and M9. Sign-off's equivalence check proved the ECO netlist equal to the
patched synthesis, and its ``rtl`` check passed against the patched RTL.
The 18 figures were written to ``runs/signoff.csv``.

The own checks on the same layout (revb-own2, ``make check-own-revb``) all
passed: four-state reset with no unknown, SLVT 4.40%, core insertion 323.7,
250.6 and 210.8 ps and skew 49.3, 39.7 and 34.6 ps at SS, TT and FF (at most
380 and 50), ``clk_fabric`` insertion 138.9, 98.1 and 76.8 ps with a spread
of 34.9, 23.2 and 18.3 ps (no limit), the floorplan and scan check with
chains of 963 and 962, the scan shift through all 16 chains, no banned
instance in the netlist or the DEF, macros and supply wiring unchanged
against the recovered layout, the pin order, and the ECO netlist proved
equal to the patched RTL (35 s).
