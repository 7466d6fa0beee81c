Clock trunk and trees
=====================

``clk_core`` enters at the south-west corner pin. A trunk of BUFx24 SLVT
buffers, fixed in place and routed on M6 and M7, runs from a buffer beside the
pin to a central tap at the mean position of the core clock's 14,484 sinks
(about 111, 69 um). The tree builder then builds the 27 trees behind the clock
gates, and after them the trees below the tap and from the ``clk_fabric``
port. Each register file gets a clock buffer of its own. All figures here are
at SS on placement estimates, with clock wires priced as M5, unless a line
says otherwise.

Four runs on the same stitched placement decided the structure.

=============================  =========  ==================  =========  ===========  ==========
Run                            Trunk      clk_core latency    Skew (ps)  Setup WNS    Hold WNS
                               buffers    min to max (ps)                (ps)         (ps)
=============================  =========  ==================  =========  ===========  ==========
cts-first                      5          149 to 478          329        -107.1       -117.7
cts-gates-first                3          243 to 492          249        -5.3         -303.6
cts-regfile-buffers            3          245 to 286          41         -8.5         -3.0 (FF)
cts-regfile-lead               3          230 to 273          43         +0.1         +5.2 (FF)
=============================  =========  ==================  =========  ===========  ==========

The first row's latencies are ``report_clock_latency`` with the 5% derates,
early against late. The other rows take the mean of early and late arrival at
each register and register-file clock pin, as the port budgets do.

**cts-first.** One call of the tree builder over all 29 clock nets built each
gated tree on its own. The trees behind the gates were as deep as the tree
below the tap, so a gated register sat one gate and one whole tree later than
an ungated one. The builder's own figures, from each tree's root:

================================  ==============  =========
Tree                              Latency (ps)    Skew (ps)
================================  ==============  =========
below the tap (``clk_core_tap``)  120.9 to 127.5  6.6
behind one receive lane's gate    114.6 to 117.3  2.7
================================  ==============  =========

The mean arrival came to about 430 ps, and the input delays of the ports,
which count from it, then broke the crossing bound of 690 ps from
``scan_in`` to the first fabric flip-flop of each chain (-107.1 ps). Hold
repair placed 5,300 buffers.

**cts-gates-first.** The gated trees are built first and the trees above them
second, so that the tree builder sees the delay behind each gate and delays
the ungated registers to match. The tap tree then balanced to 19.2 ps, and
two fewer trunk buffers (90 um apart) took about 60 ps off the trunk. The
register files were still late: their clock pins are 25 fF each, and six of
them on one leaf gave that leaf 171.6 fF and a 384 ps slew, so the FIFO's
``rclk`` arrived at 524 ps against a mean of 254 ps.

**cts-regfile-buffers.** Each register file takes its two clock pins off the
tree until the trees stand, then gets a BUFx12f beside its pin edge, fed from
the net above its nearest leaf. The spread fell to 41 ps. The register files
now sat 15 to 33 ps behind the mean, which cost hold at the FIFO's write
inputs from the framer pins (-85.5 ps before repair).

**cts-regfile-lead.** The buffer's feed moves up the tree to the net whose
arrival, plus the buffer's own stage, comes closest to 10 ps ahead of the
mean register, which favours the register-file read paths. Every scene then
met after repair.

Routed result
-------------

On placement place-port-reset, with both modes in every repair (see
`2026-12-20-cts-shift-mode.rst`_), the extracted final layout of run
route-limits gives:

=========  ==============  =========  ===========  ==============
Corner     Latency mean    Skew (ps)  Late max     Limits
           (ps)                       (ps)
=========  ==============  =========  ===========  ==============
SS         249.4           37.1       283.0        380 and 60
TT         196.1           31.5       222.7        380 and 60
FF         168.1           30.7       192.8        380 and 60
=========  ==============  =========  ===========  ==============

``clk_fabric`` spreads over 5 to 8 ps. Since run route-portable the trees are
built without the tree builder's own skew bound (30 ps before), which keeps
the script to OpenROAD's options, and the skew stayed within the same range.
A sign-off run on route-reserve-order passed its clock checks (31.4 ps of
skew at SS, every port register within its share). Not checked on
route-limits: the sign-off command's own clock checks.

.. _`2026-12-20-cts-shift-mode.rst`: 2026-12-20-cts-shift-mode.rst
