Synthesis size and the encoder
==============================

The first synthesis of the whole design at ``CW_LANES = 4`` gave 101,089
cells and 15,925 flip-flops, 26% above the planned 80,000. The four encoders
took 47,760 of them. Each encoder multiplied the next message by its own
300 x 80 matrix, a step ahead of the feedback, and that second matrix was as
large as the feedback matrix itself.

The encoder now adds the next message to the top parity symbols at the
feedback register, so one matrix serves both. The loop is no deeper, since
the message enters at the register instead of behind the matrix. The four
encoders fell to 28,400 cells. The bench's ``workload`` run still matches the
transmit lanes bit for bit with zero syndromes in every row.

The size parameter was then swept once (``make flow-counts``, commit
35684a5):

==========  ======  ==========  ===========  ==========================
CW_LANES    Cells   Flip-flops  Area (um2)   Symbols a cycle each way
==========  ======  ==========  ===========  ==========================
2           39,775  7,661       7,968        15.96
3           60,981  11,321      11,953       23.93
4           81,567  15,045      15,787       31.91
==========  ======  ==========  ===========  ==========================

``CW_LANES = 4`` comes nearest the planned 80,000 cells, and it is also the
only value that meets the specification's throughput of 31.8 symbols a
cycle each way. It stays at 4.

Cells by unit at 4 (commit 446497c, 80,969 cells in all):

===============================  =========  ======  ==========
Unit                             Instances  Cells   Flip-flops
===============================  =========  ======  ==========
Encoders                         4          28,348  3,496
Lane lock                        16         17,123  3,808
Deskew write gearbox             16         7,976   2,464
Deskew read gearbox              16         6,878   1,248
Crossbar                         1          5,129   906
Transmit lane map                1          4,392   384
Control                          1          3,038   1,118
Mapper with SOF tracker          1          2,297   609
Alignment control                1          1,321   468
Scrambler                        1          1,103   423
Ingress FIFO                     1          301     84
Port buffers, distributor and    1          3,063   37
other glue
===============================  =========  ======  ==========

The synthesis estimate of timing before any repair reports
misses of several hundred picoseconds, because it times with ideal clocks and
fan-out-based wires. Those figures are not used. Placement is where timing is
judged.
