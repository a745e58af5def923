.. ============================================================================
.. gating_checks.rst : bench checks of the clock gating rules
.. ============================================================================

=============================
Clock gating checks record
=============================

The TCU stops its clocks at five kinds of gate. Each partition has one root
gate, which clocks everything in the partition except the ingress valid
bits, the credit counters and the credit pulse registers. Each source
buffer's register file has a write gate and a read gate, opened only in a
cycle with a real access. The top has the merge gate, which clocks the head
buffers, the four-way pick, the formatter and the export buffer's write
side. The export buffer's read side and its register files have gates of
their own in the export clock domain. The bench now checks, at the ports
where it can and with bound monitors where the rule is internal, each rule
that a change to these gates could break. The checks are in
``tb/tcu_gate_checks.sv``, bound into ``tcu_part``, ``tcu_ram64x64`` and
``tcu``, so the top-level testbench itself is unchanged.

1. Rules and their checks
=========================

The rules come from the TCU specification, section 4.5, and the TCU
interface specification, sections 4.3 and 11.2. The table below gives, for
each rule, what the bench checked before this change, found by reading the
bench and by running all twelve runs on each planted fault of section 2, and
the check added.

+--------+----------------------------+------------------------------------------+----------------------------------------------+
| Rule   | Statement                  | Checked before                           | Added check (message)                        |
+========+============================+==========================================+==============================================+
| 1      | A partition's root gate    | No. STATUS.IDLE is compared at rest      | Partition monitor, at every trace clock edge |
|        | closes only after the idle | (settle_now, "STATUS"), after a disable  | that the root gate drops: "root clock gate   |
|        | report has passed every    | (registers run, "STATUS with partition N | closed before the idle report passed the     |
|        | register that the top      | disabled again") and with an event held  | outputs" unless mrg_idle is 1 and mrg_valid, |
|        | reads                      | (idle run, "late event at a change       | mrg_held, mrg_key_valid and sts_late are 0   |
|        |                            | close", drain run, "partition 0 reports  |                                              |
|        |                            | idle ..."). A gate that closes with      |                                              |
|        |                            | mrg_key_valid stuck at 1 passes all      |                                              |
|        |                            | twelve runs                              |                                              |
+--------+----------------------------+------------------------------------------+----------------------------------------------+
| 2a     | No source link credit is   | Yes, at rest. tcu_source reports an      | Partition monitor, credits counted at the    |
|        | lost while a gate closes   | extra credit at once ("source N holds N  | source link: "source link credit lost" once  |
|        | or opens                   | credits"), and settle_now a lost one at  | the partition has reported idle and the link |
|        |                            | the end of each phase ("source N holds N | has carried neither an event nor a credit    |
|        |                            | credits at rest, 64 expected")           | for 8 cycles, unless the source holds all 64 |
+--------+----------------------------+------------------------------------------+----------------------------------------------+
| 2b     | No merged stream credit is | Partly. The assertions no_extra_credit   | Partition monitor, credits counted at the    |
|        | lost while a gate closes   | (tcu_outq) and head_buffer_overflow      | mrg ports: "root clock gate closed with N    |
|        | or opens                   | (tcu_pick4) catch an extra credit. A     | merged stream credits owed", "mrg_idle high  |
|        |                            | lost one shows only as a stall or a      | with N merged stream credits still owed" and |
|        |                            | wrong STATUS.IDLE                        | "merged stream credit lost" (mrg_idle low    |
|        |                            |                                          | for 8 cycles with every credit back, nothing |
|        |                            |                                          | held and no source taking part)              |
+--------+----------------------------+------------------------------------------+----------------------------------------------+
| 3      | A source buffer write is   | End to end. The scoreboard finds the     | Register file monitor, a copy of each word   |
|        | never lost and a read      | wrong record ("record ..., expected      | written through the wrapper's enables on the |
|        | never returns a stale word | ...", "AGE flag set on a young record"). | wrapper's clock: "stale word" when a read    |
|        | because a gate was closed  | The proofs ram_write_gate and            | returns anything else                        |
|        |                            | ram_write_phase are not part of the      |                                              |
|        |                            | bench                                    |                                              |
+--------+----------------------------+------------------------------------------+----------------------------------------------+
| 4a     | An idle partition takes    | No. The latency run measures events with | Partition monitor: "root clock gate closed   |
|        | its first events in the    | every gate open. A root gate that opens  | at an edge with a source taking part at the  |
|        | first cycle after its gate | one edge late passes all twelve runs     | ports"                                       |
|        | opens                      |                                          |                                              |
+--------+----------------------------+------------------------------------------+----------------------------------------------+
| 4b     | Records are not delayed or | Partly. The scoreboard and the stall     | Top monitor: "merge clock stopped at an edge |
|        | dropped by the merge gate  | check ("no record for 4000 export        | with a partition sending or not idle" and    |
|        |                            | cycles") see a lost record. A merge gate | "... with a record between the pick and the  |
|        |                            | that opens one edge late passes all      | export buffer"                               |
|        |                            | twelve runs                              |                                              |
+--------+----------------------------+------------------------------------------+----------------------------------------------+

Every port is sampled at the falling edge of the trace clock, and a gate is
seen closed when its clock had no rising edge since the last sample. Each
check reports with ``$error`` after the line ``BENCH FAIL: <message>``, so
that the run scripts find a verdict although the simulator stops there. A
netlist has no ``gated_clk`` or ``merge_clk`` by that name, so the monitors
stay off in a netlist simulation. In the RTL, where the source buffer
wrappers exist, a gated clock that never ran through a reset is reported
("gated_clk never ran through a reset"), so that a renamed net cannot
silence the checks.

2. Planted faults
=================

Each fault is a patch under ``tests/faults/gating/`` on a copy of ``rtl/``.
``make bench-gating-faults`` applies each with ``patch --fuzz=0``, builds
the bench on the copy, runs the run named on the first line of its
``.run`` file, and fails unless the run stops at the message on the second
line. The faults and the first error of each run are listed below.

=========================  ==================  ======================  ==============================================
Fault                      Change              Run                     First error of the run
=========================  ==================  ======================  ==============================================
``root_gate_early``        Root gate drain of  ``+test=registers``     root clock gate closed before the idle report
                           one edge, not                               passed the outputs: mrg_idle 1, mrg_valid 0,
                           three                                       mrg_held 0, mrg_key_valid 1, sts_late 00
``root_gate_owed_credit``  Queue activity      ``+test=idle``          root clock gate closed with 1 merged stream
                           without the owed                            credits owed by the top
                           credit term
``root_gate_late_open``    Root gate opens     ``+test=registers``     root clock gate closed at an edge with a
                           one edge after the                          source taking part at the ports
                           enables
``idle_owed_credit``       ``mrg_idle``        ``+test=idle``          mrg_idle high with 1 merged stream credits
                           without the owed                            still owed by the top
                           credit term
``credit_count_gate``      Credit count loads  ``+test=idle``          merged stream credit lost, mrg_idle low for 8
                           only with queue                             cycles with every credit back at the ports,
                           traffic                                     nothing held and no source taking part
``link_credit_gated``      Credit pulse        ``+test=registers``     source link credit lost, source 0 holds 0
                           register on the                             credits with its partition idle
                           gated clock
``srcbuf_write_late``      Register file       ``+test=partition       read of entry 0 returned d3b1e3352263a67e,
                           write gate enabled  +seed=2``               ff6e89ad7729a79a was written: stale word
                           one cycle late
``merge_gate_late_open``   Merge gate opens    ``+test=registers``     merge clock stopped at an edge with a
                           one edge late                               partition sending or not idle
``merge_gate_records``     Merge gate without  ``+test=idle``          merge clock stopped at an edge with a record
                           the transport and                           between the pick and the export buffer
                           formatter terms
``part_clock_renamed``     Partition's gated   ``+test=registers``     gated_clk never ran through a reset, so the
                           clock net renamed                           bind is not connected
=========================  ==================  ======================  ==============================================

The same ten builds were run on all twelve runs with the error limit
raised, so that the bench's own checks could be judged beside the new ones.
The table below gives the runs that the bench failed before this change.

==========================  ==============  ===========================================================
Fault                       Runs failed     Bench checks that failed
==========================  ==============  ===========================================================
``root_gate_early``         0 of 12         none
``root_gate_owed_credit``   3 of 12         idle, enables and drain, on ``STATUS.IDLE``
``root_gate_late_open``     0 of 12         none
``idle_owed_credit``        1 of 12         idle, "late event at a change close"
``credit_count_gate``       8 of 12         stalls, lost events and ``STATUS.IDLE``
``link_credit_gated``       12 of 12        "ENABLE write acknowledged ... before source 0 had its 64
                                            initial credits" and credits at rest
``srcbuf_write_late``       9 of 12         scoreboard, wrong records and AGE flags (idle, latency and
                                            registers pass)
``merge_gate_late_open``    0 of 12         none
``merge_gate_records``      1 of 12         idle, "RECORDS 9547, expected 32 written"
==========================  ==============  ===========================================================

3. Runs
=======

The bench, ``make bench BENCH_JOBS=4``, passed
every run with the checks in place:

.. code-block:: text

   test=workload                BENCH PASS                               0.893 s
   test=partition,seed=2        BENCH PASS                               0.192 s
   test=source,seed=3           BENCH PASS                               0.161 s
   test=idle                    BENCH PASS                               0.897 s
   test=quarter_rate            BENCH PASS                               0.347 s
   test=latency                 BENCH PASS                               0.675 s
   test=resets,seed=1           BENCH PASS                               0.528 s
   test=enables                 BENCH PASS                               1.616 s
   test=order                   BENCH PASS                               0.627 s
   test=drain                   BENCH PASS                               9.173 s
   test=age                     BENCH PASS                               5.700 s
   test=registers               BENCH PASS                               0.111 s

The machine was shared, so the bench was timed twice with and twice
without the bound checks, back to back. The sums of the runs' CPU seconds
are listed below. The checks cost about 3 s, well inside the bench's
budget of 30 s.

===================  ============  ============
Bench                First pass    Second pass
===================  ============  ============
Without the checks   18.3 s        18.6 s
With the checks      22.2 s        20.9 s
===================  ============  ============

``make bench-gating-faults BENCH_JOBS=4`` built
and ran the ten faults one after the other in about 10 minutes, each build
taking most of a minute, and ended with exit 0. Each fault printed the
lines below, shown for the first and the last.

.. code-block:: text

   fault credit_count_gate      +test=idle               - s
       [7709000] %Error: tcu_gate_checks.sv:18: Assertion failed in tcu_gate_checks_pkg.gate_error:
       tcu_tb.dut.u_part0.u_gate_checks.check_head_credits: merged stream credit lost, mrg_idle low for
       8 cycles with every credit back at the ports, nothing held and no source taking part
   fault srcbuf_write_late      +test=partition +seed=2  - s
       [175000] %Error: tcu_gate_checks.sv:18: Assertion failed in tcu_gate_checks_pkg.gate_error:
       tcu_tb.dut.u_part2.g_source[2].u_srcbuf.u_ram.u_gate_checks: read of entry 0 returned
       d3b1e3352263a67e, ff6e89ad7729a79a was written: stale word

The simulator stops at the ``$error``, before its CPU line, so the time
column reads "-". The first attempt at ``part_clock_renamed`` renamed the
units' port names too, and the target failed on the copy's build error as
it should. The patch was corrected to rename the net alone.

Register revision 2 was checked as well. ``make rev2-sources`` applied both
ECO patches, and the bench was built from the files of the revised design
description, with ``tb/tcu_gate_checks.sv`` beside the patched bench, and
run on its twelve runs. Every run passed (24.6 s of CPU in all, the drain
run 9.4 s and the age run 7.3 s).

The hand mutants take their bench from the same list of files, so
``make mutant-runs BENCH_JOBS=1`` was run again.
It caught all six by the bench's own checks, with no gate check firing in
their runs, and ended with exit 0.

4. Misses and limits
====================

A root gate drain of two edges (``DRAIN_CYCLES`` of 2) passed all twelve
runs with the new checks as well. With the last enable change, the
configuration register is loaded while the partition is still active, the
pick register at the first drain edge and the output register at the
second, so the third edge is margin. The checks hold the gate to the rule,
not to that margin.

The following are not checked by the new monitors:

* The export buffer's register files and its read gate, in the export
  clock domain, have no monitor. A lost or stale record there is still
  found only by the scoreboard at the export link.
* A source link credit lost while its partition stays busy is found only
  once the partition reports idle and the link has been quiet for 8 cycles,
  or at rest by the settle's credit count.
* The simulator stops at the first ``$error``, so a run shows one gate
  check's message even when a fault breaks several rules.
* The monitors read ``gated_clk`` in ``tcu_part`` and ``merge_clk``,
  ``trace_rst_n``, ``pick_valid``, ``transport_valid`` and ``format_valid``
  in ``tcu``. A rename of a clock is reported, as the last fault shows, but
  a renamed valid flag would leave its check reading an undriven net.
* The sign-off's bench may not reach inside the design: its design check
  failed on the three ``bind`` lines ("3 places where the bench reaches
  inside the design") when the file was listed in the designs' bench files.
  The file is therefore in the project's bench build alone
  (``BENCH_FILES`` of ``tb/bench.mk``), which ``make bench`` runs in CI and
  in ``make signoff``, and which the hand mutants and the gating faults
  use. The sign-off's bench, its mutant draw, its netlist simulation and
  the power ratios' netlist runs read the designs' lists and run without
  the monitors, so there the gating rules are judged only through their
  effects at the ports (the scoreboard, the latency and idle checks and the
  credit counts at rest).
