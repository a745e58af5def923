.. ============================================================================
.. stage_margins.rst : repair margins derived from stage parasitics
.. ============================================================================

==========================================
Repair margins by stage
==========================================

1. Measurement
==============

The layout flow repairs timing three times: after the clock tree on
placement-estimated parasitics, after global routing on global-route
estimates, and in the ECO stage on its own extraction. A repair leaves the
sign-off clean only if its margin covers how much more slack its parasitics
show than the sign-off's extraction. That optimism was measured on the
final netlists of release 1.3, run P11 for the partition and run T18 for
the top, by ``make stage-margins`` with ``STAGE_MARGINS_FROM`` set to the
release build (read only).

Each level's final layout database was timed four times in one session per
corner, in mode func: with placement estimates (the platform's layer RC,
clock wires priced as M5, as the flow opens a stage), with global-route
estimates, with the level's final extraction, and with the sign-off's own
parasitics of that corner. The final databases hold global-route guides
for every signal net but 14 at the top, so no new global route was needed.
The SDC was read again on each set of parasitics, because the port budgets
count from the register nearest the mean clock arrival, which the SDC picks
on the parasitics of the moment. The top was timed with the partition's
timing view of the same corner in every run.

Every endpoint but the output ports was kept, with the slack of its worst
path, setup at SS and hold at FF. Optimism is the estimate's slack less the
sign-off's at the same endpoint, so a positive figure is slack that the
sign-off will not find. The groups are listed below.

=========  ==================================================================
Group      Endpoints
=========  ==================================================================
near       Sign-off slack under 100 ps
link       Near, with the sign-off's worst path starting at a ``src_`` input
write      Near, on a register file's ``wdata_in`` pin
=========  ==================================================================

2. Optimism by stage
====================

The optimism of the near group is given below (ps). Mean, 95th and 99th
percentile and the largest value are taken over its endpoints.

=========  =====  ==============  =====  ======  =====  =====  =====
Level      Check  Stage           Ends   Mean    p95    p99    Worst
=========  =====  ==============  =====  ======  =====  =====  =====
tcu_part   setup  placement       598    -9.5    -0.8   2.3    3.5
tcu_part   setup  global route    598    -13.3   -3.1   -1.9   -0.9
tcu_part   setup  extraction      598    -4.2    -1.5   -1.1   5.0
tcu_part   hold   placement       9258   0.6     3.3    7.7    32.1
tcu_part   hold   global route    9258   1.7     8.3    12.1   26.3
tcu_part   hold   extraction      9258   0.8     1.9    2.6    4.0
tcu        setup  placement       787    -0.3    2.7    3.1    11.1
tcu        setup  global route    787    -17.2   -15.6  -15.0  -10.2
tcu        setup  extraction      787    -1.6    -0.5   1.1    3.4
tcu        hold   placement       7462   0.0     3.9    9.9    35.3
tcu        hold   global route    7462   3.6     8.5    16.7   29.3
tcu        hold   extraction      7462   0.7     2.0    3.2    5.8
=========  =====  ==============  =====  ======  =====  =====  =====

The hold classes are given below as mean and 99th percentile (ps). The
partition has 520 link and 512 write endpoints, the top 2080 link ends (the
partition pins behind ``src_`` ports) and 172 write pins.

=========  ==============  ===========  ==========  ============  ===========
Level      Stage           Link mean    Link p99    Write mean    Write p99
=========  ==============  ===========  ==========  ============  ===========
tcu_part   placement       2.4          14.1        0.6           8.0
tcu_part   global route    8.2          17.2        4.5           12.0
tcu_part   extraction      1.1          2.6         1.9           3.4
tcu        placement       -2.6         -2.1        4.3           11.0
tcu        global route    8.1          8.5         12.0          28.0
tcu        extraction      0.2          0.8         2.1           5.8
=========  ==============  ===========  ==========  ============  ===========

Both estimates read setup short where it matters, the global routes by
13 to 17 ps. Every estimate reads hold long, most of all on the source
links and register file writes. The largest values (32 and 35 ps) sit on
scan data (SI) pins with 39 and 68 ps of sign-off hold slack. The top's register
file writes have 18 ps or more on the sign-off's wires.

3. Partition alone and flat
===========================

The partition alone was compared with flat timing in OpenROAD, on the
netlists, joined parasitics and clock gate views of the release build's
flat timing check, endpoint by endpoint in all four instances. The optimism
of the partition alone against flat timing is given below (ps).

=====  =====  ======  =====  =====  ======  ===========================
Check  Group  Ends    Mean   p99    Worst   Note
=====  =====  ======  =====  =====  ======  ===========================
hold   near   36906   -1.0   0.0    0.0     Inner paths equal
hold   link   2080    -5.5   -3.6   -3.6    Links longer flat
setup  near   1876    -16.5  0.0    58.8    Scan inputs only
=====  =====  ======  =====  =====  ======  ===========================

Register-to-register paths inside a partition read the same alone and flat
to 0.01 ps. The hold of a
source link is 3.6 to 5.5 ps longer flat than against the partition's input
budget. The earlier finding that flat hold inside a block reads 4 to 6 ps
worse than alone is not seen on this build. The only setup endpoints that
read worse flat are nine scan data (SI) pins, which are idle in this mode.

On the sign-off's parasitics, the layout tool's timer reads no partition
endpoint more than 0.7 ps (hold) or 0.2 ps (setup) longer than OpenROAD
does, so the timer adds less than 1 ps to any margin below.

4. Proposed margins
===================

Each margin below is the larger 99th percentile of the near group and of
the hold classes, rounded up to a whole ps, and never below 0. No share is
kept for flat timing, by section 3. The settings themselves are left
unchanged until the next release takes these figures.

=========  ===========  ================================  =======  ========
Level      Stage        Setting                           Now      Proposed
=========  ===========  ================================  =======  ========
tcu_part   clock tree   ``setup_margin``                  15       3
tcu_part   clock tree   ``hold_margin``                   12       15
tcu_part   global rt.   ``setup_margin`` (shared)         15       3
tcu_part   global rt.   ``route_hold_margin``             0        18
tcu_part   ECO          ``eco_setup_margin``              5        0
tcu_part   ECO          ``eco_hold_margin``               8        4
tcu        clock tree   setup, top ``cts.tcl``            15       4
tcu        clock tree   hold, top ``cts.tcl``             10       11
tcu        global rt.   setup, top ``route.tcl``          10       0
tcu        global rt.   hold, top ``route.tcl``           10       28
tcu        ECO          setup, top ``eco.tcl``            5        2
tcu        ECO          hold, top ``eco.tcl``             4        6
=========  ===========  ================================  =======  ========

The reasons are listed below.

- Partition tree setup, 3 ps: near p99 2.3 ps and link 2.3 ps. The same
  setting serves the global route, which needs none.
- Partition tree hold, 15 ps: the source links' p99 of 14.1 ps, against
  7.7 ps for the rest.
- Partition global-route hold, 18 ps: global routes read the links 17.2 ps
  long at p99, not short as the old comment held.
- Partition ECO setup, 0 ps, and hold, 4 ps: extraction reads setup short
  and hold at most 3.4 ps long (write pins), and the timer adds under 1 ps.
- Top tree setup, 4 ps, and hold, 11 ps: near p99 3.1 ps, register file
  writes 11.0 ps.
- Top global-route setup, 0 ps, and hold, 28 ps: setup reads 15 ps short.
  The hold figure is set by the register file writes. Without them it would
  be 17 ps.
- Top ECO setup, 2 ps, and hold, 6 ps: near p99 1.1 ps and writes 5.8 ps.

5. Limits
=========

Each figure compares parasitics on one netlist, the final one. The tree and
route stages repair earlier netlists, whose later hold cells and resizing
are not counted. Global-route figures come from the guides kept in the
final database, not from the route stage's own routes. Only mode func was
timed, and hold only at FF, although the flow repairs hold at SS as well.
The top's timing views of the partition rest on its typical-only register
file view. One build was measured, so the 99th percentiles of the smaller
classes (172 and 520 ends) rest on their two to six largest values.

6. Check
========

``make stage-margins`` stops on any missing input, and ``make
stage-margins-fault`` shows it. A copy of the build without the
partition's sign-off FF parasitics stopped the partition's FF session as
below, and the fault target passed.

.. code-block:: text

   Error: stage_margins.tcl, 36 missing input
          /var/cache/pornic-tcu/margins26/run/fault/signoff/tcu_part/parasitics/FF.spef
   stage margins: tcu_part.FF did not finish
   stage-margins-fault: the missing input stopped the check

The full run took 7 minutes on four threads.
