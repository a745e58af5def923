.. ============================================================================
.. spec.rst : TCU specification, floorplan and clocking
.. ============================================================================

===========================================
Pornic-TCU trace capture and merge unit
===========================================
Specification
-------------------------------------------

1. Design
=========

The trace capture and merge unit (TCU) takes events from 32 trace sources
and writes them as 128-bit records to one export link, in an order that
depends only on the events' stamps and source numbers. Each source sends up
to one 64-bit event per trace cycle on a credit link. Four identical
partitions each buffer eight sources in SRAM and merge them in key order.
The top merges the four partition streams, builds the records and passes
them through an export buffer into the export link clock. The unit is built
on ASAP7 for a trace clock of 1.1 GHz. What is seen at the ports and
registers is specified in the TCU interface specification.

1.1 Levels
----------

The unit is built as two levels, listed below. Partition ``u_partN``
serves sources 8N to 8N+7. The cell counts are those of the final layouts
of release 1.2 (runs P11 and T17), against the plan's estimates.

=========  ============  ==========================  ========  ===========  ======  ========================================
Level      Module        Instances                   Estimate  Synthesized  Placed  Macros
=========  ============  ==========================  ========  ===========  ======  ========================================
Partition  ``tcu_part``  ``u_part0`` to ``u_part3``  22,000    17,554       21,920  8 ``fakeregfile_64x64``
Top        ``tcu``       1                           14,000    8,931        14,800  4 ``fakeregfile_128x64``, 4 ``tcu_part``
=========  ============  ==========================  ========  ===========  ======  ========================================

The unit has 102,480 placed cells (36,720 unique), against the plan's
102,000, and 36 SRAM macros. The top's own logic synthesizes to 8,931
cells, and port buffers, the clock tree and timing repair add 5,869 in
layout, so its placed count lies 6% over the estimate, and the unit's
0.5%.
The specification's cell ceilings are twice the estimates, 44,000 for the
partition and 28,000 for the top's own logic.

2. Clocks, modes and resets
===========================

2.1 Clocks and modes
--------------------

The unit has two clocks, listed below. Clock names in the constraints equal
the port names.

=================  ===========  ========================  ===========  ==================
Clock              Port         Functional                Scan shift   Uncertainty
=================  ===========  ========================  ===========  ==================
Trace clock        ``clk``      0.909 ns (1.1 GHz)        10 ns        8 ps hold,
                                                                       27 ps setup
Export link clock  ``exp_clk``  1.25 ns (800 MHz),        10 ns        38 ps hold and
                                asynchronous to ``clk``                setup
=================  ===========  ========================  ===========  ==================

The modes are ``func`` and ``shift``. Setup is timed at SS (0.63 V, 100 C)
and hold at SS and FF. In ``shift`` the constraints hold ``scan_en`` at 1 by
case analysis and both clocks run at 10 ns. The two clocks share no
synchronous path. A signal crosses between them only through a ``tcu_sync``
wrapper or through the Gray-coded pointers of the export buffer.

2.2 Reset structure
-------------------

Each clock domain has a reset (``rst_n``, ``exp_rst_n``), asserted low and
asynchronous at the port. Every flip-flop that is reset takes a synchronous
reset, because
ASAP7 has no scan flop with an asynchronous reset and each flip-flop must be
a mux-D scan flop. Data registers whose contents are read only behind a
valid flag (the staging and queue entries, the head buffers, the export
stage's skid slots) take no reset. ``tcu_reset`` synchronizes each reset in its domain with
a two-stage ``tcu_sync`` and also synchronizes the result into the other
domain. The trace reset reaches a partition through two registers at the
top, ``trace_rst_n``, which also resets the top's trace registers, and
``part_rst_n``, one for each partition. The partition takes its ``rst_n``
straight to its units. A reset forces the root clock gates open, to let a
synchronous reset reach a partition whose gate was closed.

The minimum length of a reset covers its synchronizer, the path into the
partitions, the root clock gate, the clearing edge and the return of the
export buffer pointers across the clocks. The steps of ``rst_n`` are listed
below in trace cycles. The path into the export domain starts at
``trace_rst_n`` and runs beside the path into the partitions.

=========  =======================================================  ======  ====
Path       Step                                                     Cycles  Done
=========  =======================================================  ======  ====
Both       Port synchronizer, two stages and the asynchronous edge  3       3
Both       Register ``trace_rst_n`` at the top                      1       4
Partition  Register ``part_rst_n`` at the top                       1       5
Partition  Root clock gate forced open                              1       6
Partition  First gated edge clears the partition's registers        1       7
Export     Crossing into the export domain, 3 export cycles         5       9
           (3.75 ns)
Export     Read side cleared, 1 export cycle (1.25 ns)              2       11
Export     Read pointer back through the trace side's synchronizer  3       14
=========  =======================================================  ======  ====

The partition path takes 7 trace cycles and the export path 14, the
longest. The steps of ``exp_rst_n`` are listed below in export cycles.

=======================================================  ======  ====
Step of ``exp_rst_n``                                    Cycles  Done
=======================================================  ======  ====
Port synchronizer, two stages and the asynchronous edge  3       3
Export stage and read side cleared                       1       4
Crossing into the trace domain, 3 trace cycles (2.7 ns)  3       7
Write side emptied and merge stopped, 1 trace cycle      1       8
Write pointer back through the export side's             3       11
synchronizer
=======================================================  ======  ====

The minimum lengths in the TCU interface specification, section 10.1, are
32 trace cycles for ``rst_n`` and 16 export cycles for ``exp_rst_n``. They
leave 18 and 5 cycles of margin for reset buffering that layout may add.
Both clocks must run during a reset.

2.3 Reset release and initial credits
-------------------------------------

After ``rst_n`` rises at the port in cycle c (TCU interface specification,
section 10.1), the ingress leaves reset 4 or 5 trace cycles later (two
synchronizer stages, one possible cycle for the asynchronous edge and the
two registers of section 2.2). The partition's initial credit timer starts
the 64 initial credits of each ingress 11 cycles later, and the credit pulse
register sends the first in cycle c + 16 or c + 17 and the rest one a
cycle. A source's link logic leaves reset no later than 8 cycles after
``rst_n`` rises, which leaves 8 cycles of margin. The last initial credit
leaves in cycle c + 79 or c + 80. Each partition's ``sts_ready`` register
rises in the next cycle and the register block's input register in the one
after, so ``STATUS.READY`` reads 1 from 2 cycles after the last initial
credit (cycle c + 81 or c + 82).

3. Units
========

Each unit is one module file. SRAMs, clock gates and synchronizers sit
behind the wrappers ``tcu_ram64x64``, ``tcu_ram128x64``, ``tcu_clock_gate``
and ``tcu_sync``. The project's models of the two register files have the
pins of the kit's LEF, because the kit's models of them do not.

3.1 Partition units
-------------------

The units of ``tcu_part`` are listed below. The register bits are estimates
from the widths, and section 12 uses them to size the scan chains.

=================  =========  ====================================================  ===========
Unit               Instances  Function                                              Register
                                                                                    bits
=================  =========  ====================================================  ===========
``tcu_ingress``    8          Link register, count latched at arrival (the count    728
                              is ``cnt_count`` + 2), lateness flag, discard by
                              stamp against E, credits owed and credit pulse
``tcu_srcbuf``     8          64-entry buffer in one ``fakeregfile_64x64``,         120
                              pointers, write-through bypass while empty
``tcu_stage``      8          Head staging of three entries with sticky             1,712
                              eligibility, and the key of the last event to
                              leave staging
``tcu_pick8``      1          Eight-way pick-and-advance loop in one cycle (28      90
                              pairwise window compares, or age ranks in the age
                              state, select, pop), pick register and in-step key
``tcu_outq``       1          Flop output queue of ``OUT_QUEUE_DEPTH`` entries,     1,180
                              output register, credits from the top
``tcu_part_ctl``   1          Root clock gate, enable inputs, idle report,          79
                              initial credit timer, age watch, aligned count for
                              the age rank, status
=================  =========  ====================================================  ===========

3.2 Top units
-------------

The units of ``tcu`` are listed below. Register revision 2 adds one
register to ``tcu_regs`` (section 15).

=================  ==================================================================  ===========
Unit               Function                                                            Register
                                                                                       bits
=================  ==================================================================  ===========
``tcu_count``      Sync count port register and the aligned copies to the               144
                   partitions, the head buffers and the formatter
``tcu_pick4``      Four head buffers of 4 entries, captured in-step keys, the           1,260
                   one-cycle pick-and-advance loop, credit returns, age watch
``tcu_format``     Transport register, record build, full stamp, order check,           200
                   age state
``tcu_expbuf``     Export buffer control, Gray pointers across clocks, four             72
                   ``fakeregfile_128x64``
``tcu_export``     Export link stage with two skid entries, which keeps a record on         270
                   offer through a trace reset until it is transferred
``tcu_regs``       Register block on the request and acknowledge port, ``ctl_``         306
                   registers and ``sts_`` capture
``tcu_reset``      Reset synchronizers, crossed resets and reset registers              14
=================  ==================================================================  ===========

A record holds the header word, the flags, the source number, the full
stamp and the payload (TCU interface specification, section 8.1). Two
``fakeregfile_128x64`` side by side hold 128 records as their low and high
64 bits, and the two pairs give the 256 records of the export buffer.

4. Ordering
===========

4.1 Keys and the aligned count
------------------------------

The key of an event is its 16-bit stamp followed by its 5-bit source
number. Stamps are compared in the 16-bit window of the TCU interface
specification, section 7.2. A stage that picks compares stamps with the sync
count delayed exactly as the events reaching that stage are (the aligned
count, C). At the partition's pick, C is ``cnt_count``, the count at the
port two cycles earlier. For an event staged through the bypass this is the
count of the cycle in which it arrived.

An event with stamp S is eligible when C has reached S + 48, and the
staging register keeps the flag once set. Because no event arrives more
than 48 counts late, all events stamped up to C - 48 have then reached the
staging registers or the buffers behind their sources' heads. The eligible
head with the lowest key can then leave. Stamps of one source do not
decrease and its buffer is first in, first out, which keeps two events of
one source with equal stamps in their order of arrival.

4.2 Key offered by each source
------------------------------

Each source offers one key, a lower bound on the keys that it can still
deliver. The keys are listed below.

=======================================  ====================================================
Source state                             Key offered
=======================================  ====================================================
Head staged                              The head's key
Entries buffered, staging refilling      The key of its last event to leave staging
Empty and taking part in the ordering    (C - 47, source)
Empty and not taking part                None
=======================================  ====================================================

An empty source that takes part offers the virtual key C - 47, because all
of its events stamped up to C - 48 have arrived. An eligible head has a
stamp of at most C - 48 and ranks below any virtual key. An event that
arrives 48 counts late is not delayed by a tie with an empty
source. A refilling source offers the key of the event that last left its
staging, because its buffered events have stamps no lower than that one.
That key is lower than any key still held in the partition, and the
refilling source holds up the partition's pick until its staging has
refilled, which takes at most the buffer's read latency.

A source takes part in the ordering while it is enabled, while an open
enable change (section 4.6) leaves it enabled under the previous setting,
or while it holds events.

4.3 Partition pick and in-step key
----------------------------------

In each cycle ``tcu_pick8`` pops the eligible staged head with the lowest
key, unless a source is refilling or the output queue has no room. In the
partition's age state it pops the oldest eligible head instead (section
6.3). The pick,
the select and the pop form one loop that completes in one cycle. Only the
output mux is registered after it. The partition's stream is in key
order.

The partition also sends the top the lowest key of what it holds and has
not yet transferred, on ``mrg_key``, with ``mrg_held`` and ``mrg_idle``.
These are computed at the pick and pass through the same registers as the
stream. In any cycle they describe the partition as of the event on
``mrg_event`` in that cycle, and the key presented with an event includes
that event.

4.4 Top pick
------------

The events in the head buffers are all eligible, since a partition pops only
eligible heads. In each cycle ``tcu_pick4`` takes the lowest of the heads of
its non-empty head buffers as its candidate. A partition whose head buffer
is empty, which is not idle and whose key is valid, is represented by its
in-step key, which stands for all that it has in flight. The top pops its
candidate only if the candidate's key is lower than each such key. An idle
partition takes no part. In the top's age state the candidates are ranked
by age (section 6.3).

The pick pops only while the export buffer has room for the popped record
and for the records between the pick and the buffer. The three registers
after the pick do not stall, and an event waits only in a head buffer or
before it.

4.5 Idle partitions
-------------------

A partition is idle when no source takes part in the ordering, it holds no
event and no credit is owed between it and the top. Its root clock gate may
then close, but only after the idle report has passed each register that
the top reads. The gate stays open while a credit is owed either way, to
avoid losing a credit that the top returns. The top ignores a partition
that reports idle, so that a key frozen behind a closed gate cannot hold up
the merge.

The idle report must reach ``STATUS.IDLE`` later than the last record
popped from that partition reaches the export buffer. A read that finds
``IDLE`` at 0xF and ``EMPTY`` at 1 then shows that all accepted events have
left the export buffer (TCU interface specification, section 5.2).

The top pops a partition's last event at edge k, which loads the pick
register and ``mrg_credit``. The partition counts the credit and registers
its idle report at k + 1, and the top's idle register loads the report at
k + 2, the edge at which the record enters the formatter register. The
record is written into the buffer at k + 3. An export reset holds the
record in the pick, transport or formatter register for as long as it
lasts. ``STATUS.IDLE`` therefore shows, for each partition, the registered
report masked by the partitions of the records in those three registers.
Each register marks its record's partition from bits 4:3 of its source
number while its valid flag is set. ``EMPTY`` compares the Gray-coded write
pointer, which is loaded at the write edge, with the read pointer
synchronized from the export side, so it falls at the edge at which the
record is written. In no cycle is a record then counted by neither field.

4.6 Enable changes
------------------

A write to ``ENABLE`` takes effect at the effective count E, the count in
the cycle in which the write's ``cfg_ack`` rises plus 16 (TCU interface
specification, section 6.2). The register block holds the new and the
previous enables, E and an open flag, and sends them to the four partitions
on ``ctl_enable``, ``ctl_enable_prev``, ``ctl_change_count`` and
``ctl_change_open``. The ingress selects the setting by the event's stamp
while the change is open, and uses the new setting once it has closed.

The register block's enable words load at the edge that raises the write's
``cfg_ack`` and feed the partitions' input registers directly. These load
at the next edge, as does the link register with the event that arrived in
the cycle in which ``cfg_ack`` rose, and the ingress compares the two in the
following cycle. The change therefore judges the events that arrive from
the cycle in which ``cfg_ack`` rises, when the count at the port is E - 16.
The first event stamped E can arrive when the count reaches E, which leaves
16 counts of margin. The change closes at E + 64 over the same path, and
events that arrive up to the count E + 63 are still judged by their stamps.
The last event stamped before E arrives by E + 47, which also leaves 16
counts of margin. While the change is open, a source that it disabled takes
part in the ordering, and a further write to ``ENABLE`` waits.

A write to ``ENABLE`` also waits until the initial credits have all been
returned (``STATUS.READY``). A source discards the events that it retired
before its first credit and retires only while it holds a credit. No event
then waits at a source for a credit, and the 48-count bound holds from the
first enabled event on.

4.7 Protocol models
-------------------

The ordering protocol is model-checked in Murphi (``make model``). One model
covers the credit link with resets, enables and discards. The other covers
the pick pipelines cycle by cycle, with the source keys of section 4.2, the
in-step key, idle partitions and the root gate, at two partitions of two
sources with a small stamp window. Their findings are entered in the TCU
design review. The models leave out the age state, whose rank is proved on
``tcu_pick8`` and ``tcu_pick4`` instead (section 6.3).

5. Pipeline and throughput
==========================

5.1 Latency budget
------------------

An uncontended event must reach the export buffer within 11 trace cycles of
becoming eligible (TCU interface specification, section 7.3). The stages
are listed below for an event that arrives 48 counts late and is eligible on
arrival. Each row gives the clock edge, counted from its arrival at the
port, at which the event enters the register named.

=====  ====================================================================
Edge   Register
=====  ====================================================================
1      Ingress register
2      Staging register, through the bypass of the empty buffer
3      Pick register (eight-way pick and pop)
4      Partition output register, through the output mux and queue bypass
5      Top head buffer
6      Top pick register (four-way pick and pop)
7      Transport register in the east arm of the horizontal channel
8      Formatter register in the east column
9      Export buffer write
=====  ====================================================================

The design uses 9 of the 11 cycles. The 2 spare cycles are kept for a
register that layout may need on the long wires into the east column or
from the count register to the partitions. The export side takes 1 trace
cycle for the write pointer register and 5 export cycles for the pointer
synchronizer, its asynchronous edge, the SRAM read and the export stage. At
the ports the bound is 11 x 0.909 + 0.909 + 5 x 1.25 = 17.16 ns from the
cycle in which the count reaches S + 48.

The export latency check (``make check-export-latency``) measures 9 cycles
at worst from the eligible cycle to the write into the export buffer, over
256 uncontended events from all 32 sources.

5.2 Throughput
--------------

The merge writes one record in each trace cycle while eligible events are
held and the export buffer has room. This holds for all 32 sources, for one
partition and for one source, because both pick loops complete in one cycle
and staging supplies a new head from a source in each cycle. A bench run
that measures the merge prints ``FIGURE merge_rate_pct N``, the records
written per 100 trace cycles over a window of saturated traffic with room in
the export buffer. The specification's goal holds the lowest of these runs
at 100.

The export link moves one record per export cycle, which is
0.8 / 1.1 = 0.727 records per trace cycle. Sustained overload fills the
export buffer, stops the merge and then backs up through the queues,
buffers and credits.

5.3 Credit loops
----------------

Each source holds at most 64 credits against its 64-entry buffer. An event
spends its credit at the source. The credit is returned when the event's
buffer entry is freed, as it moves into staging or passes there through the
bypass, or when the event is discarded. The buffer cannot overflow. With
traffic flowing, a credit comes back 2 trace cycles after the event arrives
(ingress register, credit pulse register), since the credit pulse register
is loaded at the edge at which the event enters staging. A source whose own
credit-to-event latency is under 62 cycles can send in each cycle.

The partition sends an event to the top only while it holds one of 4
credits, one for each entry of its head buffer. The round trip takes 4
cycles. The partition output register is loaded at edge k, the head buffer
at k + 1, the top pops and registers ``mrg_credit`` at k + 2, and the
partition's credit counter counts it at k + 3, in time to load the output
register again at k + 4. Four entries carry one event per cycle from a
single partition, where three would limit it to 75 records per 100 cycles.

5.4 Output queue depth
----------------------

The output queue holds the partition's merged stream while the top serves
other partitions. Its depth does not change throughput, since a lone
partition passes through the queue bypass at one event per cycle and the
head buffer credits cover the round trip. Only the storage under overload
and the partition's size depend on it. An entry of 67 bits takes about 130
cells with its write enable and read mux, and 8 entries change the
partition by about 1,000 cells (5% of 22,000). The depth is set after the
first synthesis to bring the partition nearest 22,000 cells, as the default
of ``OUT_QUEUE_DEPTH`` in the RTL, since the top instantiates the partition
without overrides. The values are listed below.

===============================  ========================================
Item                             Value
===============================  ========================================
Planned depth                    16
Accepted range                   8 to 24
Cells at depth 16                14,964 (first synthesis)
Cells at depth 24                16,960 (synthesis after the change)
Depth chosen                     24
===============================  ========================================

At depth 16 the first synthesis gave 14,964 cells, 32% under the estimate.
The largest accepted depth, 24, comes nearest the estimate and was chosen.
The remaining gap is not filled, because no logic is added to reach a size.
Scan, the clock tree and timing repair add to the count after synthesis.

6. Export buffer and age
========================

6.1 Fill time
-------------

The export buffer holds 256 records. During a full-rate burst it gains
1 - 0.727 = 0.273 records per trace cycle, and an empty buffer fills in
256 / 0.273 = 939 trace cycles (853 ns). Only then does the merge stop.

6.2 Slowest export drain
------------------------

Under full overload each place that can hold an event is full. The places
are listed below, at the largest accepted queue depth.

=============================================  =============================  ========
Storage                                        Derivation                     Events
=============================================  =============================  ========
Source buffers, staging and ingress registers  32 x (64 + 3 + 1)              2,176
Output queues, pick and output registers       4 x (24 + 2)                   104
Top head buffers                               4 x 4                          16
Top pick, transport and formatter registers    3                              3
Export buffer                                  256                            256
Export read register, stage and skid entries   At most 3 together             3
Total                                          N                              2,558
=============================================  =============================  ========

An event with stamp S has arrived by S + 48, as have the events that leave
ahead of it, which have lower stamps. From then on at most N records leave
before its own, and it reaches the formatter at most 9 cycles after it
leaves its partition's head buffer. If the link accepts r records per trace
cycle, the event's age at the formatter is at most 48 + 9 + N / r counts.
Keeping this below 2^14 = 16,384 needs r >= 2,558 / 16,327 = 0.157 records
per trace cycle, which is 0.215 records per export cycle, or one record in
4.6 export cycles.

The receiver must therefore accept on average at least one record in four
export cycles, over any interval of 16,384 trace cycles (at least 2,979
records). At that rate r is 0.182, the oldest event is at most
57 + 2,558 / 0.182 = 14,126 counts old, and 2,258 counts are left.

6.3 Age state and stamp reconstruction
--------------------------------------

The formatter builds the full stamp from the event's 16-bit stamp S and its
32-bit aligned count C as V = C - ((C - S) mod 65536). V is the full
retirement count while the event is younger than 65,536 counts. Record
order and stamps are exact while all held events are younger than 16,384
counts, half of the 32,768 counts over which the window compare is exact.

In each cycle ``tcu_pick4`` compares the heads of its four head buffers with
its aligned count. An age grows by one count per cycle, and a check in each
cycle sees an age of 16,384 before the 16-bit difference can wrap, however
long the export link stalls. The first such head sets ``STATUS.AGE`` and
turns the age state on. While it is on, each record written carries the
``AGE`` flag, and in each cycle after one in which a head was aged the top
pops the oldest head without waiting for in-step keys, to avoid a stop of
the merge on stale virtual keys. The age state ends
when no partition reports ``mrg_held`` and the head buffers and the
registers up to the formatter are empty.

Each partition also watches the age of its staged heads. From the cycle in
which one of them reaches 16,384 counts until the partition holds no event,
every entry in its staging counts as eligible. An entry that waited
in a buffer through a long stall, or that arrived more than 32,768 counts
late, would otherwise fall outside the window and stop its source. The
order in this state is not guaranteed. Its records carry the ``AGE`` flag,
except that the other records of a partition whose age state was started
by an event more than 16,384 counts late can leave without it until the
top's age state begins. That event's own record carries the flag (TCU
interface specification, section 4.4).

In the age state both picks rank their candidates by age instead of by the
window compare, which three stamps spread around the window can turn into
a cycle with no lowest key. The age is A = (C - S) mod 65536, C being the
pick's aligned count, and the oldest candidate wins, equal ages going to
the lower source or partition. In the partition an eligible head still
ranks ahead of one that is not yet eligible. The rank is built without a subtractor on the loop: a
stamp above C was written before the last wrap of C and is older than any
stamp at or below it, so the rank is the 17-bit number formed by the flag
S <= C and the stamp, compared unsigned. The age state is a register, so
it only selects between two compares that run side by side. The
partition's aligned count is a register of ``tcu_part_ctl`` loaded with
``cnt_count`` + 1, and the top's is ``pick_count``.

Each rule is a total order over the candidates, so a pick in the age state
has exactly one winner whenever any candidate is offered. The order is
exact while every held event is younger than 65,536 counts, and wrong but
still total beyond. An eligible head waits only for older events, at most
524 pops of its partition (TCU interface specification, section 8.3).

7. Partition floorplan
======================

7.1 Outline
-----------

The partition's outline was fixed at RTL freeze at 115.83 x 83.43 um
(9,663.7 um2, 1.39:1). The core is 113.67 x 81.27 um inside a margin of
four rows (1.08 um). Utilization is the area of every standard cell
(logic, clock tree, repair buffers and delay cells), taps and macros over
the core area, with fill and decap left out. The first estimate was
3,400 um2 of cells and 8 x 8.36 x 28 = 1,873 um2 of macros, which at 53%
gave a core of about 118 x 84 um. The routed cell area of the frozen RTL
set the outline. The final layout of run P10 holds 3,050.8 um2 of cells,
48.4 um2 of taps and 1,872.6 um2 of macros in a core of 9,238.0 um2, which
is 53.8%, and run P11 of release 1.2 holds 3,063.4 um2 of cells in the
same outline, 54.0%. Routing uses M1 to M6.

7.2 Placement
-------------

In the partition's coordinates the long north edge is the outer edge and
the south edge the inner edge. The bands from north to south are listed
below.

==================  ========  ==========================================================
Band                Height    Contents
==================  ========  ==========================================================
Ingress band        16 um     Eight ingress units, each below its source's pins
Macro row           28 um     Eight macros in four facing pairs, each pair with a
                              logic column of about 10 um between its pin edges
South band          40 um     Staging, the eight-way pick, the output queue and the
                              control unit
==================  ========  ==========================================================

The macros have all their signal pins on the west edge (M4). In each pair
the west macro is mirrored, and both pin edges face the shared column, which
holds the buffer pointers, the read path into staging and the hold buffers
that the macro pins need. Source i's macro lies under source i's pins. The
staging registers and the pick are gathered east of centre, to keep the
pick loop within about 80 um of wire, with the queue at the east end beside
the inner pins.

7.3 Pins
--------

The partition's signal pins are on M5 and are listed below.

===============================================  =====  ===========================================
Pins                                             Count  Place
===============================================  =====  ===========================================
``src_valid``, ``src_data``, ``src_credit``      528    Outer north edge, each source's 66 pins
                                                        within its macro's 8.36 um width, two M5
                                                        tracks (0.096 um) apart
``mrg_``, ``cnt_``, ``ctl_``, ``sts_``, scan,    168    Inner south edge, the east 40 um
``clk``, ``rst_n``
===============================================  =====  ===========================================

8. Top floorplan
================

8.1 Array
---------

The top places the partitions in a 2 x 2 array, listed below. The outer
edges then lie on the die's north and south edges, and the four inner pin
clusters meet at the crossing of the channels.

============  ============  ===========  ================  ===============================
Instance      Place         Orientation  Sources           Inner pin cluster
============  ============  ===========  ================  ===============================
``u_part0``   North-west    R0           0 to 7, north     South-east corner
``u_part1``   North-east    MY           8 to 15, north    South-west corner
``u_part2``   South-west    MX           16 to 23, south   North-east corner
``u_part3``   South-east    R180         24 to 31, south   North-west corner
============  ============  ===========  ================  ===============================

8.2 Channels and columns
------------------------

The channels between the partitions are 12 um wide. The head buffers of
``u_part0`` and ``u_part1`` sit in the north arm of the vertical channel
beside the crossing, those of ``u_part2`` and ``u_part3`` in the south arm,
and the four-way pick at the crossing between them. The ``cnt_``, ``ctl_``
and ``mrg_credit`` registers sit there too, next to the partitions' pin
clusters. The head buffers and pick need about 500 um2 of cells, about
800 um2 at a routable density, against 2 x 12 x 84 um2 in the two arms.

The east arm of the horizontal channel carries the picked stream (72 wires,
with the transport register half way), the ``ctl_`` and ``sts_`` wires and
the partitions' scan wires, about 300 wires in all. A 12 um channel gives
250 tracks on M4 and 187 on M6. The sync count enters on the west edge at
channel height and runs along the west arm to the crossing.

The east column holds the formatter, the export buffer, the export stage and
the register block. The four ``fakeregfile_128x64`` (8.36 x 33.6 um each)
stand as two facing pairs, one above the other, with their pin edges toward
a shared logic gap of 10.8 um, in a block of 27.5 x 67.2 um centred on the
horizontal channel. The column's width is the sum of the parts listed
below, which the files and the logic on their pins set, and not its area. Its north and south thirds hold no
logic, since the records and the register port meet the files at channel
height. A narrower column would need the four files in one stack of
134 um, which would lengthen the write and read paths from the channel.

=====================================  ========  ==============================================
Part, west to east                     Width     Contents
=====================================  ========  ==============================================
West strip                             8.64 um   Logic between the channel's record wires and
                                                 the files
West register files                    8.36 um   Two files, mirrored, pins east
Shared logic gap                       10.80 um  Logic on the files' pins
East register files                    8.36 um   Two files, pins west
East strip                             5.96 um   Logic and port buffers between the files and
                                                 the east ports
Column                                 42.12 um
=====================================  ========  ==============================================

A strip of 4.32 um along the north and south edges holds the top's port
buffers, each top port outward of the partition pin that it feeds. The die
is 2 x 115.83 + 11.88 + 42.12 + 2 x 0.54 = 286.74 um wide and
2 x 83.43 + 11.88 + 2 x 4.32 + 2 x 0.54 = 188.46 um high (54,039 um2). Top
routing uses M1 to M7, and M8 and M9 carry the supply grid.

8.3 Top ports
-------------

The top's port groups are placed as listed below.

========================================  =======================  ==============================
Ports                                     Budget                   Side
========================================  =======================  ==============================
Source links                              455 ps in and out        Sources 0 to 15 north,
                                                                   16 to 31 south
``sync_count``                            500 ps in                West, at channel height
``clk``, ``rst_n``                                                 West
Register port                             410 ps in and out        East
Export link                               500 ps in and out        East
``exp_clk``, ``exp_rst_n``                                         East
Scan                                      2.5 ns in and out,       East
                                          shift mode
========================================  =======================  ==============================

8.4 Partition port budgets
--------------------------

The partition's port budgets follow from the top floorplan and count, as
the top's do, from the mean clock arrival at the flops. A source link
crosses the top only through one port buffer and about 5 um of wire. Its
budget at the partition is the top's 455 ps plus 70 ps, which holds the
port buffer and wire (32 ps at SS), the late against early derate on the
top's own tree up to the partition's clock pin (about 12 ps of its 115 ps
at SS), and up to 20 ps between the partitions' mean arrival and the top's
(10 ps of balance in the top's tree and 10 ps between the partition's
timing view and its layout, section 10.4), 64 ps in all.
The other partition ports face top registers near the crossing, within
40 um of wire. On the top's side a register's clock-to-output or setup, one
buffer, the wire and the derate on the top's tree take about 250 to 270 ps.
The scan ports are timed in mission mode as the top's, whose wires from the
top's scan ports to the partition's inner corner take up to 100 ps. The
budgets are listed below, with the time left inside the partition from a
909 ps cycle less 27 ps of uncertainty.

======================================  ======  ==============  ===========  ====================================
Ports                                   Dir     Delay (max)     Left inside  Derivation
======================================  ======  ==============  ===========  ====================================
``src_valid``, ``src_data``             in      525 ps          357 ps       455 ps at the top port plus 70 ps
``src_credit``                          out     525 ps          357 ps       455 ps at the top port plus 70 ps
``mrg_valid``, ``mrg_event``,           out     450 ps          432 ps       The top side needs about 270 ps,
``mrg_key_valid``, ``mrg_key``,                                              which leaves 180 ps
``mrg_held``, ``mrg_idle``
``sts_ready``, ``sts_late``,            out     450 ps          432 ps       As the ``mrg_`` outputs
``sts_discard``
``mrg_credit``                          in      350 ps          532 ps       The top side needs about 250 ps,
                                                                             which leaves 100 ps
``cnt_count``                           in      350 ps          532 ps       As ``mrg_credit``
``ctl_enable``, ``ctl_enable_prev``,    in      350 ps          532 ps       As ``mrg_credit``
``ctl_change_count``,
``ctl_change_open``, ``rst_n``
``scan_in``, ``scan_en``, ``scan_out``  both    550 ps          332 ps       The top's 450 ps plus 100 ps of wire
``scan_in``, ``scan_en``, ``scan_out``  both    2.5 ns, shift                As the top's scan ports
======================================  ======  ==============  ===========  ====================================

The minimum delays are 0, as the partition's limits require, so the
partition counts none of the top's port buffer and wire in its hold checks.
The source inputs are the exception, with a minimum delay of -15 ps. The
top launches the source data from its own mean clock arrival, and when its
tree keeps a stage ahead of the partitions' pins (section 10.1) the
partitions' flip-flops sit after that mean at FF, by 10.8 ps on runs P17
and T29. The partition therefore
repairs the links' hold for data that arrives 15 ps early, so that the top
needs no hold cell on them.
Hold on the source links is met inside the partition by its clock instead of
delay cells. At FF a source data bit reaches its capture register through
the port's input buffer and one AND-OR gate, about 20 ps, while the hold
check asks for the late against early derate on the two clock paths (5% of
each, about 13 ps with a 130 ps tree), 8 ps of uncertainty and the flop's
hold time of 5 to 10 ps. The partition's tree therefore clocks the 520
registers that capture the source links ahead of the partition's mean. The
tree builder is asked for 38 ps at SS and builds about 31 ps at SS and 20 ps
at FF, which covers most of that need. The 15 ps of the top's tree are
met by delay cells on the links (543 in a partition on run P17). The offset stays
within the port skew check's 45 ps at every corner. Asked 30 ps, the
builder gave 25 to 36 ps at SS from one netlist to the next.
The top guarantees at least one port buffer (BUFx2, 10 ps at FF) and its
wire on every link, which the flat hold check at FF counts, so that flat
hold keeps about 19 ps less the difference between the two levels' means
at FF, at most 13 ps (the 20 ps of SS).

The capture registers drive the register files' write data through one
inverter, and the register file model asks for 50 ps of hold. The register
files are clocked on a branch of their own (section 10.2), which brings
their write clocks about 10 ps ahead of the capture registers at FF, and
hold repair puts a delay cell on the write data where that leaves a miss. The scan paths out of the capture registers
take hold repair like every other shift path.

The repair margins of the layout stages follow from how far each stage's
parasitics read from the sign-off's extraction, over every end of runs P11
and T18 (stage margin run record, section 1). Before the ECO, hold is
repaired to the mean of that optimism, 1 ps on placement and 2 ps on global
routes in the partition, 0 and 4 ps at the top, since the 99th percentile
would pad thousands of short paths that extraction then reads longer.
Setup, which repair touches only near the limit, takes the 99th percentile
at every stage: 3 ps in the partition, 4 ps at the top's tree and 2 ps at
its ECO, none where the stage reads setup short. The ECOs take the 99th
percentile of their extraction's hold optimism, 4 ps in the partition and
6 ps at the top. Hold across the boundary is checked by flat timing of the
routed levels, which reads register paths inside a partition within 0.01 ps
of the partition alone and source-link hold 4 to 6 ps longer.

9. Power grid and IR drop
=========================

The partition's grid has M1 and M2 rails along the rows and M5 and M6
straps, with its supply pins on the M6 straps. The M5 straps cross the
macros' M4 supply stripes. The top adds M7 straps that drop onto the
partitions' M6 straps and onto the top's M6, and the main grid of wide M8 and
M9 straps. Bumps sit on a 50 um grid in rows of alternating rail, about 4
rows of 6 over the die. The IR analysis takes each bump as points on the M9
straps under its pad, because one point per bump overstates the drop on the
thin M9. The export buffer macros lie under one bump row.

Static drop is proportional to current, and the specification's 3% at 1.25
times full load is 3 / 1.25 = 2.4% at full load. The drops of the two levels
add, and the limit is shared as listed below.

=============  ==================  ==================  ==============================================
Level          At full load        At 1.25 x full      Reason
=============  ==================  ==================  ==============================================
Top            2.0%                2.5%                Carries the whole current from the bumps
                                                       through M9 down to the partitions' M6
Partition      0.4%                0.5%                Carries only its own current, at most 84 um
                                                       from an M6 strap
Total          2.4%                3.0%
=============  ==================  ==================  ==============================================

Full load has all sources bursting and the export link draining. Each
``fakeregfile_64x64`` counts 1.5 mW and each ``fakeregfile_128x64`` 2.5 mW,
58 mW of macros in all (12 mW in a partition and 10 mW at the top). The
full-load power and the IR maps at 1.25 times full load are measured on the
routed design.

10. Clock distribution
======================

Both levels build their trees from SLVT buffers (BUFx4 to BUFx24), so that
their insertion is short, which also narrows the late against early derate
on every path. The clock wires
run on M4 to M6 in the partition and M4 to M7 at the top.

10.1 Top
--------

The trace clock enters on the west edge at channel height. A root buffer at
the port drives the trunk along the west arm of the horizontal channel. At
the crossing the tree feeds the four partitions' ``clk`` pins, which face
the channel in two pairs, a buffer at each pair, and the branches to the
channel arms and the east column. The partitions' pins are reached about
115 ps after the port at SS.

The tree builder balances the top's registers against a partition's latest
register, which the partition's timing view gives, while the port budgets of
both levels count from the mean. The top's registers are asked ahead by the
difference between the view's latest and mean insertion (about 16 ps at SS),
so that they land on the partitions' mean. A buffer stage ahead of the
partitions' pins is then tried in three sizes and kept only if it brings
the partitions' mean closer to the top's at both corners. The placement
estimate reads the top's gated branches short, so the stage is judged with
the top's mean moved 19.1 ps later at SS and 14.1 ps later at FF, the
difference between the estimate and the sign-off's extraction on run T22.
The top keeps a BUFx3 stage on run T29.

The merge gate (``tcu_clock_gate``) clocks the top's pick, transport,
formatter and export write side. It is open while any partition is active,
while a record is in the pick, transport or formatter register, and while
the trace reset, the export buffer's write pointer reset or the export reset
seen in the trace clock is asserted, so that a reset reaches the registers
behind it. The export domain's read gate is open while the buffer holds a
record, while the read register holds one, and while a reset blocks the
read side. The register block runs on the free-running clock. The export
clock enters on the east edge and feeds only the east column.

10.2 Partition
--------------

The partition's ``clk`` pin lies on its inner edge. A root buffer there
drives the ungated branch and the root clock gate. The root gate's enable is
the partition's reset, any source taking part, any event held, any credit
owed to or by the top, or the drain time that lets the idle report pass the
registers that the top reads. The ingress valid, discard and credit
flip-flops, the initial-credit timer and the gate's enable logic stay on
the ungated branch, about 90 flip-flops. A reset forces the gate open. In
layout the root gate takes the ICGx8DC cell, since it drives the whole
gated tree, whose first level lies behind it.

Below the root gate, three levels of buffers reach leaves of up to 64
flip-flops. The 520 registers that capture the source links are clocked
about 31 ps ahead of the rest at SS (section 8.4). The tree builds that
offset as skew, and the port skew check holds it within 45 ps at every
corner.

Each register file port has a clock gate of its own, enabled by that port's
access. The capture registers drive the files' write data, so the write
clock must reach each file no later than the capture registers. The
register file gates are taken off the tree before it is built, since the
builder would balance them with the flip-flops, and each column of gates
(the two facing files of a pair) takes a chain of four inverters of its own
from the root gate, evenly spaced along the row above the files, so that the
clock keeps its sense. The last stage is split, a strong inverter for the
write gates and a small one for the read gates. The chains' inverters are
regular Vt, which slow more from FF to SS than the SLVT tree, so that the
write clocks stay ahead of the capture registers at FF, where hold is
checked, and reach the files about as the capture registers do at SS,
where they would otherwise set the low end of the skew (section 10.4). The
far columns lie over 100 um of M5 from the root gate, and the remaining
hold is repaired on the write data.

10.3 Bank clock gates
---------------------

Wide register banks that hold their value in most cycles have a clock gate
of their own, whose enable is the load term that the bank already had. The
bank gates sit behind the root gate in a partition. At the top the entry and
formatter gates sit behind the merge gate, the register block's gate is on
the free-running clock and the export stage's gates are on the export
clock. In layout every bank gate takes the ICGx5 cell, whose clock pin is
that of the wrapper's ICGx1 and which drives a bank of 67 flip-flops as a
leaf of the tree. In the
output queue and the export stage the gate alone holds the bank, while the
head buffers, the formatter and the register block keep the load term on
their flip-flops as well. Every bank gate takes ``scan_en`` on its test
enable, as the other gates do. Each unit with bank gates is proved to hold
the same register values as its release 1.3 form. The bank gates are
listed below.

===========================================  ================================================================  =============================================  ==========
Gate                                         Registers                                                         Enable                                         Flip-flops
===========================================  ================================================================  =============================================  ==========
``u_outq.g_slot[i].u_gate`` (24)             ``g_slot[i].value``                                               ``enqueue`` with ``tail`` at i                 24 x 67
``u_outq.u_event_gate``                      ``mrg_event``                                                     ``send``                                       67
``u_pick.g_part[p].g_entry[k].u_gate`` (16)  ``g_part[p].g_entry[k].value``                                    ``mrg_valid[p]`` with ``write_index[p]`` at k  16 x 67
``u_format.u_transport_gate``                ``transport_source``, ``transport_stamp``, ``transport_payload``  ``pick_valid`` without ``hold``                69
``u_format.u_format_gate``                   ``format_source``, ``format_stamp``, ``format_payload``           ``transport_valid`` without ``hold``           85
``u_format.u_key_gate``                      ``previous_key``                                                  ``record_write``                               37
``u_regs.u_enable_gate``                     ``ctl_enable``, ``ctl_enable_prev``, ``change_count``             Reset, or a write of ``ENABLE``                96
``u_export.u_gate_1``                        ``data_1``                                                        Load of the first skid slot                    128
``u_export.u_gate_2``                        ``data_2``                                                        Load of the second skid slot                   128
===========================================  ================================================================  =============================================  ==========

A partition has 25 bank gates over 1,675 flip-flops, and the top has 22 over
1,615. Each gated entry is a register of its own in its gate's block, since
an array written on many clocks would read as a memory of many clocks. The
staging registers and the top's pick register keep only their unit's gate,
because what holds them is the pop at the end of the pick loop, which comes
too late for a gate enable. The in-step keys load in most active cycles and
the export offer register in every idle cycle, so neither gains from a
gate. The count stays on the free-running clock.

10.4 Skew and insertion
-----------------------

Skew through the hierarchy must stay within 100 ps over every clock pin of
``clk`` that ends a timing path: the flip-flops of both levels, both clock
pins of the partitions' register files and the write clocks of the top's.
The clock gates are tree cells and count through the sinks behind them.
The skew is shared as listed below. The capture registers' offset is skew
on purpose, and the port skew check holds it within 45 ps of the
partition's mean at every corner. The register files' write clocks stay
ahead of the capture registers at FF for the files' hold (section 8.4).
The last two rows are the 20 ps between the two levels' means of section
8.4.

=============================================================  ============
Part                                                           Skew
=============================================================  ============
Inside a partition, spread of the tree and its gated branches  25 ps
Capture registers ahead of the partition's mean                45 ps
Register files' write clocks ahead of the capture registers    10 ps
Top tree, between partition pins and the top's registers       10 ps
Difference between a partition's timing view and its layout    10 ps
Total                                                          100 ps
=============================================================  ============

The expected mean insertion of each segment at SS is listed below against
release 1.3 (runs P11 and T18, clock and power run record, section 1).

=============================================  ===========  ===========  ===========
Segment                                        Release 1.3  Planned      Runs P17,
                                                                         T29
=============================================  ===========  ===========  ===========
Top port to the partitions' ``clk`` pins       150 ps       115 ps       135 ps
Partition pin to the root gate's output        87 ps        60 ps        98 ps
Root gate output to the flip-flops             174 ps       135 ps       130 ps
Mean over all flip-flops of both levels        413 ps       310 ps       354 ps
=============================================  ===========  ===========  ===========

On runs P17 and T29 the top keeps a BUFx3 stage ahead of the partitions'
pins (section 10.1), and the partition's root gate sits behind two BUFx24
and the wire from the pin. The top's registers sit 10.7 ps ahead of the
partitions' mean at SS and 10.8 ps at FF. The partitions' write clocks
reach their files from 313.0 ps at SS, 1.7 ps after the capture registers
on average, and 10.5 ps ahead of them at FF. The skew through the hierarchy
is 54.3 ps at SS and 48.0 ps at FF, 48.1 and 35.6 ps over the flip-flops
alone (``make check-skew`` on the sign-off's extraction).

11. Power targets
=================

The unit is on each shipped part and is used only by testers, which makes
its standard-cell power with tracing off the figure that matters most. The
targets are listed below as ratios to the full-load standard-cell power.

============================================================  =========  ======================
Case                                                          Limit      Activity run
============================================================  =========  ======================
Tracing off, count running                                    15%        ``+test=idle``
One partition tracing at a quarter of the merge rate          40%        ``+test=quarter_rate``
Full load, all sources bursting, export draining              100%       ``+test=workload``
============================================================  =========  ======================

Each register file port has a clock gate of its own, enabled by that port's
access, because the files' timing views charge the full clock-pin energy on
every edge. With free-running clocks a partition drew 68.8 mW at full load,
60.4 mW of it in its eight files, and with the gates 22.4 mW (sign-off runs
P5 and P6 of the partition, estimates on the typical-only views).

With tracing off, only the clock tree up to the root gates, the count
register and its copies, the ungated ingress flip-flops and the register
block toggle. With one partition at a quarter rate, three partitions and
their macros are gated. Both ratios are measured on the routed design with
the activity of the named runs.

The measured ratios are listed below, from the final layouts of release
1.2, runs P11 and T17 (``make check-power-ratios``). Each run of the bench is simulated on
the final netlists of both levels in Verilator with seed 1, and its
activity over the window that the run prints is annotated onto the netlists
with their extracted parasitics. Power is that of the standard cells alone
at TT (0.7 V, 25 C), with the register files left out, and 99.0% of the
pins are annotated in each run.

=================  ========================  ================  ============  =======  =======
Case               Run                       Window            Cells         Ratio    Limit
=================  ========================  ================  ============  =======  =======
Full load          ``+test=workload``        114 to 11,695 ns  39.33 mW      100%
Tracing off        ``+test=idle``            38 to 7,310 ns    3.45 mW       8.8%     15%
Quarter rate       ``+test=quarter_rate``    114 to 7,386 ns   15.14 mW      38.5%    40%
=================  ========================  ================  ============  =======  =======

The quarter-rate ratio has a margin of 1.5 points, or 0.6 mW. With tracing
off the standard-cell power divides as listed below (``make
check-power-ratios``, ``scripts/power_breakdown.py``).

====================================  ========  ========
Group                                 Power     Share
====================================  ========  ========
Clock tree and clock gates            1.28 mW   37.2%
Register block                        0.49 mW   14.3%
Ingress flip-flops and logic          0.43 mW   12.6%
Export buffer and stage               0.42 mW   12.2%
Count register and its copies         0.31 mW   9.1%
Partition control                     0.06 mW   1.7%
Other logic                           0.45 mW   12.9%
====================================  ========  ========


The full-load standard-cell power of release 1.3 (runs P11 and T18, 39.3
mW) divides as listed below (clock and power run record, section 1). The
flip-flop clock pins' share is the internal power that a flip-flop draws
from its clock pin, and the clock tree's share holds the wire and pin
capacitance that its buffers charge.

=================================  ===========  ========  ========
Group                              Partitions   Top       Share
=================================  ===========  ========  ========
Clock tree buffers and gates       9.36 mW      1.95 mW   28.8%
Flip-flop clock pins               18.73 mW     2.61 mW   54.3%
Flip-flop data and internal power  2.93 mW      0.70 mW   9.3%
Combinational and delay cells      2.05 mW      0.96 mW   7.7%
Total                              33.07 mW     6.23 mW   39.29 mW
=================================  ===========  ========  ========

Most flip-flops hold their value in most cycles: the output queue's entries
change in 0.35% of the cycles at full load and the staging registers in
1.5%, yet both are clocked in every cycle. The bank gates of section 10.3
stop that for the output queue and the top's head buffers and formatter.
The staging registers are held by the pop at the end of the pick loop, too
late for a gate's enable, and stay clocked.

Savings inside the partitions lower the full-load power four times as much
as the quarter-rate power (the ratio is 38.6%, over a quarter) and leave
the idle power as it is, so they raise both ratios. Savings at the top's
registers lower the full-load and quarter-rate power alike, which lowers
the quarter-rate ratio. They lower the idle ratio only where they reach the
idle power, at the register block and the export stage, since the entry
and formatter gates sit behind the merge gate, which is closed with
tracing off. Release 1.3 meets the idle goal of 9% (8.9%). The goals of
release 1.4 (full load at most 36.0 mW, the quarter-rate ratio at most 35%
and the idle ratio at most 9%) therefore need the power that stays on with
tracing off to fall with the full-load power: the register block, the
export stage and the partitions' ungated branch. The expected figures are
listed below. At 28.0 mW the goals need the idle power at 2.52 mW or less
and the quarter-rate power at 9.8 mW or less.

=======================================  ===========  ============  ==========
Change                                   Full load    Quarter rate  Idle
=======================================  ===========  ============  ==========
Release 1.3                              39.3 mW      15.2 mW       3.49 mW
Partition output queue and stream gates  -8.4 mW      -2.1 mW
Top entry, formatter and export gates    -1.7 mW      -1.7 mW       -0.2 mW
Register block gates                     -0.2 mW      -0.2 mW       -0.2 mW
Trees of both levels                     -1.0 mW      -0.4 mW       -0.1 mW
Expected                                 28.0 mW      10.8 mW       3.0 mW
Ratio                                                 39%           11%
=======================================  ===========  ============  ==========

With these changes the full-load goal is met, and both ratios stay within
the specification's limits but miss the release's goals by about 4 and 2
points, unless the power left on with tracing off falls further.

12. Test
========

Scan is mux-D. Each partition has four chains (chains 4N to 4N+3 in
``u_partN``), and the top has three, two on ``clk`` (16 and 17) and one on
``exp_clk`` (18). The top has 4 x 4 + 3 = 19 scan inputs and
outputs. From the register estimates of section 3, a partition chain holds
about 1,000 flip-flops, a top trace chain about 1,100 and the export chain
about 300. The lengths are measured after scan insertion.

Clock gates take ``scan_en`` on their test enable, so every register file
is clocked on every shift edge. No chain crosses a clock
domain or ends on a synchronizer's first stage. Shift runs at 100 MHz on
both clocks.

13. Targets
===========

The targets of the design are listed below with the check that measures
each.

==========================  ================================================  ============================
Target                      Value                                             Checked by
==========================  ================================================  ============================
Trace clock                 1.1 GHz at SS (0.63 V, 100 C), hold also at FF,   Sign-off timing
                            uncertainty 27 ps setup and 8 ps hold
Export link clock           800 MHz, asynchronous, uncertainty 38 ps          Sign-off timing
Scan shift                  100 MHz, modes ``func`` and ``shift``             Sign-off timing, scan shift
                                                                              simulation
Clock skew                  At most 100 ps through the hierarchy, over the    Flat timing script
                            flip-flops and the register files' clock pins
Port budgets                455 ps source links, 500 ps sync count, 410 ps    Sign-off constraints
                            register port, 500 ps export link (section 8.3)
SLVT cells                  At most 35% at each level, LVT free               Vt share script
Partition                   1.4:1 at 53% utilization, M1 to M6, source        Floorplan rules script
                            links outer, merged output and configuration
                            inner
Top                         Channels at most 12 um, routing to M7, pin        Floorplan rules script
                            sides of section 8.3
Supply grid and IR drop     M8 and M9 fed from bumps at 50 um, 3% per rail    Sign-off grid and ir
                            at 1.25 x full load (section 9)
Macro power                 1.5 mW per 64x64, 2.5 mW per 128x64               Sign-off power
Standard-cell power ratios  Idle at most 15%, one partition at a quarter      Power ratio script
                            rate at most 40%
Merge rate                  100 records per 100 trace cycles, lowest of the   Sign-off goal
                            saturated runs
Latency                     At most 11 trace cycles from eligible to the      Export latency check
                            export buffer
Pick loops                  One cycle, top and partition                      Sign-off timing
Size                        22,000 cells per partition, 14,000 top, 36        Sign-off size
                            macros (estimates)
==========================  ================================================  ============================

Figures that rest on the typical-only views of the two register files (SRAM
path slack, macro power) are estimates.

Release 1.4 adds the goals listed below, each held by the sign-off's goals
or by the release goal check (``make check-release-goals``).

===========================================  ==================  ============================
Goal                                         Value               Checked by
===========================================  ==================  ============================
Mean insertion of ``clk`` at SS, flat        At most 330 ps      Release goal check
Delay cells on a partition's source links    At most 300         Release goal check
Delay cells on the top's source links        None                Release goal check
Partition setup slack at SS                  At least +20 ps     Sign-off goal
Top setup slack at SS, both revisions        At least +15 ps     Sign-off goal
Flat setup slack at SS                       At least +15 ps     Release goal check
Full-load standard-cell power at TT          At most 36.0 mW     Release goal check
Quarter-rate ratio                           At most 35%         Release goal check
Idle ratio                                   At most 9%          Release goal check
===========================================  ==================  ============================

14. RTL freeze
==============

The RTL is frozen at the commit that gates the register files' clocks by
their access enables. A later change to the RTL needs a reason from a
report, a review or a failing test, named in its commit, and the layouts
of every level are then rebuilt from it. Release 1.2 changed the picks in
the age state and the staging's eligibility in it, for the stop of the
drain run and the rows of the TCU design review, section 2, and rebuilt
both levels. Release 1.3 changed the idle report of ``STATUS`` for rows A10
and A11 of that review, in the top only, and rebuilt the top and its
revision. The correction of ``COUNT`` to the count of the cycle in which
the read is performed changed the top only, and both levels and the
revision were rebuilt with it.

15. Register revision 2
=======================

Revision 2 adds the ``FULL`` flag to ``STATUS`` and changes ``ID`` (TCU
interface specification, section 5.2). It is made as a functional ECO of
the routed top of the release that it revises (1.0.1, then 1.2 and 1.3),
and the partitions stay as released. The release's RTL and bench are kept,
and the change is a pair of patches that make applies to a copy, so one
checkout rebuilds both the release and its revision.

The flag takes one register on the trace clock in the register block. Its
set term is the OR of the four head-buffer fill counts of the four-way
pick, the export buffer's registered room flag and its empty compare, all
existing registers, so the change adds no register outside the register
block. The head buffers sit behind the merge clock gate, which is open in
every cycle in which a head holds an event, so the register block, on the
free-running clock, never reads a stale head state.

The patch is derived by reading the netlist synthesized from the revised
RTL against the routed top's netlist. Random simulation, keyed by the names
of registers and ports that both netlists share, finds the register inputs
whose function changes, and every layout net that already carries a
function that the revised netlist needs is reused. The derivation finds
four changed inputs (``ID`` bits 0 and 1, ``STATUS`` bit 11 of the read
mux, and the new register), one XOR on each changed ``ID`` bit and 22 more
gates, and the 7 cells of the old bit 11 of the read mux are left without a
load and removed. The new register is a scan flop on the clock leaf and
scan enable of its neighbour ``age_flag``, and joins the chain just ahead
of it, so chain 17 grows by one flop. The sign-off's equivalence check
proves the revised layout equal to the revised RTL.
