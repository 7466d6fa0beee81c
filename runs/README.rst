Runs
====

Every layout and sign-off run that decided something is listed here, with a
short record beside it. Slacks are at SS (0.63 V, 100 C) with 5% derates and
the specification's uncertainty. Before the clock tree, clocks are ideal and
wires are estimated from placement. Area is standard-cell area without the
register files (5,664.7 um2).

=====================  =======  ================  ========  ========  ========  ========  =====  ===========  ============================
Run                    Commit   Stage reached     WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)   Record
=====================  =======  ================  ========  ========  ========  ========  =====  ===========  ============================
synth-first            1f8eef3  synthesis         n/a       n/a       n/a       n/a       n/a    18,138       `2026-12-20-synthesis.rst`_
place-first            1f8eef3  placement         +24.9     0         -9.0      0         n/a    14,508       `2026-12-20-placement.rst`_
place-small-encoder    35684a5  placement         +92.4     0         -9.0      0         n/a    11,881       `2026-12-20-placement.rst`_
place-port-reset       446497c  placement         +73.1     0         -9.0      0         n/a    11,854       `2026-12-20-placement.rst`_
stitch                 446497c  chains            n/a       n/a       n/a       n/a       n/a    n/a          `2026-12-20-stitch-chains.rst`_
cts-regfile-lead       446497c  clock tree        +0.1      0         +5.2      n/a       n/a    12,088       `2026-12-20-cts-clock-tree.rst`_
cts-both-modes         446497c  clock tree        +0.1      0         +15.1     n/a       n/a    12,088       `2026-12-20-cts-shift-mode.rst`_
route-pin-edge         446497c  detailed route    n/a       n/a       n/a       0         0      n/a          `2026-12-20-route-pin-edge.rst`_
route-reserve          446497c  final             +4.9      0         +11.6     0         0      12,385       `2026-12-20-route-encoder-reserve.rst`_
route-limits           446497c  final             +1.4      0         +10.9     0         0      12,507       `2026-12-20-final-names-and-limits.rst`_
signoff-full2          81a1fa8  sign-off          +3.97     0         +9.42     0         0      12,507       `2026-12-20-signoff-full2.rst`_
grid-first             9a9cc07  final             -55.8     -657      +11.3     0         0      12,632       `2026-12-20-grid-bump-feed.rst`_
route-extracted        9a9cc07  final             +9.0      0         +8.0      0         0      12,614       `2026-12-20-grid-bump-feed.rst`_
grid-pad3              4c0e8d9  final             +9.8      0         +7.4      0         0      12,492       `2026-12-20-grid-bump-feed.rst`_
signoff-full3          4c0e8d9  sign-off          +12.45    0         +5.10     0         0      12,492       `2026-12-20-grid-bump-feed.rst`_
grid-m7                eb2bfc3  final             +4.2      0         +8.5      0         0      12,560       `2026-12-20-grid-bump-feed.rst`_
signoff-full4          eb2bfc3  sign-off          +7.54     0         +5.95     0         0      12,560       `2026-12-20-grid-bump-feed.rst`_
flow1                  5e2cb35  final             +34.0     0         +10.7     0         0      12,554       `2026-12-20-closure-margins.rst`_
place-v2               f68bb70  placement         +82.2     0         +20.6     0         n/a    12,002       `2026-12-20-closure-margins.rst`_
flow2                  f68bb70  route             +31.3     0         +11.2     0         0      12,580       `2026-12-20-closure-margins.rst`_
place-v4               e934108  placement         +86.6     0         +20.5     0         n/a    12,011       `2026-12-20-closure-margins.rst`_
cts-v6                 e934108  route             +16.1     0         +12.4     0         0      12,584       `2026-12-20-closure-margins.rst`_
flow3                  e934108  final             +19.9     0         +9.1      0         0      12,650       `2026-12-20-closure-margins.rst`_
signoff-full5          e934108  sign-off          +25.32    0         +8.86     0         0      12,650       `2026-12-20-closure-margins.rst`_
eco1                   4c2fe53  ECO final         +8.1      0         +8.4      0         0      13,134       `2026-12-20-kit-update-eco.rst`_
eco-trial              e934108  timing, raised    +24.9     0         +9.4      n/a       n/a    12,650       `2026-12-20-kit-update-eco.rst`_
eco2                   fa9b037  ECO final         +17.5     0         +10.3     0         0      13,269       `2026-12-20-kit-update-eco.rst`_
eco-full1              fa9b037  ECO sign-off      n/a       n/a       n/a       n/a       n/a    13,269       `2026-12-20-kit-update-eco.rst`_
eco-full2              d88adf8  ECO sign-off      +23.31    0         +9.64     0         0      13,269       `2026-12-20-kit-update-eco.rst`_
release-fxo            4fcf24b  release           +25.32    0         +8.86     0         0      12,650       `releases.rst`_
release-eco            d16d577  release           +23.31    0         +9.64     0         0      13,269       `releases.rst`_
200g-synth             877de13  synthesis         n/a       n/a       n/a       n/a       n/a    5,198        `2026-12-20-200g-variant.rst`_
200g-place-1           877de13  placement         +82.6     0         +21.0     0         n/a    6,071        `2026-12-20-200g-variant.rst`_
200g-final-1           877de13  final             +40.8     0         +10.7     0         3      6,505        `2026-12-20-200g-variant.rst`_
200g-final-3           877de13  final             +39.7     0         +10.8     0         0      6,506        `2026-12-20-200g-variant.rst`_
200g-full1             877de13  sign-off          +41.99    0         +10.69    0         0      6,506        `2026-12-20-200g-variant.rst`_
200g-ir1               cf38bae  power and drop    n/a       n/a       n/a       n/a       n/a    6,506        `2026-12-20-200g-variant.rst`_
200g-flip              cf38bae  final             +38.2     0         +12.3     0         2      6,426        `2026-12-20-200g-variant.rst`_
200g-full2             2543859  sign-off          +41.99    0         +10.69    0         0      6,506        `2026-12-20-200g-variant.rst`_
release-fxo-1.1        34e8502  release           +25.32    0         +8.86     0         0      12,650       `releases.rst`_
release-eco-1.1        34e8502  release           +23.31    0         +9.64     0         0      13,269       `releases.rst`_
release-200g           34e8502  release           +41.99    0         +10.69    0         0      6,506        `releases.rst`_
pb-frozen1             2d83bf5  power breakdown   n/a       n/a       n/a       n/a       n/a    12,650       `2026-12-21-power-breakdown.rst`_
pb-eco1                2d83bf5  power breakdown   n/a       n/a       n/a       n/a       n/a    13,269       `2026-12-21-power-breakdown.rst`_
pb-200g1               2d83bf5  power breakdown   n/a       n/a       n/a       n/a       n/a    6,506        `2026-12-21-power-breakdown.rst`_
pr1                    3a971d6  final             +16.4     0         +13.3     0         0      13,333.1     `2026-12-21-power-recovery.rst`_
pr3                    3a971d6  final             -0.3      -0.3      +13.6     0         0      13,276.9     `2026-12-21-power-recovery.rst`_
pr5                    3a971d6  final             +12.6     0         +14.2     0         0      13,170.2     `2026-12-21-power-recovery.rst`_
pr6                    3a971d6  final             +15.8     0         +14.1     0         0      13,157.1     `2026-12-21-power-recovery.rst`_
pr8                    3a971d6  final             +15.4     0         +9.7      0         0      13,247.0     `2026-12-21-power-recovery.rst`_
pr9                    3a971d6  final             +14.5     0         +14.2     0         0      13,140.2     `2026-12-21-power-recovery.rst`_
pr11                   3a971d6  final             +18.0     0         +12.3     0         0      13,242.1     `2026-12-21-power-recovery.rst`_
pr12                   3a971d6  final             +19.3     0         +11.9     0         0      13,144.4     `2026-12-21-power-recovery.rst`_
pr14                   3a971d6  final             +18.3     0         +12.0     0         0      13,142.2     `2026-12-21-power-recovery.rst`_
power1                 08c708d  final             +18.3     0         +12.0     0         0      13,142.2     `2026-12-21-power-recovery.rst`_
power-part1            08c708d  sign-off (part)   +23.75    0         +13.87    0         0      13,142       `2026-12-21-power-recovery.rst`_
pb-recovery1           08c708d  power breakdown   n/a       n/a       n/a       n/a       n/a    13,142.2     `2026-12-21-power-breakdown.rst`_
power-check1           08c708d  sign-off (part)   n/a       n/a       n/a       n/a       n/a    13,142       `2026-12-21-power-recovery.rst`_
power2                 b70c3ec  final             +18.1     0         +10.2     0         0      13,057.0     `2026-12-21-power-recovery.rst`_
power-check2           4bcc4b9  sign-off (part)   +22.93    0         n/a       n/a       n/a    13,142       `2026-12-21-power-recovery.rst`_
power-check3           b70c3ec  sign-off (part)   n/a       n/a       n/a       n/a       n/a    13,057       `2026-12-21-power-recovery.rst`_
power3                 ce9ea31  final             +17.4     0         +12.0     0         0      13,145.2     `2026-12-21-power-recovery.rst`_
power-part4            ce9ea31  sign-off (part)   +19.7     0         +14.1     n/a       n/a    13,145       `2026-12-21-power-recovery.rst`_
power-own3             ce9ea31  own checks        n/a       n/a       n/a       n/a       n/a    13,145.2     `2026-12-21-power-recovery.rst`_
pb-recovery3           ce9ea31  power breakdown   n/a       n/a       n/a       n/a       n/a    13,145.2     `2026-12-21-power-breakdown.rst`_
power4                 ce9ea31  final             +16.8     0         +10.1     0         0      13,055.9     `2026-12-21-power-recovery.rst`_
power-part5            ce9ea31  sign-off (part)   +19.5     0         +7.8      n/a       n/a    13,056       `2026-12-21-power-recovery.rst`_
power5                 b8455f2  final             +17.4     0         +12.0     0         0      13,145.2     `2026-12-21-power-recovery.rst`_
power6                 b8455f2  final             +17.4     0         +12.0     0         0      13,145.2     `2026-12-21-power-recovery.rst`_
power7                 b8455f2  final             +18.4     0         +12.0     0         0      13,145.2     `2026-12-21-power-recovery.rst`_
power-part6            b8455f2  sign-off (part)   +20.07    0         +14.13    n/a       n/a    13,145       `2026-12-21-power-recovery.rst`_
power-own7             b8455f2  own checks        n/a       n/a       n/a       n/a       n/a    13,145.2     `2026-12-21-power-recovery.rst`_
power8                 b386d65  final             +18.8     0         +12.0     0         0      13,145.2     `2026-12-21-power-recovery.rst`_
power-full1            b386d65  sign-off          +25.48    0         +14.13    0         0      13,145       `2026-12-21-power-recovery.rst`_
power-own8             b386d65  own checks        n/a       n/a       n/a       n/a       n/a    13,145.2     `2026-12-21-power-recovery.rst`_
pb-recovery8           b386d65  power breakdown   n/a       n/a       n/a       n/a       n/a    13,145.2     `2026-12-21-power-breakdown.rst`_
release-fxo-1.2        2159f73  release           +25.32    0         +8.86     0         0      12,650       `releases.rst`_
release-eco-1.2        2159f73  release           +23.31    0         +9.64     0         0      13,269       `releases.rst`_
release-power-1.2      2159f73  release           +25.48    0         +14.13    0         0      13,145       `releases.rst`_
release-200g-1.2       2159f73  release           +41.99    0         +10.69    0         0      6,506        `releases.rst`_
pb-frozen2             3e38921  power breakdown   n/a       n/a       n/a       n/a       n/a    12,650       `2026-12-21-power-breakdown.rst`_
pb-eco2                3e38921  power breakdown   n/a       n/a       n/a       n/a       n/a    13,269       `2026-12-21-power-breakdown.rst`_
pb-recovery9           3e38921  power breakdown   n/a       n/a       n/a       n/a       n/a    13,145.2     `2026-12-21-power-breakdown.rst`_
revb-synth             b33e551  synthesis         n/a       n/a       n/a       n/a       n/a    n/a          `2026-12-21-revision-b.rst`_
revb-eco1              b42fcc1  ECO final         -385.0    -22,718   +12.1     n/a       0      13,200.7     `2026-12-21-revision-b.rst`_
revb-eco2              b42fcc1  ECO final         -63.7     -1,859    +12.2     n/a       0      13,219.5     `2026-12-21-revision-b.rst`_
revb-eco3              878fe73  ECO final         +17.1     0         +12.4     n/a       0      13,240.0     `2026-12-21-revision-b.rst`_
revb-part1             878fe73  sign-off (part)   n/a       n/a       n/a       n/a       n/a    13,240.0     `2026-12-21-revision-b.rst`_
revb-own1              878fe73  own checks        n/a       n/a       n/a       n/a       n/a    13,240.0     `2026-12-21-revision-b.rst`_
revb-eco4              458570f  ECO final         +17.1     0         +13.3     n/a       0      13,240.3     `2026-12-21-revision-b.rst`_
revb-full1             458570f  sign-off          +25.49    0         +12.91    0         0      13,240       `2026-12-21-revision-b.rst`_
revb-own2              458570f  own checks        n/a       n/a       n/a       n/a       n/a    13,240.3     `2026-12-21-revision-b.rst`_
bench-alignment1       50f5fd7  bench             n/a       n/a       n/a       n/a       n/a    n/a          `2026-12-22-alignment.rst`_
spec-figures1          85e934f  simulation        n/a       n/a       n/a       n/a       n/a    n/a          `2026-12-22-alignment.rst`_
200g-mend1             85e934f  final             +54.2     0         +11.6     n/a       0      6,410.7      `2026-12-22-alignment.rst`_
200g-mend2             82b3073  final             +40.3     0         +12.0     n/a       0      6,440.8      `2026-12-22-alignment.rst`_
200g-own2              82b3073  own checks        n/a       n/a       n/a       n/a       n/a    6,440.8      `2026-12-22-alignment.rst`_
200g-full3             82b3073  sign-off          +45.96    0         +11.41    0         3      6,441        `2026-12-22-alignment.rst`_
200g-fix1              82b3073  routing check     n/a       n/a       n/a       n/a       0      6,440.8      `2026-12-22-alignment.rst`_
revb-eco5              82b3073  ECO final         -226.9    -17,095   +13.0     n/a       0      13,265.4     `2026-12-22-alignment.rst`_
revb-eco6              aca6765  ECO final         +15.9     0         +13.9     n/a       0      13,249.9     `2026-12-22-alignment.rst`_
revb-full2             aca6765  sign-off          +25.49    0         +12.60    0         0      13,250       `2026-12-22-alignment.rst`_
revb-eco7              d8f84ae  ECO final         +16.2     0         +13.2     n/a       0      13,246.9     `2026-12-22-alignment.rst`_
revb-check1            d8f84ae  sign-off (part)   n/a       n/a       n/a       n/a       n/a    13,246.9     `2026-12-22-alignment.rst`_
revb-own3              d8f84ae  own checks        n/a       n/a       n/a       n/a       n/a    13,246.9     `2026-12-22-alignment.rst`_
revb-full3             d8f84ae  sign-off          +24.08    0         +12.59    0         0      13,247       `2026-12-22-alignment.rst`_
200g-mend3             5ad6d5e  final             +40.3     0         +12.1     n/a       0      6,440.8      `2026-12-22-alignment.rst`_
200g-own3              5ad6d5e  own checks        n/a       n/a       n/a       n/a       n/a    6,440.8      `2026-12-22-alignment.rst`_
200g-full4             5ad6d5e  sign-off          +45.96    0         +11.41    0         0      6,441        `2026-12-22-alignment.rst`_
spec-figures2          4c99733  simulation        n/a       n/a       n/a       n/a       n/a    n/a          `2026-12-23-interface-sentences.rst`_
release-200g-1.3       414a74f  release           +45.96    0         +11.41    0         0      6,441        `releases.rst`_
release-fxo-1.3        414a74f  release           +25.32    0         +8.86     0         0      12,650       `releases.rst`_
release-eco-1.3        414a74f  release           +23.31    0         +9.64     0         0      13,269       `releases.rst`_
release-power-1.3      414a74f  release           +25.48    0         +14.13    0         0      13,145       `releases.rst`_
release-revb-1.3       414a74f  release           +24.08    0         +12.59    0         0      13,247       `releases.rst`_
=====================  =======  ================  ========  ========  ========  ========  =====  ===========  ============================

From the clock tree on, hold is the worst of SS and FF, and from the final
stage on, slacks are on extracted parasitics. The grid-first layout had the
grid of 9a9cc07 with the route stage of the commit before it (61d8ce3).
The trials v2, v4 and v6 ran in copies of the repository with the named
change on top of the commit before it (the closure record gives each), and
eco1 ran the ECO scripts on the layout of eb2bfc3. ECO figures are at the
raised capacitance. The 200G variant's runs (prefix 200g-) are at the raised
capacitance throughout, and their area is without its 11 register files
(2,949.4 um2). 200g-final-1 ran the scripts of 877de13 before its change to
the pin strips, and 200g-flip ran with the north deskew row upside down in a
copy of the repository. The power breakdowns (prefix pb-) ran in a copy of
the repository with the breakdown scripts on top of 2d83bf5, on the last
built final layouts, and their area is that of the layout read. The power recovery's
trials (prefix pr) ran the stage's script as it then was, in a copy of the
stage on the ECO's routed database, on top of 3a971d6. Their slacks are the
stage's own on extracted wires at the raised capacitance, hold at FF.
power1 is ``make recovery`` at 08c708d, and power-part1 the sign-off of its
layout with the checks that give the recorded figures (size, placement,
frozen, bench, routing, slack, exceptions, constrained, power, goals).
power-check1 to power-check3 and power-part4 and power-part5 ran some of the
checks of ``signoff/fxo_power.toml`` on the layout of the commit named.
power4 and power-part5 ran the stage of ce9ea31 with the repair's setup
margin at 18.5 ps, a change that was not kept. power5 to power7 ran trials of
the scan-input buffer step on top of b8455f2, and power-part6 and power-own7
checked power7's layout. power-full1 is the whole sign-off of power8's
layout, whose goals check failed only on a pending row that nothing failed
under any more, before that row was removed.
The revision B runs (prefix revb-) are ``make revb`` and its checks at the
commit named, at the raised capacitance, with the stage's own slacks on
extracted wires (hold at FF). revb-eco1 and revb-eco2 ran the derivation as
it stood while the faults of the run record were found, on top of b42fcc1:
revb-eco1 took the decode of ``LOSS`` once for all lane-lock units, and
revb-eco2 had no buffer on the tapped old nets. revb-part1 is the first
sign-off of revb-eco3's layout, stopped once its electrical check had
failed.
The alignment mend's runs are in the record "Alignment rounds and the
specification's open figures". revb-eco5 ran the derivation of 82b3073
without the repair before routing, revb-full2 failed sign-off's equiv and
gatesim checks on one missed point, and 200g-full3 failed its routing check
on one wire end. 200g-fix1 is a routing-only sign-off of a copy of
200g-mend2's layout with the fix made by hand. bench-alignment1 and
spec-figures1 ran in clones, with scratch benches that were not kept.
spec-figures2 ran a scratch copy of the bench, not kept either.

.. _`2026-12-20-synthesis.rst`: 2026-12-20-synthesis.rst
.. _`2026-12-20-placement.rst`: 2026-12-20-placement.rst
.. _`2026-12-20-stitch-chains.rst`: 2026-12-20-stitch-chains.rst
.. _`2026-12-20-cts-clock-tree.rst`: 2026-12-20-cts-clock-tree.rst
.. _`2026-12-20-cts-shift-mode.rst`: 2026-12-20-cts-shift-mode.rst
.. _`2026-12-20-route-pin-edge.rst`: 2026-12-20-route-pin-edge.rst
.. _`2026-12-20-route-encoder-reserve.rst`: 2026-12-20-route-encoder-reserve.rst
.. _`2026-12-20-final-names-and-limits.rst`: 2026-12-20-final-names-and-limits.rst
.. _`2026-12-20-signoff-full2.rst`: 2026-12-20-signoff-full2.rst
.. _`2026-12-20-grid-bump-feed.rst`: 2026-12-20-grid-bump-feed.rst
.. _`2026-12-20-closure-margins.rst`: 2026-12-20-closure-margins.rst
.. _`2026-12-20-kit-update-eco.rst`: 2026-12-20-kit-update-eco.rst
.. _`2026-12-20-200g-variant.rst`: 2026-12-20-200g-variant.rst
.. _`releases.rst`: releases.rst
.. _`2026-12-21-power-breakdown.rst`: 2026-12-21-power-breakdown.rst
.. _`2026-12-21-power-recovery.rst`: 2026-12-21-power-recovery.rst
.. _`2026-12-21-revision-b.rst`: 2026-12-21-revision-b.rst
.. _`2026-12-22-alignment.rst`: 2026-12-22-alignment.rst
.. _`2026-12-23-interface-sentences.rst`: 2026-12-23-interface-sentences.rst
