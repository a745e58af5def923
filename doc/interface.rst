.. ============================================================================
.. interface.rst : ports, registers and records of the TCU
.. ============================================================================

===========================================
Pornic-TCU trace capture and merge unit
===========================================
Interface specification
-------------------------------------------

1. Overview
===========

The trace capture and merge unit (TCU) collects events from 32 trace sources
and writes them to one export link as 128-bit records, in an order that
depends only on the events' stamps and source numbers. This document gives
everything that can be seen at the ports and registers of the top level
``tcu`` and of its hardened partition ``tcu_part``. The plan, the floorplan
and the derivation of the sizes are in the TCU specification (spec.rst).
Two register revisions are described. They differ only in the registers of
section 5.2.

Two clocks are used. The trace clock ``clk`` clocks the sources, the sync
count, the register port and the merge, and the export link clock
``exp_clk`` clocks the export link. In functional mode ``clk`` runs at
1.1 GHz and ``exp_clk`` at 800 MHz, in any phase. Other frequencies are
outside this specification.

2. Top-level ports
==================

The ports of ``tcu`` are listed below. Source ``i`` uses bit ``i`` of
``src_valid`` and ``src_credit`` and bits ``64*i+63`` to ``64*i`` of
``src_data``.

==============  ===  =====  =======  ===========================================
Port            Dir  Width  Clock    Description
==============  ===  =====  =======  ===========================================
``clk``         in   1               Trace clock
``rst_n``       in   1      async    Trace domain reset, asserted low
``exp_clk``     in   1               Export link clock
``exp_rst_n``   in   1      async    Export domain reset, asserted low
``src_valid``   in   32     ``clk``  One event on the source's data this cycle
``src_data``    in   2048   ``clk``  Event: stamp in bits 63:48, payload in 47:0
``src_credit``  out  32     ``clk``  One credit returned to the source
``sync_count``  in   32     ``clk``  Global sync count
``cfg_req``     in   1      ``clk``  Register request
``cfg_write``   in   1      ``clk``  1 for a write, 0 for a read
``cfg_addr``    in   12     ``clk``  Byte address of a 32-bit register
``cfg_wdata``   in   32     ``clk``  Write data
``cfg_ack``     out  1      ``clk``  Register acknowledge
``cfg_rdata``   out  32     ``clk``  Read data, valid while ``cfg_ack`` is high
``exp_valid``   out  1               ``exp_clk`` A record is on offer
``exp_data``    out  128             ``exp_clk`` The record
``exp_ready``   in   1               ``exp_clk`` The receiver takes the record
``scan_en``     in   1               Scan shift enable
``scan_in``     in   19              Scan chain inputs
``scan_out``    out  19              Scan chain outputs
==============  ===  =====  =======  ===========================================

Scan chains 0 to 15 run through the partitions (chains 4N to 4N+3 through
``u_partN``). Chains 16 and 17 are the top's trace clock registers and chain
18 its export clock registers. In functional mode ``scan_en`` is 0.

3. Sync count
=============

``sync_count`` is the chip's global sync count. It must increase by exactly
one in every trace clock cycle from cycle c - 4 (section 10.1) until
``rst_n`` next falls. The unit derives the count of each pipeline stage
from it, and a count that stops or jumps while ``rst_n`` is high breaks the
ordering and the stamps. ``COUNT`` is derived from the count of 7 cycles
before the read, and the register port performs reads from cycle c + 4 on
(section 5.1), so a count that stops or jumps just before ``rst_n`` rises
breaks the first reads of ``COUNT``. The order check of section 8.4 spans
traces, so a count that jumps back between two traces sets ``ORDER`` on the
first record of the next trace.

In this document "the count at cycle t" is the value of ``sync_count`` at
the port in cycle t.

4. Source links
===============

4.1 Transfers
-------------

A source presents one event by holding ``src_valid[i]`` high for one cycle
with the event on its 64 data bits. Bits 63:48 are the stamp S, the low
16 bits of the count at which the source retired the event. Bits 47:0 are
the payload, which the unit never interprets.

A source sends an event only while it holds a credit, and each event spends
one credit. The unit returns a credit by a one-cycle pulse on
``src_credit[i]``.

4.2 Rules that a source must keep
---------------------------------

The ordering of section 7 holds only while every source keeps these rules.

================  =================================================================
Rule              Requirement
================  =================================================================
Order             The stamps of one source never decrease from event to event.
Stamp             An event is presented no earlier than the cycle in which the
                  count is S, its stamp being the count at its retirement.
Lateness          An event is presented no later than the cycle in which the count
                  is S + 48. It is then said to be at most 48 counts late.
Retirement        A source that has no credit holds its retirement, so that no
                  event waits for a credit after it has been stamped.
First credit      A source discards, without sending them, events that it retired
                  before it received its first credit after a reset.
Reset             The source's link logic is reset by ``rst_n``, and leaves reset
                  no later than 8 cycles after ``rst_n`` rises at the port.
================  =================================================================

4.3 Credits
-----------

After a reset each source holds no credit, and the unit owes each source 64
initial credits. The first initial credit is in cycle c + 16 or c + 17
(cycle c of section 10.1), and the 64 follow in consecutive cycles.

The unit keeps one count of credits owed for each source. The count is
increased by the initial credits, by each event whose buffer entry is freed
and by each discarded event, and decreased by each pulse. At most one pulse
per source is sent in a cycle, and a pulse is sent in every cycle in which
the count is above zero. A source therefore never holds more than 64
credits, and gets back every credit that it spends.

An event is discarded when its source is disabled for that event's stamp
(section 6.2). Its credit is returned as for any other event. With no other
credit owed, the credit of a discarded event, or of one that passes through
an empty buffer, is returned 2 cycles after the event arrives.

4.4 Late events
---------------

The unit latches the count in the cycle in which each event arrives. An
event that arrives more than 48 counts after its stamp is late. It is kept
and exported, but it may then leave out of order. Each late event sets bit
``LATE`` of ``STATUS`` and its source's bit of ``LATE_SOURCES``. A late
event that is discarded sets neither. The late check compares the stamp
with the arrival count as in section 7.2, so an event more than 32,816
counts late does not set them.

An event more than 16384 counts late starts its partition's age state
(section 8.3) without the unit's. Until a head at the top reaches 16384
counts, that partition's records leave without the ``AGE`` flag and may
leave out of order, and the top's pick may wait for the partition's key
until the top's age state begins. The late event itself is older than
16384 counts when it reaches the top, so its own record carries the
``AGE`` flag.

5. Register port
================

5.1 Transfer
------------

The register port is a four-phase request and acknowledge transfer in the
trace clock domain.

1. The requester drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and
   raises ``cfg_req``. The three are sampled with ``cfg_req``, so they may
   be driven in the cycle in which it rises. They must stay stable until
   ``cfg_ack`` is high and are free from then on.
2. The unit performs the access and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid for as long as ``cfg_ack`` is high.
3. The requester lowers ``cfg_req``.
4. The unit lowers ``cfg_ack``. The requester may raise ``cfg_req`` again
   once it has seen ``cfg_ack`` low.

``cfg_ack`` rises exactly 2 cycles after ``cfg_req`` rises, unless the
access waits (section 5.3) or the request is raised before cycle c + 4 of
a reset (below), and falls 1 to 3 cycles after ``cfg_req`` falls. A read
has no side effect.
``cfg_rdata`` is 0 while ``cfg_ack`` is low and during the acknowledge of a
write. Address bits 1:0 are ignored.
An address that is not in the map reads 0 and ignores writes, and its
transfer completes normally.

No transfer is accepted while the trace domain is in reset: ``cfg_ack``
stays low. A request held through a reset, or raised before cycle c + 4,
is acknowledged in cycle c + 5 or c + 6 (section 10.1), unless the access
waits (section 5.3). A reset in the middle of a transfer ends it:
``cfg_ack`` falls, and whether a write took effect is not defined, since
the reset clears every register that a write reaches.

5.2 Register map
----------------

The registers are listed below. All are 32 bits wide. A reset of the trace
domain sets each to its reset value. RW1C bits are cleared by writing 1.
Read-only state bits show the live state, so ``STATUS`` reads ``EMPTY``
and ``IDLE`` bits set soon after a reset. The Rev column gives the register
revisions that have each register or field.

=======  =================  ======  ===========  ====  =============================================
Offset   Name               Access  Reset        Rev   Description
=======  =================  ======  ===========  ====  =============================================
0x000    ``ID``             RO      below        1, 2  Identification, one value per revision
0x004    ``ENABLE``         RW      0x00000000   1, 2  Bit i enables source i
0x008    ``STATUS``         mixed   0x00000000   1, 2  Sticky flags and state, below
0x00C    ``LATE_SOURCES``   RW1C    0x00000000   1, 2  Bit i: source i delivered a late event
0x010    ``RECORDS``        RO      0x00000000   1, 2  Records written to the export buffer
0x014    ``DISCARDS``       RO      0x00000000   1, 2  Events discarded from disabled sources
0x018    ``COUNT``          RO      undefined    1, 2  The count when the read is performed
0x01C    ``CHANGE_COUNT``   RO      0x00000000   1, 2  Effective count E of the last enable change
=======  =================  ======  ===========  ====  =============================================

The value of ``ID`` in each revision is listed below. Revision 2 adds the
``FULL`` flag of ``STATUS``, and nothing else differs between the two.

========  ==============
Revision  ``ID``
========  ==============
1         0x54435501
2         0x54435502
========  ==============

The fields of ``STATUS`` are listed below. In revision 1, bit 11 is reserved
and reads 0.

=====  ==============  ======  ====  ===================================================================
Bit    Name            Access  Rev   Set when
=====  ==============  ======  ====  ===================================================================
0      ``LATE``        RW1C    1, 2  An event arrived more than 48 counts after its stamp
1      ``ORDER``       RW1C    1, 2  A record's key was lower than the key of the record before it
2      ``AGE``         RW1C    1, 2  A held event reached an age of 16384 counts
3      ``AGE_STATE``   RO      1, 2  Records are being flagged for age (section 8.3)
7:4    ``IDLE``        RO      1, 2  Bit N: partition N reports idle and none of its records is on the way to the export buffer
8      ``EMPTY``       RO      1, 2  The export buffer is empty, as seen from the trace clock side
9      ``CHANGING``    RO      1, 2  An enable change is open (section 6.2)
10     ``READY``       RO      1, 2  All initial credits have been returned. Reads 1 from 2 cycles after
                                     the last initial credit (section 4.3), cycle c + 81 or c + 82
11     ``FULL``        RW1C    2     The merge had a record to write and the export buffer had no room
31:12  reserved        RO      1, 2  0
=====  ==============  ======  ====  ===================================================================

``FULL`` is set in each trace cycle in which all of the following hold:

* one of the top's four head buffers holds an event, so the merge has a
  record to write,
* one cycle earlier, the records in the export buffer as seen from the
  trace clock side, together with the records between the top pick and the
  buffer, numbered 255 or more, which is the condition that stops the merge
  (section 7.4), and
* ``EMPTY`` is 0.

The last condition matters only after a reset of the export domain (section
5.3). While the export link keeps up, the buffer never fills and ``FULL``
stays 0. It is never set while fewer than 240 records that were written
since the last reset of either domain have not yet been transferred at the
export link. When ``exp_ready`` is held low and events keep arriving, the
merge stops once the buffer is full, and ``FULL`` is set.

``RECORDS`` and ``DISCARDS`` count modulo 2^32 and return their value in the
cycle in which the read is performed. ``LATE`` and ``LATE_SOURCES`` show a
late event in reads performed from 4 cycles after it arrives, ``DISCARDS``
a discarded event from 6 cycles after, and ``RECORDS`` and ``ORDER`` a
record from the cycle after it is written into the export buffer.

``IDLE`` and ``EMPTY`` together tell software that a run's stream is
complete. Bit N of ``IDLE`` reads 1 when the top has registered partition
N's idle report (section 11.2) and none of the records taken from that
partition is between the top's pick and the export buffer. The report lags
the partition's state by two cycles. Bit N of ``IDLE`` reads 1 in every read
performed 4 or more cycles after the later of the close of the change that
disabled the partition (the cycle in which the count reaches E + 64) and the
write of its last record into the export buffer. ``EMPTY`` reads 1 when
every record written into the export buffer has been read from it toward
the export link, as the trace clock side sees it, and while the trace side
sees the export domain in reset. ``EMPTY`` reads 1 in every read performed 2
or more trace cycles after the last record written into the buffer has been
put on offer.

A read performed in trace cycle r (the cycle before ``cfg_ack`` rises) that
returns ``IDLE`` at 0xF and ``EMPTY`` at 1 shows that every event that a
source link transferred before cycle r and that the unit accepted has left
the export buffer, or was lost in it or in the export link stage by an
export reset. At the ports this means the following for those events:

* at most three of their records are transferred at the export link after
  cycle r, since the export buffer's read register and the export link
  stage hold no more together, and
* none of their records is transferred after the next rise of
  ``exp_rst_n`` that follows cycle r.

A reset of the trace domain loses every held event (section 10.2), and a
read after it reports only the events accepted since. A reset of the
export domain keeps the records between the pick and the buffer, and their
partitions read 0 in ``IDLE`` until each record has been written into the
buffer after the reset. A partition that an enable change disables reads 1
only once the change has closed and its last accepted event has been
written into the export buffer. The guarantee holds from release 1.3.
Earlier builds report the same ``ID`` values and can show ``IDLE`` at 0xF
and ``EMPTY`` at 1 in the cycle in which a partition's last record is
written, and while an export reset holds a record before the buffer.

5.3 Accesses that meet
----------------------

Where a register access and the hardware act on one register in the same
cycle, the outcome is fixed as follows.

=================================  ===============================================================
Case                               Outcome
=================================  ===============================================================
RW1C write and a new flag event    The bit is set: the hardware's set wins over the clear
Read and a counter increment       The read returns the value before the increment
Read of a flag set in that cycle   The read returns the value before the set
Write to ``ENABLE`` while a        The transfer waits: ``cfg_ack`` rises only after the open
change is open                     change has closed
Write to ``ENABLE`` before all     The transfer waits: ``cfg_ack`` rises only after
initial credits are returned       ``STATUS.READY`` is 1
=================================  ===============================================================

The outcomes for ``FULL`` (revision 2) are listed below. They follow the
rules above and the reset effects of section 10.2.

=====================================  ===============================================================
Case                                   Outcome
=====================================  ===============================================================
Clear in a cycle that sets ``FULL``    The bit stays set: the set wins over the clear
Read in the cycle that sets ``FULL``   The read returns the value before the set
Reset of the trace domain              ``FULL`` is cleared
Reset of the export domain             The reset never sets ``FULL``, although the merge stops. The
                                       bit is not set while the trace side sees the export domain in
                                       reset, nor in the first trace cycle after, while the buffer
                                       is still empty
=====================================  ===============================================================

6. Source enables
=================

6.1 Normal operation
--------------------

After a reset every source is disabled. An event from a disabled source is
discarded, its credit is returned and ``DISCARDS`` is incremented. A
disabled source that holds no event takes no part in the ordering.

6.2 Enable changes
------------------

A write to ``ENABLE`` is an enable change. It takes effect at an effective
count E, which is the count in the cycle in which the write's ``cfg_ack``
rises, plus 16. E is readable in ``CHANGE_COUNT``. All 32 sources and all
four partitions use the same E.

For each event, the setting that applies is chosen by its stamp, not by its
time of arrival: an event whose stamp S is earlier than E (low 16 bits,
compared as in section 7.2) is accepted or discarded by the setting before
the change, and one with S at or after E by the new setting. Two runs with
the same events and the same writes at the same counts therefore export the
same records, however the events' arrival times differ within the 48-count
bound.

The change judges the events that arrive from the cycle in which its
``cfg_ack`` rises. Once it has closed, every event is judged by the new
setting. The unit holds only the settings before and after the last change,
so an event stamped before an earlier change is judged by the setting before
the last change. A stamp more than 32768 counts before E compares as at or
after E (section 7.2), so such an event is judged by the new setting. Only
late events (section 4.4) can meet any of these cases.

A source that the change enables takes part in the ordering from the
cycle in which the change reaches its partition. The change stays open
until the count reaches E + 64. While it is open a
source that the change disabled still takes part in the ordering, since
events stamped before E may still arrive, and a further write to ``ENABLE``
waits.

7. Ordering
===========

7.1 The merged order
--------------------

Each accepted event is exported once. The records leave in ascending order
of their key, which is the event's stamp followed by its source number. Two
events of one source with equal stamps leave in their order of arrival.
This holds while the sources keep the rules of section 4.2 and every held
event is younger than 16384 counts.

An event becomes eligible when the count, delayed as the event is, reaches
S + 48. An event that arrives 48 counts late is therefore eligible on
arrival. Eligibility is kept once reached.

7.2 Stamp comparison
--------------------

Stamps are 16 bits. Stamp A is earlier than stamp B when (A - B) mod 65536
is 32768 or more. The comparison is exact while the events compared are
less than 32768 counts apart. Two stamps exactly 32768 apart each compare
as earlier than the other. Outside the age state of section 8.3 no two held
events are that far apart.

7.3 Latency
-----------

An uncontended event reaches the export buffer no later than 11 trace cycles
after it becomes eligible. From the export buffer to ``exp_valid`` it takes
at most 1 trace cycle and 5 export cycles while ``exp_ready`` is high and
the buffer is otherwise empty. At the ports, an uncontended event is on
offer at the export link within 11 x 0.909 ns + 0.909 ns + 5 x 1.25 ns,
measured from the rising edge of ``clk`` that begins the cycle in which the
count reaches S + 48, or in which the event arrives if that is later, to the
rising edge of ``exp_clk`` that puts the record on offer.

7.4 Throughput
--------------

The merge writes one record in every trace cycle while eligible events are
held and the export buffer has room, whether they come from all sources,
one partition or one source. The export link moves one record per export
cycle. When the export buffer is full, the merge stops, and the overload
backs up through the partitions' queues and buffers to the sources' credits.

8. Records
==========

8.1 Format
----------

Each record is 128 bits. Its fields are listed below.

=========  ======  ====================================================================
Bits       Width   Field
=========  ======  ====================================================================
127:96     32      Header word, always 0x54435552
95:87      9       Reserved, 0
86         1       ``ORDER`` flag: the record's key is lower than the previous record's
85         1       ``AGE`` flag: the record was written while the age state was on
84:80      5       Source number, 0 to 31
79:48      32      Full stamp
47:0       48      Payload, as received
=========  ======  ====================================================================

8.2 Full stamp
--------------

The full stamp is the largest 32-bit value V, no later than the count at
which the record is built, whose low 16 bits equal the event's stamp S. It
equals the source's full retirement count while the event is younger than
65536 counts when the record is built.

8.3 Age
-------

In every cycle the unit compares the count with the stamp of the oldest
event at the head of each partition's stream. When one of these reaches an
age of 16384 counts, bit ``AGE`` of ``STATUS`` is set and the age state
begins. While the age state is on, every record written carries the
``AGE`` flag, since its stamp and its place in the order may be wrong. The
age state ends when the unit holds no event outside the export buffer. The
slowest export drain that keeps every event younger than 16384 counts is
given in the specification.

The merge never stops for age. Past 32768 counts the stamp comparison of
section 7.2 no longer ranks an old event ahead of a young one, and it is no
longer transitive: three stamps spread around the window can each rank
ahead of the next. The picks therefore change their rules while events are
old:

* Each partition keeps its own age state, set in the cycle after one of its
  staged heads reaches 16384 counts and ended when the partition holds no
  event. While it is on, the partition's pick ignores virtual keys and
  refill bounds, and every event in staging counts as eligible, even
  before S + 48.
* The top ignores the partitions' keys in every cycle that follows one in
  which the head of a partition's stream at the top was 16384 counts old
  or older.

In the age state each pick ranks its candidates (heads, and the keys that
it does not ignore) by age, the count minus the stamp taken as an unsigned
16-bit number, oldest first, with equal ages to the lower source or
partition. In the partition an eligible head ranks ahead of one that is not
yet eligible. This is a total order, so one candidate wins in every cycle
in which any is offered, whatever the stamps. Where all candidates lie
within 32768 counts of each other and are younger than 65536 counts, it
ranks them as the comparison of section 7.2 does. The age is exact while
every held event is younger than 65536 counts. An older event is ranked by
its age modulo 65536, so it may leave late or early, but it does leave. A
key that wins stands for an older event that its partition has still to
send, or is a virtual key 47 counts old, which every head outlasts.

In the age state an eligible head waits only for events stamped before it.
Its own source holds none, and all of them have arrived 48 counts after its
stamp. At that count at most 476 are held, 68 for each of the other seven
sources, and at most 48 pops have passed since the head was staged. The
head therefore leaves its partition within 524 of the partition's pops,
however the other sources send. At the
top a head likewise waits only for the older heads of the other partitions,
which are bounded by the unit's storage (specification, section 6.2).

Records written in the age state carry the ``AGE`` flag. Outside the age
state the rules of section 7 apply unchanged.

Both age states end only when the unit, or the partition, holds no event.
While sources keep sending after a long stall, they stay on, and records
keep the ``AGE`` flag and may leave out of order, although every event is
young again. In a partition's age state an event that arrives up to 48
counts late can leave after a later event that arrived on time, and the
partition's key is no longer a lower bound of what it will send. To return
to ordered records, write 0 to ``ENABLE``, wait until ``STATUS.AGE_STATE``
reads 0, and write the enables again.

8.4 Order check
---------------

The unit compares each record's key (full stamp, then source number) with
the previous record's. Full stamps are compared modulo 2^32, as in section
7.2 with 32 bits, so the wrap of the count sets no flag. A lower key sets the record's ``ORDER`` flag and bit
``ORDER`` of ``STATUS``. The first record after a trace reset has no
predecessor.

9. Export link
==============

The export link is a valid and ready link on ``exp_clk``. A record is
transferred at a rising edge of ``exp_clk`` at which ``exp_valid`` and
``exp_ready`` are both high. Once ``exp_valid`` is high, it stays high and
``exp_data`` stays unchanged until the record is transferred, except when
the export domain itself is reset. ``exp_data`` is 0 while ``exp_valid`` is
low.

10. Resets
==========

10.1 Reset inputs
-----------------

``rst_n`` resets the trace domain and ``exp_rst_n`` the export domain. Each
is asserted low, asynchronous at the port and synchronized in its own domain
and into the other one. In this document cycle f is the trace cycle in which
``rst_n`` falls at the port and cycle c the one in which it rises.

Both clocks must run during a reset. ``exp_clk`` may stop while neither
reset is asserted. The export link then waits as while ``exp_ready`` is low.

The minimum lengths below cover the synchronizers, the path into the
partitions, the partitions' clock gates and the deepest pipeline that each
reset clears. They count each crossing into the other domain at the
frequencies of section 1, so the length of ``rst_n`` holds for an
``exp_clk`` of 800 MHz.

==============  ============================  =========================================
Reset           Minimum length                 Counted in
==============  ============================  =========================================
``rst_n``       32 trace cycles                cycles of ``clk`` while low
``exp_rst_n``   16 export cycles               cycles of ``exp_clk`` while low
==============  ============================  =========================================

After ``rst_n`` falls, ``src_credit`` can still pulse and ``cfg_ack`` can
still rise up to cycle f + 5. From cycle f + 6 both are low until the reset
ends.

10.2 What each reset does
-------------------------

The effect of each reset is listed below.

====================  =================================================================
Reset                 Effect
====================  =================================================================
``rst_n`` alone       Every trace domain register is cleared: partitions, merge,
                      formatter and registers. Held events are lost, and credits are
                      withdrawn (the sources are reset too). The export buffer is
                      emptied on both sides. Until the reset reaches the export
                      domain the export side reads on, so up to 6 records of events
                      accepted before the reset, each put on offer within 6 export
                      cycles after ``rst_n`` falls, still leave in order. A record
                      on offer stays on offer until it is transferred or an export
                      reset clears it. After the reset the initial credits of
                      section 4.3 are returned.
``exp_rst_n`` alone   The export link stage is cleared and ``exp_valid`` falls. The
                      export buffer is emptied on both sides, and the records in it
                      are lost. The merge stops while the export domain is in reset,
                      and held events back up as in section 7.4. No held event
                      outside the export buffer is lost.
Both                  Both of the above. No record stays on offer.
====================  =================================================================

``exp_valid`` is low from the fourth rising edge of ``exp_clk`` after
``exp_rst_n`` falls until at least one cycle after the export domain leaves
reset.

11. Partition interface
=======================

11.1 Ports of ``tcu_part``
--------------------------

Each partition serves eight sources. Its source links are those of section
4, with local source numbers 0 to 7. The ports are listed below.

=======================  =====  =====  ===================================================
Port                     Dir    Width  Description
=======================  =====  =====  ===================================================
``clk``                  in     1      Trace clock
``rst_n``                in     1      Synchronous reset from the top, asserted low
``src_valid``            in     8      Source link valid
``src_data``             in     512    Source link data
``src_credit``           out    8      Source link credit
``cnt_count``            in     16     Low 16 bits of the count two cycles earlier
``ctl_enable``           in     8      Enables after the last change
``ctl_enable_prev``      in     8      Enables before the last change
``ctl_change_count``     in     16     Low 16 bits of E of the last change
``ctl_change_open``      in     1      The last change is open
``mrg_valid``            out    1      An event on ``mrg_event``
``mrg_event``            out    67     Local source (66:64), stamp (63:48), payload (47:0)
``mrg_credit``           in     1      One head buffer entry freed at the top
``mrg_key_valid``        out    1      ``mrg_key`` holds a lower bound
``mrg_key``              out    19     Lowest key: stamp (18:3), local source (2:0)
``mrg_held``             out    1      The partition holds at least one event
``mrg_idle``             out    1      The partition is idle
``sts_ready``            out    1      All initial credits have been returned
``sts_late``             out    8      Pulse: a late event arrived from this source
``sts_discard``          out    8      Pulse: an event from this source was discarded
``scan_en``              in     1      Scan shift enable
``scan_in``              in     4      Scan chain inputs
``scan_out``             out    4      Scan chain outputs
=======================  =====  =====  ===================================================

11.2 Merged stream and key
--------------------------

The partition sends its events in key order on ``mrg_valid`` and
``mrg_event``. It sends an event only while it holds a credit from the top,
and the top returns one on ``mrg_credit`` for each event that it takes from
its head buffer. The partition starts with as many credits as the top's head
buffer has entries, which is four.

``mrg_key``, ``mrg_held`` and ``mrg_idle`` travel in step with the stream.
In the cycle in which they are valid they describe everything that the
partition holds and has not yet sent on ``mrg_event``: no event that the
partition sends later has a key below ``mrg_key``. Each source contributes
one key to it:

=======================================  ==========================================
Source state                             Key offered
=======================================  ==========================================
Head staged                              The head's key
Entries buffered, staging refilling      The key of its last event to leave staging
Empty and taking part in the ordering    (C - 47, source), C its aligned count
Empty and not taking part                None
=======================================  ==========================================

The partition is idle when no source takes part in the ordering, it holds no
event and no credit is owed between it and the top. The top ignores an idle
partition. The partition's root clock gate closes only after the idle report
has passed every register that the top reads.
