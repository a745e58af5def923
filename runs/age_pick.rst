.. ============================================================================
.. age_pick.rst : release 1.2, the picks in the age state
.. ============================================================================

==============================
Release 1.2: age-state picks
==============================

1. Cause
========

Release 1.1's picks compared stamps in the 16-bit window of the TCU
interface specification, section 7.2, in every state. Past 32,768 counts
that compare is not transitive. Under a long export stall a partition can
stage heads stamped about 22,000 counts apart around the window, each of
which ranks below the next, so ``tcu_pick8`` finds no winner and never pops
again (``mutants.rst``, section 6). The top's ``tcu_pick4`` stops the same
way when such heads of three partitions sit in its head buffers. Both go
against sections 8.3 (the merge never stops for age) and 4.3 (every credit
comes back).

2. Fix
======

The changes to the RTL are listed below. Outside the age state every pick
is release 1.1's.

=====================  ============================================================
Unit                   Change
=====================  ============================================================
``tcu_pick8``          In the partition's age state, candidates of one class are
                       ranked by the 17-bit number {S <= C, S} compared unsigned,
                       C being the aligned count, which orders them by age
                       (C - S) mod 65536, oldest first
``tcu_part_ctl``       Register ``age_count`` holds C for the pick
``tcu_pick4``          The same rank for heads and keys in the top's age state;
                       keys are still dropped in the cycle after an aged head
``tcu_stage``          In the partition's age state every staged entry counts as
                       eligible, not only entries that arrive in it
=====================  ============================================================

The age state is a register at both levels, so it only selects between the
window compare and the rank, which run side by side. The first version of
the top dropped keys for the whole age state. The review of the change
(TCU design review, rows A1 to A11) showed that this let young events of
different partitions leave out of order for as long as traffic kept the
state on, so the top went back to release 1.1's key drop. The review also
found that an event staged more than 32,768 counts late waited about 32,500
cycles, which the change of ``tcu_stage`` closes.

3. Timing of the picks
======================

The worst setup paths into each pick's registers at SS were read by
``scripts/pick_paths.tcl`` in OpenROAD from each level's final DEF and
parasitics, before on release 1.1's layouts (runs P10 and T16, rebuilt at
commit 4501ebc) and after on this release's.

=============================================  ==========  ==========
Path                                           Before      After
=============================================  ==========  ==========
Partition, into the pick register              +78.5 ps    +92.6 ps
Partition, into the staging that the pop       +36.1 ps    +57.2 ps
advances
Top, into the pick registers                   +253.2 ps   +189.1 ps
=============================================  ==========  ==========

Both of the partition's paths gained margin, the loop into its staging
from +36.1 to +57.2 ps. At the top the path runs from the head buffer's
read index through the read mux, the compare and the select into the
picked payload, and it read 64 ps less than on release 1.1's layout.

3.1 Cause of the top's difference
---------------------------------

To tell the pick's RTL from the layout around it, the top was laid out
again with only ``tcu_pick4`` changed. Each layout below ran ``make
top-layout`` with ``THREADS=8`` on a copy of the partition of the clean
rebuild of commit e44c86e (``release.rst``, section 5.5; run P11), with this release's
scripts, floorplan and constraints, and each was read by
``scripts/pick_paths.tcl`` as above. They are scratch layouts, not signed
off.

==============================================  ========  ===========  ========
``tcu_pick4`` laid out                          Slack     Data path    Launch
                                                                       clock
==============================================  ========  ===========  ========
This release (run T17)                          +189.1    636.6 ps     414.2 ps
Release 1.1's unit (commit bfa2608)             +158.9    668.5 ps     433.3 ps
Age flags in registers, loaded against the      +163.5    674.0 ps     434.9 ps
next cycle's count
Those flags, and one subtraction a pair whose   +184.3    637.9 ps     429.0 ps
bit 15 gives the window compare and bit 16 the
age order
==============================================  ========  ===========  ========

Release 1.1's own unit, laid out beside this release's partition and
scripts, keeps 30 ps less than this release's. The 64 ps between runs T16
and T17 therefore does not come from the age rule: it is how synthesis,
placement and repair size a path that keeps 160 to 250 ps of slack, which
repair leaves alone, on a top whose partition and other units changed. The
two variants that take the compare with the count off the path, proposed
in the first version of this record, gave no margin over the release, so
neither was taken and the RTL stays as it is. The pick keeps +189.1 ps at
sign-off, far from the top's limiting paths (+26.4 ps, on the source
links).

4. Tests and proofs
===================

Each new bench phase was seen failing on release 1.1's RTL or on a mutant
applied by hand. The failing lines are listed below.

Heads of partitions 0 to 3 around the window, 11,000, 22,000 and 44,000
counts apart, with the link held past 65,536 counts (drain run), on release
1.1::

    ERROR 136160.825 ns: 160 records in 1000 export cycles after a stall past 65536 counts
    ERROR 136160.825 ns: 567 events that arrived before the release still held 1512 cycles after it
    ERROR 140787.333 ns: heads around the stamp window, stall past 65536 counts: 567 accepted events never left, the first src 27 stamp 00063e0a payload c2337b11d9c4
    ERROR 140972.769 ns: heads around the stamp window, stall past 65536 counts: source 24 holds 0 credits at rest, 64 expected

A scratch copy of the bench that read the top pick through the hierarchy
showed four real heads, room in the export buffer and no winner. The
mutant ``pick4_age_pair`` (the age rank of partitions 1 and 3 reversed)
fails the same phase. A stall of 65,536 + 1,200 counts under full load of
every source passes on both releases when run alone, so the stall past
65,536 counts is checked in this shared phase.

Heads 36,000 and 60,000 counts old beside a source that sends whenever it
has a credit (age run), against the bound of section 8.3 (524 pops of the
partition, plus the 291 records between a partition's pick and the link),
on release 1.1::

    ERROR 77294.592 ns: head 36000 counts old beside a busy source: 816 records of its partition left while the head of source 14 waited, at most 815 expected
    ERROR 77294.592 ns: head 36000 counts old beside a busy source: 470 events of the partition that arrived later left before the head of source 14

On this release each old head leaves after 283 records of its partition,
and no later arrival leaves before it.

Events stamped 32,770 to 32,794 counts before E of a change that enables
their sources (drain run), the case of section 6.2 that survivor 0 left
open, pass on release 1.1, whose ingress is unchanged. The mutant
``ingress_far_change`` fails them::

    ERROR 67920.075 ns: stamps over 32768 counts before E of an enabling change: 4 accepted events never left, the first src 30 stamp 00059554 payload 795f9397fb7b
    ERROR 68120.055 ns: stamps over 32768 counts before E of an enabling change: DISCARDS 2596, expected 2592

The change of ``tcu_stage`` was first seen in a scratch simulation: one
event 40,000 counts late into a quiet partition left 25,619 cycles later
without the ``AGE`` flag on the first version of the change. The last phase
of the age run now holds the case. It sends such an event into a quiet
partition, beside a busy source of the same partition and beside a busy
partition, and checks that its record leaves within 200 cycles, once, with
its full stamp and the ``AGE`` flag, that ``LATE`` and ``LATE_SOURCES`` stay
clear and that its credit comes back. On this release the records were
taken 17, 55 and 17 cycles after the event arrived. The mutant
``stage_late_eligible``, which drops the age state's term from the staging
entries' eligibility, fails it::

    ERROR 78375.393 ns: far late event into a quiet partition: no record 200 cycles after the event arrived, 40000 counts late: src 18 stamp 0005b11e payload de524feb73ec
    ERROR 78382.665 ns: far late event into a quiet partition: register 008 reads 000005b2, expected 00000004 under mask 0000000d
    ERROR 81118.755 ns: far late event into a quiet partition: 1 accepted events never left, the first src 18 stamp 0005b11e payload de524feb73ec
    BENCH FAIL: 18 errors

The proofs are listed below. Each has a planted fault that fails it with a
trace.

=====================  ==========================================================  =========
Proof                  Claim                                                       Target
=====================  ==========================================================  =========
``age_rank``           ``tcu_pick8`` in the age state, every input free: one       CI
                       winner whenever any offer, the oldest of its class
``age_rank_top``       ``tcu_pick4`` from reset in the age state: the candidates   CI
                       are the heads and the undropped keys, one of them wins,
                       the oldest
``release_pick``       ``tcu_pick8`` with the age state off equals release 1.1's   CI
``release_pick_top``   ``tcu_pick4`` from reset with the age state off equals      sign-off
                       release 1.1's in every output
=====================  ==========================================================  =========

The planted fault of ``age_rank`` and ``age_rank_top`` is the window compare
kept in the age state, release 1.1's rule. The wait bound of section 8.3
follows from the order that ``age_rank`` proves, since an eligible head
loses only to an older one, and the bench checks it at the ports.

5. Rebuild
==========

Both levels were rebuilt from the new RTL with release 1.1's scripts,
floorplans and outlines (runs P11 and T17, ``release.rst``, section 5). The
figures before and after are listed below, from the whole sign-off runs of
release 1.1's clean rebuild and of this one.

==========================  ===============  ===============  ===============  ===============
Figure                      P10              P11              T16              T17
==========================  ===============  ===============  ===============  ===============
Setup at SS                 +17.0 ps         +1.2 ps          +28.4 ps         +26.4 ps
Hold at FF                  +11.4 ps         +12.2 ps         +9.1 ps          +8.7 ps
Synthesized cells           17,333           17,554           8,817            8,931
Placed cells                22,220           21,920           14,579           14,800
Cell area                   3,050.8 um2      3,063.4 um2      1,938.5 um2      1,981.1 um2
Power at full load          22.52 mW         22.55 mW         115.55 mW        115.71 mW
==========================  ===============  ===============  ===============  ===============

The partition's setup slack fell on a source-link input path, not in the
pick (section 3). Power rests on the register files' typical-only views and
is an estimate.
