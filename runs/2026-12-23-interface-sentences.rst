Two interface sentences against the design
==========================================

Two sentences that the interface specification gained with the alignment
mend did not describe the design: when the mapper reads a slot's word near a
marker (section "FlexO frame of one instance", paragraph "Fill words"), and
when a misplaced ``otu_sof`` sets ``SOF_ERROR`` (same section, paragraph "SOF
offset"). The design was left as it is and the two sentences were rewritten.
No new test was added.

Run spec-figures2 measured both in the simulator at the commit before the
change (4c99733), with probes in a scratch copy of the bench that was not
kept. Each of the four probe runs ended with ``BENCH PASS``.

Mapper reads near a marker
--------------------------

The probe noted each cycle in which the mapper asks for a slot's word (its
read request, one a slot, filled or not) and paired it with the line cycle of
that slot's first symbol, as the bench decides each payload word. Cycles are
numbered within an interval, 0 to 5 being the marker.

===========================  ================  ================  ==========
First symbol of the slot     Read, 400G        Read, 200G        Slots
                             (``stall`` run)   (``stall`` run)   (400G/200G)
===========================  ================  ================  ==========
Cycles 6 to 10               13 cycles before  13 cycles before  15 / 15
Cycle 11 and later           7 cycles before   7 cycles before   8,880 /
                                                                 8,637
===========================  ================  ================  ==========

No slot was read in cycles -2 to 3. The slot in cycle 10 is read in cycle -3,
before the marker, and the slot in cycle 11 in marker cycle 4. The earlier
sentence ("13 when the 6 marker cycles fall in between") fits neither count
of the 7 cycles: in clock cycles it gives 7 for the slots in cycles 7 to 10,
and in codeword cycles it gives 13 for those in cycles 11 and 12.

``SOF_ERROR`` before the offset is valid
----------------------------------------

The ``sof`` run was changed to mark chosen words alone, with ``STICKY`` read
and compared with the bench's model at each step. The model counts a
misplaced mark after the first since the core reset, and the frame overhead
was checked as usual.

===================================================  ======================
Marked words (index since the core reset)            ``SOF_ERROR`` after
===================================================  ======================
1,000 alone, read before word 4,000                  0
1,000 then 4,000, both in frame 0                    1
9,000 alone, first mark, in frame 1                  0
9,000 then 12,000, both in frame 1                   1
===================================================  ======================

In the last case the overhead of frame 1 carried the offset as not valid, and
``SOF_ERROR`` was set all the same. In the RTL, the frame-start tracker keeps
its own valid flag, set by the first marked word taken since the core reset,
and sets the error for any later mismatch; the overhead's valid bit is the
per-frame one of the definition.

Not checked
-----------

* ``CW_LANES = 3`` was not simulated. Its mapper and tracker are the same RTL
  with a narrower word.
* The read table comes from the ``stall`` run alone (three intervals at each
  size); the slot positions repeat in every interval.
