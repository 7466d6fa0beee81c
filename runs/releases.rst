Releases
========

Each release is a commit whose layouts passed ``signoff run --release``,
which holds every layout to the release bars.

Release 1.0
-----------

Release 1.0 is commit d16d577. It holds the 400G block of the frozen design
and its kit-update ECO. The frozen design is commit e934108, which takes the
RTL of commit eb07f91 and its own flow scripts. The ECO starts from the
frozen routed database, which ``make`` rebuilds from these scripts, and is a
script of its own in ``eco/``.

The RTL was frozen at 446497c. Commit eb07f91 changed it after freeze and
registered the framer inputs at the block boundary. Sign-off run full4 had
found its worst setup and hold on paths from the ``otu_`` ports straight into
the FIFO register files, and these are the wires that the kit update loads
next. The change went through the same review as the plan (Design review,
section "Framer input register").

The whole sign-off of the frozen layout (run full5, 28 checks) and of the
ECO layout at the raised capacitance (run eco-full2, 29 checks) ended in
SIGNOFF PASS. Their figures are given in the run records "Closure of the
thin margins" and "Kit-update ECO".

``signoff run --release`` was then run on both configurations, each into a
folder of its own. The frozen design's run (release-fxo at commit 4fcf24b,
layout of e934108) ended in SIGNOFF PASS with 29 checks, the record check
included, and its 19 figures matched ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fxo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's run (release-eco, commit d16d577) ended in SIGNOFF PASS with 30
checks, and its 20 recorded figures matched::

    PASS  frozen       7 of 7 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fxo-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

A fresh clone of d16d577 passed CI with an empty HOME (22 checks in about 24
minutes), the ECO through finishing included. Its routed DEFs of the frozen
and the ECO layout were byte for byte the signed-off ones.

Release 1.1
-----------

Release 1.1 is commit 34e8502. It adds the 200G variant, ``fxo_200g``, to the
two layouts of release 1.0, which it leaves unchanged.

The variant needed no change to the logic of the RTL. ``rtl/fxo.sv`` names
the top ``fxo_200g`` at ``CW_LANES = 2`` when the macro ``FXO_200G`` is
defined, and is otherwise the 400G block's top. The 400G top's synthesized
netlist is byte for byte release 1.0's, and the equivalence checker proves
the RTL at ``CW_LANES = 4`` equal to it. The shared flow scripts took
the variant's top, kit and settings without moving either routed layout of
release 1.0. Rebuilt from these scripts in a fresh clone of commit 2543859,
both routed DEFs were byte for byte the signed-off ones.

The variant's whole sign-off (run 200g-full2, layout of commit 2543859)
ended in SIGNOFF PASS with 28 checks. The run record "200G variant" gives its
figures, together with a CI run on a fresh clone of 2543859 in which one
check failed. With that fixed, a fresh clone of commit 07cc6d8 ran CI with
an empty HOME in 1,222 s (20 minutes). All 33 checks passed, and its three
routed DEFs were byte for byte the signed-off ones.

From a fresh clone of commit 34e8502 with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt the 400G frozen layout, its ECO and
the variant, ran ``signoff run --release`` on each in turn (runs
release-fxo-1.1, release-eco-1.1 and release-200g), ran the project's own
checks on every layout, built both hand-offs and exited with status 0 after
5,590 s (1 hour 33 minutes)::

    SIGNOFF PASS fxo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxo-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fxo_200g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each run's recorded figures matched ``runs/signoff.csv`` (19, 20 and 19
items). The clone lay outside the project's workspace, so sign-off's lock
comparison had nothing to compare there and was not applicable. In the
workspace it passed (run 200g-full2). The three routed DEFs of the clone were
byte for byte the signed-off ones, and those of the 400G block were the ones
of release 1.0.

No item was open in ``signoff/pending`` at this release. The weaknesses that
stay listed are given in the design review (section "Listed weaknesses").
