.. ============================================================================
.. release.rst : the clean rebuild and the release runs of release 1.0
.. ============================================================================

===============
Release 1.0 run
===============

1. Clean rebuild
================

A clone of commit 7ec5bee with an empty ``build/`` ran ``make signoff``
once, in 34 minutes: both layouts from the RTL, the partition's whole
sign-off, then the top's reading the partition's views, then the own checks
and the power checks. Both layouts came out as runs P10 and T15, with the
same figures, and both levels matched their rows of ``runs/signoff.csv``::

    SIGNOFF OPEN tcu_part (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN tcu (not signed off): 30 passed; open: levels; not applicable: frozen, antenna, faults
    PASS  record       18 of 18 items passed

The partition is open only on the locked aspect ratio goal, whose formula
names figures that no run measures, and the top only on the levels check,
which waits on the partition. Every own check passed, as listed below.

================================  ================================================
Own check                         Result
================================  ================================================
Scan shift                        All 19 chains, 19,724 scan flops shifted
Reset from X                      2,018 samples known, RTL and netlists
SLVT share                        9.8% of 103,609 cells
Floorplan rules                   17 of 17 at the top, 53 of 53 in the partition
Flat timing                       Setup +36.7 ps at SS, hold +8.1 ps at FF
Skew through the hierarchy        44.9 ps at SS, 25.8 ps at FF
Power ratios                      Idle 9.0%, quarter rate 38.7% of 39.1 mW
IR maps at 1.25 x full load       1.74% VDD, 2.19% VSS, both levels summed
================================  ================================================

The read-back of the top's timing view is not part of ``make signoff``. Run
on the same layout it differs by 7.4 ps on one hold figure, as
``signoff/pending`` lists.

2. Release runs
===============

``signoff run signoff/NAME.toml --release`` was then run on both levels of
the same clone, the partition first. A release allows no open row, so the
partition's locked aspect ratio goal, open in the rebuild, now fails, and
the top's levels check fails with it. Every other check of both levels
passed, the six fault entries among them, each of which failed its own
check in a copy of the project::

    PASS  faults       3 of 3 items passed, 57 s
    ERROR goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL tcu_part (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

    PASS  faults       3 of 3 items passed, 157 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail tcu_part: build/signoff/release_tcu_part/report.json says FAIL
    SIGNOFF FAIL tcu (not signed off): 31 passed; failed: levels; not applicable: frozen, antenna

Neither level is signed off at release 1.0. The one cause is the goal's
formula in the locked limits, which the project cannot change; the die
itself (115.83 x 83.43 um, 1.388:1) lies inside the goal's bounds.
