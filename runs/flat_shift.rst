.. ============================================================================
.. flat_shift.rst : flat timing in shift mode with every register clocked
.. ============================================================================

===========================================
Flat timing in shift mode, every register
===========================================

1. Cause
========

At release 1.0 the flat check (``make check-flat-timing``) clocked 977 of
the 19,293 trace clock registers in shift mode. Every other register sits
behind a clock gate, ``ICGx1_ASAP7_75t_R`` in the kit's views, which is a
``latch_posedge_precontrol`` clock gate: a state table latches ``ENA`` or
``SE`` while ``CLK`` is low into ``IQ``, and ``GCLK`` is ``CLK & IQ``. Its
``CLK`` to ``GCLK`` arcs are three: a falling arc with the condition
``(ENA) + (!ENA * SE)``, a falling arc with ``(!ENA * !SE)``, and a rising
arc with no condition.

Shift mode holds ``scan_en`` at 1 by case analysis at the top's port. The
value reaches the ``SE`` pin of every clock gate of both levels: the
partition's ``scan_en`` port feeds its register files' gates and its root
gate, and the top's feeds the merge gate, the export side's gates and the
four partitions' ports. The enables (``ENA``) come from logic and carry no
constant. With ``SE`` at 1 the first condition is true, and the timer then
takes the arc without a condition as a default that a true condition
replaces. That arc is the only rising one, so no rising edge passes any
gate, and every register behind one has no clock. In mission mode ``SE`` is
0, no condition is constant, and every arc stays.

The sign-off times each level with a copy of the sequential views in which
that condition is left out, so every register is clocked in both modes
there. The flat check read the kit's views unchanged, which is the only
difference between them.

2. Fix
======

The flat check now reads a run-time copy of the sequential views of its
corner without the condition ``(ENA) + (!ENA * SE)`` on the clock gates (40
times in each of the three threshold libraries), counts the
registers and register files without a clock arrival in each mode and
corner, and fails on any. It also reports the shift paths that cross a
partition pin. The chains do not run from one partition into another: each
partition chain enters from a top scan input and leaves to a top scan
output, so these segments are the 16 partition inputs and 16 outputs.

The figures before and after are listed below, from the layouts of runs
P10 and T16 (release 1.0.1's clean rebuild).

=============================  ==================  ==================
Figure                         Kit's views         Copy without the
                                                   condition
=============================  ==================  ==================
Registers clocked, shift SS    1,388 of 19,760     19,760 of 19,760
Registers clocked, shift FF    1,388 of 19,760     19,760 of 19,760
Scan segments across a         none timed          32 ends: setup
partition pin                                      +7,090.1 ps SS,
                                                   hold +152.1 ps SS,
                                                   +77.0 ps FF
=============================  ==================  ==================

The count of 19,760 takes in the register files and the flops of both
clocks, where the earlier 19,293 counted the trace clock's flops alone. The
run with the kit's views is kept in ``own_checks.rst`` as the check's
failing input. The worst hold of the scan segments lies on a top scan input
into a partition's first scan flop (``build/checks/flat/shift.FF.scan.rpt``).
