.. ============================================================================
.. models.rst : Murphi models of the ordering protocol
.. ============================================================================

=====================================
Pornic-TCU ordering protocol models
=====================================

1. Models
=========

Two Murphi models check the credit link and the pick pipelines ahead of the
pick RTL. ``make model`` translates each with rumur, compiles the C with
``cc -O2 -mcx16`` and runs the verifier on four threads, under
``build/model/``. It runs outside CI. A run fails on a violated property, an
unhit cover or a run longer than 300 s.

1.1 Credit link
---------------

``model/credit_link.m`` holds one source link, cycle by cycle: the source
with its credits and the events that it has retired but not yet sent, the
ingress link register, the owed-credit count with the ``src_credit``
register, the source buffer and the enable registers with the partition's
copy of them. A source retires an event only while it holds a credit and
sends it no later than the largest lateness. The ingress accepts or discards
each event by the setting chosen from its stamp (TCU interface
specification, section 6.2), with the 4-bit window compare of section 7.2.
Initial credits, freed entries and discards add to the owed count, and one
pulse is sent in every cycle in which it is above zero. A trace reset can
fall in any cycle. It clears the link at once and then releases the source
up to ``SOURCE_RELEASE`` cycles after ``rst_n`` rises.

1.2 Pick pipelines
------------------

``model/pick_pipeline.m`` holds two partitions of two sources and the top,
cycle by cycle. Each source has staging and a buffer with the write-through
bypass and a refill read whenever staging has room. Each partition has the
one-cycle pick over the offered keys of section 11.2 (staged head, refill
bound, virtual key C - 47, none), the pick register, the output queue with
its bypass, the output register with ``mrg_key`` and ``mrg_idle`` in step,
the credit count and the root clock gate. The top has one head buffer per
partition, the ``mrg_credit`` register and the one-cycle pick with an
export stall that stands for a full export buffer. Enable changes open and
close as in section 6.2.

Stamps are held as ages, which every register advances by one a cycle.
Because only the order of keys and the eligibility threshold are compared,
ages above the eligibility delay are renumbered densely after each cycle.
This keeps the state space finite without an age limit.

2. Sizes
========

The sizes below were chosen as the smallest at which requests collide. The
design's value is given where one exists.

======================================  ======  ===========  =============
Quantity                                Design  credit_link  pick_pipeline
======================================  ======  ===========  =============
Sources                                 32      1            4
Partitions                              4                    2
Stamp window, counts                    65536   16           ages
Largest lateness, eligibility delay     48      2            2
Virtual key                             C - 47               C - 1
Source buffer and initial credits       64      2
Staging entries                         3                    2
Staging and buffer entries of a source                       3
Output queue entries                    16                   2
Top head buffer entries                                      1
Events held in the unit at once                              3
E after the write's acknowledge         16      2            1
Change open after E                     64      3            4
Latest source release after ``rst_n``   8       2
First credit pulse after ``rst_n``      16      3
======================================  ======  ===========  =============

3. Properties
=============

Each model checks the properties below in every state that it reaches. The
drain check lets arrivals and writes stop in any reached state and then
requires the stated outcome within a bounded number of cycles, which is how
deadlock is checked.

=============  ====================================  =========================================================
Model          Property                              Requirement
=============  ====================================  =========================================================
credit_link    credits conserved                     Credits with the source, in flight, buffered and owed sum to the depth
credit_link    every credit returns                  Once sources stop and the buffer drains, all credits are home in 12 cycles
credit_link    unexpected messages                   No credit reaches a source in reset or beyond its depth, no event overflows the buffer
credit_link    setting by stamp                      Every event is accepted or discarded by the setting at its stamp
pick_pipeline  export below the previous key         Exported keys never decrease
pick_pipeline  events conserved                      Every accepted event is held once or exported once
pick_pipeline  credits conserved                     Partition credits, head buffer, ``mrg_event`` and ``mrg_credit`` sum to the depth
pick_pipeline  event below the in-step key           No event is sent below the ``mrg_key`` shown before it
pick_pipeline  unexpected messages                   No event or credit reaches a gated partition, no head buffer overflows
pick_pipeline  drain finishes                        Everything exported, and a partition without sources idle and gated, in 16 cycles
pick_pipeline  staging empty while buffered          Never true
=============  ====================================  =========================================================

4. Results
==========

The results below are from ``make model`` on four threads. Both models
pass, and every cover is hit. The pick pipeline took 86 s in one run and
137 s in a second that shared the machine with another verifier.

=============  ==========  ===========  ========  ==========
Model          States      Rules fired  Time (s)  Result
=============  ==========  ===========  ========  ==========
credit_link    72,444      195,424      1         No error
pick_pipeline  1,306,154   4,886,388    86        No error
=============  ==========  ===========  ========  ==========

Two larger configurations were run once by hand and are not part of
``make model``, since they exceed its 300 s limit. The pick pipeline with
head buffers of two entries and four events in the unit passed with
9,368,961 states in 769 s. The credit link with two sources is given in
section 5.

5. What the models leave out
============================

The credit link model has one source. With two, sharing the enables and the
reset, it passed by hand with 7,523,586 states in 523 s, over the time
limit. Entry into reset is one step, so only the release skew is covered.
Sources are never late, and the ``STATUS`` and counter registers are not
modeled.

The pick pipeline model leaves out the 16-bit window arithmetic, events
older than 16384 counts and the ``AGE`` flag (design review item R6), which
the testbench covers. It holds at most three events, takes at most one
arrival a cycle, and changes only the enables of partition 0, one source
per write. It has no reset. The source links and their credits are
replaced by a limit on the events that a source holds. ``mrg_held``, the
formatter, the export buffer and the top's own clock gate are left out.

6. Decisions
============

The models fix the following points, which the specification should state.

1. The pick uses the offered keys of section 11.2 as they are sent on
   ``mrg_key``. It pops only when the lowest offered key is an eligible
   staged head, and otherwise waits.
2. ``mrg_key`` bounds the event on ``mrg_event`` in the same cycle as well
   as every later one. It is the key of the event sent, else the key of the
   oldest event in the output queue, else the lowest key that the pick
   offered one cycle earlier, carried in the pick register. A key that
   leaves out the event on ``mrg_event`` breaks the order (7.11).
3. The top's pick takes, for each partition that does not report idle, its
   head buffer's first key, or ``mrg_key`` when the head buffer is empty. It
   pops only a real head and waits when a ``mrg_key`` is the lowest. A
   partition with an empty head buffer and ``mrg_key_valid`` low offers
   nothing.
4. The pick pops only while the output queue has room for the pick
   register's event and the new one, so the pick register never stalls.
5. With the write-through bypass and a refill read whenever staging has
   room, staging is never empty while the buffer holds entries. The refill
   row of the offered-key table is then never used, and the case of a
   refill before any event has left staging cannot arise. Without the
   bypass it arises after every reset with no bound to offer (7.8), and the
   source would have to block the pick outright.
6. ``mrg_idle`` is low while any credit is owed between the partition and
   the top. The root clock gate closes only once the registered
   ``mrg_idle`` is high and no source takes part, no event is held and no
   credit is owed. This covers design review items R1 (7.6) and R2 (7.7).
7. The 16 counts between the acknowledge and E must cover the path of the
   enables into the partition, the wake-up of a gated partition and the
   ingress, so that the first event stamped E finds the partition running
   and the new setting in place (7.3, 7.9).
8. A change must stay open until the last event stamped before E has passed
   the ingress register, that is E + 48 plus the ingress latency. The
   stated E + 64 has that margin (7.2).
9. The first credit pulse must come strictly after the latest source
   release. A source whose reset ends in the cycle of the first pulse loses
   it (7.1).
10. The virtual key must be C - 47. C - 46 lets a source later deliver a
    lower key (7.10). C - 48 keeps the order and only costs a cycle at ties
    (design review item R9).

7. Counterexamples and bench tests
==================================

The models as written find no counterexample. Each counterexample below
came from a model altered to a rejected alternative, and each becomes a
bench test. Model source numbers map to the design as 0 and 1 to sources 0
and 1, and 2 and 3 to sources 8 and 9.

7.1 First credit during a source's reset
----------------------------------------

With the first pulse in the cycle in which the source's reset ends, the
pulse reaches the source in reset and is lost. Bench test: release the
source link reset 0 to 8 cycles after ``rst_n`` rises, one run for each
value, and check that every source receives exactly 64 pulses and none
while its reset is asserted.

7.2 Change closed too early
---------------------------

With the change closed at E, an event stamped E - 1 and sent 2 counts late
was taken by the new setting. Bench test: enable a disabled source (write
acknowledged at count A, E = A + 16). The source sends an event stamped
E - 1 at count E + 47 and one stamped E at count E + 48. The first is
discarded (``DISCARDS`` + 1, credit returned) and the second exported.
Repeat with a disable, where the first is exported and the second
discarded.

7.3 E at the acknowledge
------------------------

With E equal to the acknowledge count, an event stamped at that count was
retired under the old setting but judged by the new one, since the
partition's copy of the enables lags by a cycle. Bench test: a write
enabling a source is acknowledged at count A. Events stamped A + 15 and
A + 16, sent on time, are discarded and exported.

7.4 Discards and frees without credits
--------------------------------------

Dropping the credit of a discard or of a freed entry breaks conservation at
once. Bench test: a discard and a freed entry of one source in the same
cycle return two pulses in consecutive cycles, and a disabled source that
sends 100 events gets every credit back and sends at full rate once it is
enabled again.

7.5 Top ignoring ``mrg_key``
----------------------------

Source 8 delivers events stamped S and S + 1, each 48 counts late, in
consecutive cycles. Three cycles after the first, source 0 delivers one
stamped S + 3, 48 counts late. Partition 1 sends S and then waits for the
credit, so its head buffer is empty while S + 1 sits in its output queue.
A top that ignores ``mrg_key`` exports S + 3 before S + 1. Bench test:
stall the export side until partition 1's head buffer is full and its
output queue holds events, release the stall and deliver a later-stamped
event to partition 0 as above. The records must leave in key order with no
``ORDER`` flag.

7.6 Gate closed before ``mrg_idle`` (R1)
----------------------------------------

Sources 0 and 1 are disabled while source 1 still has two events in flight
and source 8 traces. With the gate closing on "nothing held" alone,
partition 0 gates with ``mrg_idle`` low and its last ``mrg_key`` frozen.
Bench test: disable every enabled source of one partition during traffic in
the others. After E + 64, bit N of ``STATUS.IDLE`` must be 1 and the other
partitions' records must continue in order within the latency limit.

7.7 Credit across a closed gate (R2)
------------------------------------

With ``mrg_idle`` blind to owed credits, the top's ``mrg_credit`` for the
last event reaches a gated partition. Bench test: take the last event of a
partition in the cycle in which its change closes, for more episodes than
the head buffer has entries, then enable a source of that partition and
check that every record arrives.

7.8 Refill before any event has left staging
--------------------------------------------

Without the write-through bypass the first event after reset waits in the
buffer with staging empty and no key to offer. Bench test: bind an
assertion that staging is never empty while the buffer holds entries, and
check that the first event into an empty buffer after a reset reaches the
export buffer within 11 cycles of becoming eligible.

7.9 Event into a gated partition
--------------------------------

With E in the cycle of the write, the first event of a source enabled in a
gated partition arrives before the gate opens. Bench test: with one partition
idle and gated, enable one of its sources and send an event stamped E at
count E. It must be exported.

7.10 Virtual key C - 46
-----------------------

An enabled empty source offering C - 46 later delivered an event stamped
C - 47, 48 counts late, below the key already sent. Bench test: an enabled
source that has been empty for over 48 counts delivers an event exactly 48
counts late while the other sources of its partition trace at full rate.
The records must leave in key order with no ``ORDER`` flag.

7.11 ``mrg_key`` without the event on ``mrg_event``
---------------------------------------------------

Source 0 delivers an event stamped S, 48 counts late, and later one stamped
S + 3, which waits for partition 0's returned credit. One cycle after the
second, source 8 delivers an event also stamped S + 3, 48 counts late. With
a ``mrg_key`` that describes only what follows ``mrg_event``, the top
exported source 8's event while source 0's was on ``mrg_event``. Bench
test: sources 0 and 8 deliver events with equal stamps while source 0's
waits behind an earlier event of its own for a credit. Source 0's record
must come first.
