.. ============================================================================
.. idle_report_proofs.rst : proofs of the idle report and same-cycle accesses
.. ============================================================================

================================================
Proofs of the idle report and accesses that meet
================================================

1. Idle report
==============

``STATUS.IDLE`` bit N is the registered idle report of partition N
(``part_idle`` of ``tcu_pick4``) masked by the partitions of the records in
the pick, transport and formatter registers (``record_parts`` of
``tcu_format``). Release 1.2 had no mask, so ``IDLE`` could read 0xF while
a record was still on its way to the export buffer (TCU design review,
rows A10 and A11). ``make formal-idle_report`` proves the masked report on
the smallest part of the top that holds the whole path, from the head
buffers to the buffer's write.

1.1 Statement
-------------

The harness wires ``tcu_pick4``, ``tcu_format`` and ``tcu_regs`` as the top
wires them, all on the trace clock. The properties are listed below, each
checked in every cycle after the first reset.

===============================  ================================================================
Assertion                        Statement
===============================  ================================================================
``idle_and_empty_hold_nothing``  ``STATUS`` (bits 7:4 and 8, read by hierarchical name) with
                                 ``IDLE`` at 0xF and ``EMPTY`` at 1 implies that every head
                                 buffer is empty and that the pick, transport and formatter
                                 registers hold no valid record
``idle_bit_holds_nothing``       ``IDLE`` bit N alone implies that partition N's head buffer is
                                 empty and that none of those registers holds a record of
                                 partition N
``credits_in_use``,              Induction invariants: the partition's credits, the head buffer's
``idle_after_pops``,             fill and the credit in flight add up to four, a registered idle
``own_reset_seen``               report implies an empty head buffer and no credit in flight, and
                                 the pick's reset flag follows the harness reset
===============================  ================================================================

The partitions are an environment taken from the TCU interface
specification, section 11.2. Each starts with four credits after a reset,
sends only with a credit (one returned in the same cycle counts), and
raises ``mrg_idle`` only with all four credits back and nothing on
``mrg_valid``. Everything else is a free input: the events and keys, the
counts, the register port, the partition status, and the export buffer's
``room`` and ``buffer_empty``. ``hold``, the export reset as the trace side
sees it, is free as well, so every export reset is covered (row A11).
Since ``buffer_empty`` is free, the property holds for any buffer state.

1.2 Runs
--------

Both proofs and their faults were run in one call, ``make
formal-idle_report formal-idle_report-fault formal-regs_meet
formal-regs_meet-fault``, which ended with
exit 0 in 48 s. Both tasks of the idle proof passed and the fault failed
as it must::

    formal-idle_report: proof_proof PASS 0 5
    formal-idle_report: proof_cover PASS 0 9
    formal-idle_report: proof, exit 0, pass
    formal-idle_report: fault_fault FAIL 2 17
    formal-idle_report: fault, exit 2, fail

The tasks are listed below with their depth and time.

===========  =======================  =====  ======  ==========================================
Task         Engine                   Depth  Time    Result
===========  =======================  =====  ======  ==========================================
``proof``    smtbmc z3, k-induction   3      5 s     Passed, base case and induction
``cover``    smtbmc z3                10     9 s     ``idle_after_record`` at step 6,
                                                     ``idle_masked_in_hold`` at step 5
``fault``    smtbmc z3, keep going    10     17 s    Failed, see below
===========  =======================  =====  ======  ==========================================

``idle_after_record`` reaches ``IDLE`` 0xF with ``EMPTY`` at 1 after a
record has been written, so the property is not vacuous.
``idle_masked_in_hold`` reaches a record held in the formatter register by
``hold`` while all four registered reports read idle, and ``IDLE`` reads
below 0xF.

The planted fault is release 1.2's report, made by a sed on a copy of
``tcu_regs.sv`` that puts ``part_idle`` in place of ``idle_report`` in the
status word. The target stops if the sed changes no line. It failed at
step 5 on ``idle_and_empty_hold_nothing`` and on
``idle_bit_holds_nothing`` for each of the four partitions::

    summary:   failed assertion idle_report_check.idle_and_empty_hold_nothing at idle_report_check.sv:207.7-207.101 step 5

In that trace partition 1's event is popped at step 2, stays in the pick
register through an export reset at step 3, and reaches the transport
register at step 5. By then every partition reports idle, so ``STATUS``
reads 0x1F0 (``IDLE`` 0xF, ``EMPTY`` 1) with the record still held.

1.3 Solver time of the cover
----------------------------

The head buffers are mapped to registers (``memory_map``) before the
solver runs. With the buffers left as arrays, z3 took over seven minutes
on step 5 of the cover, as listed below.

=======================  ================  ================
Task                     Buffers as        Buffers as
                         arrays            registers
=======================  ================  ================
``cover``                449 s             9 s
``proof``                7 s               6 s
=======================  ================  ================

2. Accesses that meet
=====================

The TCU interface specification, section 5.3, fixes the outcome where a
register access and the hardware act on one register in the same cycle.
The testbench cannot place an access in the cycle of a set or an increment
from the ports, so ``make formal-regs_meet`` proves these cases on
``tcu_regs`` alone, with every input free.

2.1 Statement
-------------

The checker is bound into ``tcu_regs``. Each check runs in the cycle in
which ``cfg_ack`` rises, so the perform cycle is the one before and the
access is the one driven on ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
in the cycle before that, as the block samples it. No requester protocol is
assumed. The sets are taken at the block's inputs: ``order_event`` and
``age_event`` in the perform cycle, and ``sts_late`` one cycle earlier,
since the block registers it before it sets ``LATE`` and ``LATE_SOURCES``.
The assertions are listed below.

==================================  ============================================================
Assertion                           Statement
==================================  ============================================================
``status_set_wins``                 A write of 1 to ``STATUS`` bit 0, 1 or 2 performed in a cycle
                                    that sets that flag leaves the flag set
``sources_set_wins``                The same for each bit of ``LATE_SOURCES``
``status_clear_taken``,             Such a write in a cycle without a set clears the bit
``sources_clear_taken``
``records_read_before_increment``   A read of ``RECORDS`` performed in a cycle with
                                    ``record_write`` returns the count of that cycle, before the
                                    increment
``records_read_counts_earlier``     Every read of ``RECORDS`` returns the number of
                                    ``record_write`` cycles from the last reset up to the cycle
                                    before the perform cycle, modulo 2^32
``discards_read_before_increment``  A read of ``DISCARDS`` performed in a cycle in which the
                                    counter changes returns the value before the change
``status_read_before_set``          A read of ``STATUS`` performed in a cycle that sets bit 0,
                                    1 or 2 returns that bit as it was before the set
``sources_read_before_set``         The same for each bit of ``LATE_SOURCES``
``ack_after_perform``,              Induction invariants: ``cfg_ack`` rises exactly one cycle
``written_in_records``              after a perform cycle outside reset, and ``RECORDS`` equals
                                    the checker's own count
==================================  ============================================================

The flag and counter values before the set or increment are read by
hierarchical name. So are the flags after a clear, since no port shows them
until a later read. The runs start in reset.

2.2 Runs
--------

The proofs and faults were run in the same call as section 1.2::

    formal-regs_meet: proof_proof PASS 0 2
    formal-regs_meet: proof_cover PASS 0 5
    formal-regs_meet: proof, exit 0, pass
    formal-regs_meet: clear_fault FAIL 2 6
    formal-regs_meet: clear, exit 2, fail
    formal-regs_meet: counter_fault FAIL 2 8
    formal-regs_meet: counter, exit 2, fail
    formal-regs_meet: flag_fault FAIL 2 2
    formal-regs_meet: flag, exit 2, fail

The tasks are listed below with their depth and time.

===========  =======================  =====  ======  ==========================================
Task         Engine                   Depth  Time    Result
===========  =======================  =====  ======  ==========================================
``proof``    smtbmc z3, k-induction   4      2 s     Passed, base case and induction
``cover``    smtbmc z3                12     5 s     All ten covers reached, at steps 3 to 6
``fault``    smtbmc z3, keep going    8      2-8 s   Each fault failed, see below
===========  =======================  =====  ======  ==========================================

The covers reach each meeting with the flag set before a clear (the three
``STATUS`` flags and ``LATE_SOURCES``), with the flag clear before a read,
and with ``RECORDS`` and ``DISCARDS`` already above 0 at a read.

Each planted fault is a sed on a copy of ``tcu_regs.sv``, and the target
stops if the sed changes fewer lines than it must. The run of each fault
goes on past the first failure. The target requires a trace and a failure
of each listed assertion, for each of the three ``STATUS`` bits and for at
least one bit of ``LATE_SOURCES``. The failures of the run are listed below.

=============  ==================================================  ==========================================
Fault          Change                                              Failed assertions (step)
=============  ==================================================  ==========================================
``clear``      The clear wins over the set, in the updates of      ``status_set_wins`` for bits 0, 1 and 2
               ``late_flag``, ``order_flag``, ``age_flag`` and     (3), ``sources_set_wins`` for all 32
               ``late_sources`` (4 lines)                          bits (3)
``counter``    The read of ``RECORDS`` and ``DISCARDS`` returns    ``records_read_before_increment`` (3),
               the counter plus its increment (2 lines)            ``records_read_counts_earlier`` (3),
                                                                   ``discards_read_before_increment`` (5)
``flag``       The read of the three ``STATUS`` flags and of       ``status_read_before_set`` for bits 0, 1
               ``LATE_SOURCES`` returns the flag or its set        and 2 (3), ``sources_read_before_set``
               (2 lines)                                           for all 32 bits (3)
=============  ==================================================  ==========================================

Each target's own checks were seen to fail once on a bad input. A copy
that already held the fault made each sed change nothing, and both targets
stopped with "was not found". A list that asked the ``clear`` fault to fail
``status_clear_taken`` stopped with "the clear fault did not fail".

3. Limits
=========

Both proofs take under a minute, so they run in ``make mutant-proofs``.
That target was run once with both in place and ended with exit 0 in
177 s. Every proof of ``tests/formal/`` outside the long ones passed and
every planted fault failed::

    formal-idle_report: proof, exit 0, pass
    formal-idle_report: fault, exit 2, fail
    formal-regs_meet: proof, exit 0, pass
    formal-regs_meet: clear, exit 2, fail
    formal-regs_meet: counter, exit 2, fail
    formal-regs_meet: flag, exit 2, fail

The long proofs were not run. The following was not checked.

* The idle property counts the head buffers and the three registers after
  the pick, not an event on ``mrg_valid`` in the cycle of the read. The
  environment lets a partition send in the cycle after its idle report,
  and a scratch cover reached ``IDLE`` 0xF and ``EMPTY`` 1 with an event on
  ``mrg_valid`` at step 2. The partition would need an event to pass from
  its source link to ``mrg_valid`` within two cycles of reporting idle,
  which its pipeline is not expected to allow, but no proof here covers
  the partition.
* The merge clock gate is left out. The harness clocks every register on
  the trace clock, as if the gate were always open.
* The partitions' reset, one cycle later than the top's, is taken as the
  top's own.
* ``buffer_empty`` and ``room`` are free, so the export buffer itself is not
  proved. Read in the RTL, ``buffer_empty`` compares the write pointer's Gray
  code, which moves at the edge of the write, so ``EMPTY`` falls in the
  cycle after ``record_write``, the same cycle in which the formatter's mark
  clears.
* ``DISCARDS`` is compared only with its own value before the change, not
  with a count of ``sts_discard`` pulses, because the specification gives no
  latency from the pulse to the counter.
