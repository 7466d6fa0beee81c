Motherwort-FXO interface specification
=======================================

Motherwort-FXO (level ``fxo``) is the FlexO-x-RS framer and lane interleaver
of one 400G host port. Its 200G variant (level ``fxo_200g``) is the same
design at ``CW_LANES = 2``, built as a block of its own. This document gives
what is seen at their ports and registers, in enough detail to verify either
block from it. Sizes are given for ``CW_LANES = 4``. The rules in the tables
of `Sizes`_ give the values at 2, and `Ports of the 200G variant`_ gives the
port widths that change.

The 400G block has two revisions. Revision A is the design of releases 1.0
to 1.2. Revision B adds one register field, ``MARKER_CFG.LOSS``, the number
of bad markers in a row that loses marker lock, and is otherwise the same at
every port and register. The 200G variant, and any build at ``CW_LANES`` of 2
or 3, is revision A. Firmware tells the revisions apart by ``MARKER_CFG``
read after a fabric reset and before any write to it: 0x00000033 on
revision B and 0x00000003 on revision A. Once the register has been written,
write 0xF to ``LOSS``, read it back (revision A reads 0) and restore the
value. ``ID`` is the same on both.

Sizes
-----

============================================  ==================  ======  ======
Quantity                                      Rule                At 4    At 2
============================================  ==================  ======  ======
Codeword lanes (FlexO instances)              ``CW_LANES``        4       2
Symbols per cycle, each way                   8 x CW_LANES        32      16
Logical lanes, 20 bits (2 symbols) a cycle    4 x CW_LANES        16      8
SerDes lanes each way, 40 bits a cycle        2 x CW_LANES        8       4
Bus width of SerDes, framer and decoder       80 x CW_LANES       320     160
Framer frame (OTUCn, n = CW_LANES)            122,368 x n bits    OTUC4   OTUC2
============================================  ==================  ======  ======

``CW_LANES`` may be 2, 3 or 4. Register fields of lanes that do not exist
read as zero and ignore writes.

Ports
-----

Every port except ``clk_fabric``, ``rst_fabric_n`` and the ``ahb_`` ports is
timed by ``clk_core``. The ``ahb_`` ports are timed by ``clk_fabric``.

===================  ===  =====  ==========  ==============================================
Port                 Dir  Width  Clock       Description
===================  ===  =====  ==========  ==============================================
clk_core             in   1                  Core clock, 1.45 GHz
clk_fabric           in   1                  Fabric clock, 500 MHz, asynchronous to clk_core
rst_core_n           in   1      async       Core domain reset, active low
rst_fabric_n         in   1      async       Fabric domain reset, active low
otu_data             in   320    clk_core    Framer word
otu_valid            in   1      clk_core    otu_data holds a word
otu_sof              in   1      clk_core    The word starts an OTUCn frame
otu_ready            out  1      clk_core    The block accepts a word at this edge
serdes_tx_data       out  320    clk_core    Transmit SerDes lanes, lane p is bits 40p+39:40p
serdes_rx_data       in   320    clk_core    Receive SerDes lanes, lane p is bits 40p+39:40p
dec_data             out  320    clk_core    Decoder streams, stream c is bits 80c+79:80c
dec_valid            out  4      clk_core    Stream c holds 8 codeword symbols
dec_cw_start         out  4      clk_core    Stream c holds the first 8 symbols of a codeword
ahb_hsel             in   1      clk_fabric  AHB-Lite slave select
ahb_haddr            in   12     clk_fabric  Byte address
ahb_htrans           in   2      clk_fabric  Transfer type
ahb_hwrite           in   1      clk_fabric  Write transfer
ahb_hsize            in   3      clk_fabric  Transfer size (ignored, every access is 32 bits)
ahb_hwdata           in   32     clk_fabric  Write data
ahb_hready           in   1      clk_fabric  The previous transfer on the bus completes
ahb_hreadyout        out  1      clk_fabric  This slave completes its data phase
ahb_hrdata           out  32     clk_fabric  Read data
ahb_hresp            out  1      clk_fabric  Always 0 (OKAY)
scan_en              in   1      both        Scan shift enable, 0 in functional mode
scan_in              in   16     both        Scan chain inputs
scan_out             out  16     both        Scan chain outputs, 0 until the chains are stitched
===================  ===  =====  ==========  ==============================================

Ports of the 200G variant
~~~~~~~~~~~~~~~~~~~~~~~~~

The 200G variant has the same ports, clocks and scan chains. These widths
change.

===================  ===  =====  ==============================================
Port                 Dir  Width  Description
===================  ===  =====  ==============================================
otu_data             in   160    Framer word
serdes_tx_data       out  160    Transmit SerDes lanes 0 to 3, lane p is bits 40p+39:40p
serdes_rx_data       in   160    Receive SerDes lanes 0 to 3
dec_data             out  160    Decoder streams 0 and 1, stream c is bits 80c+79:80c
dec_valid            out  2      Stream c holds 8 codeword symbols
dec_cw_start         out  2      Stream c holds the first 8 symbols of a codeword
===================  ===  =====  ==============================================

Symbols and bit order
---------------------

A symbol is 10 bits, an element of GF(2^10). On every bus a symbol ``k``
occupies bits ``10k+9:10k``, and bit 0 of a symbol is its least significant
bit. Symbol 0 of a word is the first in time.

On a 40-bit SerDes word and on a 20-bit logical lane word, bit 0 is the first
bit in time on the line.

Transmit path
-------------

Framer input
~~~~~~~~~~~~

A word is transferred at a rising edge of ``clk_core`` where ``otu_valid``
and ``otu_ready`` are both 1. ``otu_sof`` is sampled with the word. The block
holds the word in an input register for one cycle and writes it into the
ingress FIFO (64 words) at the next edge, so no input port drives a register
file directly.

``otu_ready`` is a register output. Count the words held by the block as the
words accepted since the core reset less the words that the mapper has read
from the FIFO, the word in the input register included. ``otu_ready`` is 1 in
a cycle exactly when that count, as it stands during the cycle, is 60 or less.
The count therefore never exceeds 61, at least three FIFO entries stay free,
and a word offered while ``otu_ready`` is 1 is never lost.

The framer is rate-locked to the block and keeps ``otu_valid`` at 1 while
``otu_ready`` is 1, except in a stall, when it holds ``otu_valid`` at 0 for a
while and the FIFO drains. ``otu_valid`` and ``otu_data`` are ignored while
``otu_ready`` is 0.

``otu_sof`` marks a word whose bit 0 is the first bit of an OTUCn frame, with
n equal to ``CW_LANES``. An OTUC4 frame is 489,472 bits and an OTUC2 frame
244,736 bits. Either is 1529.6 words of its bus, so such a word occurs once in
five frames, every 7,648 words.

FlexO frame of one instance
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each codeword lane ``i`` carries one FlexO instance. All instances use the
same frame position. A row is one RS(544,514) codeword, sent as 68 codeword
cycles of 8 symbols. Symbols 0 to 513 of the row are the message, and symbols
514 to 543 are the parity. A frame is 128 rows (8,704 codeword cycles).

=================================  ========================  =============================
Row 0 message symbols              Content                   Scrambled
=================================  ========================  =============================
0 to 95                            Frame alignment marker    no
96 to 127                          Pad, zero                 yes
128 to 255                         Overhead                  yes
256 to 513                         Payload                   yes
=================================  ========================  =============================

In rows 1 to 127 all 514 message symbols are payload. An instance carries
65,536 payload symbols in each frame.

The frame alignment marker (FAM) of instance ``i``: symbols 0 to 93 alternate
``0x3E5`` (even symbols) and ``0x01A`` (odd symbols), symbol 94 is ``i`` and
symbol 95 is ``0x3FF - i``.

The overhead of instance ``i``:

=======  =====================================================================
Symbol   Content
=======  =====================================================================
0        Frame number, modulo 1024, 0 for the first frame after a core reset
1        Instance number ``i``
2        Bit 9: the SOF offset is valid. Bits 8:3: zero. Bits 2:0: SOF offset
         bits 12:10
3        SOF offset bits 9:0
4..127   Zero
=======  =====================================================================

While bit 9 of symbol 2 is 0, bits 2:0 of symbol 2 and symbol 3 are zero.

Payload order. The framer words that the block accepts, with fill words
inserted as described below, form the payload word sequence. Bits
``80i+79:80i`` of each word belong to instance ``i`` as 8 symbols, symbol 0
first. Each instance fills its payload symbol positions in transmission order
from its own symbol sequence. A frame carries exactly 8,192 words, and frame
``f`` (counted from 0 after core reset) carries words ``8192f`` to
``8192f + 8191`` of the sequence.

Fill words. The mapper reads the word for a payload slot 7 clk_core cycles
before its first symbol is on ``serdes_tx_data``, or 13 cycles before when
that symbol is in one of the first five codeword cycles after a marker, and
sends a fill word in that slot when the FIFO is empty then. A fill word is all
ones and takes the word's place in the sequence, the underrun count increases
by one, and the sticky bit ``UNDERRUN`` is set. No word is repeated or
dropped, and the words that follow keep their order.

SOF offset. Let ``m`` be the sequence index of the last word that carried
``otu_sof`` before frame ``f``. The offset in frame ``f`` is ``m + 7648k -
8192f`` for the smallest whole ``k`` that makes it not negative, which is
always below 7,648. It is the index within the frame of the word that is
expected to carry the next ``otu_sof``. The offset is valid in frame ``f``
when a word with an index below ``8192f`` carried ``otu_sof`` since the core
reset, so it is never valid in frame 0. An ``otu_sof`` word other than the
expected one, after the first since the core reset, sets the sticky bit
``SOF_ERROR`` and becomes the new reference. When the expected word arrives
without ``otu_sof``, ``SOF_ERROR`` is set and the prediction continues from
the expected word.

Scrambler. A frame-synchronous additive scrambler covers every message
symbol of the frame except the FAM. Its sequence ``b`` follows
``b(k) = b(k-1) xor b(k-3) xor b(k-12) xor b(k-16)`` (the polynomial
``1 + x + x^3 + x^12 + x^16``), with ``b(-1)`` to ``b(-16)`` all ones at the
start of each frame. Bit ``j`` of symbol ``s`` in codeword cycle ``n`` of the
frame (``n`` from 0 to 8,703, counting parity cycles too) is XORed with
``b(80n + 10s + j)``. Parity is computed over the scrambled message and is
not scrambled. The far end descrambles after RS decoding.

RS(544,514) encoding
~~~~~~~~~~~~~~~~~~~~

Each row is encoded by the RS(544,514) code of IEEE 802.3 clause 91 over
GF(2^10) with the primitive polynomial ``x^10 + x^3 + 1``. The generator is
``g(x) = (x - a^0)(x - a^1) ... (x - a^29)``, where ``a`` is the root
``0x002``. Message symbol 0 of the row is the coefficient of ``x^543``, and
the parity is ``p(x) = m(x) x^30 mod g(x)``, sent highest degree first in
symbols 514 to 543. Every row therefore has zero syndromes ``c(a^j)`` for
``j = 0 .. 29``.

Lane distribution and markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmit line is divided into marker intervals of 2,182 cycles. The first
6 cycles of an interval carry the lane marker, and the other 2,176 carry 32
codeword groups (one row of every instance in 68 cycles). Frame row 0 always
starts an interval, so a frame spans four intervals. The first interval
starts 6 clk_core cycles after the core logic leaves reset.

In a codeword cycle, the 32 symbols are taken in the order lane 0 symbol 0,
lane 1 symbol 0, and so on, then symbol 1 of each lane, up to symbol 7. Symbol
``k`` (0 to 31) of that order goes to logical lane ``k mod 16``. Logical lane
``l`` thus carries codeword lane ``l mod 4`` and its cycle symbols ``l div 4``
(in bits 9:0 of the lane word) and ``l div 4 + 4`` (in bits 19:10). For other
values of ``CW_LANES`` (``C``), symbol ``k`` goes to logical lane
``k mod 4C``, which carries codeword lane ``l mod C`` and cycle symbols
``l div C`` and ``l div C + 4``.

The lane marker of logical lane ``l`` is 120 bits, sent as 6 lane words, bit
``b`` of the marker in bit ``b mod 20`` of word ``b div 20``:

==========  ===============================================
Bits        Content
==========  ===============================================
47:0        Common pattern ``0xC4A5F0D23B96``
55:48       Lane number ``l``
63:56       Complement of bits 55:48
119:64      Complement of bits 55:0
==========  ===============================================

Transmit lane map. Position ``j`` (0 to 15) carries the logical lane that
field ``j`` of ``TX_MAP`` names. The map is sampled at the first cycle of
every marker, so each interval is sent with one map. A map that names a lane
twice sends that lane twice. At ``CW_LANES = 2`` there are positions 0 to 7.
A position whose field names lane ``4 x CW_LANES`` or above sends zeros, in
codeword and marker cycles alike.

Bit interleave. SerDes lane ``p`` carries position ``2p`` in its even bits and
position ``2p+1`` in its odd bits: bit ``2b`` of the SerDes word is bit ``b`` of
position ``2p``, and bit ``2b+1`` is bit ``b`` of position ``2p+1``.

While the core is in reset, and from its release until the first lane
marker, ``serdes_tx_data`` is zero.

Receive path
------------

Lane split
~~~~~~~~~~

Stream ``2p`` takes the even bits of receive SerDes lane ``p`` and stream
``2p+1`` the odd bits, in the same way as the transmit bit interleave. A
stream can carry any logical lane at any bit offset.

Marker lock
~~~~~~~~~~~

Each enabled stream searches for the common pattern at every bit offset.
A candidate is a place where the 48 pattern bits match exactly and the lane
byte is the complement of the complement byte with a lane number below 16.
The stream locks when the next marker, exactly 2,182 cycles (43,640 bits)
later, is good for that lane number. Otherwise the search goes on. The
marker that fails a confirmation is not a new candidate. While a candidate
waits for its confirmation, other candidates are ignored. After a core reset
the search finds every marker that starts after the release, and may take one
received in the last cycles of the reset.

Once locked, the marker is expected every 2,182 cycles at the same place. A
marker at the expected place is good if at most ``MARKER_CFG.ALLOW`` of the 12
nibbles of the pattern differ (default 3) and either the lane byte equals the
locked lane number or the complement byte equals its complement. Other
markers are bad and increase the bad marker count. A good marker ends a run
of bad markers. A run of ``MARKER_CFG.LOSS`` bad markers in a row (default 3,
and a ``LOSS`` of 0 acts as 1) loses lock. The marker that ends the stream's
lock increases the bad marker count, sets the sticky bit ``LOCK_LOST`` and
increases nothing else. The search then starts again, and the run starts
from zero at the next lock. Revision A has no ``LOSS`` field and loses lock
after exactly three bad markers in a row.

``LOSS`` reaches the core with the configuration snapshot and is applied
together with ``ALLOW``. A change of ``LOSS`` keeps the run already counted,
so a run that has already reached the new ``LOSS`` loses lock at the next
bad marker, and a raised ``LOSS`` lets the same run go on. A marker judged on
the clk_core edge at which a snapshot is applied is judged with the
``ALLOW`` and ``LOSS`` in force before that edge. A value of 1 gives the
fastest protection switch. Up to 15 rides through error bursts on a marginal
host link, at the cost of up to 15 marker intervals (about 22.6 us) before a
lost lane is reported.

The allowance keeps lock at the code's working error rate: at a bit error
rate of 2e-4, a marker has more than three bad nibbles with a probability of
about 2e-10. A marker is then bad mostly because both its lane byte and its
complement byte are hit, with a probability of about 2.6e-6, which is about
27 bad markers a second over 16 streams. The time between losses of lock
on a working link at that error rate therefore depends on ``LOSS``:

======  =========================================
LOSS    Mean time between losses over 16 streams
======  =========================================
1       about 37 ms
2       about 4 hours
3       about 180 years
======  =========================================

A ``LOSS`` of 1 suits only a link whose error rate is far below the code's
working rate.

Only markers judged while locked count as bad. A stream that fails to
confirm its first marker goes back to its search without a bad marker, and a
stream that is disabled or reset loses lock without ``LOCK_LOST``.
``ALIGN_LOST`` is set only when the streams were aligned.

A disabled stream (``RX_LANE_EN`` bit 0) is held in its reset state and never
locks. Its clock is stopped, and the input window of its lock search keeps the
words that it held when the clock stopped. When the stream is enabled again,
those words can give a first candidate that the next marker does not confirm,
so the first lock can come one marker interval (2,182 cycles) later than
after a reset of the core.

Deskew and alignment
~~~~~~~~~~~~~~~~~~~~

Alignment is armed when every stream is locked and the lane numbers of the
streams are 0 to ``4C - 1``, each once (16 lane numbers at ``CW_LANES = 4``, 8
at 2). A stream locked on a lane number of ``4C`` or more keeps alignment from
being armed. The first marker after arming, on any stream, opens a window of
406 cycles. A marker arrives in the cycle in which the last bit of its first
lane word is on ``serdes_rx_data``. A marker opens the window only if it
arrives 3 or more cycles after the marker that locks the last stream. If every
stream sees its marker within that window (at most 406 cycles after the
first), the streams are aligned on those markers, and each stream's skew (the
arrival of its marker after the first, in cycles) is reported. A stream whose
marker is later misses the window. The round then fails, the skew error count
increases, ``SKEW_ERROR`` is set, and alignment tries again on the next round.
The late marker itself may open the next round, so one late stream can fail
two rounds in one marker interval. A stream that loses lock during a window
ends the round without a skew error. A marker of a stream that keeps its lock
counts for a round whether it is good or bad.

Once aligned, the streams are read in lock step from the words that follow
their markers, with the marker words removed. Alignment is lost when any
stream loses lock or is disabled. That sets ``ALIGN_LOST`` and alignment
starts again. When alignment is lost, ``dec_valid`` falls within 11 cycles of
the arrival of the marker that ends the lock, and the words still in the
deskew buffers are dropped.

The deskew buffers hold 406 cycles of skew. The receive latency of the latest
stream, from the cycle in which a word's last bit is on ``serdes_rx_data`` to
the cycle in which its symbols are on ``dec_data``, is at most 16 cycles.
Earlier streams add their skew.

Decoder streams
~~~~~~~~~~~~~~~

Receive slot ``l`` is fed by the stream whose detected lane number is ``l``,
or with ``CTRL.RX_MAP_OVERRIDE`` set, by the stream that field ``l`` of
``RX_MAP`` names. The map is sampled at the first valid cycle after each
marker gap.

Stream ``c`` carries codeword lane ``c``. Its symbol ``s`` (0 to 7) of a
cycle is taken from slot ``C(s mod 4) + c``, from lane word bits 9:0 when
``s < 4`` and 19:10 otherwise. It is the inverse of the transmit
distribution.

While aligned, ``dec_valid`` is 1 in the 2,176 data cycles of each interval
and 0 in the 6 cycles of the marker gap. ``dec_cw_start`` is 1 in the first
valid cycle after each gap and every 68 valid cycles after that. All bits of
``dec_valid`` and ``dec_cw_start`` are equal. While ``dec_valid`` is
0, ``dec_data`` and ``dec_cw_start`` are zero.

Control
-------

AHB-Lite slave
~~~~~~~~~~~~~~

The slave decodes ``ahb_haddr[11:2]``. Every access is a 32-bit word access.
A transfer is selected at an edge where ``ahb_hready``, ``ahb_hsel`` and
``ahb_htrans[1]`` are 1. Its data phase follows, and completes with
``ahb_hreadyout`` at 1. Out of reset the slave adds no wait state. A write
takes ``ahb_hwdata`` at the end of its data phase. A read returns its data
in ``ahb_hrdata`` during its data phase. ``ahb_hrdata`` is zero outside read
data phases. ``ahb_hresp`` is always 0. Unmapped addresses read as zero and
ignore writes.

Registers
~~~~~~~~~

===========  ===============  ======  ============  ======================================================
Offset       Name             Access  Reset         Fields
===========  ===============  ======  ============  ======================================================
0x000        ID               RO      0x46584F04    Bits 31:8 ``0x46584F``, bits 7:0 ``CW_LANES``
0x004        CTRL             RW      0x00000000    Bit 0 RX_MAP_OVERRIDE
0x008        RX_LANE_EN       RW      0x0000FFFF    Bit ``s``: stream ``s`` enabled
0x00C        MARKER_CFG       RW      0x00000033    Bits 3:0 ALLOW, the mismatched nibbles a good marker may have.
                                                    Bits 7:4 LOSS, the bad markers in a row that lose lock
0x010        TX_MAP_LO        RW      0x76543210    Bits 4j+3:4j, the logical lane at position ``j`` (0 to 7)
0x014        TX_MAP_HI        RW      0xFEDCBA98    The same for positions 8 to 15
0x018        RX_MAP_LO        RW      0x76543210    Bits 4l+3:4l, the stream that feeds slot ``l`` (0 to 7)
0x01C        RX_MAP_HI        RW      0xFEDCBA98    The same for slots 8 to 15
0x020        STATUS           RO      see text      Bit 0 CORE_RESET, bit 1 CFG_PENDING, bit 2 ALIGNED
0x024        STICKY           RW1C    0x00000000    Bit 0 UNDERRUN, 1 SOF_ERROR, 2 SKEW_ERROR, 3 LOCK_LOST, 4 ALIGN_LOST
0x028        LOCK             RO      0x00000000    Bit ``s``: stream ``s`` has marker lock
0x02C        LANE_ID_LO       RO      0x00000000    Bits 4s+3:4s, the lane number found on stream ``s`` (0 to 7)
0x030        LANE_ID_HI       RO      0x00000000    The same for streams 8 to 15
0x034        UNDERRUN_COUNT   RO      0x00000000    Fill words sent, saturating at 0xFFFF
0x038        SKEW_ERR_COUNT   RO      0x00000000    Failed alignment rounds, saturating at 0xFFFF
0x03C        BAD_MARKER_CNT   RO      0x00000000    Bad markers on all streams, saturating at 0xFFFF
0x040+4s     SKEW[s]          RO      0x00000000    Bits 8:0, skew of stream ``s`` in cycles, valid while ALIGNED
===========  ===============  ======  ============  ======================================================

Bits that the table does not name read as zero and ignore writes.
``LOSS`` reads back as written, 0 included. A write of ``MARKER_CFG`` sets
both fields, so firmware written for revision A, which writes 0x00000003,
sets ``LOSS`` to 0 and lock is lost at the first bad marker. Write the
register by read, modify and write, or with ``LOSS`` given. On revision A
and on the 200G variant, ``MARKER_CFG`` resets to 0x00000003 and bits 7:4
read as zero and ignore writes.

At ``CW_LANES = 2``, ``ID`` resets to 0x46584F02 and ``RX_LANE_EN`` to
0x000000FF. Streams, slots and positions 8 to 15 do not exist, so
``TX_MAP_HI``, ``RX_MAP_HI``, ``LANE_ID_HI`` and ``SKEW[8]`` to ``SKEW[15]``
read as zero and ignore writes, as do bits 31:8 of ``RX_LANE_EN`` and
``LOCK``. A field of ``RX_MAP_LO`` that names stream ``4 x CW_LANES`` or above
feeds its slot with zeros while the override is set. A write to ``TX_MAP_HI``
or ``RX_MAP_HI`` is still a configuration write and sets ``CFG_PENDING``.

The read-only status registers other than ``STATUS`` show the latest status
snapshot from the core. Counts are kept in the core, start at zero after a
core reset, and are never cleared otherwise. ``STATUS.CORE_RESET`` is 1 while
the core logic is in reset. ``STATUS.CFG_PENDING`` is 1 from a write to a
configuration register (``CTRL`` to ``RX_MAP_HI``), or from a reset of either
domain, until the core has applied a configuration snapshot taken after it.

Configuration and status transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers reach the core as one snapshot through a
four-phase request and acknowledge handshake. A snapshot is taken when a
configuration register has been written since the last one (a write of an
unchanged value counts) and no handshake is in progress. The core applies a
snapshot whole, on one clk_core edge. Status reaches the fabric side in the
same way, with a new snapshot as soon as the previous one is acknowledged.
One handshake takes at most 8 clk_fabric cycles plus 8 clk_core cycles,
21.5 ns at the rated clocks, so a status register is never more than 43 ns
old. A configuration write is applied in the core within 27 ns.

After a core reset ends, both transfers wait 31 clk_core cycles before the
first snapshot. ``STATUS.CORE_RESET`` rises within 4 clk_fabric cycles of the
core entering reset and falls within 17 clk_core and 3 clk_fabric cycles after
the core leaves it, so that every core reset, however short, is seen by the
fabric side before the configuration is sent again. The configuration
therefore reaches the core about 31 clk_core cycles and one handshake after
the release. An event that the core reports while the fabric logic is in reset
sets its ``STICKY`` bit after the release.

Where requests meet
~~~~~~~~~~~~~~~~~~~

==================================================  ==========================================================
Requests that meet                                  Outcome
==================================================  ==========================================================
A configuration write while a snapshot is in        The register takes the value at once and reads it back.
flight                                              The snapshot in flight keeps its old value, and the next
                                                    snapshot carries the new one. CFG_PENDING stays 1 until
                                                    then.
Two writes before the next snapshot                 Only the last value reaches the core.
A write of 1 to a STICKY bit in the cycle in which  The bit stays set, because the event is newer.
a status snapshot sets it
A transmit lane-map change against traffic          Takes effect at the next marker. Every interval is sent
                                                    whole with one map.
A receive lane-map change against traffic           Takes effect at the first valid cycle after the next
                                                    marker gap. No realignment follows.
RX_LANE_EN clearing a bit while aligned             That stream loses lock at once, and alignment is lost.
RX_LANE_EN clearing a bit during a run of bad       The stream is held in reset and its run is dropped. It
markers                                             starts from zero at the next lock.
A snapshot applied on the edge at which a marker    The marker is judged with the ALLOW and LOSS in force
is judged (revision B)                              before the edge. The new values apply from the next
                                                    marker.
LOSS lowered to or below the run of a locked        The run is kept, so the next bad marker loses lock. A
stream (revision B)                                 good marker first ends the run as usual.
A core reset during a run of bad markers            Every stream starts its search again and its run from
                                                    zero. Until the snapshot that follows the reset arrives,
                                                    the core uses the reset value of LOSS, 3, long before a
                                                    stream can lock again.
A fabric reset during a run of bad markers          MARKER_CFG returns to 0x00000033 and the configuration
(revision B)                                        is sent again. Once it is applied, a locked stream goes
                                                    on with its run against a LOSS of 3, so write
                                                    MARKER_CFG again after every fabric reset.
A snapshot that disables a stream on the edge at    The marker is judged first. A run that reaches LOSS
which its marker is judged (revision B)             loses lock and sets LOCK_LOST, and the stream is in
                                                    reset from the next edge.
A read and a write of the same deskew or FIFO       The read returns the old word. The design never reads a
register-file word at one edge                      word in the cycle that writes it.
otu_valid with otu_ready at 0                       The word is ignored.
==================================================  ==========================================================

Resets
------

Each reset pin is sampled by a two-stage synchronizer in its own domain, for
assertion and release alike, so the logic of the domain enters and leaves
reset on a clock edge, three edges after the pin changes. The ports of the
domain close on that same edge. The clock of
the domain must run while its reset is asserted, for at least 4 cycles.
Either domain may be reset while the other runs.

While the core is in reset, ``otu_ready``, ``dec_valid``, ``dec_cw_start`` and
``dec_data`` are 0, ``serdes_tx_data`` is zero, and ``STATUS.CORE_RESET``
reads 1. The core's configuration returns to the reset values of the
registers until the first snapshot after the reset arrives, which the fabric
side sends by itself. The FIFO, the frame and the receive lock restart. A
core reset sets no ``STICKY`` bit.

While the fabric logic is in reset, ``ahb_hreadyout`` is 0 and
``ahb_hrdata`` is zero. The address phase registers of the slave are outside
the reset. They sample the bus at every edge where ``ahb_hready`` is 1, in
reset and out of it, so a transfer whose address phase is accepted during the
reset completes after it, with its write landing or its read returning data.
The bus must present at least one edge with ``ahb_hready`` at 1 during the
reset, as an AHB interconnect does during its own reset. A write whose data
phase completes on the edge at which the reset takes effect is lost, because
the reset value is loaded at that edge. After a fabric reset all registers
return to their reset values, and the configuration is sent to the core
again, which then applies the reset values.

Scan
----

In the ``shift`` mode, ``scan_en`` is 1, both clocks run at 100 MHz from one
tester clock, and 16 chains shift from ``scan_in[k]`` to ``scan_out[k]``. In
functional use ``scan_en`` must be 0. ``scan_out`` is 0 until the chains are
stitched.
