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
=====================  =======  ================  ========  ========  ========  ========  =====  ===========  ============================

.. _`2026-12-20-synthesis.rst`: 2026-12-20-synthesis.rst
.. _`2026-12-20-placement.rst`: 2026-12-20-placement.rst
