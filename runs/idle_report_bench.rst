.. ============================================================================
.. idle_report_bench.rst : bench phases for STATUS.IDLE and EMPTY
.. ============================================================================

=======================================
Bench: the idle report at the ports
=======================================

1. Cause
========

The TCU interface specification, section 5.2, states what a read of
``STATUS`` that returns ``IDLE`` at 0xF and ``EMPTY`` at 1 in trace cycle r
guarantees for the events accepted before r. At most three of their records
are transferred at the export link after r, and none after the next rise of
``exp_rst_n``. The TCU specification, section 4.5, gives the rule behind
it. Release 1.2 breaks it in the two ways of rows A10 and A11 of the TCU
design review, and the bench of release 1.2 had no phase that could see
either.

2. Checks added
===============

2.1 Every STATUS read
---------------------

The register monitor now judges every ``STATUS`` read of every run. A read
that shows every partition idle and the buffer empty opens a claim on the
events accepted before its perform cycle, the cycle before ``cfg_ack``
rises. The scoreboard returns the arrival cycle of the event behind each
record taken, so the claim counts its records as they leave. A fourth
record, or any record after a rise of ``exp_rst_n``, is an error. An
``IDLE`` bit at 1 is also an error for a partition with a source that
surely takes part in the ordering: one that the last change enabled, from
its E on, or one that it disabled, until it closes.

2.2 New phases
--------------

The three new phases are listed below. Each one sends its partition's last
event 64 counts late in the last count of a change that disables every
source, so that the partition's idle report follows that record, as in the
existing phase ``idle_at_close``. Since the register port is a four-phase
transfer, each phase repeats its scenario with the reads a cycle later each
time and fails if a cycle of the window was met by no read.

=====================  ===============  ==================================================================
Phase                  Run              Scenario and checks
=====================  ===============  ==================================================================
``idle_last_record``   ``test_idle``    For each partition in turn, one record of each other partition
                                        is held in the export stage with ``exp_ready`` low, which is
                                        checked by a read (``EMPTY`` at 1, three records held). The link
                                        is released 16 cycles after the late event, and reads meet
                                        every cycle from 4 to 35 after it, from the top's pick to the
                                        transfer. Six runs per partition.
``idle_held_record``   ``test_resets``  An export reset of 16 export cycles is asserted 13 to 20 cycles
                                        after the start, the late event leaving 13 cycles after it, and
                                        reads meet every cycle from the assertion to 63 cycles after
                                        the start. The partitions take turns. A record not taken must
                                        have been counted in ``RECORDS``, and the sweep must find the
                                        record taken at its first step and lost in the buffer at its
                                        last. Six runs per step.
``idle_trace_reset``   ``test_resets``  A trace reset cuts the last record's way 1, 3, 5 or 7 cycles
                                        after the late event, a read is requested in the first cycle
                                        after the reset ends and reads follow for 40 cycles. The first
                                        last record after the reset is then swept as in
                                        ``idle_last_record``, one run per round. Six rounds.
=====================  ===============  ==================================================================

The export resets of ``idle_held_record`` gave the outcomes below in the
run of seed 1 (T taken after the reset, L lost in the buffer).

.. code-block:: text

   NOTE  23758.128 ns: export reset at cycles 13 to 20, record taken (T) or lost (L): TTTTTLLL

The other cases that the ports can reach are covered as listed below.

=========================================  ==================================================================
Case                                       Where
=========================================  ==================================================================
Read in the first cycle after an export    ``idle_held_record``, whose reads meet every cycle after the
reset ends                                 rise, and the existing read of ``READY`` in ``test_resets``
Read in the first cycle after a trace      ``idle_trace_reset``, and the existing accesses in
reset ends                                 ``test_resets`` and ``test_enables``
Enable change that disables a partition    The three new phases (the late event is held at the close),
while it holds events                      ``idle_at_close``, and the drain run's heads across the stamp
                                           window, read with every source disabled
A partition idle while others run          ``idle_last_record`` (records of the other partitions in the
                                           export stage), and the last-source phase of ``test_enables``
                                           under the monitor of section 2.1
=========================================  ==================================================================

3. Results
==========

3.1 Release 1.2
---------------

The bench was built against the RTL of commit c5941de, extracted with
``git archive`` into ``build/r12`` and given to the bench build by
``BENCH_RTL``. The runs that failed are listed below, with their first
lines. Every other run passed.

.. code-block:: text

   test=idle                    BENCH FAIL: 4 errors                     0.663 s
   test=resets,seed=1           BENCH FAIL: stopped after 41 errors      0.888 s

``idle_last_record`` failed once for each partition.

.. code-block:: text

   NOTE  13979.056 ns: STATUS 000005f1 read in cycle 15377 with 4 accepted events not yet taken
   ERROR 13989.525 ns: record 4 of events accepted before cycle 15377 taken, where STATUS read IDLE 0xF and EMPTY 1
   ERROR 15088.275 ns: record 4 of events accepted before cycle 16586 taken, where STATUS read IDLE 0xF and EMPTY 1

``idle_trace_reset`` runs first in ``test_resets`` and failed once, in the
sweep after the reset. ``idle_held_record`` then failed at every read made
while the reset held the record, and the run stopped at 40 errors.

.. code-block:: text

   NOTE  9635.854 ns: STATUS 000005f1 read in cycle 10599 with 4 accepted events not yet taken
   ERROR 9645.775 ns: record 4 of events accepted before cycle 10599 taken, where STATUS read IDLE 0xF and EMPTY 1
   ERROR 14039.525 ns: record of an event accepted before cycle 15421 taken after exp_rst_n rose, where STATUS read IDLE 0xF and EMPTY 1

Every error came from the new phases. The existing phases, among them
``idle_at_close``, passed on release 1.2 under the monitor of section 2.1,
so they never met the two cycles.

3.2 Current RTL
---------------

The last ``make bench BENCH_JOBS=4`` on commit d4aec67 with these phases
gave the lines below.

.. code-block:: text

   test=workload                BENCH PASS                               1.053 s
   test=partition,seed=2        BENCH PASS                               0.225 s
   test=source,seed=3           BENCH PASS                               0.155 s
   test=idle                    BENCH PASS                               1.022 s
   test=quarter_rate            BENCH PASS                               0.393 s
   test=latency                 BENCH PASS                               0.496 s
   test=resets,seed=1           BENCH PASS                               1.475 s
   test=enables                 BENCH PASS                               1.793 s
   test=order                   BENCH PASS                               0.674 s
   test=drain                   BENCH PASS                               9.478 s
   test=age                     BENCH PASS                               6.916 s
   test=registers               BENCH PASS                               0.112 s

The CPU times of the two runs that changed are compared below, before the
change from the first bench run on commit d4aec67. The machine was loaded
by other work during the last run, which shows in the drain and age runs.
The sum of that run was 23.8 s, against 17.2 s before the change, and the
two changed runs add about 1.5 s.

==================  ==========  ==========  ======================
Run                 Before      After       Trace cycles after
==================  ==========  ==========  ======================
``test=idle``       0.53 s      1.02 s      19,888
``test=resets``     0.51 s      1.48 s      26,383
==================  ==========  ==========  ======================

Register revision 2's sources were made again (every hunk of its bench
patch applies unchanged, at offsets), and its bench, built from them with
the same runs, passed all twelve.

4. Each bit of IDLE
===================

4.1 Check
---------

The check of section 2.1 judges ``IDLE`` only in a read that shows all four
bits at 1. The hand mutant ``format_idle_part``, in which the formatter
register marks its record's partition from source bits 3:2 instead of 4:3,
passed every run. The last record of partition 1, 2 or 3 then clears
another partition's bit and leaves its own at 1, so no read in the sweep
window shows 0xF.

The register monitor now also judges each bit of ``IDLE`` on its own, in
every ``STATUS`` read of every run, by the two rules below. The TCU
interface specification, section 5.2, defines the bit and the two-cycle lag
of the idle report. The bench takes an event as held by its partition from
the cycle after its transfer on the link, so the events that arrived more
than two cycles before the read's perform cycle r are judged.

==========================  ==========================================================================
Reads judged                Rule
==========================  ==========================================================================
Bit N at 1 and ``EMPTY``    Every event of partition N that arrived before r - 2 has been written into
at 1                        the buffer and read from it toward the link. Its record must be among the
                            first three records taken after r of events that arrived before r - 2,
                            and must not be taken after a later rise of ``exp_rst_n``.
Bit N after a read that     The bit must stay 1 while no source of partition N is enabled and no event
showed it at 1              is on its links. The earlier read counts only if no event was on the
                            partition's links in the two cycles before it.
==========================  ==========================================================================

The first rule judges a record that is still between the top's pick and the
buffer when it leaves. In ``idle_last_record`` the three records ahead of it
fill the export stage, and in ``idle_held_record`` it leaves after the
export reset. The second rule judges a bit that falls for a partition that
is idle with nothing on the way, as the other partitions are in
``idle_held_record``.

The reads below are left free, since the ports do not decide them:

* reads with ``EMPTY`` at 0, because the cycle in which a record is written
  cannot then be bounded from the ports,
* events that arrived in the two cycles before the read,
* records lost to an export reset, which never leave, and
* a bit after an event on its partition's links, an enable change that
  enables one of its sources or a trace reset, until it reads 1 again with
  no event in the two cycles before.

Each run ends with a note of the bit reads judged by each rule. The runs
that judged any are listed below, and the other six judged none.

==================  =====================  ==================
Run                 Bits held at 1         Claims on records
==================  =====================  ==================
``test=idle``       496                    60
``test=resets``     1984                   120
``test=registers``  47                     0
``test=age``        18                     0
``test=enables``    7                      0
``test=drain``      4                      0
==================  =====================  ==================

4.2 Mutants
-----------

``format_idle_part`` now fails ``test=idle``, once for each of the
partitions 1, 2 and 3. The source swept in partition 0 is source 2, whose
bits 3:2 still give partition 0. The first lines are listed below.

.. code-block:: text

   mutant format_idle_part   mutant  +test=idle               BENCH FAIL: 3 errors
       ERROR 15088.275 ns: record 4 of events accepted before cycle 16584 taken, of partition 1, whose IDLE bit read 1 with EMPTY 1 in cycle 16586
       ERROR 16187.025 ns: record 4 of events accepted before cycle 17793 taken, of partition 2, whose IDLE bit read 1 with EMPTY 1 in cycle 17795

The mutant also fails ``test=resets`` (22 errors), where both rules fire,
for example:

.. code-block:: text

   ERROR 11370.226 ns: STATUS 00000571 read in cycle 12507: partition 3 not idle, where it read idle in cycle 12032 and has had no event or enabled source since

The four idle mutants of ``tests/mutants/`` gave the results below. Each
run passed on the plain RTL.

=========================  ====================  =====================================
Mutant                     Run                   Mutant result
=========================  ====================  =====================================
``format_idle_part``       ``test=idle``         BENCH FAIL, 3 errors
``format_idle_pick``       ``test=resets``       BENCH FAIL, 20 errors
``format_idle_transport``  ``test=resets``       BENCH FAIL, stopped after 40 errors
``format_idle_write``      ``test=idle``         BENCH FAIL, 8 errors
=========================  ====================  =====================================

4.3 Run times
-------------

Every run of ``make bench BENCH_JOBS=4`` passed with the check. The CPU
times are compared below with a run of the same machine just before the
change. The machine was loaded by other work during both. An earlier run
of the same check gave a sum of 21.3 s, so the differences lie within the
spread between runs.

==================  ==========  ==========
Run                 Before      After
==================  ==========  ==========
``test=idle``       1.13 s      1.04 s
``test=resets``     1.93 s      1.81 s
``test=enables``    1.81 s      2.30 s
``test=drain``      8.50 s      8.34 s
``test=age``        6.19 s      5.24 s
Sum of twelve       23.2 s      22.4 s
==================  ==========  ==========

Register revision 2's sources were made again (every hunk of its bench
patch applies unchanged, at offsets), and its bench, built from them with
the same runs, passed all twelve.

5. Weaknesses
=============

* A claim is judged only by the records that leave. A record lost to a
  later export reset is not counted, as the specification allows.
* The steps of ``idle_held_record`` were placed by the outcome seen at the
  clock phase of seed 1, and the sweep fails if it no longer finds a
  taken and a lost record. Another phase could need other steps.
* A record that an export reset holds is checked to be taken only through
  ``RECORDS``. The bench does not check when, after the reset, it leaves.
* A partition disabled while it holds a backlog behind a full export buffer
  was not made a phase. Its last record then always meets a buffer that is
  not empty, so the hazard cannot be reached that way and release 1.2 would
  pass it.
* An early bit of ``IDLE`` is seen only in a read with ``EMPTY`` at 1 and
  only once its record leaves (section 4). A record lost to an export reset
  or a read with ``EMPTY`` at 0 leaves the bit unjudged.
* The two-cycle margin of section 4 takes the partition to hold an event
  from the cycle after its transfer, which the interface specification does
  not state. It matters only for an event that arrives while no source of
  its partition takes part, that is a late event.
* The second rule of section 4 trusts the earlier read. When that read was
  wrong, as with ``format_idle_transport``, the error names the later read
  that is right.
* ``format_idle_part`` is caught in ``test=idle`` only for partitions 1 to
  3, since the source swept in partition 0 gives the same partition from
  either pair of bits.
* The README and rows A10 and A11 of the TCU design review still call both
  faults open and not in the bench, and they are not updated here.
