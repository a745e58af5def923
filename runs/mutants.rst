.. ============================================================================
.. mutants.rst : surviving mutants of the sign-off's draws and their answers
.. ============================================================================

=====================================
Surviving mutants and their answers
=====================================

1. The draws
============

The sign-off draws 30 mutants of every kind and 20 control mutants from the
RTL of each configuration, with a fixed seed, and runs the bench's twelve
runs on each. A mutant survives when every run passes. The draws of the
clean rebuild of release 1.1 (commit 0216eee, runs P10, T16 and E1) gave the
figures below, taken from each run's ``report.json``.

==========  =======  =====================  ==================  =========
Draw        Kind     Caught                 Proved equivalent   Survivors
==========  =======  =====================  ==================  =========
tcu_part    all      26 of 30 (86.7%)       2                   4
tcu_part    control  19 of 20 (95.0%)       0                   1
tcu         all      28 of 30 (93.3%)       0                   2
tcu         control  20 of 20 (100%)        1                   0
tcu_rev2    all      28 of 30 (93.3%)       0                   2
tcu_rev2    control  20 of 20 (100%)        1                   0
==========  =======  =====================  ==================  =========

The draws take their mutants from the RTL and a fixed seed, so the same
mutants are drawn while ``rtl/`` is unchanged. The partition's draw runs the
mutated partition module in all four partitions of the bench, so a mutant
of ``g_source[6]`` is seen in sources 6, 14, 22 and 30.

2. Survivors and answers
========================

Each survivor was worked out on the RTL against the TCU interface
specification. The answers are listed below. A test is a bench phase that
fails with the mutant, a proof is a SymbiYosys run on the smallest unit that
holds the mutant, and an argument is reasoning on the RTL, which the record
names as such.

=====  ========  ===========================================  =====================================
No.    Draw      Mutant                                       Answer
=====  ========  ===========================================  =====================================
0      tcu_part  ``tcu_ingress.sv:39``, bit 7 of 0x8000 in    Test, phase of the age run
                 the enable check's stamp compare
7      tcu_part  ``tcu_clock_gate.sv:12``, a source buffer's  Proof on ``tcu_ram64x64``
                 write gate enabled always
26     tcu_part  ``tcu_outq.sv:175``, ``after_empty &         Seen by the drain run, which
                 ~held_view`` stuck at 1 in ``mrg_idle``      also fails on the RTL (section 6)
27     tcu_part  ``tcu_pick8.sv:66``, ``~offer_valid[5]``     Proofs on ``tcu_stage``,
                 stuck at 0 in ``win[3]``                     ``tcu_pick8`` and ``tcu_pick4``
91     tcu_part  ``tcu_srcbuf.sv:40``, the staging bypass     Test, phase of the order run
       control   never taken
14     tcu,      ``tcu_clock_gate.sv:12``, a source buffer's  Argument, its premise proved on
       tcu_rev2  write gate on the inverted clock             ``tcu_srcbuf``
29     tcu,      ``tcu_ingress.sv:39``, bit 14 of the         Proof on ``tcu_ingress``
       tcu_rev2  difference in the late check
=====  ========  ===========================================  =====================================

``make mutant-runs`` applies each test's mutant by hand (``tests/mutants/``)
to a copy of ``rtl/`` and needs the named run to fail there and pass on the
plain RTL. ``make mutant-proofs`` runs every proof in ``tests/formal/`` that
takes under a minute, with its planted fault, and both are steps of ``make
ci``. ``make long-proofs`` runs the others at sign-off.

3. Tests
========

3.1 Survivor 0, enable check of a late event
--------------------------------------------

The mutant turns the compare into ``16'(S - E) >= 16'h8080``, which differs
only when S is 32641 to 32768 counts before E, and only while the change is
open. A source that keeps the lateness rule stays within about 70 counts of
E while the change is open (E - 16 to E + 64), so only a late event reaches
it. Section 4.4 keeps and exports a late event, and section 6.2 chooses its
setting by its stamp, compared as in section 7.2, which is exact below
32768 counts. An event stamped 32700 counts before E must therefore be taken
with the setting before the change.

The age run now ends with a phase in which every source has been enabled
for more than 33,000 counts, ``ENABLE`` is written to 0, and each source
then presents one event stamped 32,700 counts before E. All 32 must be
exported and ``DISCARDS`` must not move. The event also breaks the order
rule of section 4.2, as the age run's aged events already do, so only the
setting and the counters are checked, not the order.

The draw's run of mutant 0, repeated with the draw's netlist and the new
bench (``+verilator+seed+1 +verilator+rand+reset+1 +test=age
+signoff_mutant=0``)::

    ERROR 77127.336 ns: old events in an open change: 4 accepted events never left, the first src 6 stamp 0005bd25 payload 7358458fba8b
    ERROR 77327.316 ns: old events in an open change: DISCARDS 2596, expected 2592
    BENCH FAIL: 2 errors

The hand-made mutant ``ingress_change`` changes the compare in every source,
and ``make mutant-runs`` gave::

    mutant ingress_change     plain   +test=age                BENCH PASS
    mutant ingress_change     mutant  +test=age                BENCH FAIL: 2 errors
        ERROR 77100.975 ns: old events in an open change: 32 accepted events never left, the first src 0 stamp 0005bd27 payload 69f8d7803d3e
        ERROR 77300.955 ns: old events in an open change: DISCARDS 2624, expected 2592

The opposite case, a source disabled for more than 32,768 counts that a
change enables, is not tested. For an event older than the previous change
the specification does not say whether the setting at its stamp or the
setting just before the open change applies, and the unit keeps only the
latter.

3.2 Survivor 91, staging bypass
-------------------------------

Without the bypass, every event of the source goes through its register
file and reaches staging two trace cycles later. The latency bound of
section 7.3 does not show it, since the bench measured 11.97 to 13.16 ns
for events that arrive 48 counts late on the plain RTL and 13.75 to
14.97 ns with the mutant in every source, against 17.158 ns. The credit of
such an event also returns a cycle later, which section 4.3 leaves open.

The order shows it. While an event waits in the register file and the
staging is empty, the staging offers the key of the last event to leave,
which is 0 after a reset. With stamps between 0x8001 and 0xFFFF that key
ranks after them and blocks nothing, so a neighbour's event with the next
stamp, eligible one count later, is picked in the two cycles before the late
event lands. Every source keeps the rules of section 4.2, so the order of
section 7.1 is required. The order run now starts with a phase in which, for
k = 1 to 7 in every partition at once, source 8p+k sends an event exactly 48
counts late and source 8p+k-1 an event with the next stamp. Source 8p is
covered after a second reset. Each round waits until the count's low 16 bits
lie between 0x8010 and 0xFFF0.

The draw's run of mutant 91 with the new bench::

    ERROR 299.525 ns: record src 5 stamp 0004fe64 payload 3c3c71410317 order 0 age 0, expected src 6 stamp 0004fe63 payload 561a6756e6f7
    ERROR 300.775 ns: ORDER flag 1, expected 0: src 6 stamp 0004fe63 payload 561a6756e6f7 order 1 age 0
    BENCH FAIL: 8 errors

The hand-made mutant ``srcbuf_bypass`` removes the bypass of every source::

    mutant srcbuf_bypass      plain   +test=order              BENCH PASS
    mutant srcbuf_bypass      mutant  +test=order              BENCH FAIL: stopped after 40 errors
        ERROR 185.775 ns: record src 0 stamp 0004fde7 payload 70630a4d9932 order 0 age 0, expected src 1 stamp 0004fde6 payload 965bc4645f02

3.3 Survivor 28, the partition's idle report
--------------------------------------------

The draw of the RTL with the age-state rank leaves survivor 28, which is
survivor 26 of section 4.4 under a new number: ``after_empty & ~held_view``
stuck at 1 in ``mrg_idle``. By the proof of section 4.4 it can differ only
in a cycle in which a source holds an event, no source takes part, no event
is in the pick register and all four credits are home.

A source stops taking part only when the change that disabled it closes,
and every event that it holds is then stamped before E, so its staged head
is eligible. An event that arrives more than about 32,800 counts late is
the exception, since the stamp window ranks it unripe on arrival, but the
plain RTL then holds it for about 32,500 cycles and fails the bench on its
own. Outside the age state the pick pops in every such cycle except the
one after a pop that emptied a staging with entries still buffered, and in
that cycle the popped event is in the pick register. In the age state a
refilling source is not offered, so the pick pops whenever a head is
staged. The state is left with one case, an event that reaches staging in
the cycle in which its partition stops taking part. The ingress took it in
the last cycle of the open change, so it arrived at count E + 63 and is a
late event. For one cycle the partition holds a staged head with nothing
in flight, and the mutant reports idle for that cycle.

The idle run now ends with that case. For each of the 32 sources in turn,
the source is enabled and then disabled, and it sends one event stamped
E - 1 at count E + 63. An export reset is held from the write until after
one ``STATUS`` read, which is placed 0 to 7 cycles after the event, a cycle
later in each change. The reset keeps the event at the top with its credit
owed, so ``IDLE`` must show every partition but the source's own as idle at
every read. A monitor of the mutated term beside the plain RTL, which
reads the design's internals and was not committed, found the mutant's
state in one cycle of each of these 32 changes and in no cycle of the other
eleven runs.
The same monitor found none under a stalled export link with the disabled
sources holding full buffers, with and without the age state.

The draw's netlist (``+verilator+seed+1 +verilator+rand+reset+1 +test=idle
+signoff_mutant=28``) and the hand-made mutant ``outq_idle`` fail in the
same four reads, one per partition::

    mutant outq_idle          plain   +test=idle               BENCH PASS
    mutant outq_idle          mutant  +test=idle               BENCH FAIL: 4 errors
        ERROR 8402.391 ns: late event at a change close: STATUS 000005f1 with the event of source 4 held, IDLE e expected
        ERROR 9827.703 ns: late event at a change close: STATUS 000005f1 with the event of source 12 held, IDLE d expected
        ERROR 11252.106 ns: late event at a change close: STATUS 000005f1 with the event of source 20 held, IDLE b expected

The phase adds about 6,500 trace cycles to the idle run, after its load
window, so the idle power figure is unchanged.

4. Proofs
=========

4.1 Survivor 29, bit 14 of the late check
-----------------------------------------

The compare against 0x8000 reads bit 15 of the difference only.
``make formal-ingress_late`` compares ``tcu_ingress`` with a copy whose late
check masks bit 14, both clocks free (every relation of ``clk`` and
``gated_clk``), both copies started from one arbitrary common state, and
asserts every output and register equal at every step, with no assumption
on the inputs. It passes by k-induction. The fault, bit 15 masked instead,
fails on ``sts_late`` at step 1. The draw's own equivalence attempt was a
proof of the whole top netlist under a 20 s limit and did not decide.

4.2 Survivor 7, write gate enabled always
-----------------------------------------

The register file writes at a rising edge of its write clock only when its
write enable is high, and the gate's enable is that same signal, so both
versions write the same words at the same edges. ``make
formal-ram_write_gate`` compares ``tcu_ram64x64`` with the gate's cell model
and the register file model against a copy with the gate's enable tied to 1,
with the clock and every input free at every step. The solver picks one
tracked address. The tracked word must be equal in both copies, and the read
data equal while the last read was of that word, which for an arbitrary
address gives equal read data at every step. The one assumption is equal
contents until the first edge, since the unit has no reset. It passes by
k-induction at depth 6. The fault, the enable tied to 0, fails at step 1.
The mutant costs only the write port's clock power, which the bench cannot
see.

4.3 Survivor 27, one term of the eight-way pick
-----------------------------------------------

With the mutant, source 3 wins only if it ranks below source 5 even when
source 5 makes no offer. Outside the age state, a source without an offer is
empty, holds nothing and takes no part, so it shows class 0 and the virtual
stamp V. Source 3's class 0 offer is then its own virtual key, which still
wins the tie, or an unripe head 1 to 47 counts past V, which loses. No ready
head loses, so no pop changes. Only the partition's key drops out
(``mrg_key_valid`` low where section 11.2 asks for the head's key).

``make formal-pick_win`` proves this on ``tcu_stage`` (task ``stage``: a
silent staging shows class 0 and V, a class 0 offer lies 0 to 47 counts past
V, a ready head is a class 1 offer) and on ``tcu_pick8`` against the
mutated copy (task ``pick``: equal pops, pick valid, picked key and payload,
and a dropped key is always source 3, 1 to 47 counts past V). Both pass by
k-induction, under the assumptions written in the harnesses (the count
steps by one, entries arrive at most 48 counts past V and younger than
16,384 counts, no entry into a full staging). The covers reach a dropped
key and, with the age state's offers, a different pop. The fault, the term
stuck at 1, fails on the pops.

The step from the partition's port to the TCU's ports is proved on the
top's four-way pick, which takes the partitions' keys straight from their
ports. ``make formal-pick_win_top`` compares ``tcu_pick4`` as released with
a copy in which the key of any partition may be dropped, its stamp then
free, in every cycle where the dropped key lies 1 to 32,767 counts past
every event that the top holds, or where the top's age rule ranks no key.
From reset, with every other input free and shared and the partitions
sending only with a credit, the pops, credits, picked event, idle, age and
busy outputs are equal. It passes by k-induction, and every cover is
reached. The fault, a dropped key checked only against its own partition's
heads, fails on the pops. The link between the two proofs is an argument: a
key compared in cycle s is ranked at the top in s + 3, and every event held
there was popped in s or earlier with a stamp of V - 1 or less, since all
partitions share one count. A dropped key, 1 to 47 counts past V, then lies
2 to about 16,400 counts past every held event while events are younger
than 16,384 counts. The proof takes one reset for the partition's credit
count and the top, which the design resets separately.

In the age state the mutant does change pops: a refilling source 5 there
shows the key of its last event, so a ready head of source 3 above it waits
for the refill. Every record written then carries the ``AGE`` flag, and section 8.3
says that its place in the order may be wrong, so no test can require one
order there. A copy of the mutated term run beside every pick of the plain
RTL counted dropped keys in the enables, order and resets runs and no
changed pop in any run; that copy was not committed, since it reads the
design's internals.

4.4 Survivor 26, the partition's idle report
--------------------------------------------

With the mutant, ``mrg_idle`` is ``~taking_part & (credits_next == 4)``.
``make formal-outq_idle`` proves on ``tcu_outq`` that ``after_empty`` adds
nothing to the credit term (four credits home implies nothing sent in the
cycle, so the queue is empty), under the assumptions that the pick offers
only while the queue has room and that a credit returns only for an event
that reached the top. The fault, the mutant itself, fails at step 3.

The mutant can then differ only where a source holds an event while no
source takes part and all four credits are home. That state was argued to
be unreachable, since with no source taking part every held head is
eligible and the pick should send one in every cycle or two. The argument
is wrong: the pick can stop for good (section 6), and with every source
then disabled and the change closed, the partition holds its events with
all credits home. The drain run's last phase reads ``STATUS`` there, and
the mutant, applied by hand to a copy of ``rtl/``, reports the partition
idle while it holds 203 events::

    ERROR 64923.102 ns: partition 0 reports idle with every source disabled while it holds 203 events
    ERROR 67285.775 ns: no record for 4000 export cycles while 203 events are held
    ...
    BENCH FAIL: 7 errors

The released RTL fails the same run with the other six errors, so the
mutant is seen only in a run that fails without it. The draw's netlist gave
the same with ``+signoff_mutant=26``. The mutant has no entry in
``tests/mutants/``, since that check needs the run to pass on the plain
RTL, and the draw cannot judge it while the drain run fails. With the pick
fault fixed the mutant survives again, and section 3.3 answers it.

5. Argument with a proved premise
=================================

Survivor 14 moves the write of one source buffer's register file to the
falling edge in the middle of the cycle. It can be seen only by a read of
the same word at the rising edge that ends that cycle, since the model
returns the old word when a read and a write of one address meet at an
edge. ``make formal-ram_write_phase`` proves the premise on ``tcu_srcbuf``,
with its register file replaced by a stand-in: from reset, no cycle has the
register file's read and write enables both high on one address, under a
credit bound that admits every source keeping section 4.3 (the buffer does
fill to 64 entries in the cover). The fault, a copy that reads at the next
read pointer, fails at step 2. The same target also proves ``tcu_ram64x64``
against a copy with the write gate on the inverted clock, with the inputs
from flip-flops on the rising edge and the premise assumed, and fails it as
required with the premise dropped.

The link between the two is an argument: every input of the register file
in a source buffer comes from flip-flops on the rising edge of ``clk`` or of
the root gate's clock, so in a zero-delay simulation the falling edge sees
the values that the original writes at the next rising edge. In silicon the
mutant would leave the write port half a cycle of setup, a timing question
that no functional simulation shows. The bench cannot catch the mutant with
a source that keeps its credits.

6. A fault of the design
========================

Closing the argument for survivor 26 led to a sequence at the ports that
the RTL fails. Under a stalled export link, a partition can stage heads
whose stamps lie more than 32,768 counts apart. The window compare of
section 7.2 is not transitive there: with three heads about 22,000 counts
apart around the window, each ranks below the next and the last below the
first, so the partition's eight-way pick finds no winner and never pops
again. The TCU interface specification says that the merge never stops for
age (section 8.3) and that a source gets back every credit that it spends
(section 4.3).

The drain run now ends with that sequence, at the ports and within the
rules of section 4.2: sources 0 to 5 enabled, the export link held low,
sources 3 to 5 filling partition 0, one event from source 0 about 22,000
counts later and one from source 1 about 22,000 counts after that, then the
link released. On the released RTL::

    ERROR 67285.775 ns: no record for 4000 export cycles while 203 events are held
    ERROR 69469.920 ns: heads across the stamp window: 203 accepted events never left, the first src 4 stamp 00055b5c payload c762ef0a1cb9
    ERROR 69655.356 ns: heads across the stamp window: source 3 holds 0 credits at rest, 64 expected
    ERROR 69691.716 ns: heads across the stamp window: STATUS: register 008 reads 000005ec, expected 000005f4 under mask ffffffff
    BENCH FAIL: 6 errors

The RTL is not changed in this release. The run stays in and fails, and
``tb/pending`` lists it. While it fails, the sign-off's coverage, mutant
draw and gate simulation cannot run either, since each needs every run to
pass, and they are listed there too. The top's four-way pick compares heads
with the same window compare, and its proof (section 4.3) met two stamps
exactly 32,768 apart that each rank earlier than the other, so the top may
stop in the same way; no port sequence was tried for it.

7. Checks seen to fail
======================

``make mutant-runs`` with the mutants built on the bench of release 1.1
(commit bfa2608) in place of the new one failed, as it must::

    mutant ingress_change     mutant  +test=age                BENCH PASS
    mutant ingress_change: expected BENCH FAIL on the mutant RTL
    mutant srcbuf_bypass      mutant  +test=order              BENCH PASS
    mutant srcbuf_bypass: expected BENCH FAIL on the mutant RTL

The mutant ``outq_idle`` built on the bench before the phase of section 3.3
failed the target in the same way::

    mutant outq_idle          mutant  +test=idle               BENCH PASS
    mutant outq_idle: expected BENCH FAIL on the mutant RTL

Every proof target has its planted fault, which ``make mutant-proofs`` or
``make long-proofs`` runs and which must end in a failed assertion with a
trace.

8. Bench changes
================

The bench gained three phases: late arrivals into sources whose refill key
is left from a reset (order run), old events in an open change (age run),
and three heads across the stamp window (drain run). A settle now also
waits two cycles after the sources go idle before it counts the events
still held. A source reads as idle one cycle before the scoreboard takes
its last event, so a settle started right after sending could miss an
event that the unit dropped. The twelve runs and their arguments are
unchanged. Eleven runs pass on the plain RTL and on register revision 2's
copy, whose bench patch was made again against the new bench, and the
drain run fails on both (section 6).

9. Draws after the answers
==========================

``make signoff`` from a clean clone of commit 4501ebc, which holds the
phases of the order and age runs but not yet the drain run's, gave SIGNOFF
PASS for all three configurations. Its draws, from each run's
``report.json``, are listed below.

==========  =======  =====================  ==================  =============
Draw        Kind     Caught                 Proved equivalent   Survivors
==========  =======  =====================  ==================  =============
tcu_part    all      27 of 30 (90.0%)       2                   7, 26, 27
tcu_part    control  20 of 20 (100%)        0                   none
tcu         all      28 of 30 (93.3%)       0                   14, 29
tcu         control  20 of 20 (100%)        1                   none
tcu_rev2    all      28 of 30 (93.3%)       0                   14, 29
tcu_rev2    control  20 of 20 (100%)        1                   none
==========  =======  =====================  ==================  =============

The draws are the same mutants as before, and survivors 0 and 91 are now
caught. The survivors left are those answered by proofs and arguments in
sections 4 and 5. With the drain run's last phase in, the sign-off cannot
draw at all, since a draw needs every run to pass with no mutant on
(section 6).

10. Draws of release 1.2
========================

Release 1.2 changes ``tcu_pick8``, ``tcu_pick4``, ``tcu_stage`` and
``tcu_part_ctl`` (``age_pick.rst``), so the draws take new mutants. The
draws of the clean rebuild of release 1.2 (commit 690d8f2) are listed
below, from each run's ``report.json``, and the revised top's from the
``mutants.csv`` of its release run on the same build (``release.rst``,
section 5).

==========  =======  =====================  ==================  =============
Draw        Kind     Caught                 Proved equivalent   Survivors
==========  =======  =====================  ==================  =============
tcu_part    all      28 of 30 (93.3%)       2                   7, 30
tcu_part    control  20 of 20 (100%)        0                   none
tcu         all      28 of 30 (93.3%)       0                   14, 29
tcu         control  20 of 20 (100%)        1                   none
tcu_rev2    all      28 of 30 (93.3%)       0                   14, 29
tcu_rev2    control  20 of 20 (100%)        1                   none
==========  =======  =====================  ==================  =============

The survivors and their answers are listed below.

=====  ========  ===========================================  =====================================
No.    Draw      Mutant                                       Answer
=====  ========  ===========================================  =====================================
7      tcu_part  ``tcu_clock_gate.sv:12``, a source buffer's  Proof on ``tcu_ram64x64``
                 write gate enabled always                    (section 4.2)
30     tcu_part  ``tcu_pick8.sv:84``, ``~offer_valid[5]``     Proofs on ``tcu_stage``, ``tcu_pick8``
                 stuck at 0 in ``win[3]``                     and ``tcu_pick4`` outside the age
                                                              state (section 4.3); the age state's
                                                              proof fails on it
14     tcu,      ``tcu_clock_gate.sv:12``, a source buffer's  Argument, its premise proved on
       tcu_rev2  write gate on the inverted clock             ``tcu_srcbuf`` (section 5)
29     tcu,      ``tcu_ingress.sv:39``, bit 14 of the         Proof on ``tcu_ingress``
       tcu_rev2  difference in the late check                 (section 4.1)
=====  ========  ===========================================  =====================================

Survivor 28 of the first draw of the new RTL, the idle report without its
held-event term, is caught by the idle run's phase of section 3.3. Survivor
30 is survivor 27 of release 1.1 under a new number. Outside the age state
the proofs of section 4.3 show it equal to the pick. In the age state a
refilling source is no candidate, yet the mutant makes source 3 wait for
source 5 whenever source 5's last key ranks older, so the pick can have an
offer and no winner for the cycles of the refill. ``make formal-age_rank-fault``
runs the ``age_rank`` proof's winner task on the mutated pick, and it fails
on ``winner_when_offered`` with a trace. That input state, a refilling
source whose last key is older than every head offered, is argued to be
reachable after a stall, and was not shown from the ports. Its effect there
is a delay of a cycle or two and a change of order among records that carry
the ``AGE`` flag, which no port check can require.

11. Release 1.3
===============

Release 1.3 changes ``tcu_format`` and ``tcu_regs`` (``idle_report.rst``).
The draws of the clean rebuild of commit fa11445 (runs P11, T18 and E3)
are listed below, from each run's ``report.json``. The partition's RTL is
unchanged, and so is its draw.

==========  =======  =====================  ==================  =============
Draw        Kind     Caught                 Proved equivalent   Survivors
==========  =======  =====================  ==================  =============
tcu_part    all      28 of 30 (93.3%)       2                   7, 30
tcu_part    control  20 of 20 (100%)        0                   none
tcu         all      28 of 30 (93.3%)       0                   14, 29
tcu         control  20 of 20 (100%)        1                   none
tcu_rev2    all      28 of 30 (93.3%)       0                   14, 29
tcu_rev2    control  20 of 20 (100%)        1                   none
==========  =======  =====================  ==================  =============

The survivors are those of section 10, with the same answers. An earlier
draw of a scratch layout of the same RTL, with the bench before its
per-bit check, gave the same figures. It drew mutant 10,
``format_source[4]`` stuck at 1, which the mask now reads, and it was
caught. It drew none of the changed lines, so these were mutated by hand,
one mutant for each term of the mask, in ``tests/mutants/``.

===========================  ======================================  ==================  ===========
Mutant                       Change                                  Run                 Result
===========================  ======================================  ==================  ===========
``format_idle_pick``         The pick register marks no partition    ``test=resets``     Caught
``format_idle_transport``    The transport register marks none       ``test=resets``     Caught
``format_idle_write``        The formatter register marks none       ``test=idle``       Caught
``format_idle_part``         The formatter register marks the        ``test=idle``       Caught
                             partition of source bits 3:2
===========================  ======================================  ==================  ===========

``format_idle_part`` first survived: the wrong partition's bit read 0, so
``IDLE`` never read 0xF in the window and the all-bits guarantee was never
judged. The bench's per-bit check of ``STATUS.IDLE``
(``idle_report_bench.rst``, section 4) catches it in partitions 1 to 3;
in partition 0 the swept source gives the same partition from either pair
of bits. Release 1.2's unmasked report is the planted fault of the
``idle_report`` proof. ``make mutant-runs`` runs the four with the others.
