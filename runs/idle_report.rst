.. ============================================================================
.. idle_report.rst : release 1.3, the idle report of STATUS
.. ============================================================================

==================================
Release 1.3: the idle report
==================================

1. Cause
========

A read of ``STATUS`` that finds ``IDLE`` at 0xF and ``EMPTY`` at 1 tells
software and testers that a run's stream is complete (TCU specification,
section 4.5). Release 1.2 could give that reading while a record was still
to be written into the export buffer, in the cycle in which a partition's
last record is written (row A10 of the TCU design review) and while an
export reset held a popped record before the buffer (row A11). The
interface specification, section 5.2, now states the guarantee as a
property of the ports, from the read's perform cycle, with the effect of
each reset.

2. Cases
========

Every place where an accepted event could be counted neither by ``IDLE``
nor by ``EMPTY`` was worked through the RTL of release 1.2. The port
sequence of each case starts from one source of partition P enabled, a
write of 0 to ``ENABLE`` with effective count E, and the source's last
event stamped E - 1 and sent at count E + 63, the last count of the open
change, so that the partition's idle report follows that event's record.
Edge k is the edge at which the top pops the event (TCU specification,
section 4.5).

=====================================  ==========================================  ============  ============
Case and sequence at the ports         Outcome on release 1.2                      Release 1.2   Release 1.3
=====================================  ==========================================  ============  ============
Read in the cycle after k, record in   The credit is still owed, ``IDLE`` bit P    Holds         Holds
the pick register                      reads 0
Read after k + 1, record in the        As above, the report has not reached the    Holds         Holds
transport register                     top
Read after k + 2, record in the        Report registered at k + 2, write at        Fails (A10)   Holds
formatter register                     k + 3, ``IDLE`` 0xF and ``EMPTY`` 1
Read after k + 3, record in the        ``EMPTY`` falls at the write edge and       Holds         Holds
buffer, crossing to the export clock   rises only once the read pointer is seen
                                       back through the synchronizer
``exp_rst_n`` low 16 export cycles,    The hold keeps the record, ``EMPTY`` is     Fails (A11)   Holds
its hold reaching the merge while the  forced to 1 and bit P reads 1
record is in one of those registers
``exp_rst_n`` low, its hold reaching   The record is lost in the buffer, which     Holds         Holds
the merge after k + 3                  the guarantee allows
``rst_n`` low 32 cycles on the         Every held event is lost, no transfer is    Holds         Holds
record's way, read in the first cycle  acknowledged during the reset
after the reset
Partitions' reset, one cycle after     The partitions report idle in reset and     Holds         Holds
the top's                              hold no event, sources are disabled
Change that disables P while it holds  The sources take part until the change      Holds         Holds
events                                 closes, held events keep the report at 0,
                                       then the last record meets the cases above
Root clock gate of P closing           It closes only after the report has         Holds         Holds
                                       passed the top's registers, with no
                                       record left
=====================================  ==========================================  ============  ============

3. Fix and review
=================

``STATUS.IDLE`` now shows each partition's registered report masked by the
partitions of the records in the pick, transport and formatter registers.
Each register marks its record's partition from bits 4:3 of its source
number while its valid flag is set, in ``tcu_format``, and ``tcu_regs``
applies the mask. The partition's RTL and layout are unchanged. The
change was reviewed from the two specifications and the RTL change alone,
and the review found no fault in the changed RTL. Its findings on the
documents and on the rest of the path are rows B1 to B7 of the TCU design
review, section 3.

4. Timing
=========

The worst setup paths at SS were read by ``scripts/pick_paths.tcl`` from
the final DEF and parasitics of the top, before on run T17 and after on a
layout of this RTL made as ``make top-layout`` makes it, at eight threads.

=============================================  ==========  ==========
Path                                           Before      After
=============================================  ==========  ==========
Into the top's pick registers                  +189.1 ps   +158.3 ps
Into bits 7:4 of the register read data        +228.0 ps   +166.2 ps
From the idle report and the masking           +495.4 ps   +280.6 ps
registers into those bits
=============================================  ==========  ==========

The worst path into the read data still starts at the address register.
The new path from ``format_source`` through the decode and the mask has
280 ps to spare. The pick's path is the same logic as before, and the
difference is the layout's sizing, as in the age-state pick's record,
section 3.1.

5. Tests and proofs
===================

The bench phases are described in ``idle_report_bench.rst``, the proofs in
``idle_report_proofs.rst``, and the checks of the clock gates that the
power and area push could break in ``gating_checks.rst``. They are listed
below.

===========================  =======================================  ======================================
Check                        What it covers                           Seen failing on
===========================  =======================================  ======================================
Every ``STATUS`` read        The guarantee at every read of every     Release 1.2 (idle and resets runs)
                             run
``idle_last_record``         A10, each partition, reads in every      Release 1.2, 4 errors
                             cycle of the last record's way
``idle_held_record``         A11, an export reset in each cycle of    Release 1.2
                             the record's way
``idle_trace_reset``         A trace reset on the record's way        Release 1.2
Proof ``idle_report``        ``IDLE`` 0xF and ``EMPTY`` 1 hold no     Release 1.2's unmasked report
                             event from the head buffers to the
                             buffer's write, with hold free
Proof ``regs_meet``          Same-cycle register cases of the         One planted fault for each family
                             interface specification, section 5.3
Per-bit ``IDLE`` check       Each bit at every ``STATUS`` read: a 1   Mutant ``format_idle_part``
                             with ``EMPTY`` at 1 covers that
                             partition's events, and a 1 stays while
                             the partition stays quiet
Mutants ``format_idle_*``    Each changed line of the mask            All four caught by the idle and
                                                                      resets runs
===========================  =======================================  ======================================

6. Open
=======

The ``idle_report`` proof's partitions are assumptions of the interface
specification, section 11.2, and in them a partition can report idle and
send in the next cycle. The real partition cannot, since an idle
partition's sources take no part and an enabled source's first event
arrives 16 counts after the change, but this is argued, not proved. The
export buffer is left out of the proof; the bench covers it.
