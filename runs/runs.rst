.. ============================================================================
.. runs.rst : table of the layout and sign-off runs
.. ============================================================================

==========
Run table
==========

Every run that decided something is listed below, in order. Slack is in ps,
setup at SS and hold at FF, from the layout tool's own extraction unless the
stage is sign-off. Overflow counts global-route edges over their derated
capacity. DRC counts detailed-route violations, or the sign-off deck's
markers beyond those of a stock block. The records of each run are in
``partition.rst`` and ``top.rst``. Figures that rest on the register files'
typical-only views (power, IR drop) are estimates.

1. Partition
============

The partition's runs are listed below.

====  =============================  ==============  ======  =====  ======  ========  ====  ===========
Run   Change                         Stage reached   WNS     TNS    Hold    Overflow  DRC   Cell area
====  =============================  ==============  ======  =====  ======  ========  ====  ===========
P1    First floorplan, depth 16      placement       +64.8   0      --      --        --    2,528 um2
P2    Age state in the RTL           placement       +44.4   0      --      --        --    --
P3    First routed layout            sign-off, ir    +42.7   0      +10.3   0         0     2,969 um2
P4    M5 straps over the files       route, ir       +45.5   0      +12.9   0         0     2,975 um2
P5    Core M5 at 2.7 um              sign-off PASS   +45.8   0      +10.8   24        0     2,974 um2
P6    Register file clocks gated     sign-off PASS   +18.8   0      +10.1   9         0     2,941 um2
P7    Budgets of section 8.4, data   final           +19.3   0      +9.7    --        0     --
      pins' delay cells
P8    Scan ports 550 ps in func      final           --      --     --      --        0     --
P9    Source links 525 ps            timing only     +9.5    0      +11.4   --        0     3,049 um2
P10   No hold margin on global       sign-off PASS   +17.0   0      +11.4   0         0     3,051 um2
      routes
P11   Age-state picks (release 1.2)  sign-off PASS   +1.2    0      +12.2   0         0     3,063 um2
P12   SLVT tree, early capture,      sign-off, rtl   +50.7   0      +6.4    4         0     2,881 um2
      bank gates (release 1.4)       failed
P13   Gated entries as registers,    sign-off,       +48.1   0      +7.1    1         0     2,904 um2
      capture asked 38 ps            record failed
P14   Register file chains of        final           --      --     --      --        0     --
      regular Vt
P15   P14, capture asked 48 ps       final           --      --     --      --        0     --
P16   P14, source links' hold from   final           --      --     --      --        0     --
      10 ps before the mean
P17   P14, the same from 15 ps       sign-off PASS   +41.5   0      +6.1    1         0     2,928 um2
      before the mean
====  =============================  ==============  ======  =====  ======  ========  ====  ===========

Runs P14 to P16 were built only to lay out tops on them (``trees_1_4.rst``,
section 7). Run P17 is the partition of the clean rebuild of commit ab46db7
(``count_layout.rst``), whose whole sign-off passed 29 checks with a
full-load power of 20.3 mW and a static drop of 0.206% (limit 0.4%).

Runs P12 and P13 are development builds of release 1.4, not its clean
rebuild (``trees_1_4.rst``). Run P12's whole sign-off passed 26 checks and
failed the rtl check, which read the gated output queue entries as a
memory of many clocks, and the record. Run P13 gives the entries registers
of their own and asks the capture registers 38 ps ahead. Its whole
sign-off passed every check but the record, whose figures moved, with a
full-load power of 20.4 mW (estimate).

Run P11 is the partition of release 1.2, rebuilt with release 1.1's
scripts and outline from the RTL whose picks rank by age in the age state
(``age_pick.rst``). Its whole sign-off passed in the clean rebuilds of
commits 690d8f2, e44c86e and fa11445, which made the same layout, with a
full-load power of 22.5 mW and a static drop of 0.348% (limit 0.4%). It is
also the partition of release 1.3. Its setup slack fell from +17.0 to
+1.2 ps. The worst setup path that the layout tool reports is a source-link
input (``src_valid[4]`` into its ingress register) through a delay cell and
three hold buffers, and the picks' own paths gained margin
(``age_pick.rst``, section 3). Run P10 was the partition of releases 1.0 to 1.1.

Run P10, on the synthesized netlist of
the port budgets of the TCU specification, section 8.4, in the outline of
the RTL freeze, with a full-load power of 22.5 mW and a static drop of
0.215% (limit 0.4%). At release 1.0 its whole sign-off passed every check
but the locked aspect ratio goal, whose formula named figures that no run
measures. With the corrected goal (1.388) it passes at release 1.0.1. Its
timing views were written again then, with the inputs of a gate that share
a net timed one at a time, as the sign-off times them; its layout is
unchanged.

2. Top
======

The top's runs are listed below.

====  =============================  ==============  ======  =====  ======  ========  ====  ===========
Run   Change                         Stage reached   WNS     TNS    Hold    Overflow  DRC   Cell area
====  =============================  ==============  ======  =====  ======  ========  ====  ===========
T0    First floorplan, black boxes   placement       +114.6  0      --      1         --    --
T1    Scan flops lost their group    placement       -103    -1120  -23     22% die   --    --
T2    Macros placed off the tracks   detailed route  --      --     --      0         stop  --
T3    Macro pins between tracks      final           +69     0      +5      0         0     --
T4    Partition views read           sign-off        -60     -64    0       0         0     2,019 um2
T6    Tree skew limit 20 ps          sign-off        -32     -78    -1      0         0     2,019 um2
T7    Tree buffers in pick region    sign-off        +19     0      +8      0         0     1,993 um2
T9    Register file clocks gated     sign-off        +11.3   0      -0.5    0         0     --
T10   No hold buffer swaps in tree   final           -16.9   --     +9.3    --        0     --
T11   Plain source port buffers      final           -30.4   --     +9.6    --        0     --
T12   ECO stage, partition P8        final           -28.5   --     +9.7    --        0     --
T13   Partition P9                   timing only     +22.0   0      +6.7    --        0     --
T14   Partition P10                  final           -7.5    --     +10.2   --        0     --
T15   Low-threshold clock tree       sign-off        +22.2   0      +8.1    4         0     1,935 um2
T16   Partition views timed one      sign-off PASS   +28.4   0      +9.1    --        0     1,938 um2
      input at a time
T17   Age-state picks, partition     sign-off PASS   +26.4   0      +8.7    --        0     1,981 um2
      P11 (release 1.2)
T18   Idle report masked (release    sign-off PASS   +21.3   0      +8.3    --        0     1,935 um2
      1.3), partition P11
T19   SLVT tree, bank gates,         final           +28.6   0      +8.2    239       0     --
      partition P12
T20   Wider root wires, stage rule,  sign-off,       +42.0   0      +2.3    254       0     2,133 um2
      partition P13                  levels failed
T21   Leaves of up to 24, partition  sign-off,       +41.9   0      +4.0    233       0     2,051 um2
      P13                            levels failed
T22   ``COUNT`` corrected, trees of  final           --      --     --      300       0     --
      T21, partition P13
T23   Stage judged on the            global route,   --      --     --      6,314     --    --
      extraction, partition P14      failed
T24   Leaves of 40, partition P14    global route    --      --     --      32,010    --    --
T25   Leaves of 32, partition P14    global route    --      --     --      17,752    --    --
T26   Leaves of 40, partition P15    global route    --      --     --      36,765    --    --
T27   Leaves of 32, partition P15    global route    --      --     --      25,224    --    --
T28   Partition P16                  global route    --      --     --      16,226    --    --
T29   Partition P17                  sign-off PASS   +44.3   0      +5.6    332       0     2,087 um2
====  =============================  ==============  ======  =====  ======  ========  ====  ===========

Runs T22 to T29 lay out the top with ``COUNT`` corrected
(``count_layout.rst``). Global routing failed on runs T23 to T28, with the
source links' hold repaired at the top (``trees_1_4.rst``, section 7). Run
T22's skew over the flip-flops and the register files was 137.2 ps at SS.
Run T29 is the top of the clean rebuild of commit ab46db7, whose whole
sign-off passed 31 checks with a full-load power of 105.0 mW and a static
drop of 1.41% (limit 2.0%), both estimates, and a skew of 54.3 ps at SS.

Runs T19 to T21 are development builds of release 1.4 (``trees_1_4.rst``).
Run T19's figures are the layout tool's, and the flat, skew and power
checks ran on it. Run T20's whole sign-off passed 28 checks and failed two:
the levels check, since the partition of run P13 had no whole run of its
own, and the record, whose figures moved. Without that run the top counts
no power for its partitions, so its 23.8 mW and 1.03% of drop leave them
out. Run T21 takes leaves of up to 24 flip-flops, which brings the skew
through the hierarchy from 108.6 to 92.1 ps at SS; its whole sign-off failed
the same two checks.

Run T18 is the top of release 1.3, with the partition of run P11, whose
layout the rebuild made again, equal by content, and with release 1.2's
scripts and floorplan. Its whole sign-off passed in the clean rebuild of
commit fa11445, with a full-load power of 115.7 mW and a static drop of
1.57% (limit 2.0%), both estimates. It equals the layout that the working
build made from the same RTL (``idle_report.rst``, section 4).

Run T17 is the top of release 1.2, with the partition of run P11, rebuilt
with release 1.1's scripts and floorplan. Its whole sign-off passed in the
clean rebuilds of commits 690d8f2 and e44c86e, which made the same layout,
with a full-load power of 115.7 mW and a
static drop of 1.57% (limit 2.0%).

Run T16 is the top of release 1.0.1, with the partition of run P10 and its
views written again. Its whole sign-off passes every check, with a
full-load power of 115.6 mW and a static drop of 1.56% (limit 2.0%). Run
T15, the top of release 1.0, passed every check but the levels check,
which stayed open while the partition's run was open. The source-link
analysis behind runs P7 to P10 and T10 to T15 is in ``source_links.rst``.
Run numbers follow the sections of ``top.rst``; run T5 was taken back.

3. Register revision 2
======================

The revised top's runs are listed below. Run E1 is an ECO of run T16's
routed database and run E2 of run T17's (``eco_rev2.rst``). Run E2's
first release run passed every check that it reached but levels, which
failed on a partition GDS written again after the partition's run
(``release.rst``, section 5.4). The clean rebuild of commit e44c86e made
the same layout, whose whole run and release run then passed
(``release.rst``, sections 5.5 and 5.6).

====  =============================  ==============  ======  =====  ======  ========  ====  ===========
Run   Change                         Stage reached   WNS     TNS    Hold    Overflow  DRC   Cell area
====  =============================  ==============  ======  =====  ======  ========  ====  ===========
E1    STATUS.FULL and ID, ECO of     sign-off PASS   +28.3   0      +9.1    --        0     1,941 um2
      T16
E2    The same ECO on T17, repair    sign-off PASS   +25.5   0      +8.7    --        0     1,983 um2
      after routing only
E3    The same ECO on T18, design    sign-off PASS   +21.1   0      +8.3    --        0     1,938 um2
      repair held to the change
E4    The same ECO on T29            sign-off PASS   +43.7   0      +5.3    --        0     2,089 um2
====  =============================  ==============  ======  =====  ======  ========  ====  ===========

Run E4 is the revised top of the clean rebuild of commit ab46db7. It adds
28 cells, removes 7 and reroutes 183 nets, within its goals, and its whole
sign-off passed 32 checks.

Run E3 is the revised top of release 1.3, made on run T18 in the clean
rebuild of commit fa11445 with the ECO stage that repairs only the nets of
the change. It adds 31 cells, removes 6 and reroutes 196 nets, within its
goals (``eco_rev2.rst``, section 7), and its whole sign-off passed.

4. Margins
==========

The final slack of each level at SS and FF and its static drop against its
share are listed below, from the whole sign-off runs P10 and T16. Flat
timing of both levels (own check on the same layouts) reads hold inside
the partitions at +11.4 ps at FF, the same as the partition alone, so the
6 ps that the plan keeps inside the partition for flat timing was not
needed here. The partition's repair keeps it: 12 ps at the tree and 8 ps in
the ECO stage.

==========  ==========  ==========  ==========  ==========  ==============  ==========
Level       Setup SS    Setup FF    Hold SS     Hold FF     Drop, full      Share
==========  ==========  ==========  ==========  ==========  ==============  ==========
Partition   +17.0 ps    +186.7 ps   +30.3 ps    +11.4 ps    0.215%          0.4%
Top         +28.4 ps    +222.4 ps   +23.8 ps    +9.1 ps     1.56%           2.0%
Top, E1     +28.3 ps    +223.0 ps   +23.8 ps    +9.1 ps     1.56%           2.0%
==========  ==========  ==========  ==========  ==========  ==============  ==========
