.. ============================================================================
.. count_layout.rst : layout and sign-off of the COUNT correction
.. ============================================================================

===========================================
Layout and sign-off of the COUNT correction
===========================================

1. Cause and fix
================

A read of ``COUNT`` returned the count of the cycle in which ``cfg_ack``
rises, one after the cycle in which the read is performed (TCU interface
specification, section 5.2). The register block added 8 to
``format_count``, which is the count of seven cycles before, so the offset
is now 7. The locked bench checks ``COUNT`` exactly, and its registers test
failed on the old RTL with three errors such as::

  ERROR 290.475 ns: COUNT 0004fe95, the count in the cycle of the read is 0004fe94

The change is in the top only. The partition, the top and register
revision 2 were laid out again from main, with the clock tree changes that
the skew check, now taken over the register files' clock pins as well,
needed (``trees_1_4.rst``, section 7). The revision 2 patch took new
context lines, and its frozen list the new names of the cells that it
removes.

2. Runs
=======

Runs P17, T29 and E4 are the layouts of the clean rebuild of commit
ab46db7, made by ``make signoff`` from an empty build, which ended with no
failed step: every sign-off run passed with its record compared, and every
own check, long proof and planted fault gave its expected verdict. The
clean rebuild of commit 81dbfca before it made the same layouts with the
sign-off run with ``--record``, which wrote ``runs/signoff.csv``. Its
release goal check's fault failed, since the open goals of ``tb/pending``
hid the planted miss, and the check now reads an empty list in its fault.
An earlier clean rebuild of commit 930be94, with the
revision 2 frozen list and ``tb/pending`` of commit 93a20f4 taken in before
the runs that read them, made the same layouts and passed the same
sign-off runs. Its scan shift check could not build the netlists, since
the own checks' clock gate models lacked the SLVT ICGx5 and ICGx8DC cells
of release 1.4's trees, and that run was stopped after its power checks.

The figures are listed below against the last signed-off layouts (release
1.3, runs P11, T18 and E3) and the last development build (runs P13 and
T21). Slack is the sign-off's. Skew, flat slack and insertion are the flat
check's on the sign-off's extraction, and power ratios the power ratio
check's. Power and IR drop rest on the register files' typical-only views
and are estimates.

=============================================  ============  ============  ============
Figure                                         P11, T18, E3  P13, T21      P17, T29, E4
=============================================  ============  ============  ============
Partition setup at SS                          +1.2 ps       +48.1 ps      +41.5 ps
Partition hold at FF                           +12.2 ps      +7.1 ps       +6.1 ps
Top setup at SS                                +21.3 ps      +41.9 ps      +44.3 ps
Top hold at FF                                 +8.3 ps       +4.0 ps       +5.6 ps
Revised top setup at SS                        +21.1 ps      --            +43.7 ps
Revised top hold at FF                         +8.3 ps       --            +5.3 ps
Skew over flip-flops and register files        --            --            54.3 / 48.0 ps
Skew over flip-flops alone, SS / FF            30.0 / 22.7   92.1 / 57.7   48.1 / 35.6 ps
Mean insertion over flip-flops, SS             413 ps        323 ps        354 ps
Flat setup at SS                               +23.3 ps      +59.0 ps      +33.1 ps
Flat hold at FF                                +8.3 ps       +4.0 ps       +5.6 ps
Delay cells on a partition's source links      1,056         72            543
Hold cells on the top's source links           0             0             17
Partition placed cells                         21,920        19,811        20,211
Top placed cells                               14,516        --            16,033
Full-load standard-cell power                  39.29 mW      28.67 mW      28.63 mW
Idle ratio                                     8.9%          10.8%         11.1%
Quarter-rate ratio                             38.6%         36.9%         37.1%
Block power at full load (sign-off)            115.7 mW      --            105.0 mW
Revision 2 cells added, removed, rerouted      31, 6, 196    --            28, 7, 183
=============================================  ============  ============  ============

Every sign-off run passed: ``tcu_part`` 29 checks, ``tcu`` 31 and
``tcu_rev2`` 32, the record among them. The register files'
write clocks reach the files from 313.0 ps at SS, against 254.9 ps on the
development run of the old trees (run T22), where they set a skew of
137.2 ps. The top now keeps a BUFx3 stage ahead of the partitions' clock
pins, which moves the partitions 10.8 ps after the top's mean at FF. The
partition repairs its source links' hold against data launched 15 ps before
its mean, and its links' delay cells rose from 72 to 543.

3. Open and not checked
=======================

The release 1.4 goals that these layouts miss are listed in ``tb/pending``
with their figures: the mean insertion (354 ps against 330 ps), the delay
cells on the source links (543 against 300 in a partition, 17 against none
at the top), and both power ratios (37.1% against 35%, 11.1% against 9%).
They were not worked on here. No release run (``signoff run --release``)
was made on these layouts.
