.. ============================================================================
.. design_review.rst : review findings on the TCU specification
.. ============================================================================

===========================================
Pornic-TCU trace capture and merge unit
===========================================
Design review
-------------------------------------------

1. Findings
===========

The specification was reviewed before design work by working concrete cases
through it, and again later. Each finding below shows a failing case. A
finding is high where it gives wrong output, a deadlock, lost data or a
missed target, and medium where it costs margin or forces a later redesign.
Bench runs are named by their plusargs, and the two Murphi models run with
``make model``. The findings and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A partition's last enabled source is disabled while it is empty. Its
       root clock gate closes before "no key" has passed the pick and output
       registers, and the top keeps a frozen virtual key that stays lowest,
       so the merge never pops again.
     - High
     - The gate closes only after the idle report has passed each register
       that the top reads, and the top ignores an idle partition
       (TCU specification, section 4.5).
     - ``+test=enables`` (last source of a partition disabled during
       traffic in the others), pick model
   * - R2
     - A partition's gate closes while the top still owes it credits. The
       returned credits hit a stopped counter, and after as many episodes as
       the head buffer has entries the partition can never send.
     - High
     - The gate stays open while a credit is owed in either direction.
     - ``+test=enables`` (more disable and enable episodes of one partition
       than head buffer entries), credit link model
   * - R3
     - During reset the gate enable depends on flip-flops that are not yet
       reset. In four-state simulation it is unknown, and from a random
       start state the gate can stay closed, so the reset never reaches the
       partition.
     - High
     - A reset forces the gate open, and each reset's minimum length covers
       the path into the partition, the gate and the clearing edge
       (TCU specification, section 2.2).
     - Four-state reset simulation with tracing off, ``+test=resets`` from
       a random start state
   * - R4
     - A pipelined eight-way pick can pop a source only every other cycle,
       so one partition or one source merges at most 50 records per 100
       cycles. Traffic on all 32 sources hides it.
     - High
     - The eight-way pick is a one-cycle pick-and-advance loop with three
       entries of staging per source, and only the output mux is
       registered after it.
     - ``+test=partition`` and ``+test=source``, each printing
       ``merge_rate_pct``, held at 100 by the goal
   * - R5
     - A disabled source keeps sending. Its events are discarded without
       returning credits, and after 64 of them the source can never send
       again, even once enabled.
     - High
     - A discard returns its credit. A count of credits owed per source
       takes initial credits, frees and discards in one cycle and sends at
       most one pulse a cycle.
     - ``+test=enables`` (more than 64 discards, then full rate after
       enabling again)
   * - R6
     - With a slow receiver the unit holds about 2,500 events, and heads
       wait past 32,768 counts. The window compare then ranks them as
       future, virtual keys win, the merge stops, and past 65,536 counts
       the stamps are 65,536 low.
     - High
     - Eligibility is sticky, virtual keys are C - 47, the slowest drain is
       stated (one record in four export cycles), and older records are
       flagged with a sticky status bit (TCU specification, section 6).
     - ``+test=drain`` (exact order and stamps at the stated drain),
       ``+test=age`` (flag, status bit, merge keeps running)
   * - R7
     - The ingress and a source leave reset through different
       synchronizers. If the source is a cycle later, it misses its first
       credit and runs with 63 in some runs only.
     - Medium
     - Initial credits start 16 cycles after ``rst_n`` rises, and a source
       must leave reset within 8 (TCU interface specification, section 4.3).
     - ``+test=resets`` (source released up to 8 cycles late receives
       exactly 64 credits)
   * - R8
     - ``rst_n`` alone clears the export stage while a record waits with
       ``exp_ready`` low, and ``exp_valid`` falls without a transfer.
     - Medium
     - The crossed trace reset empties the buffer, and a record on offer
       stays until it is transferred.
     - ``+test=resets`` with the link protocol assertion
   * - R9
     - An event 48 counts late ties with an empty source's virtual key and
       loses a cycle, and the top waits for the partition's in-flight
       events, so it reaches the export buffer in cycle 12 against 11.
     - Medium
     - Virtual keys are C - 47, the lowest key travels in step with the
       stream, and the one-cycle pick removes a stage. The budget is 9
       cycles (TCU specification, section 5.1).
     - Latency assertion in each run, ``+test=latency`` (tie case in each
       partition)
   * - R10
     - With each bump modelled as one point, the top's drop is about 3% at
       full load against its share, while the partition's share is three
       times what it needs.
     - High
     - Each bump is modelled as points on the M9 straps under its pad, bump
       rows alternate rails, one row lies over the export buffer, and the
       split is 2.0% top and 0.4% partition at full load.
     - Sign-off ir at both levels, IR maps at 1.25 times full load
   * - R11
     - The head buffers, pick and formatter need about 800 um2 at a
       routable density, against 144 um2 at the channel crossing.
     - Medium
     - Head buffers and pick sit in the vertical channel arms beside the
       crossing, and the formatter moves to the east column.
     - Top placement run (density and overflow near the crossing, slack of
       the four-way pick loop)
   * - R12
     - Enables acted on arrival time. Two runs enable source 3 at count
       1000, and its event stamped 995 arrives at 999 in one run and 1003
       in the other, so one stream has an extra record.
     - High
     - Each enable change has one effective count E for all partitions.
       Events are kept or discarded by comparing their stamp with E, and a
       disabled source stays in the ordering until the change closes
       (TCU interface specification, section 6.2).
     - ``+test=order`` (same writes, events at E - 1, E and E + 1 with two
       arrival timings, identical streams), credit link model
   * - R13
     - Enables written before the initial credits arrive make sources hold
       stamped events for a credit. An event stamped 1010 then arrives 80
       counts late and leaves after one stamped 1012.
     - High
     - A source discards events retired before its first credit and
       retires only with a credit. A write to ``ENABLE`` waits for
       ``STATUS.READY`` (TCU interface specification, sections 4.2 and 5.3).
     - ``+test=enables`` (an ``ENABLE`` write right after a reset waits for
       the initial credits)
   * - R14
     - The export link stalls for about 60 us. An event stamped 1000 reaches
       the formatter with a true age of 65,636, the 16-bit age reads 100, and
       the record has a wrong stamp and no age flag.
     - High
     - The age of each partition's stream head is checked every cycle,
       which sees 16,384 before a wrap. The age state then flags records
       until the unit has drained (TCU interface specification, section 8.3).
     - ``+test=age`` (``exp_ready`` low, then ``exp_rst_n`` held, each past
       16,384 counts and the second past 32,768; the 65,536-count stall of
       the case itself is not run)
   * - R15
     - A source refilling its staging offered no key. The partition's key
       then rested on empty sources at C - 47, and the top popped another
       partition's event stamped 1010 ahead of the buffered event stamped
       1000.
     - High
     - A refilling source offers the key of its last event to leave staging
       (TCU interface specification, section 11.2).
     - ``+test=order`` (refill gap against another partition's candidate),
       pick model with the refill state

2. Review of the age-state pick
===============================

Release 1.2 changes both picks in the age state (TCU specification,
section 6.3). The change was reviewed on its own, from the interface
specification, the specification and the RTL change alone, by working the
cases below through it with concrete stamps and counts. Release 1.1's picks
and the changed ones were also run side by side on random offers.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Release 1.1: under an export stall a partition stages heads stamped
       1,000, 23,000 and 45,000. In the window compare each ranks below the
       next, the eight-way pick finds no winner and never pops again.
     - High
     - In the age state both picks rank by age from their aligned count, a
       total order (TCU interface specification, section 8.3).
     - ``+test=drain`` (last phase), proofs ``age_rank``
   * - A2
     - Release 1.1: the same three stamps in three partitions' head buffers
       at the top stop the four-way pick.
     - High
     - As A1, at the top, where heads and keys are ranked together.
     - ``+test=drain`` (top phase), proofs ``age_rank``
   * - A3
     - The first version of the change dropped the partitions' keys for the
       whole age state. The state ends only when the unit is empty, so under
       steady traffic after one stall an event stamped 34,500 of partition
       0 left ahead of one stamped 34,470 of partition 1 that arrived 40
       counts late, where release 1.1 kept their order.
     - Medium
     - The top drops keys only in cycles after an aged head, as in release
       1.1, and ranks keys with the heads by age. The persistence of both
       age states under traffic is release 1.1's and is now stated, with
       the way back to ordered records (section 8.3).
     - Proofs ``age_rank`` (equal to release 1.1 outside the age state)
   * - A4
     - An event more than 16,384 counts late puts its partition in its own
       age state without the top's. Its records leave without the ``AGE``
       flag, and the top can wait about 6,400 cycles on the partition's old
       key until a head at the top ages.
     - Low
     - Release 1.1's behaviour, stated in section 4.4 of the interface
       specification. Such an event breaks the lateness rule.
     - Not run
   * - A5
     - Two stamps exactly 32,768 apart each compare as earlier than the
       other, and section 6.2 said that a stamp 32,768 counts before E
       compares as after E.
     - Low
     - Sections 7.2 and 6.2 corrected. The age rank orders the pair
       correctly.
     - Proofs ``age_rank``
   * - A6
     - No rule said that an event is presented no earlier than its stamp.
       An event stamped one count ahead ranks oldest of all in the age
       state.
     - Low
     - Rule added to section 4.2.
     - Bench sources keep it
   * - A7
     - The wait bound was stated without its starting point and without
       equal stamps of lower sources.
     - Low
     - Stated from the cycle in which the head is staged, over the events
       stamped before it (section 8.3).
     - ``+test=age`` (longest wait phase)
   * - A8
     - The flag that orders stamps across the count's wrap is a 16-bit
       compare after the head buffer's read mux at the top, and the age
       rank is selected after the compare.
     - Low
     - The layouts show that the compare and select of the top's pick take
       7 ps more than in release 1.1, and the partition's loop into its
       staging lost none. The rest of the change in slack is sizing on a
       path with margin (run records).
     - Layout runs
   * - A9
     - An event staged more than 32,768 counts after its stamp reads as
       unripe. It stays in staging until the window wraps, about 32,500
       cycles, and leaves with a full stamp 65,536 too high and no ``AGE``
       flag.
     - Medium
     - In the partition's age state, which such a head turns on, every
       staged entry counts as eligible (section 8.3).
     - ``+test=age`` (last phase, one event 40,000 counts late into a
       quiet partition, beside a busy source and beside a busy partition),
       mutant ``stage_late_eligible``
   * - A10
     - ``STATUS.IDLE`` of a partition reaches the register in the same
       cycle as its last record reaches the export buffer, so a read in
       that cycle finds ``IDLE`` at 0xF and ``EMPTY`` at 1 with the record
       not yet in the buffer (TCU specification, section 4.5).
     - Low
     - ``STATUS.IDLE`` masks each partition's registered report with the
       partitions of the records in the pick, transport and formatter
       registers (release 1.3, TCU specification, section 4.5).
     - ``+test=idle`` (phase ``idle_last_record``), proof
       ``idle_report``, mutant ``format_idle_write``
   * - A11
     - A record that the top has popped and an export reset holds in the
       registers after the pick no longer counts for the idle report, so
       ``IDLE`` at 0xF and ``EMPTY`` at 1 can be read while the event is
       still to be exported.
     - Low
     - As A10. The masks follow the valid flags, which the export reset's
       hold keeps.
     - ``+test=resets`` (phase ``idle_held_record``), proof
       ``idle_report``, mutants ``format_idle_pick`` and
       ``format_idle_transport``

Cases that showed no fault: heads held past 65,536 counts (ranked by age
modulo 65,536, and they leave), an export reset and an enable change in the
age state, the age state ending with one event left, and every cycle
outside the age state, where both picks are release 1.1's.

3. Review of the idle report
============================

Release 1.3 changes the idle report of ``STATUS`` for rows A10 and A11.
The change was reviewed on its own, from the interface specification, the
specification and the RTL change alone, by working cases cycle by cycle
through it: each register after the top's pick, the write into the buffer
and the crossing, an export reset asserted and ended in each of those
cycles, a trace reset and the partitions' later reset, an enable change
that disables a partition that holds events, the partition's root gate,
records of two partitions back to back, unreset registers and the read's
sampling cycle. None showed a fault in the changed RTL. The findings on
the rest are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Release 1.2 builds report the same ``ID`` values as release 1.3, so
       a read of ``ID`` cannot tell software whether the idle guarantee
       holds.
     - Low
     - The interface specification, section 5.2, says that the guarantee
       holds from release 1.3 and how earlier builds differ. ``ID`` names
       the register revision, which the change leaves as it is.
     - Documents
   * - B2
     - If ``EMPTY`` fell one edge after the write, a read in the cycle
       after the formatter's mark clears would find ``IDLE`` at 0xF and
       ``EMPTY`` at 1 with the record in the buffer.
     - None
     - Not a fault: ``EMPTY`` compares the Gray write pointer, which is
       loaded at the write edge. The specification, section 4.5, now
       says so.
     - ``+test=idle`` (phase ``idle_last_record``, reads in every cycle
       with the export stage full)
   * - B3
     - The specification, section 4.5, gave the report's arrival in cycles
       after the pop that did not match the credit loop's edges of
       section 5.3.
     - Low
     - Restated in edges: pop at k, report at the top at k + 2 with the
       record in the formatter, write at k + 3.
     - Documents
   * - B4
     - Section 6.2 counted two places past the export buffer. The read
       register, the stage and its skid entries hold up to three.
     - Low
     - N is 2,558, and the drain bound is unchanged to three digits. The
       interface specification's guarantee allows three records after the
       read.
     - ``+test=idle`` (export stage full in ``idle_last_record``)
   * - B5
     - The interface specification said that ``IDLE`` reads 1 when a
       partition is idle, where the top shows its registered report, and
       that a disabled partition's last event "is in" the buffer where it
       may already have left.
     - Low
     - Reworded.
     - Documents
   * - B6
     - Register revision 2's patch rewrites the status line that the
       change rewrites, and the specification, section 15, still said that
       make rebuilds release 1.0.1 exactly.
     - Low
     - The patch was made again on the new line. Section 15 says that one
       checkout rebuilds the release and its revision.
     - CI (``make rev2-sources`` applies the patch with no fuzz)
   * - B7
     - A write pointer that left reset one cycle after the merge's hold
       would drop the first record written after an export reset.
     - None
     - Not a fault: the export reset drives both from one synchronized
       signal. The trace reset's later pointer release ends before an
       event can be accepted.
     - ``+test=resets`` (phases ``idle_held_record`` and
       ``idle_trace_reset``)

4. Review of the clocking and power plan
=======================================

Release 1.4 changes the clock trees of both levels, adds bank clock gates
and moves hold on the source links from delay cells to an early clock for
the capture registers (TCU specification, sections 8.4, 10 and 11). The
plan was reviewed from the interface specification and the specification
alone, by working cases through it: hold at every corner and mode with the
shorter trees and the capture offset, scan shift through the new gates,
each reset with the gates closed, the bank enables in the first cycle after
a reset and after a gate opens, skew between gated and ungated branches,
the partitions' timing views against the top's tree, and the power
arithmetic. The review found no fault in the bank enables after a reset or
after a gate opens, in scan shift, in source-link setup or in the skew
budget. Its findings are listed below. Rows C2 to C5 and C9 rest on the
plan's wording, against which the RTL was then read.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan gave each register file column a chain of three
       inverters from the root gate. With a non-inverting gate the files
       would be clocked on the falling edge, reads would arrive a cycle
       early and the layout would differ from the RTL.
     - High
     - The chains have four stages, the last one split, which the flow's
       settings require to be even. The specification, section 10.2, now
       says four.
     - Sign-off ``equiv`` and ``rtl`` checks of the partition
   * - C2
     - The plan put the register block's bank gate behind the merge gate,
       which is closed while every partition is idle. After a reset a
       write of ``ENABLE`` would be acknowledged and never loaded, and no
       record would ever be written.
     - High
     - Not a fault of the RTL: ``u_regs`` and its gate run on the
       free-running clock. The specification, sections 10.1 and 10.3, now
       says where each bank gate sits.
     - Every bench run (each writes ``ENABLE`` after reset); proof
       ``regs_gates``
   * - C3
     - With the merge gate closing once all four partitions report idle, a
       partition's last record would reach the formatter and lose its write
       edge, against the latency bound and the ``STATUS`` guarantee. The
       export read gate would hold the last record alike.
     - High
     - Not a fault of the RTL: the merge gate is also open while a record
       is in the pick, transport or formatter register, and the read gate
       while the read register holds one. Section 10.1 now gives both
       enables.
     - ``+test=idle`` (phase ``idle_last_record``); the bench's clock gate
       checks
   * - C4
     - The plan no longer said that a reset forces the merge and read
       gates open. An export reset with records in the buffer and the gates
       closed would leave the write pointer uncleared and send records
       twice.
     - High
     - Not a fault of the RTL: both enables hold the resets. Sections 10.1
       and 10.2 say so again.
     - ``+test=resets`` and the export reset sweeps of ``+test=idle``
   * - C5
     - Section 10.2 put the 520 capture registers behind the root gate and
       section 10.3 on the ungated branch. Ungated, they would add about
       2 mW to the idle power, over the idle limit.
     - High
     - The capture registers are behind the root gate. Section 10.3 no
       longer lists them among the ungated registers.
     - ``make check-power-ratios``
   * - C6
     - The far register files' write clocks reach them up to 10 ps after
       the capture registers at FF, so the 50 ps hold of the write data
       needs delay cells on up to 512 bits a partition.
     - Medium
     - Inverter chains from the root gate bring the near files ahead of
       the capture registers and the far ones within 10 ps. The rest is
       repaired on the write data. The count is in the run record of the
       trees.
     - Delay cell count of each partition build
   * - C7
     - The allowance between the two levels' mean arrivals was 20 ps in
       section 8.4 and 40 ps in section 10.4, and a 40 ps difference would
       miss source-link setup flat at SS by up to 13.5 ps and flat hold at
       FF by 3 to 9 ps.
     - Medium
     - Both sections now allow 20 ps (10 ps of balance in the top's tree,
       10 ps between view and layout). Section 8.4 counts it in the FF hold
       figure and uses the new 115 ps top tree.
     - Flat timing check at SS and FF; the top's partition offset report
   * - C8
     - Section 2.2 said that every flip-flop is reset, while the output
       queue's entries and the export skid slots, behind their gates, take
       no reset.
     - Low
     - Not a change: those data registers took no reset in release 1.3
       either. Section 2.2 now names the registers that take none.
     - Proofs ``outq_gates`` and ``export_gates`` against release 1.3
   * - C9
     - The root gate's enable as the plan listed it left out the
       initial-credit timer, which would then stop before any credit is
       owed.
     - Medium
     - Not a fault of the RTL: the timer is on the ungated branch. Section
       10.2 now lists it there.
     - ``+test=resets`` (credits after every reset)
   * - C10
     - The register block gate covers 96 flip-flops and saves at most
       0.19 mW, not the 0.3 mW of the plan.
     - Low
     - Section 11 takes 0.2 mW.
     - ``make check-power-ratios``
   * - C11
     - Section 11 said that savings at the top's registers lower both
       ratios. The entry and formatter gates sit behind the merge gate,
       closed with tracing off, so they raise the idle ratio. Release 1.3
       already met the idle goal, which the plan itself breaks.
     - Medium
     - Section 11 says which savings lower which ratio, that release 1.3
       met the idle goal, and the idle and quarter-rate powers that the
       goals need.
     - ``make check-power-ratios``
   * - C12
     - Section 11 said that the bank gates stop the staging registers'
       clock, which section 10.3 leaves ungated.
     - Low
     - Section 11 says that the staging registers stay clocked and why.
     - Documents
   * - C13
     - Scan shift paths out of the early capture registers need 50 to
       55 ps of hold at FF, which the plan did not count.
     - Low
     - The flow repairs hold on shift paths with the enable free, like
       every other path, and section 8.4 says so.
     - Sign-off ``slack`` in mode ``shift`` at FF
   * - C14
     - The plan cited run records by file name, promised repair margins
       without figures, and its release 1.3 power and insertion rows did
       not add up to the totals.
     - Low
     - Run records are cited by title and section, section 8.4 gives the
       margins, and the rows now add up.
     - Documents

5. Model results
================

The credit link model and the pick pipeline model found no fault in the
design as specified. Each deliberately wrong variant of a rule (an early
gate, idle ignoring owed credits, keys ignored at the top, virtual keys
at C - 46, E at the write, a change closing at E, a first credit in the
release cycle, a discard without credit, no bypass into staging) gave a
counterexample. These are listed with their bench cases in the TCU
ordering models document.
