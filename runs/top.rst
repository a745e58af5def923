.. ============================================================================
.. top.rst : layout runs of the top level, placement to sign-off
.. ============================================================================

=====================
Top level layout runs
=====================

The runs below took the top from its placed database to GDS and sign-off.
Each ran ``make top-final`` and ``make top-layout`` at six threads, and the
sign-off figures come from ``signoff run signoff/tcu.toml --only
timing,layout``. Slack is at SS (setup) and FF (hold), in ps. Figures of the
layout tool are from its own extraction in ``build/tcu/final/tcu.timing.rpt``.

1. Scan flops lost their placement group
========================================

The first placement with scan put 2,100 cells of the four-way pick in the
east arm and left 22% of the die over its routing capacity. The scan stage
makes each flop anew under its old name, and the new flops were in no group,
so the pick region held only its logic gates::

    region pick: 4301 instances               (floorplan)
    GROUPS 1 ; - pick ... 3049 members         (scan.def)
    [INFO GRT-9011] ... 22.1% of the die is above 100%.

The scan stage now puts each new flop into the group of the one it
replaces.

==========================  =======  =====
Figure (placement)          Before   After
==========================  =======  =====
Die over 100% routing use   22.1%    0.0%
Setup slack estimate        -103     +33
==========================  =======  =====

2. Macro pins off the routing tracks
====================================

Detailed routing stopped at once with ``DRT-0073``: 2,226 pins of the
partitions and register files had no access point. The floorplan placed the
macros exactly where it computed, which put the M5 pins of the mirrored
partitions and the M4 pins of the register files between tracks. The macros
are now placed without ``-exact``, and the placer moves each onto the tracks
by a few nanometres.

3. Register file pins and partition edges
=========================================

With the partition's larger final abstract, detailed routing ended with 902
violations. Nearly all were M4 spacing at the pins of the mirrored register
files (x = 262 um), whose pins now lay under M5 tracks, so that the router
dropped its vias onto the pins next to the files' own supply stripes. The
rest were M6 straps of the channels ending 36 nm from a partition's edge::

    violation type: Corner Spacing   srcs: net:_01763_ net:VDD
        bbox = (262.0040, 61.4160) - (262.0210, 61.4400) on Layer M4
    violation type: Metal Spacing    srcs: net:VDD inst:u_part3
        bbox = (128.7120, 6.6930) - (128.7480, 6.9810) on Layer M6

Each register file column now stands with its pins midway between two M5
tracks, and the partitions' grid has a halo of 0.54 um.

=========================  ======  =====
Figure                     Before  After
=========================  ======  =====
Detailed route violations  902     0
=========================  ======  =====

4. First sign-off with the partition's views
============================================

The tree balanced the partitions' clock pins against their insertion delay
(latency 173 to 437 ps on ``clk``). Sign-off then failed on setup into a
partition (``mrg_credit``, -60 ps) and out of one (``scan_out[0]``, -42 ps),
on 9 slew limits, and on supply drop at the register files (2.74%, limit
2.0%)::

    fail drop/VDD: 2.7414 % (at most 2), 19.2 mV at u_expbuf.g_pair[0].u_ram_low.u_macro

The top's M5 straps, at 5.4 um, crossed each register file only once per
net. Each file now has its own M5 straps at 1.08 um and M6 at 2.16 um, which
brought the drop to 1.9%. The setup misses came from routes that left the
crossing over a partition and came back, which the next runs cut down.

5. Dead ends: pins in the arms, repair on global routes
=======================================================

Two changes were tried and taken back. Letting the cells that meet the
partitions' inner pins stand along the pin clusters in the horizontal
channel crowded the east arm beside the crossing to 149% and stopped global
routing (``GRT-0232``). Design repair on the global routes read the detours
round the crossing as long wires and added 4,146 buffers, which stopped the
incremental global route the same way. Repair on the global routes now sizes
and buffers for timing only.

6. Clock tree skew and edges
============================

The second sign-off run met every limit but slack and clocks::

    fail setup/func/SS: -0.031991 ns, u_pick/read_index[6]$_SDFF_PP0_/QN to u_pick/pick_payload[27]$_DFFE_PP_/D
    fail port_skew/func/SS/clk: 0.066078 ns (at most 0.04545), u_expbuf.write_pointer[4]$_DFFE_PP_/CLK
    fail slew/func/TT: 130.83 ps (at most 60), u_expbuf.write_gray[8]$_DFFE_PP_/CLK; 292 of 2520 pins over

The tree builder had spent up to 60 ps of skew between leaves of the merge
clock, against the pick loop, and the register files' clock pins, hung on the
nearest leaf nets 30 to 45 um away, slowed those leaves' edges. Each register
file pin got a leaf buffer of its own beside it, and the skew limit went to
20 ps. A source port's buffer had also been placed in the channel, 85 um from
its port, once port buffering moved behind the scan stitching. The source
links' buffers are now kept as placed, with slower buffers on the inputs for
the partitions' hold.

7. Tree buffers outside the pick's region
=========================================

The first whole sign-off run passed slack, DRC, LVS, equivalence, the RTL
check and the levels check, and failed on clock slew at TT (99 ps, 622
pins), on supply drop and on two unread address bits. The slowest leaves
were driven from the crossing, up to 75 um from their flops: new tree
buffers belong to no placement group, and the legalizer kept them out of the
pick's region. Each tree buffer whose flops all lie in one group now joins
it, at their centre, and the leaves hold 12 flops at most. The register
files' clock pins are now behind clock gates of their own in the RTL and
stay on their gates' nets.

The partitions' registers then stood about 40 ps ahead of the top's, and the
source inputs missed setup by 24 ps. One buffer on each net into the
partitions' clock pins took that back. The ingress hold at FF, which
extraction made up to 8 ps worse than the estimates, is met by a hold buffer
as port buffer where the estimate shows less than 15 ps of hold and more
than 60 ps of setup.

8. Results
==========

The table gives each run that decided something, with the layout tool's
final figures (runs 1 to 3) and those of the sign-off (runs 4 to 8). Run 7
is the first whole sign-off run, run 8 the last.

===  ==========  ========  ========  =========  ===========  ====  ========  ========
Run  Stage       WNS (ps)  TNS (ps)  Hold (ps)  GR overflow  DRC   Cell um2  Drop (%)
===  ==========  ========  ========  =========  ===========  ====  ========  ========
1    placement   -103      -1120     -23        22% of die   --    --        --
2    detail rte  --        --        --         0            stop  --        --
3    final       +69       0         +5         0            0     --        --
4    sign-off    -60       -64       +0         0            0     2,019     2.74
6    sign-off    -32       -78       -1         0            0     2,019     1.90
7    sign-off    +19       0         +8         0            0     1,993     4.83
8    sign-off    +11       0         -0.5       0            0     1,925     1.56
===  ==========  ========  ========  =========  ===========  ====  ========  ========

Run 3 was timed without the partition's views. Overflow is against the
physical tracks: the last runs end global routing 110 to 146 tracks over the
capacity less the 25% layer adjustment, on about 100 gcell edges, each with
free tracks left, and detailed routing closes with no violation. DRC is the
router's count and the sign-off deck's, which judged 111 of 551 windows and
left aside 242,529 markers of rules that stock blocks break too.

The drop follows the partition's own power from its latest whole run. Run 7
took 68.8 mW a copy and read 4.83% (VSS), with the M7 straps already at
twice the pitch of the partitions' M6 (5.91% before). Once the partition
gated its register files' clocks it took 22.4 mW, and run 8 read 1.17% on
VDD and 1.56% on VSS.

Run 8 missed hold at FF by 0.5 ps at two ingress bits (``src_data[1343]`` to
``u_part2/src_data[319]``), which kept it from a pass together with the
missing row of ``runs/signoff.csv``. A slower hold buffer at every port with
setup to spare, tried after it, cost 365 ps of setup and was taken back.

9. Plain port buffers, matched trees and the ECO stage
======================================================

Runs T10 to T15 followed the source-link analysis in ``source_links.rst``
and took the partitions of runs P7 to P10. Slack is the layout flow's on
its final extraction.

====  ======================================================  ==========  ==========
Run   Change                                                  Setup SS    Hold FF
====  ======================================================  ==========  ==========
T10   No hold buffer swaps in the tree stage, stage chosen    -16.9 ps    +9.3 ps
      by the partitions' mean arrival (partition P7)
T11   One plain port buffer on every source link              -30.4 ps    +9.6 ps
T12   ECO stage, partition P8                                 -28.5 ps    +9.7 ps
T13   Partition P9                                            +11.4 ps    +9.7 ps
T14   Partition P10                                           -7.5 ps     +10.2 ps
T15   Low-threshold clock tree                                +34.2 ps    +8.8 ps
====  ======================================================  ==========  ==========

T10 still gave the data ports the hold buffers of the placement stage, and
their 57 ps at SS missed the partition's setup arc. In T11 the worst ends
were the partitions' scan outputs in mission mode, which P8's budget of
550 ps mended. From T12 on the worst ends were the source valid inputs.
With regular-threshold tree buffers the partitions' flops lay 9 to 18 ps
ahead of the top's at SS and 8 to 16 ps behind at FF, as the top's tree
slowed more from FF to SS than the partitions' low-threshold trees did, and
each of the three buffer sizes tried ahead of the partitions' clock pins
put them 18 to 32 ps behind at both corners::

    clock: partitions against the top's mean with no stage, -15.7 ps SS, +15.6 ps FF
    clock: partitions against the top's mean with BUFx3_ASAP7_75t_R, +19.8 ps SS, +27.5 ps FF

With low-threshold buffers in T15 the partitions lie at -6.4 ps at SS and
+3.2 ps at FF without a stage. The ECO stage ran in T12 and T14, where the
extracted layout missed the 5 ps setup margin, and its detailed routing
left no violation. On T13 the sign-off's timing alone passed setup
(+22.0 ps) and hold (+6.7 ps at FF), and only the two pending rows of the
earlier hold miss failed.

10. Views timed one input at a time
====================================

The read-back of run T15's timing view missed its 5 ps by one figure, the
hold of ``exp_ready`` at SS (73.1 ps in the view, 80.5 ps on the layout).
The view's table at slews 0 and 0 held 58.71 ps, and OpenROAD on the layout
with the view's own conditions read 51.35 ps, 7.36 ps apart at every slew
tried. The layout tool, which writes the views, found its worst path
through an OAI331 whose net drives two of its inputs, and timed that arc as
both inputs switching together (12.84 ps), where the sign-off's timer takes
one input at a time (31.72 ps). With the layout tool's timer set to take
them one at a time for the views of both levels, the top's view agrees with
its layout within 0.7 ps.

The partition's views changed in 195 of 3,262 tables at SS, all shorter,
since the joint timing had been the more pessimistic: the setup of
``mrg_credit`` by up to 14.6 ps, the hold of ``rst_n`` by 8.1 ps and the
hold of the source valid inputs by 5.4 to 6.3 ps. The top, built again on
them as run T16, is listed below against T15, from the whole sign-off of
each.

=======================  ==========  ==========
Figure                   T15         T16
=======================  ==========  ==========
Setup at SS              +22.2 ps    +28.4 ps
Hold at FF               +8.1 ps     +9.1 ps
Placed cells             14,729      14,579
Cell area                1,935 um2   1,938 um2
Power at full load       115.5 mW    115.6 mW
Static drop, full load   1.56%       1.56%
=======================  ==========  ==========

11. Not checked
===============

Hold inside the partitions under flat timing and the skew through the
hierarchy were not measured here: the sign-off times the partitions by their
views. Its skew figure (37 ps) counts only the top's own registers.
