.. ============================================================================
.. trees_1_4.rst : clock trees, bank gates and margins of release 1.4
.. ============================================================================

=================================================
Clock trees and bank gates of release 1.4
=================================================

Release 1.4 rebuilds the clock trees of both levels, moves the partition's
source-link hold from delay cells to an early clock for the capture
registers, gives wide register banks clock gates of their own and derives
every repair margin from the stage's parasitics. The plan is in the TCU
specification, sections 8.4, 10 and 11, and its review in the TCU design
review, section 4. Each try below was judged at the tree stage on the
layout flow's own placement parasitics, and the kept ones at the ECO, on
the flow's extraction. Runs P12, P13, T19 and T20 are development builds
of the kept changes, measured with the sign-off's extraction by the flat
timing, skew, insertion and power ratio checks. They are not the release's
clean rebuild.

1. Partition tree
=================

Release 1.3's tree (run P11) reached the flip-flops through two BUFx12
ahead of the root gate, the wrapper's ICGx1 and four levels of BUFx12, at a
mean of 277 ps at SS at the tree stage. Its source data pins took 511 delay
cells and repair added chains beside them. The tries on release 1.3's
netlist are listed below, tree-stage figures, insertion at SS and FF.

====  ================================================  ===========  ============  ========================
Try   Change                                            Insertion    Delay cells   Outcome
====  ================================================  ===========  ============  ========================
1     SLVT buffers up to BUFx24                         444 / 233    --            The ICGx1 root gate drove
                                                                                   38 fF at 588 ps of slew
2     1, root gate ICGx8DC                              193 / 126    1,477 (1,010  Kept
                                                                     on links)
3     2, capture leaves hung one level higher by hand   231 / 145    --            Capture registers spread
                                                                                   145 to 216 ps at SS
4     2, capture registers asked 30 ps ahead            201 / 134    851 (0 on     Kept
                                                                     links)
5     4, scan_en's own paths left untimed in repair     201 / 134    --            Kept: scan_en took 241
                                                                                   buffers, not 1,413
6     4, smaller SLVT buffers (BUFx4 to BUFx12)         232 / 146    532           Insertion
7     4, root gate ICGx5 and a BUFx12 root buffer       244 / 158    --            Insertion
====  ================================================  ===========  ============  ========================

Try 4 asks the builder for the offset through the layout tool's latency as
skew: the 520 capture registers landed between 164 and 168 ps at SS, 36 ps
ahead of the mean, and between 103 and 112 ps at FF, 24 ps ahead. With the
capture registers early, repair put its hold delay on the register files'
write data instead (718 of 1,424 delay cells at the ECO), since the files
were clocked after them. With scan_en's paths timed at the trace clock, the
capture offset also cost the enable's tree over a thousand buffers.

2. Register file clocks
=======================

The capture registers launch the register files' write data through one
inverter, and the file model asks for 50 ps of hold, so the write clock
must not reach a file after the capture registers. The tries are listed
below with the worst lead of the write clock over the capture registers
(write clock late against capture early, FF and SS) at the tree stage.

====  =====================================================  ============  ===========  =======================
Try   Branch                                                 Lead (ps)     Insertion    Outcome
====  =====================================================  ============  ===========  =======================
1     A BUFx24 a file on a first-level tree net (try 4)      -39 / -56     134 / 201    11 pins over the TT
                                                                                        slew limit
2     A buffer a file or a pair on the root gate's net       -5 / -10      148-155 /    Root net overloaded,
                                                                           217-224      slews up to 168 ps
3     A BUFx24 beside the root gate, a BUFx16f a pair        -33 / -50     --           Wire from the gate
4     The same spine tapped at the middle of the pin row     -19 / -35     128 / 193    --
5     Root gate placed above the pin row before the tree     --            +9 / +16     Rejected
6     An inverter spine at the row's middle                  -15 / -24     --           70 ps of slew at a
                                                                                        tree buffer
7     Four inverters a column from the root gate, last       -10 / -26     130 / 198    Kept
      stage split for write and read gates
====  =====================================================  ============  ===========  =======================

The far columns lie about 114 um of M5 from the root gate, about 40 ps at
FF on a repeated line, so no branch behind the root gate reaches them
ahead of the capture registers. Try 7 took the delay cells at the ECO from
1,424 to 721, 217 of them on the write data, with 183 on the source links.
The chains' nets first shared their names with the inverters that drive
them, and the sign-off's extraction then gave those 20 nets no
parasitics; they are now named apart.

3. Bank clock gates in layout
=============================

The bank gates of the TCU specification, section 10.3, came from the RTL
with the wrapper's ICGx1. The builder hung a buffer tree below each one and
balanced the rest of the tree to it, as listed below for the partition at
the ECO (runs with the margins of section 4).

=========================  =========  ==========  ============  =========  =========
Bank gate cell             Cells      Insertion   Delay cells   Setup SS   Hold FF
=========================  =========  ==========  ============  =========  =========
ICGx1 (the wrapper's)      20,162     227 / 145   1,480         +40.6      +7.5
ICGx5 (run P12)            19,544     213 / 138   971           +39.2      +7.2
=========================  =========  ==========  ============  =========  =========

At the top the same cells left its registers at 510 ps at SS and its route
stage at -47.6 ps of setup. With ICGx5, of the same 2.35 fF clock pin and
five times the drive, the top's final layout met setup by 28.6 ps and hold
by 8.2 ps on the flow's extraction (run T19).

The partition's whole sign-off run on run P12 passed 26 checks and failed
two. The record check failed as expected, since the figures moved (setup
+50.7 ps against +1.2 ps, 20.5 against 22.5 mW). The rtl check failed
because its reader took the output queue's entries, an array written on 24
gated clocks, as a memory of many clocks that no cell maps:

.. code-block:: text

   run error read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Each gated entry, of the output queue and of the top's head buffers, is now
a register of its own in its gate's block (``g_slot[i].value``,
``g_part[p].g_entry[k].value``), and the array is read from them.

4. Repair margins
=================

The stage margin run record, section 1, gives how far each stage's
parasitics read from the sign-off's on runs P11 and T18. Its first use took
the 99th percentile of hold optimism at every stage (8 ps on placement,
12 ps on global routes in the partition, 17 ps on the top's global routes).
The partition then ended at 800 delay cells with hold at +11.2 ps after the
ECO, padded by the route stage, and the top's global routing stopped at an
overflow of 74,861. Hold before the ECO therefore takes the mean of the
optimism, and the ECOs the 99th percentile of their extraction's, as the
TCU specification, section 8.4, states.

5. Top tree
===========

The top's tree was judged on release 1.3's netlist and partition views,
with the partitions' clock pins as the figure at the tree stage.

====  ========================================================  ============  ================
Try   Change                                                    Pins at SS    Outcome
====  ========================================================  ============  ================
0     Release 1.3 (run T18), LVT buffers, stage BUFx3           149 ps        --
1     A hand-placed buffer at each pair of partition pins       127 ps        Builder added two
                                                                              stages ahead of it
2     SLVT buffers up to BUFx24                                 103 ps        A BUFx3 stage
                                                                              still kept
3     Latency asked on the partitions' pins                     --            Removed by the
                                                                              builder
4     2, the top's registers asked ahead by the view's latest   114 ps        Kept, no stage
      less its mean
5     On release 1.4's netlist, leaves of up to 24 flip-flops   102 ps        Kept (run T21)
      within 25 um instead of 12 within 15 um                   (sign-off)
====  ========================================================  ============  ================

On release 1.4's netlist the top's registers, behind the merge and bank
gates, could not be made as early as the partitions: a further 28 ps asked
ahead moved them by 10 ps, and leaves of 24 flip-flops instead of 12 by
6 ps. The partition stage kept a BUFx4. The placement estimate also read
the top's long trunk wires short: on the sign-off's extraction the
partitions' pins are reached at 151 ps at SS, 46 ps of it on the 129 um of
M6 from the root buffer. A non-default rule of wider wires on the tree's
root nets brought the pins from 161.5 to 153.8 ps (late arrival at SS) and
the top's final setup from +28.6 to +36.3 ps, and is kept. Run T19 was
made before it.

6. Results of the development builds
====================================

Runs P12 and T19 are the first build of the kept changes. Run P13 gives the
gated entries registers of their own (section 3) and asks the capture
registers 38 ps ahead: asked 30 ps, the builder gave them 25 ps at SS on
that netlist, and 302 delay cells came back on the source links. Run T20,
on P13's views, adds the wider root wires, and keeps a stage ahead of the
partitions' pins only if it brings both corners closer: the old choice, the
smaller of the larger offsets, took a BUFx3 that moved the partitions from
-1.6 to +14.3 ps behind the top at FF, the top's hold repair put 2,615
buffers on their inputs, and global routing failed. Renaming the entries
also moved the partition's tree from 213 to 233 ps of mean insertion at the
ECO, with no other change.

The figures are listed below against release 1.3 (runs P11 and T18).
Slack, skew and insertion are the flat check's, power the power ratio
check's, both on the sign-off's extraction. Power rests on the register
files' typical-only views and is an estimate.

=============================================  ===========  ===========  ===========  ==============
Figure                                         P11, T18     P12, T19     P13, T21     Goal
=============================================  ===========  ===========  ===========  ==============
Mean insertion of ``clk`` at SS, flat          413 ps       357 ps       323 ps       330 ps
Mean insertion of ``clk`` at FF, flat          245 ps       237 ps       218 ps       --
Skew of ``clk`` at SS and FF                   30.0 / 22.7  78.0 / 56.8  92.1 / 57.7  100 ps
Delay cells on a partition's source links      1,056        95           72           300
Delay and hold cells on the top's links        0            3            0            0
Partition setup at SS (sign-off)               +1.2 ps      +50.7 ps     +48.1 ps     +20 ps
Top setup at SS (sign-off)                     +21.3 ps     --           +41.9 ps     +15 ps
Flat setup at SS                               +23.3 ps     +47.9 ps     +59.0 ps     +15 ps
Flat hold at FF                                +8.3 ps      +5.4 ps      +4.0 ps      0
Full-load standard-cell power                  39.29 mW     29.48 mW     28.67 mW     36.0 mW
Quarter-rate ratio                             38.6%        37.2%        36.9%        35%
Idle ratio                                     8.9%         11.4%        10.8%        9%
Partition cells                                21,920       19,544       19,811       --
=============================================  ===========  ===========  ===========  ==============

Run P13's whole sign-off passed every check but the record, whose figures
moved. Run T20's passed every check but the levels check, since P13 had not
yet had its whole run when T20's ran, and the record. Run T21, the same top
with leaves of up to 24, passed the same checks and failed the same two,
with setup +41.9 ps and hold +4.0 ps. The register
revision 2 ECO on run T20 keeps every frozen view once the names of the
cells that it removes are those of the new netlist, and meets its goals
(27 cells added, 6 removed, 211 nets rerouted, +41.4 ps of setup), on a
sign-off run of the frozen, slack, goals and equivalence checks only.

The skew check failed on run T20: 108.6 ps at SS, from the partitions'
ungated capture registers at 308 ps to the top's head buffer entries of
partition 3 at 417 ps, with a mean insertion of 349 ps. Those entries' bank
gates drove three levels of the top's leaves of 12, and the top's registers
sat 30 ps after the partitions'. A stage ahead of the partitions' pins that
would close that gap moved them at least 14 ps behind the top at FF, which
the top's hold repair answers with thousands of buffers. With leaves of up
to 24 (run T21) the top's registers come 28 ps earlier, the partitions'
pins are reached at 102 ps instead of 129 ps, and the skew is 92.1 ps.

The full-load power fell by 10.6 mW, most of it in the partitions, whose
output queue entries are no longer clocked in every cycle (6.24 mW a
partition on run P12, against 8.28 mW). The power with tracing off fell by
0.40 mW only, so the idle ratio rose from 8.9% to 10.8%, as the TCU
specification, section 11, foresees for savings inside the partitions. The
clock tree and gates take 1.42 mW with tracing off on runs P13 and T21
(1.67 mW on P12 and T19), against 1.34 mW in release 1.3: the ungated
branches of the SLVT trees, padded to the gated trees' insertion, and the
larger root cells toggle in every cycle.

7. Skew with the register files
===============================

The skew check skipped the register files' clock pins. Taken over them as
well, on the layout of the ``COUNT`` correction with the trees of runs P13
and T21 (runs P13 and T22), the skew through the hierarchy was 137.2 ps at
SS and 87.1 ps at FF, against 109.4 ps at SS over the flip-flops alone.
The earliest sinks were the partitions' register file write clocks at
254.9 ps, 28 ps ahead of the capture registers, and the latest the top's
pick entries at 392.1 ps, three buffer levels below their bank gates. The
partitions' flip-flops sat 40 ps ahead of the top's at SS and 12 ps at FF,
while the placement estimate that judges the partition stage gave 21 ps
and -2 ps.

The tries are listed below, each a top from floorplan to global routing on
the partition named. Link hold cells are the top's hold cells on the
source links after its tree stage, and on run T22 in its final layout.

====  ============================================  ===========  ==========  ===============  ===============
Run   Change                                        Stage kept   Link hold   Overflow         Skew SS / FF
                                                                 cells
====  ============================================  ===========  ==========  ===============  ===============
T22   Trees of P13 and T21, ``COUNT`` corrected     None         57          300              137.2 / 87.1
T23   P14: regular-Vt file chains; stage judged     None         470         6,314, failed    --
      with the extraction's offsets
T24   P14, leaves of 40 within 50 um                BUFx3        1,491       32,010, failed   --
T25   P14, leaves of 32 within 40 um                BUFx3        1,075       17,752, failed   --
T26   P15: P14, capture registers asked 48 ps;      BUFx2        1,187       36,765, failed   --
      leaves of 40
T27   P15, leaves of 32                             BUFx2        --          25,224, failed   --
T28   P16: P14, source links' hold counted from     BUFx2        1,090       16,226, failed   --
      10 ps before the partition's mean
T29   P17: the same from 15 ps before               BUFx3        17          332              53.8 / 44.8
====  ============================================  ===========  ==========  ===============  ===============

Regular-Vt inverters in the register file chains bring the write clocks to
about 5 ps ahead of the capture registers at SS and 12 ps at FF, retimed on
run P13's parasitics. Any stage that moves the partitions later at SS, to
meet the top's gated entries, also moves them later at FF, where the top
launches the source data from its own mean. The source links' hold then
fell to the top, whose hold repair crowded the top edge with hold cells,
and the top's global routing failed. Asking the capture registers further
ahead did not cover it. Counting the links' minimum delay at the partition
from 15 ps before its mean moves that hold into the partition, which takes
543 delay cells on its source links (72 on P13) and leaves 17 hold cells on
the top's. Run T29 routes with an overflow of 332 and keeps a BUFx3 stage
ahead of the partitions' pins. Flat timing on the layout tool's extraction
gives +39.1 ps of setup at SS and +7.5 ps of hold at FF. The clean
rebuild of commit ab46db7 made the same layouts, and on the sign-off's
extraction the skew is 54.3 ps at SS and 48.0 ps at FF.

8. Not done
===========

The layouts of runs P17, T29 and E4 passed their whole sign-off runs and
every own check in the clean rebuild of commit ab46db7
(``count_layout.rst``), but no release run was made on them. The power
left on with tracing off, and with it both ratios, is open, and so are the
mean insertion and the delay cells on the source links against the
release 1.4 goals.
