.. ============================================================================
.. own_checks.rst : the project's own checks and their failing runs
.. ============================================================================

=====================
Own checks and faults
=====================

The project's own checks cover what the sign-off does not measure. Each was
seen to fail once on a bad input. Where planting the fault costs minutes it
is a ``[[fault]]`` entry of ``signoff/tcu_part.toml`` or ``signoff/tcu.toml``,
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
================================  =====================================  ===========================================

2. Checks failed by hand
========================

Flat timing with one net across a partition pin left out of the joined
parasitics (about 3 minutes)::

    make check-flat-timing FLAT_OUT=build/checks/flat_fault FLAT_DROP_PIN=u_part0/mrg_valid
      SS: 2719 nets cross a partition pin (2784 pins): 2718 joined, 0 bounded from the layout, 1 left
    FAIL nets without parasitics or bound: func SS: missing parasitics: 1 drivers with loads have none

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

The read-back of the top's timing view fails on the final layout itself,
with the hold on the export link input at SS 7.4 ps apart (listed in
``signoff/pending``). It also failed on a view of an earlier layout and on
the SS view given as the FF one, by 84.6 and 365.9 ps.

3. Not failed
=============

The power ratio check was not failed on a bad input in this release: a run
takes about 10 minutes, most of it to build the netlists' bench, and no
fault of its activity or netlists was planted. The source-link report
(``scripts/source_links.py``) judges nothing and only prints.
