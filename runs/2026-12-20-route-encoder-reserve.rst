Encoder loop margin through the back end
========================================

The plan keeps at least 60 ps of setup slack on the encoder loop at SS at RTL
freeze, because the kit-update ECO spends about 57 ps of it. Placement left
the loop at +73.1 ps with ideal clocks (place-port-reset). The first routed
layout of that placement, repaired to the same margin as every other path,
kept only +20.0 ps on extracted wires.

The clock-tree and route stages now hold the loop to more than the rest while
they repair. They give the clock pins of the loop's 2,480 flip-flops (the
``encoder_loop`` pattern of the settings) a setup uncertainty 65 ps above the
SDC's 20 ps, so that every repair aims at 65 ps more slack there, and take it
off again before the stage reports and saves. The sign-off constraints are not
changed, and the reports below are against them.

Giving hold repair the same room needed a change of order in the clock-tree
stage. With the reserve in place, hold repair made room for its buffers by
moving cells off the loop, judged that setup had lost, and took most of its
work back (hold at -80.5 ps in the shift mode at FF after the stage). Hold
repair now may cost setup, and a second setup repair follows it.

====================  =============  ==============  ==============  ===========
Run                   Reserve (ps)   Loop slack SS   Setup WNS SS    Hold WNS FF
====================  =============  ==============  ==============  ===========
route-port-reset      none           +20.0           +9.8            +11.1
route-reserve-50      50             +81.7           +12.3           +9.5
route-reserve-order   50             +60.8           +8.5            +10.2
route-portable        65             +100.4          +3.6            +9.8
route-limits          65             +87.4           +1.4            +10.9
====================  =============  ==============  ==============  ===========

All rows are single-mode, single-corner reports on the extracted final layout
of placement place-port-reset. route-reserve-order is the clock-tree stage
with hold repair allowed to cost setup. route-portable is the current flow: it
also leaves the tree builder's own skew bound out and routes without the
router's repair on extracted wires, which keeps the layout scripts to
OpenROAD's commands. route-limits adds the repair of slew on the scan
enable tree (see `2026-12-20-final-names-and-limits.rst`_). SLVT cells were
10.4% of the cells in route-portable and 16.7% in route-limits, against the
cap of 32%.

The worst setup path of route-portable and route-limits is no longer in the encoder: it runs
from the framer pins into the FIFO register files' write data, where
the 310 ps input budget and the register files' 50 ps hold time leave a
narrow window for hold buffers.

Not checked: the loop's slack after the kit update itself, which the ECO's own
run measures.

.. _`2026-12-20-final-names-and-limits.rst`: 2026-12-20-final-names-and-limits.rst
