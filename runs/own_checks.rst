.. ============================================================================
.. own_checks.rst : the project's own checks and their failing runs
.. ============================================================================

=====================
Own checks and faults
=====================

The project's own checks cover what the sign-off does not measure. Each was
seen to fail once on a bad input. Where planting the fault costs minutes it
is a ``[[fault]]`` entry of ``signoff/tcu_part.toml``, ``signoff/tcu.toml``
or ``signoff/tcu_rev2.toml`` (the top's faults again, on the revised top),
which the sign-off plants in a copy of the project at a release. The
others were failed once by hand on the layouts of runs P10 and T15, and the
commands and their last lines are kept below.

1. Checks with a fault entry
============================

The entries are listed below. Each names the message that the check must
give with the fault and passes without it.

================================  =====================================  ===========================================
Check                             Fault entry                            Fault
================================  =====================================  ===========================================
Scan shift, partition             ``open_scan_input``                    Scan input of one flop tied low
Scan shift, top                   ``open_top_scan_input``                Scan input of one flop tied low
Reset from X, four states         ``exp_valid_without_reset``            ``exp_valid`` left out of the export reset
Partition floorplan rules         ``pin_on_wrong_edge``                  ``mrg_idle`` moved to the north edge
Top floorplan rules               ``clock_on_wrong_edge``                ``clk`` moved to the east edge
SLVT share                        ``slvt_swap``                          Every RVT cell of the partition made SLVT
Power ratios                      ``idle_run_as_full_load``              The idle run's activity given as full load
                                                                         (``tests/faults/idle_as_full.patch``)
================================  =====================================  ===========================================

2. Checks failed by hand
========================

Flat timing with one net across a partition pin left out of the joined
parasitics (about 3 minutes)::

    make check-flat-timing FLAT_OUT=build/checks/flat_fault FLAT_DROP_PIN=u_part0/mrg_valid
      SS: 2719 nets cross a partition pin (2784 pins): 2718 joined, 0 bounded from the layout, 1 left
    FAIL nets without parasitics or bound: func SS: missing parasitics: 1 drivers with loads have none

Flat timing with the kit's clock gate views read unchanged, in which the
timer drops the gates' rising arc wherever scan_en holds SE at 1 (about
3 minutes)::

    python3 -u scripts/flat_timing.py timing --threads 4 --out build/checks/flat_stock --stock-gate-views
      shift  SS         1388 clocked    18372 without a clock
      shift  FF         1388 clocked    18372 without a clock
    FAIL flat timing: shift SS: 18372 registers without a clock, listed in
    build/checks/flat_stock/shift.SS.unclocked.txt, shift FF: 18372 registers without a clock, ...,
    shift SS: no setup path through the partition scan pins, ...

Skew through the hierarchy, with one top register's clock arrival at SS
moved 120 ps late in a copy of the flat run's arrivals::

    python3 scripts/flat_timing.py skew --threads 4 --out build/checks/flat_skewfault
      SS         19293          369.6    389.1    526.8    157.2     135.8        24.6
    FAIL skew over 100 ps: SS 157.2 ps

IR maps, with the top's ``VSS`` drop doubled in a copy of its sign-off
voltages (``CHECKS_SIGNOFF`` naming the copy)::

    CHECKS_SIGNOFF=build/checks/fault_signoff python3 -u scripts/ir_maps.py --threads 2
      VSS: top 3.91% + partition 0.23% = 4.14% (limit 3.0%)
    FAIL drop over 3.0% of the supply at 1.25 x full load: VSS 4.14%

The read-back of the top's timing view failed on a view of an earlier
layout and on the SS view given as the FF one, by 84.6 and 365.9 ps. Before
the views were timed with the inputs that share a net taken one at a time,
it also failed on the final layout itself, with the hold on the export link
input at SS 7.4 ps apart.

The power ratio check was first failed by hand, before its fault entry,
with the idle run given as full load (8 minutes 40 seconds, 5 minutes
39 seconds of it to build the netlists' bench)::

    make check-power-ratios POWER_FULL_RUN=idle
    FAIL idle at 100.0% of full load, over 15%; quarter rate at 430.8% of full load, over 40%

The mutant runs (``make mutant-runs``) failed with each mutant built on the
bench of release 1.1, commit bfa2608, which does not catch them, in place of
the new one::

    make mutant-runs MUTANT_BENCH="<the three bench files of bfa2608>" MUTANT_DIR=build/mutants_oldbench
    mutant ingress_change     mutant  +test=age                BENCH PASS
    mutant ingress_change: expected BENCH FAIL on the mutant RTL
    mutant srcbuf_bypass      mutant  +test=order              BENCH PASS
    mutant srcbuf_bypass: expected BENCH FAIL on the mutant RTL

Each proof of ``make mutant-proofs`` and ``make long-proofs`` runs a planted
fault of its own, which must fail with a trace, on every run of the target
(``runs/mutants.rst``).

3. Not failed
=============

The source-link report (``scripts/source_links.py``) judges nothing and
only prints.
