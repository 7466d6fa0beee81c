Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Each finding below names the failing case, the fix, and the test or run that
covers it. Bench runs are named by their ``+test=`` plusarg.

First review
------------

=====  ==================================================  ========  ==============================================  ==========================================
Item   Failing case                                        Severity  Fix                                             Covered by
=====  ==================================================  ========  ==============================================  ==========================================
R1     A 48-bit pattern at bit offset 13 to 19 never fits  high      The lock window is the last four words (80      Bench run ``lock_offsets``: the streams
       a three-word (60-bit) window, so about 7 in 20                bits).                                          take every offset 0 to 19 and all lock.
       streams never lock.
R2     The first OTUC4 frame start can come 1,529 words    medium    ``otu_sof`` marks word-aligned frame starts     Bench run ``sof``: overhead offset against
       after the overhead is sent, far beyond the FIFO,              (one in five frames), kept in a 64 x 1 flop     the marked words, and a misplaced mark
       and the five macros leave no bit for the flag.                column. The overhead carries the predicted      that sets ``SOF_ERROR``.
                                                                     offset of the next marked word.
R3     A write in the first cycle after ``rst_fabric_n``   high      ``ahb_hreadyout`` is 0 while the fabric logic   Bench run ``fabric_reset``.
       rises completes while the bank is still in reset,             is in reset, so the transfer waits.
       and is lost.
R4     A clock gate whose enable is low during reset       high      Every gate's enable is ORed with its domain's   Four-state simulation of the netlist and
       blocks the synchronous reset of its flops, and X              reset.                                          bench run ``core_reset`` with receive
       reaches the core configuration and ``otu_ready``.                                                             lanes disabled.
R5     A framer stall of 100 cycles empties the FIFO       high      An empty payload slot gets an all-ones fill     Bench run ``stall``.
       after about 65 cycles, and the mapper would repeat            word, a count and a sticky bit.
       or shift data.
R6     A fabric reset during a core capture can load a     medium    Held snapshot registers have no reset and load  Bench run ``handshake_reset``.
       mix of old and default lane maps.                             only while request and acknowledge are low.
                                                                     Either reset only drops its request, and the
                                                                     configuration is sent again after a reset of
                                                                     either domain.
R7     280 ns is 406 cycles, not 400, and starting         medium    One-round rule with a 406-cycle window,         Bench run ``skew`` (406 aligns, 410 fails)
       alignment whenever all lanes lock pairs markers of            counting the gearbox registers as storage.      and ``line_errors`` (leading lane relock).
       different rounds after a single relock.
R8     The 8-symbol parity update misses at SS by about    high      Message term registered a cycle ahead,          Placed timing at SS, recorded in runs/.
       35 ps with scan flops.                                        duplicated feedback registers, SLVT allowed.
R9     The kit update costs the encoder loop about 57 ps   medium    Keep 60 ps on the loop at freeze and the        Encoder slack and local density at
       against a 30 ps margin, and local density rises               encoder region at 55% local density or less.    freeze in runs/, then the ECO's sign-off.
       from 71% to 82%.
R10    Two rows of deskew macros take 67.2 of 68.5 um in   high      Receive takes the east 60% with macro rows      Placement and global route of the designed
       a north-east quadrant, leaving no rows for the                along its north and south edges.                floorplan, with the picture in runs/.
       lock units.
R11    16 packed deskew macros put 4.1 W/mm2 under bumps   medium    Spread the macros over two rows and feed each   Sign-off's IR check with the stated feed
       40 um apart, for 2.6% to 4.9% drop.                           bump as a pad-sized patch of M9 straps.         points, recorded in runs/.
=====  ==================================================  ========  ==============================================  ==========================================

The receive latency list summed to 12 cycles, not 13, and is 13 with the
longer window. The kit's Verilog models of the register files are single-port
with other pin names, so the project has its own.

Second review
-------------

=====  ==================================================  ========  ==============================================  ==========================================
Item   Failing case                                        Severity  Fix                                             Covered by
=====  ==================================================  ========  ==============================================  ==========================================
S1     Port budgets assumed no outside clock arrival. At   high      Port delays count from the block's mean clock   Sign-off timing with ``at_mean_arrival``
       SS, 365 to 445 ps of insertion and clock to output            arrival at every corner, and the integration    at SS, TT and FF, and the integration
       exceed the framer's 360 ps if the DSP clocks its              notes require the DSP to clock its port         notes.
       registers at the corner pin.                                  registers at that arrival.
S2     An exact marker match fails in about 1% of markers  high      A marker at the expected place may have up to   Bench run ``line_errors`` at 2e-4.
       at a bit error rate of 2e-4, and three in a row               ``MARKER_CFG.ALLOW`` (default 3) of 12 pattern
       lose lock about nine times a second.                          nibbles wrong, and one of the two lane bytes
                                                                     must agree.
S3     An address phase accepted during fabric reset,      high      The address phase registers are outside the     Bench run ``fabric_reset`` with an address
       while another slave drives ``ahb_hready`` high, is            reset and sample whenever ``ahb_hready`` is     phase accepted during the reset.
       lost but later reported as done.                              high. The held transfer runs after release.
S4     With no scrambler, fill words and constant payload  medium    A frame-synchronous scrambler covers every      Bench run ``workload`` (bit-exact transmit
       send thousands of equal bits per lane.                        message symbol but the FAM.                     check) and ``stall``.
S5     The asynchronous reset edge reaches live bus        medium    Both reset edges are synchronized. Ports and    Four-state simulation and bench runs
       outputs and clock-gate enables inside a setup                 clock-gate enables follow the registered        ``fabric_reset`` and ``core_reset``.
       window.                                                       reset.
=====  ==================================================  ========  ==============================================  ==========================================

Changes after the first synthesis
---------------------------------

=====  ==================================================  ========  ==============================================  ==========================================
Item   Failing case                                        Severity  Fix                                             Covered by
=====  ==================================================  ========  ==============================================  ==========================================
C1     With the message term multiplied by its own         medium    The next message is added to the top parity     Bench run ``workload`` (zero syndromes and
       300 x 80 matrix, each encoder holds two such                  symbols at the feedback register, so one        bit-exact transmit lanes) and the
       matrices: 47,760 of the first synthesis's                     matrix serves both. The loop keeps one XOR      encoder loop's placed slack in runs/.
       101,089 cells, above the planned 80,000.                      behind the matrix, as before.
=====  ==================================================  ========  ==============================================  ==========================================


Current status
--------------

The runs named below are recorded in runs/.

=====  ============================================================================  ========
Item   Result                                                                        State
=====  ============================================================================  ========
R8     Encoder loop +101.4 ps at SS on the frozen layout (flow3), +105.4 ps at       closed
       the raised capacitance before the ECO (eco-trial), +38.5 ps after it (eco2).
R9     Encoder region mean density 49.3%, densest bin 54.9% against 55% (floorplan   closed
       check at commit e934108).
R10    No global-route overflow and no router violation (flow3, full5).              closed
R11    Static drop 1.64% on VDD and 1.61% on VSS, fed at the bump lattices of the    closed
       integration notes (full5).
S1     Sign-off's port budgets count from the mean arrival at every corner, and      closed
       the integration notes give the arrivals per corner of the ECO layout.
=====  ============================================================================  ========

Findings after RTL freeze
-------------------------

=====  ==================================================  ========  ==============================================  ==========================================
Item   Failing case                                        Severity  Fix                                             Covered by
=====  ==================================================  ========  ==============================================  ==========================================
F1     A stream disabled 3 or 4 cycles after a marker      low       The interface specification states the late     The probe described in the testbench
       locks one marker interval late once enabled                   first lock. The RTL keeps the behaviour,        notes. No bench run checks the time to
       again, because its lock window keeps the words it             and the behaviour costs one marker interval     the first lock after a re-enable.
       held when its clock stopped.                                  (1.5 us) in a rare case.
F2     A marker that ends a stream's lock completed an     medium    A marker counts for a round in the cycle after  Bench run skew (patched bench): the
       alignment round, because a round counted a marker             it is judged, only while its stream is locked,  lock-losing marker as the last of a round,
       at its first word and the marker was judged four              and a round ends in any cycle with a lock       a lock lost 1, 2 and 3 cycles before it,
       cycles later. ALIGNED showed for four cycles, SKEW            down. The start wait falls from 7 to 3 cycles,  and a round completed by a bad marker of a
       was rewritten and ALIGN_LOST was set for a round              so the read schedule, the window and SKEW are   locked stream. It fails on the release
       that should have ended. A lock lost up to three               unchanged. Revision B and the 200G variant      RTL.
       cycles before the completing marker did the same.             carry it.
=====  ==================================================  ========  ==============================================  ==========================================

Framer input register
---------------------

Registering the framer inputs after RTL freeze changed the transmit latency
and the FIFO threshold, so the changed plan and interface specification were
reviewed in the same way. The review stepped the FIFO count cycle by cycle
(fill at full rate, steady state with the mapper reading 8,192 words in 8,728
cycles, a stall and its recovery) and searched every reachable state of the
count, the input register and a pending read. It found no case in which a
word is lost or a write names an occupied entry.

=====  ==================================================  ========  ==============================================  ==========================================
Item   Failing case                                        Severity  Fix                                             Covered by
=====  ==================================================  ========  ==============================================  ==========================================
B1     The plan derived ``otu_ready`` from the count of    medium    The plan now states that the ready register     Bench threshold check in the ``stall``
       the cycle before, which either lets the count                 takes the count and the handshake of the        and ``backpressure`` runs of ``make sim``.
       reach 62 or drops ready at a count of 60 after a              current edge, as the interface rule and the
       read. The interface rule needs the handshake of               RTL do.
       the current edge.
B2     The count falls when the mapper reads, which no     medium    The interface specification states when the     Bench threshold check with a monitor on
       port shows, so the rule cannot be checked from the            mapper reads a slot's word (paragraph "Fill     the FIFO enables, in the RTL runs of
       ports alone.                                                  words"). The bench counts the reads with a      ``make sim`` only (testbench notes).
                                                                     white-box monitor.
B3     After a core reset with ``otu_sof`` on word 0, the  medium    The offset is valid in frame ``f`` when a word  Not produced by a bench run. The RTL sets
       offset of frame 0 is stated as valid but has no               below index ``8192f`` carried ``otu_sof``, so   the valid bit when the mapper takes the
       reference word.                                               never in frame 0.                               word, which meets the new statement.
B4     The framer rule forbade the stalls that fill words  low       The interface allows a stall, with              Bench run ``stall``.
       and the plan's sizing depend on.                              ``otu_valid`` at 0 while ``otu_ready`` is 1.
B5     With a synchronous reset from the reset register,   low       None. The port registers take the reset one     Bench run ``core_reset``, which holds the
       ``otu_ready`` would close one edge after the                  edge ahead (``reset_next``), as the section      ports to that edge.
       domain enters reset.                                          Resets states.
B6     The plan did not say that ``otu_sof`` passes        low       The plan states that word and flag are written  Bench run ``sof``.
       through the input register, and a flag written                into the same entry at the same edge.
       from the port would land on the previous word.
B7     The FIFO's empty test was not defined. A count of   low       The plan states that the FIFO is readable only  Bench runs ``stall`` and ``backpressure``
       one that is only the input register would read                on words already written.                       (transmit data checked bit for bit).
       an entry in the edge that writes it.
B8     The new boundary budgets were not derived.          low       The plan's timing budget gives them.            Sign-off timing (full5).
=====  ==================================================  ========  ==============================================  ==========================================

200G variant
------------

The plan of the 200G variant (the plan's "200G variant" section) was
reviewed in the same way, with only the requirements and the plan, once the
variant's first synthesis and floorplan had sized it. The variant's first
placement and routing trials (runs 200g-place-1 and 200g-final-1) had run
before the review, and no finding changed their floorplan.

=====  ==================================================  ========  ==============================================  ==========================================
Item   Failing case                                        Severity  Fix                                             Covered by
=====  ==================================================  ========  ==============================================  ==========================================
V1     The bump rule puts the last VDD column 33.95 um     medium    The variant's lattice is placed for its die:    Sign-off drop: 2.88% on VDD with the 400G
       from the east edge (22.5 um in the 400G block),               15 um west and 2 um north of the centre, with   rule (200g-ir1), 1.57% on VDD and 1.97% on
       over the east deskew pair (38.9 mW). A sheet model            VSS 20 um east of VDD in the same rows, so      VSS with the variant's lattice (200g-full2).
       of the M8 and M9 mesh gives 1.16 to 1.21 times the            that both channels of each deskew row have a    The VSS margin of 0.03% stays listed.
       400G block's worst drop there, near 1.9% of 2%.               pad of each rail beside them.
V2     A lane-map field or a received lane number of 8     medium    The interface specification states the          Bench run ``lane_maps`` at CW_LANES = 2
       to 15 names no lane at CW_LANES = 2, and the plan             outcome at 2: a transmit position naming such   passes (200g-full2).
       gave no outcome, so RTL and netlist could differ.             a lane sends zeros, a receive slot mapped to
                                                                     such a stream gets zeros, and a stream locked
                                                                     on such a number keeps alignment from being
                                                                     armed. The RTL compares the fields with
                                                                     existing lanes and indexes no array with them.
V3     The 2,380 um2 of receive logic fills the band and   low       None to the outline: the placer spreads the     Placement of 200g-place-1: no global-route
       the channels beside the deskew macros to about                receive logic west of the rows, as the plan     overflow, routing of 200g-final-3 with no
       82%, so about 700 um2 must go west of the rows.               says, and the receive paths close.              violation, sign-off setup +41.99 ps (200g-full2).
V4     Hold at FF was not planned: the register files'     low       The flow repairs hold at SS and FF and reports  Flow hold at FF +10.8 ps (200g-final-3),
       58 ps of hold against a 29 to 45 ps clock-to-                 both at every stage.                            sign-off hold +10.69 ps at FF (200g-full2).
       output leaves 840 to 1,500 inputs 13 to 29 ps
       short, about 100 to 175 um2 of hold buffers.
V5     If only the layer values of the RC were raised,     low       The raised layer RC also raises both            Kit-update script's layer table; the
       the placement estimate (set_wire_rc) would miss               ``set_wire_rc`` values by 8%, and every stage   placement of 200g-place-1 read it.
       the update, and the 82.6 ps loop slack would be               of the variant reads that file.
       too high.
V6     The plan said six synchronizer flip-flops stay      low       The plan states that the six flip-flops of the  Floorplan and scan check: 7,817 scan
       unscanned, while the design has more                          two reset synchronizers stay unscanned and the  flip-flops, 6 unscanned (200g-own1).
       synchronizers.                                                handshake synchronizers are scanned.
V7     The frame figures named OTUC4, which at 160-bit     low       The plan and the interface specification name   Bench run ``sof`` at CW_LANES = 2.
       words repeats every 15,296 words.                             the client OTUC2 at CW_LANES = 2, 1,529.6
                                                                     words of 160 bits, with the same 7,648-word
                                                                     period.
V8     The FIFO row's position and width disagreed.        low       The plan gives y = 7.6 um and the 8.64 um       Floorplan check (200g-own1).
                                                                     channels.
V9     The banned-cell count covered only the ECO.         low       The count runs on the variant's netlist and     Own banned count: 0 in the netlist and the
                                                                     layout.                                         DEF (200g-own1), and in CI.
V10    The 400G block's clock arrivals do not hold for     low       The integration notes give the variant's own    Own clock-tree check (200g-own1) and
       the variant.                                                  arrivals at each corner.                        sign-off's arrivals.
V11    The plan gave 9.6 to 9.8 mW a register file, and    low       The plan gives 9.5 and 9.7 mW, and the          Sign-off power 155.3 mW (200g-full2).
       the drop limit's load was not said.                           integration notes give both powers; the grid
                                                                     is sized for sign-off's.
V12    The variant's power was taken as half the 400G      low       The variant has its own bench at CW_LANES = 2,  Sign-off bench and power (200g-full2).
       block's, with no bench planned at CW_LANES = 2.               whose workload run gives its power.
V13    The budget gave 605 ps to the register files'       low       The plan gives 555 ps.                          None needed.
       setup, without their 50 ps setup.
=====  ==================================================  ========  ==============================================  ==========================================

Revision B
----------

Revision B (the loss-of-lock count ``MARKER_CFG.LOSS``, made as an ECO on
release 1.2's layout) was reviewed with only the requirements, the plan, the
revised interface specification and the ECO plan, before the patch was made.
Cases where the documents already gave one outcome that a bench can check
are not listed: a snapshot on the edge of a good or bad marker decision,
``LOSS`` lowered to, below or above the run while locked or not, a core
reset during a run, and the clock domains of the new scan flip-flops.

=====  ==================================================  ========  ==============================================  ==========================================
Item   Failing case                                        Severity  Fix                                             Covered by
=====  ==================================================  ========  ==============================================  ==========================================
RB1    Firmware written for revision A writes              high      ``LOSS`` of 0 acts as 1, as the change asks.    Bench run ``registers`` (writes of 0x33
       ``MARKER_CFG`` = 0x3, which sets ``LOSS`` to 0, so            The specification says so at the register       and read-back of every ``LOSS``) and
       lock is lost about 27 times a second at the                   table and tells firmware to write the register  ``line_errors`` (``LOSS`` 0 loses lock at
       working error rate.                                           by read, modify and write.                      the first bad marker).
RB2    The specification gave 2e-9 for a marker with more  high      Corrected to 2e-10. The bad-marker rate is      Arithmetic in the specification, section
       than three bad nibbles (it is 2e-10), and a marker            given (2.6e-6 a marker, 27 a second over 16     "Marker lock". No bench run measures ates.
       is bad far more often from its lane bytes, which              streams) with the mean time between losses
       makes ``LOSS`` = 1 unusable at the working rate.              r for ``LOSS`` 1 to 3.
RB3    The reset value tells the revisions apart only      medium    The specification gives the read after a        Bench run ``registers`` (reset value
       until the register is written.                                fabric reset and a write, read-back and         0x00000033 and read-back of bits 7:4).
                                                                     restore probe of ``LOSS``.
RB4    "A compare with LOSS - 1" did not say "at least",   medium    The RTL compares the run with ``max(LOSS, 1) -  Bench runs ``handshake_reset`` (lowered
       and an equality compare fails both lowered cases.             1`` as "at least", which the ECO plan now       below and to the run, raised) and
                                                                     states.                                         ``line_errors``. The sign-off mutant in
                                                                                                                     the compare was caught (bench notes).
RB5    The edge on which a marker is judged is seen at no  medium    The bench sweeps the snapshot across the        Bench run ``handshake_reset``: the sweep
       port, so the same-edge rule cannot be checked from            decision edges of 16 streams and, in the RTL    places the apply edge between streams 9
       the ports.                                                    runs of ``make revb-sim``, watches the lock     and 10 (bench notes). Sign-off's build
                                                                     units' inputs by name.                          checks only the order of the split.
RB6    Whether a disable sets ``LOCK_LOST``, whether       low       The specification states each: only markers     Bench runs ``lock_offsets`` (disable in a
       ``ALIGN_LOST`` needs alignment, whether failed                judged while locked count, a disable or reset   run) and ``handshake_reset``. The disable
       confirmations count, and a disable on the decision            loses lock without ``LOCK_LOST``, and a         on the decision edge is not placed by any
       edge were open.                                               disable on that edge is judged first.           run.
RB7    After a fabric reset a locked stream runs against   low       The specification tells firmware to write       Bench run ``fabric_reset`` (``LOSS`` 6,
       ``LOSS`` 3 until firmware writes the register                 ``MARKER_CFG`` again after every fabric reset.  runs of 2 and 1: the run of 3 loses lock
       again, earlier or later than it expects.                                                                      after the reset, the run of 2 keeps it).
RB8    "Nearest chain" could put many new flip-flops on    medium    The derivation shares the 44 flip-flops out so  Floorplan and scan check (chains 962 to
       one chain and break the 1% balance, and a chain               that the chains stay within one flop, each to   963) and the scan shift through all 16
       list written by the same stage could hide a fault.            the nearest chain with room. The check traces   chains from the derivation's list, which
                                                                     the chains in the layout itself.                fails on a wrong length.
RB9    No slack or density figure showed that the new      medium    The run record gives the slack at the changed   Revision B's layout run and sign-off (run
       compare and the cells beside the lane-lock units              endpoints and the placement of the new cells.   record).
       fit.
RB10   A net matched on random values can differ at a      medium    Registers and inputs are taken only from the    The derivation's sweep found one such
       rare decode, and a wrong reuse would pass a check             same register or port or its buffers, the       match (a ``LOSS`` bit written by
       on the same values.                                           changed logic is taken whole, and the ECO       ``RX_LANE_EN``) through a failed gate-
                                                                     netlist is proved equal to the patched RTL.     level ``core_reset`` run. Equivalence of
                                                                                                                     the ECO netlist (own checks).
RB11   The ECO plan named skew at SS only, and did not     low       Skew and insertion are checked at every         Own checks and sign-off of fxo-revb.
       say that the locked limits still hold.                        corner. The locked limits file is included
                                                                     whole.
RB12   The plan's receive lock still said three bad        low       The interface specification gives both          None needed.
       markers.                                                      revisions. The plan stays the frozen design's.
RB13   The revision of builds at ``CW_LANES`` 2 and 3,     low       The specification states both.                  Bench run ``registers`` (bits 31:8 of a
       and bits 31:8 of ``MARKER_CFG``, were not stated.                                                             write are dropped).
=====  ==================================================  ========  ==============================================  ==========================================

Listed weaknesses
-----------------

These weaknesses stay listed. None is an open item of sign-off, and
``signoff/pending`` is empty.

* The variant's static drop keeps only 0.03% of the VSS limit (1.97%, run
  200g-full2), at a register-file clock buffer at the north end of a deskew
  channel. A layout with the north deskew row upside down kept 0.5% but left
  two router violations (run 200g-flip).
* The 400G block's core clock skew at SS keeps 10.7 ps (frozen layout) and
  11.1 ps (ECO layout) under the 60 ps limit, by the project's clock-tree
  check. The two westmost FIFO register files are the latest sinks.
* The variant's densest encoder bin is 59.5% (floorplan check). This is over
  the 55% that the 400G plan kept for its ECO, which the variant does not
  need because no ECO is planned for it.
* The exact check of the ``otu_ready`` threshold uses a white-box monitor
  that only the RTL runs of ``make sim`` hold (Testbench, section "What it
  leaves out"). The interface specification now says when the mapper reads a
  word, but the locked bench does not check it at the ports.
* The recovered layout meets its power goal of 292.2 mW by 0.24 mW (run
  power-full1). Its core clock skew at SS is 49.1 ps, 0.9 ps under the 50 ps
  kept for the recovery (run power-own8), and the flow's report gives the
  encoder loop 20.1 ps of setup slack at SS, against 38.5 ps in the ECO.
* The recovered layout's paths from the scan inputs into the fabric registers
  keep their setup margin through three SLVT port buffers, which the recovery
  chooses after its repair (+25.5 ps worst setup at SS, run power-full1).
  Their budgets follow the registers' mean clock arrival, so a later change
  to the clock tree moves them too.
* The power recovery slowed the clock buffers over the ``clk_fabric``
  registers as well, whose spread grew from 4.0 to 18.3 ps at SS in the
  flow's report. The project's clock-tree check reports it at every corner
  (34.7 ps at SS by its own measure, run clock-fabric1) but sets no bar,
  because the specification gives no limit for ``clk_fabric``.
* After the kit-update ECO and the power recovery the encoder region is 56.1%
  dense (densest bin 64.8%). The 55% limit is held at placement (54.9%), for
  which it was set.
* The power recovery keeps the scan enable tree as the ECO left it, since no
  step sees its slew under case analysis. Sign-off's electrical check found
  that twice (runs power-check1 to power-check3), and only sign-off checks
  those pins' slew.
* CI takes about an hour, over the 30 minutes aimed at: 3,269 s from a
  fresh clone of 3b1a1e8, 3,513 s for commit 4c99733 and 3,684 s from a
  fresh clone of 6d86160 (with make's debug output). At 3b1a1e8 it failed
  one check, the ECO layout's power breakdown, whose activity file revision
  B's lane was writing again at the same moment. The file is now replaced in
  one step and the breakdown runs before that lane starts, and CI of 4c99733
  and 6d86160 passed.
* In those runs revision B's lane finished the ECO layout a second time and
  wrote its activity again, about 7 minutes. With every file secondary
  (``.SECONDARY`` with no prerequisites), a make whose goal did not exist yet
  remade up-to-date stages upstream of it, and a replay in a clone of the
  6d86160 run did the same. The flow now marks no file intermediate
  (``.NOTINTERMEDIATE``). That exposed an order that CI had met by chance:
  revision B's sign-off of sources read the kit's Liberty links and raised
  rules before the 200G lane's kit update made them, and failed at ced361b.
  CI's setup step now makes both. CI as a whole has not run since that
  change. The other 49 checks passed in CI of ced361b (3,611 s), where
  revision B's lane no longer finished the ECO layout again, and the sources
  lane's steps passed alone from a fresh clone of 2851070.
* The recovery's threshold passes at 70, 50 and 35 ps lost 0.4 ps on a path
  that no moved cell touched, for a cause not found, so they are left out.
* The ECO's sign-off reads the kit's own Liberty, so only the project's
  banned-instance count shows that no banned cell remains in the ECO layout
  and in the recovered layout.
  The variant's sign-off reads the derived Liberty.
* Every power and drop figure rests on the register files' stated power and
  is an estimate (Integration notes, section "Power").
* Revision B meets the power goal of 292.2 mW by 0.06 mW (292.14 mW, run
  revb-full3). The recovery had 0.24 mW, and the change's 44 flip-flops,
  the alignment mend and their logic took 0.18 mW of it. No old cell may be swapped to win it back.
* Revision B's core skew at SS is 49.4 ps, 0.6 ps under the 50 ps kept from
  the recovery (run revb-own3). Its 44 new flip-flops hang on the clock tree's
  existing leaves, which were not rebuilt.
* Ten of revision B's 44 new flip-flops join a chain whose nearest register
  lies 21 to 65 um away, because the nearer chains had no room under the
  one-flop balance (run record "Revision B by functional ECO", section
  "Scan").
* Revision B moved 10 old cells by one or two sites, and their nets were
  routed again (run revb-eco7; 24 in revb-eco4 before the alignment mend). A
  trial on the earlier layout that also locked the repair's FIRM cells during
  the ECO's own legalization gave the same layout byte for byte, so another
  step moves them. It was not traced.
* Revision B's derivation finds changed points on random values. A change
  that only a rare state shows is missed unless ``eco/revb/points.txt`` lists
  it. The alignment mend's ``skew_error_event``, which needs all 16 streams
  locked, was missed that way and found by sign-off's register comparison
  (run revb-full2). Sign-off's comparison and the project's proof of the ECO
  netlist are the checks that catch such a miss.
* The 200G variant's route stage mirrors one named flop and routes its nets
  again, for an end-of-line rule that sign-off's routing check holds and the
  router's own check does not (run 200g-full3). The name belongs to the
  present layout. A change upstream that removes the flop stops the stage,
  and one that moves it can leave a new wire end that only sign-off sees.
* The scan enable of a new flip-flop is judged only by sign-off's electrical
  check, because case analysis hides its slew from the repair. It found the
  first revision B layout's four long enable branches (run revb-part1).
* Revision B's bench passes sign-off's default mutant draw (29 of 30 and 17
  of 20), but a second draw (seed 2) caught 24 of 30, under the 85% bar. Its
  8 survivors lie in logic that revision B does not change, and 7 of them
  have no better test yet (Testbench notes of the patched bench).
* The proof of revision B's derived netlist took 15 minutes with the patched
  synthesis's stages as hints and gave no verdict with the frozen
  synthesis's, while the proof of the ECO layout's netlist took 35 seconds.
