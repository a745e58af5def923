.. ============================================================================
.. release.rst : the clean rebuilds and the release runs of each release
.. ============================================================================

============
Release runs
============

Each release was rebuilt once from a clean clone with an empty ``build/``
by ``make signoff``, and each level of that build was then judged by
``signoff run --release``, which allows no open row and plants the
``[[fault]]`` entries. The releases are listed in order.

1. Release 1.0
==============

1.1 Clean rebuild
-----------------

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

1.2 Release runs
----------------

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

2. Release 1.0.1
================

2.1 Earlier rebuilds
--------------------

A clone of commit 1a1c108, the first with the corrected aspect ratio goal
and the views timed one input at a time, ran ``make signoff`` once. The
partition failed only its record check, since ``runs/signoff.csv`` held no
aspect ratio yet, and the top failed only its levels check, which read the
partition's FAIL. Every own check passed on those layouts. Each level of
that build, and later register revision 2's, was then run whole with
``--record``, which wrote the figures that ``runs/signoff.csv`` holds since
commit 538f1d2.

A clone of commit 0ebfb46 ran ``make signoff`` once more. It gave SIGNOFF
PASS for ``tcu_part``, ``tcu`` and ``tcu_rev2``, with the figures of the
record, and was cut off by a stop of the machine during its own checks,
before any of them had ended. It is not counted.

2.2 Clean rebuild
-----------------

A clone of commit 0216eee with an empty ``build/`` ran ``make signoff``
once, in 135 minutes, with CI and the partition's release run beside it
for part of the time: both layouts from the RTL, the ECO of register
revision 2 on the routed top, the whole sign-off of each of the three, and
the own checks of both tops. The layouts are runs P10, T16 and E1, with the
figures of ``runs/runs.rst``, and every level passed its record check::

    SIGNOFF PASS tcu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcu: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS tcu_rev2: 32 passed; not applicable: antenna, faults

The own checks of release 1.0.1's top are listed below.

================================  ================================================
Own check                         Result
================================  ================================================
Scan shift                        All 19 chains, 19,724 scan flops shifted
Reset from X                      2,018 samples known, RTL and netlists
SLVT share                        9.8% of 103,459 cells
Floorplan rules                   17 of 17 at the top, 53 of 53 in the partition
Flat timing, func                 Setup +37.7 ps at SS, hold +9.1 ps at FF
Flat timing, shift                19,760 of 19,760 registers clocked at SS and
                                  FF; scan segments through partition pins
                                  hold +152.1 ps at SS, +77.0 ps at FF
Skew through the hierarchy        33.7 ps at SS, 22.8 ps at FF
Power ratios                      Idle 9.1%, quarter rate 38.7% of 39.18 mW
IR maps at 1.25 x full load       1.74% VDD, 2.19% VSS, both levels summed
================================  ================================================

2.3 Release runs
----------------

``signoff run signoff/NAME.toml --release`` was then run on both levels of
the same build, the partition first. The partition passed::

    PASS  faults       3 of 3 items passed, 81 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tcu_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top's first two release runs failed on its power ratio fault entry
alone; every other check passed, the other three fault entries among them:

* At commit 0216eee the entry had neither a patch nor a build, since the
  fault lay in its command's own setting, which could not pass on a clean
  copy::

      ERROR faults       3 of 4 items passed, 265 s
              error idle_run_as_full_load: a fault needs a patch or a build (or both), and one of fails and command

  The entry now plants the fault with ``tests/faults/idle_as_full.patch``
  (commit b504a98).
* At commit b504a98 the check could not run on the clean copy, which held
  the small files of ``build/signoff/tcu`` but not the netlist and
  parasitics that the entry's needs listed there::

      FAIL can't run: the sign-off run in build/signoff/tcu lacks build/signoff/tcu/layout/final.v, build/signoff/tcu/parasitics/TT.spef

  ``make power-inputs``, now a step of ``make signoff``, copies each whole
  run's report, netlist and TT parasitics to ``build/checks/power_inputs``,
  which both tops' entries read (commit 9f2771a). It was run by hand on the
  build of the rebuild. On a copy of that build without the run folders'
  large files, the clean check then passed.

The third release run of the top, on the same build with commit 9f2771a::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       4 of 4 items passed, 2012 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tcu: 32 passed; not applicable: frozen, antenna

Both levels of release 1.0.1 are signed off at release. The figures of
every level were those of ``runs/signoff.csv``, as each record check shows,
so nothing was recorded again.

3. Release 1.1
==============

Release 1.1 is register revision 2, made as an ECO of release 1.0.1's
routed top (``eco_rev2.rst``). It comes from the same rebuild of commit
0216eee as release 1.0.1, whose ``make signoff`` signed off the revised top
after the two levels::

    PASS  frozen       6 of 6 items passed, 199 s
            note: placement: frozen.except allows 7 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tcu_rev2: 32 passed; not applicable: antenna, faults

Its ``report.json`` gives the frozen figures as 34 cells added, 7 removed,
none resized or moved, and 183 nets rerouted, against the goals of 38, 7,
0 and 240.

The own checks of the revised top, which ``make rev2-checks`` runs on the
revised layout with the revised RTL and bench, are listed below.

================================  ================================================
Own check                         Result
================================  ================================================
Proof of ``FULL``                 Proved by k-induction on the revised register
                                  block, all 4 covers reached; the planted
                                  fault fails it
Scan shift                        All 19 chains, 19,725 scan flops shifted
Reset from X                      2,018 samples known, revised RTL and netlists
SLVT share                        9.8% of 103,486 cells
Floorplan rules                   17 of 17 at the top, 53 of 53 in the partition
Flat timing, func                 Setup +35.8 ps at SS, hold +9.1 ps at FF
Flat timing, shift                19,761 of 19,761 registers clocked at SS and
                                  FF; scan segments through partition pins
                                  hold +150.6 ps at SS, +75.8 ps at FF
Skew through the hierarchy        35.2 ps at SS, 23.9 ps at FF
Power ratios                      Idle 9.1%, quarter rate 38.8% of 39.19 mW,
                                  on the revised bench
IR maps at 1.25 x full load       1.74% VDD, 2.19% VSS, both levels summed
================================  ================================================

``make signoff`` ended with exit status 0.

``signoff run signoff/tcu_rev2.toml --release`` was then run on the same
build, after the release runs of both levels of release 1.0.1::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 2504 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tcu_rev2: 33 passed; not applicable: antenna

The revised top is signed off at release, with the four fault entries of
the top planted on its own layout and bench.

4. Answers to the surviving mutants
===================================

The work after release 1.1 answers the mutants that survived its draws
(``mutants.rst``). It changes the bench, the register revision 2 bench
patch and the own checks, and no RTL or layout script. It was meant as
release 1.1.1 and is not released, because the answers led to a fault of
the design that the RTL, locked for this work, still has.

4.1 Clean rebuild
-----------------

A clone of commit 4501ebc with an empty ``build/``, which holds the new
phases of the order and age runs but not yet the drain run's, ran ``make
signoff`` once, in 146 minutes, with exit status 0. Its layouts gave the
figures of runs P10, T16 and E1, as each record check shows::

    SIGNOFF PASS tcu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcu: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS tcu_rev2: 32 passed; not applicable: antenna, faults

The partition's draw caught 27 of 30 mutants (90.0%) and 20 of 20 control
mutants, against 26 of 30 and 19 of 20 at release 1.1. The draws of both
tops were unchanged at 28 of 30 and 20 of 20. Every own check passed on
both tops, with release 1.1's figures: scan shift of all 19 chains (19,724
and 19,725 flops), reset from X (2,018 samples), SLVT share 9.8%, the
floorplan rules, flat timing (+37.7 and +35.8 ps setup at SS, +9.1 ps hold
at FF, every register clocked in shift), skew (33.7 and 35.2 ps at SS),
power ratios (idle 9.1%, quarter rate 38.7% and 38.8%), IR maps (1.74% VDD,
2.19% VSS), and the proof of ``FULL`` with its planted fault.

``make views-check`` on the same build read both tops' timing views back
against their layouts::

    view_check: PASS, largest difference 0.7 ps against a limit of 5.0 ps
    view_check: PASS, largest difference 0.8 ps against a limit of 5.0 ps

The first line is release 1.0.1's top, the second the revised top.

4.2 The drain run's fault
-------------------------

The drain run then took its last phase, in which the partition's pick
stops for good (``mutants.rst``, section 6), and ``tb/pending`` took the
open rows. Each configuration was run whole at that commit, on the layouts
of the clean rebuild, one run at a time.
The commit was 47dc0a4; the later commits change only documents and the
make fragments of the proofs. Every check that does not need the drain run
passed, and every record check found the figures of the record::

    OPEN  bench        14 of 15 items passed
            fail run/test=drain: BENCH FAIL: 6 errors, after: ERROR 67285.775 ns: no record for 4000 export cycles while 203 events are held
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed
    SIGNOFF OPEN tcu_part (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN tcu (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, faults
    SIGNOFF OPEN tcu_rev2 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: antenna, faults

The tops' levels check is open because the partition's run is.

4.3 Release run
---------------

``signoff run signoff/tcu_part.toml --release`` on the same build and
commit failed, since a release takes no open row. Every check that does not
need the drain run passed, the three fault entries and the record check
among them::

    PASS  faults       3 of 3 items passed, 127 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL tcu_part (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels

The release runs of the two tops were not made, because they read the
partition's verdict in their levels check and fail the same four checks on
the same run, so no release is possible until the pick is fixed.

5. Release 1.2
==============

Release 1.2 fixes the stop of section 4.2: in the age state both picks rank
their candidates by age, and every staged entry of a partition in its age
state counts as eligible (``age_pick.rst``). Both levels were rebuilt from
the new RTL with release 1.1's scripts, floorplans and outlines, and
register revision 2 was made again as an ECO of the new top.

5.1 Clean rebuild
-----------------

A clone of commit 690d8f2 with an empty ``build/`` ran ``make signoff``
once, with the long proofs beside it. Its layouts are runs P11 and T17,
and each equals, file for file, the layout that the working build made
from the same commits. The partition and the top passed every check,
each record check included::

    SIGNOFF PASS tcu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcu: 31 passed; not applicable: frozen, antenna, faults

The whole run of the revised top failed its frozen check, and was stopped
there::

    FAIL  frozen       4 of 6 items passed, 158 s
            fail placement: 7 changes: _05884_ (removed), _05885_ (removed), _05887_ (removed), _05888_ (removed), _05889_ (removed) and 2 more
            fail listed: 7 frozen.except names that match no change: _06098_, _06100_, _06101_, _06102_, _06103_ and 2 more

The cells that the ECO leaves without a load have other names on the
rebuilt top, and ``signoff/tcu_rev2.toml`` still named those of release
1.1's top. The ECO stage also added 41 cells against its goal of 38: on
placement estimates its repair chased scan outputs that are met once
routed, and the hold repair padded ends that met their margin. Commit
9d14639 names the new cells in the exception list and repairs only a miss
on extracted wires, each repair only on its own miss; the ECO then adds 30
cells. Revision 2 was judged again on that commit (section 5.3).

The own checks of release 1.2's top, from the same run, are listed below.
All passed. The long proofs, run beside the rebuild, all passed and their
planted faults failed.

================================  ================================================
Own check                         Result
================================  ================================================
Scan shift                        All 19 chains, 19,788 scan flops shifted
Reset from X                      2,018 samples known, RTL and netlists
SLVT share                        10.1% of 102,480 cells
Floorplan rules                   17 of 17 at the top, 53 of 53 in the partition
Flat timing, func                 Setup +28.5 ps at SS, hold +8.7 ps at FF
                                  (+12.2 ps inside the partitions)
Flat timing, shift                19,824 of 19,824 registers clocked at SS and
                                  FF; scan segments through partition pins
                                  hold +117.0 ps at SS, +60.7 ps at FF
Skew through the hierarchy        28.8 ps at SS, 22.4 ps at FF
Power ratios                      Idle 8.8%, quarter rate 38.5% of 39.33 mW
IR maps at 1.25 x full load       1.91% VDD, 2.15% VSS, both levels summed
================================  ================================================

The quarter-rate ratio moved from 38.7% to 38.5%, so its margin grew from
1.3 to 1.5 points: full-load standard-cell power rose from 39.18 to
39.33 mW on the rebuilt layouts and the quarter-rate figure stayed at
15.1 mW. The cause of the small shifts was not analysed further. The
own checks of the revised top, which the same run began on the ECO that
commit 9d14639 replaced, were stopped and run again on the new ECO
(section 5.3).

5.2 Views
---------

``make views-check`` on the same build read both tops' timing views back
against their layouts::

    view_check: PASS, largest difference 1.2 ps against a limit of 5.0 ps
    view_check: PASS, largest difference 1.1 ps against a limit of 5.0 ps

The first line is release 1.2's top, the second the revised top after
commit 9d14639. Each corner's view of both levels is written in a session
of its own, as it was before.

5.3 Revised top
---------------

The build was brought to commit 70cf4f9, which holds the fixed ECO stage,
the new exception list and the revised top's record, and ``make
rev2-layout`` made the ECO again on run T17 (run E2). Its layout equals the
one that the working build made from the same commits. The proof of
``FULL`` and the own checks of the revised top, run by hand as ``make
rev2-checks`` runs them, all passed. The power checks read the parasitics,
power and IR results of a sign-off run of those three checks alone, since
the whole run of section 5.1 had stopped.

================================  ================================================
Own check                         Result
================================  ================================================
Proof of ``FULL``                 Passed, its planted fault failed
Scan shift                        All 19 chains, 19,789 scan flops shifted
Reset from X                      2,018 samples known, patched RTL and netlists
SLVT share                        10.1% of 102,503 cells
Floorplan rules                   17 of 17 at the top, 53 of 53 in the partition
Flat timing, func                 Setup +28.4 ps at SS, hold +8.7 ps at FF
Flat timing, shift                19,825 of 19,825 registers clocked at SS and
                                  FF; scan segments hold +117.0 ps at SS,
                                  +60.7 ps at FF
Skew through the hierarchy        28.8 ps at SS, 22.4 ps at FF
Power ratios                      Idle 8.8%, quarter rate 38.5% of 39.34 mW
IR maps at 1.25 x full load       1.91% VDD, 2.15% VSS, both levels summed
================================  ================================================

5.4 Release runs
----------------

``signoff run signoff/NAME.toml --release`` was then run on the same build,
one run at a time, the partition first. The partition and the top passed,
each with its fault entries and its record check::

    PASS  faults       3 of 3 items passed, 116 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tcu_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       4 of 4 items passed, 2573 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tcu: 32 passed; not applicable: frozen, antenna

The top's run began at commit 690d8f2, and the build was brought to commit
70cf4f9 while it ran, a change of the revised top's files alone. The
revised top's release run, at commit 70cf4f9, passed every check that it
reached but one::

    FAIL  levels       0 of 1 items passed, 0 s
            fail tcu_part: no run of its own has judged this GDS; see 'signoff help levels'

Making the ECO again, with ``THREADS=4`` where the rebuild had used 8, had
rebuilt the partition from its synthesis on, since the layout tool's thread
count enters every stage's stamp. The partition's DEF came out the same
byte for byte, but its GDS was written again and differs from the file
that the partition's run judged. ``make views-check``, also run with
``THREADS=4``, then wrote the top's GDS again at 04:37, after the top's
release run had judged its layout in DRC, LVS and levels; the top's DEF
and netlist stayed the files of the rebuild. Neither level's layout
changed, but the GDS files now in the build are not the ones that the
release runs read, and the thread count of every make on a sign-off build
has to stay the rebuild's. The run was stopped before its fault entries and its record check,
which therefore did not run, so the revised top has no release verdict at
this commit. A whole run of the partition on the
build as it now stands passed again, and judged its new GDS, after which
the revised top's levels check passed on its own::

    SIGNOFF PASS tcu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 17 s

The revised top's release run with its fault entries was not made again.

5.5 Second clean rebuild
------------------------

A clone of commit e44c86e with an empty ``build/`` ran ``make signoff``
once, in 146 minutes, with exit status 0 and the long proofs beside it.
Its layouts equal, file for file, those of runs P11, T17 and E2 (DEFs and
netlists of the three configurations compared), so the figures of runs.rst
stand. All three whole runs passed, each record check included::

    SIGNOFF PASS tcu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcu: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS tcu_rev2: 32 passed; not applicable: antenna, faults

Every own check passed, with the figures listed below for both tops.

================================  ========================  ========================
Own check                         Release 1.2's top         Revised top
================================  ========================  ========================
Proof of ``FULL``                 --                        Passed
Scan shift, flops shifted         19,788 in 19 chains       19,789 in 19 chains
Reset from X                      2,018 samples known,      2,018 samples known,
                                  RTL and netlists          patched RTL and netlists
SLVT share                        10.1% of 102,480 cells    10.1% of 102,503 cells
Floorplan rules                   17 of 17, and 53 of 53    17 of 17, and 53 of 53
                                  in the partition          in the partition
Flat timing, func                 +28.5 ps SS, +8.7 ps FF   +28.4 ps SS, +8.7 ps FF
Flat timing, shift                19,824 registers          19,825 registers
                                  clocked; scan segments    clocked; scan segments
                                  hold +117.0 / +60.7 ps    hold +117.0 / +60.7 ps
Skew through the hierarchy        28.8 ps SS, 22.4 ps FF    28.8 ps SS, 22.4 ps FF
Power ratios                      8.8% and 38.5% of         8.8% and 38.5% of
                                  39.33 mW                  39.34 mW
IR maps at 1.25 x full load       1.91% VDD, 2.15% VSS      1.91% VDD, 2.15% VSS
================================  ========================  ========================

The long proofs (``pick_win_top``, ``ram_write_phase``,
``release_pick_top``) passed, and each planted fault failed.

5.6 Release runs
----------------

The commits after e44c86e add the age run's phase for an event 40,000
counts late with its hand mutant (``age_pick.rst``, section 4), run the
hand mutants three at a time, and change documents. None is an input of a
layout stage. ``signoff run signoff/NAME.toml --release`` was run from a
clone of commit 744bf52 on the build of section 5.5, one run at a time, the
partition first, so the release runs judged the new bench phase as well::

    PASS  faults       3 of 3 items passed, 127 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tcu_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       4 of 4 items passed, 2463 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tcu: 32 passed; not applicable: frozen, antenna
    PASS  faults       4 of 4 items passed, 2067 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tcu_rev2: 33 passed; not applicable: antenna

The three runs took 25, 69 and 65 minutes. The revised top's frozen,
equivalence, goals and levels checks passed as in ``eco_rev2.rst``.

Every record check passed against ``runs/signoff.csv``, so nothing was
recorded again. The mutant draws of the top and the revised top left
survivors 14 and 29, as before (``mutants.rst``).

5.7 Views
---------

``make views-check`` was run on the same build after the release runs,
from the same clone of commit 744bf52, and read both tops' timing views
back against their layouts::

    view_check: PASS, largest difference 1.2 ps against a limit of 5.0 ps
    view_check: PASS, largest difference 1.1 ps against a limit of 5.0 ps

The same make wrote the GDS files of all three configurations again, from
unchanged DEFs. The partition's GDS rule took its DEF and script by date,
and in the fresh clone the script was newer than the build, so the
partition's GDS was written again; the tops' GDS stages, which follow
content, then followed the partition's new file. KLayout writes the date
into every GDS file, so the new files differ from those that the release
runs judged. Read record by record with the dates of the library and cell
records set to zero (a short script, not part of the project), each new
file equals the file that the build of sections 5.1 and 5.3 wrote from the
same DEFs, so the writer repeats itself but for the dates. The judged
files themselves were overwritten and could not be compared.

The partition's whole run was made again on the new files, and the tops'
DRC, LVS and levels checks were run alone on theirs. Below, the
partition's verdict is followed by the LVS, levels and DRC lines of
``tcu`` and then ``tcu_rev2`` for each check::

    SIGNOFF PASS tcu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lvs          7 of 7 items passed, 482 s
    PASS  lvs          7 of 7 items passed, 485 s
    PASS  levels       1 of 1 items passed, 18 s
    PASS  levels       1 of 1 items passed, 18 s
    PASS  drc          3 of 3 items passed, 2152 s
    PASS  drc          3 of 3 items passed, 2150 s

Commit cc44b51 makes the partition's GDS and picture follow content like
every other stage, so that a make on another clone of the same commits
leaves them alone. The release verdicts above stand for the files that
they judged. The hand-off views under ``build/handoff`` hold the new GDS
files.

6. Release 1.3
==============

Release 1.3 fixes the idle report of ``STATUS`` for rows A10 and A11 of
the TCU design review (``idle_report.rst``). Only the top's RTL changed.
Both levels were rebuilt with release 1.2's scripts, floorplans and
outlines, and register revision 2 was made again as an ECO of the new top,
with the ECO stage's design repair held to the nets of the change
(``eco_rev2.rst``, section 7).

6.1 Clean rebuild
-----------------

A clone of commit 1db3850 ran ``make signoff`` first. Its partition passed
its whole run, and the run was stopped during the top's, since the
revised top's exceptions still named release 1.2's cells and its ECO
missed the goal of rerouted nets. It is not counted.

A clone of commit fa11445 with an empty ``build/`` then ran ``make
signoff`` once, in 140 minutes, with exit status 0, the long proofs, the project's bench
with its clock gate checks and the planted gating faults beside it. Its
partition equals run P11 file for file (DEF and netlist), and its tops
equal, file for file, those that the working build made from the same
commits. All three whole runs passed, each record check included::

    SIGNOFF PASS tcu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcu: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS tcu_rev2: 32 passed; not applicable: antenna, faults

Every own check passed, with the figures listed below for both tops.

================================  ========================  ========================
Own check                         Release 1.3's top         Revised top
================================  ========================  ========================
Proof of ``FULL``                 --                        Passed
Scan shift, flops shifted         19,788 in 19 chains       19,789 in 19 chains
Reset from X                      2,018 samples known,      2,018 samples known,
                                  RTL and netlists          patched RTL and netlists
SLVT share                        10.0% of 102,196 cells    10.0% of 102,221 cells
Floorplan rules                   17 of 17, and 53 of 53    17 of 17, and 53 of 53
                                  in the partition          in the partition
Flat timing, func                 +23.3 ps SS, +8.3 ps FF   +22.4 ps SS, +8.3 ps FF
Flat timing, shift                19,824 registers          19,825 registers
                                  clocked; scan segments    clocked; scan segments
                                  hold +121.0 / +63.8 ps    hold +121.4 / +63.8 ps
Skew through the hierarchy        30.0 ps SS, 22.7 ps FF    30.1 ps SS, 22.7 ps FF
Power ratios                      8.9% and 38.6% of         8.9% and 38.6% of
                                  39.29 mW                  39.30 mW
IR maps at 1.25 x full load       1.91% VDD, 2.16% VSS      1.91% VDD, 2.16% VSS
================================  ========================  ========================

The idle run's new phase follows its load window, and the bench's
changes to ``power_on`` and the quarter-rate run are checks that drive no
port, as read in the bench's diff; the activity was not compared by
simulation. The ratios moved with the new top's netlist (8.8% and 38.5%
before). The long proofs (``pick_win_top``,
``ram_write_phase``, ``release_pick_top``) passed and each planted fault
failed, and each of the ten planted gating faults was caught by its own
check.

6.2 Views
---------

``make views-check`` was run on the same build from the same clone, before
any release run, and read both tops' timing views back against their
layouts::

    view_check: PASS, largest difference 1.0 ps against a limit of 5.0 ps
    view_check: PASS, largest difference 1.0 ps against a limit of 5.0 ps

It wrote no GDS file again: the three files kept their times, as the
partition's GDS now follows content.

6.3 Release runs
----------------

``signoff run signoff/NAME.toml --release`` is run on the build of section
6.1, one run at a time, the partition first. The record figures of the
tops were taken before the rebuild (commits 1db3850 and fa11445), and each
record check of section 6.1 passed, so nothing was recorded again.

The partition's release run, from the same clone, passed in 22 minutes,
with its three planted faults and its record check::

    PASS  faults       3 of 3 items passed, 120 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tcu_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its draw left survivors 7 and 30, as in section 6.1.

The top's release run, from the same clone and build, passed in about
60 minutes, with its four planted faults and its record check::

    PASS  faults       4 of 4 items passed, 2094 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tcu: 32 passed; not applicable: frozen, antenna

Its draw left survivors 14 and 29, as in section 6.1, and its figures
equal run T18's (setup +21.3 ps, hold +8.3 ps, 115.67 mW).

The revised top's release run, from the same clone and build, passed in
about 66 minutes, with its four planted faults, its frozen check and its
record check::

    PASS  faults       4 of 4 items passed, 2437 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tcu_rev2: 33 passed; not applicable: antenna

Its draw left survivors 14 and 29, and its figures equal run E3's (setup
+21.1 ps, hold +8.3 ps, 115.68 mW).

All three release runs of release 1.3 have passed.
