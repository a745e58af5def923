.. ============================================================================
.. integration.rst : notes for integrating the TCU into the chip
.. ============================================================================

===========================================
Pornic-TCU trace capture and merge unit
===========================================
Integration notes
-------------------------------------------

1. Block
========

The TCU is delivered as one hard block ``tcu`` of 286.74 x 188.46 um, with
its four partitions ``tcu_part`` placed inside it. It takes 32 trace source
links and the chip's sync count, and drives one 128-bit export link. Port
behaviour is specified in the TCU interface specification, and the sizes,
floorplan and clocking in the TCU specification. Two revisions are
delivered, which differ only in the register block: release 1.3 with
register revision 1, and its revision 2 top, made as an ECO of release
1.3's routed top. Release 1.3 replaces release 1.2, whose idle report could
read complete one cycle early (section 5), and releases 1.0.1 and 1.1, whose
picks can stop for good after a long export stall (section 6). The figures
below are those of release 1.3's revision 1 top (runs P11 and T18) unless
another run is named. The clocks, port timing, supply and power (sections
2, 4, 8 and 9) are given for the layouts with ``COUNT`` corrected (runs
P17 and T29).
Every figure names the run that made it; the runs are listed in the
project's run table.
Figures of power and IR drop rest on the register files' typical-only
views and are estimates.

2. Clocks and resets
====================

The block needs the two clocks listed below.

=============  ===========  ==========  ===========================================
Clock          Port         Frequency   Notes
=============  ===========  ==========  ===========================================
Trace clock    ``clk``      1.1 GHz     Shared with the sources and the sync count
Export clock   ``exp_clk``  800 MHz     Asynchronous to ``clk``
=============  ===========  ==========  ===========================================

The insertion delays from each clock port to the mean arrival at the flops
are listed below, from the sign-off of run T29, for the trace clock counting
the partitions' own trees as their views give them. The port budgets of
section 4 count from these arrivals.

=============  ==========  ==========  ==========
Clock          SS          TT          FF
=============  ==========  ==========  ==========
``clk``        345 ps      267 ps      225 ps
``exp_clk``    143 ps      108 ps      89 ps
=============  ==========  ==========  ==========

The insertion files of the hand-off views give 325, 252 and 214 ps for
``clk`` and 118, 92 and 78 ps for ``exp_clk``, from the layout flow's own
extraction of the same layout. Flat over both levels (own check ``make
check-skew`` on runs P17 and T29), the trace clock reaches its 19,357 flops
with a mean insertion of 354 ps at SS and 234 ps at FF. Its skew, over the
flops and the 68 clock pins of ``clk`` on the register files, is 54.3 ps at
SS and 48.0 ps at FF, against a limit of 100 ps (48.1 and 35.6 ps over the
flops alone). The register files' pins lie from 313.0 to 359.4 ps at SS.

Both clocks must run whenever either reset is asserted, and in scan shift
both run at 100 MHz. The resets are listed below. Each is asserted low and
may be asserted and released asynchronously. Either can be asserted alone,
and their order of release is free.

=============  ============================  ===============================================
Reset          Minimum length                Notes
=============  ============================  ===============================================
``rst_n``      32 cycles of ``clk``          Also resets the sources' link logic
``exp_rst_n``  16 cycles of ``exp_clk``      Records in the export buffer are lost
=============  ============================  ===============================================

After ``rst_n`` rises in cycle c, the 64 initial credits of each source
start in cycle c + 16 or c + 17 and follow one a cycle, and
``STATUS.READY`` reads 1 from 2 cycles after the last initial credit (TCU
interface specification, sections 4.3 and 5.2).

The sync count ``sync_count`` must step by one in the cycles that the TCU
interface specification, section 3, gives, which begin before ``rst_n``
rises. It must be the same count from which the sources take their stamps.

3. Source links
===============

Source i uses bit i of ``src_valid`` and ``src_credit`` and bits 64i+63 to
64i of ``src_data``. Sources 0 to 15 enter on the north edge and 16 to 31 on
the south edge. A source must keep the rules listed below.

================  ===============================================================
Rule              Requirement
================  ===============================================================
Order             Its stamps do not decrease from event to event.
Lateness          An event is presented no later than the count S + 48, which
                  includes the source's own pipeline and the link wires.
Retirement        Without a credit it holds its retirement.
First credit      It discards the events that it retired before its first
                  credit after a reset.
Reset release     Its link logic leaves reset within 8 cycles after ``rst_n``
                  rises at the block's port.
================  ===============================================================

A credit returns 2 cycles after its event arrives. A source whose own delay
from a credit pulse to the event that it allows is under 62 cycles can
therefore send in each cycle. A source that breaks the lateness rule sets
``STATUS.LATE`` and its bit of ``LATE_SOURCES``, and its events may then
leave out of order.

Inside the block a source link passes one port buffer and about 5 um of
wire to its partition, where hold on the link is repaired. The chip's own
minimum delay of 0 ps at the port is enough.

4. Port budgets
===============

The port budgets are listed below by mode. Each counts from the mean clock
arrival of section 2, and the minimum delays are 0. The budget is the time
that the chip takes outside the block, so the block meets the rest of the
cycle less the clock's uncertainty.

=============================  ==============  ===========  ===========  ==================
Ports                          Clock           ``func``     ``shift``    Worst setup, T29
=============================  ==============  ===========  ===========  ==================
Source links, in and out       ``clk``         455 ps       2.5 ns       +74.2 ps
``sync_count``                 ``clk``         500 ps       2.5 ns       +141.3 ps
Register port, in and out      ``clk``         410 ps       2.5 ns       +173.3 ps
Export link, in and out        ``exp_clk``     500 ps       2.5 ns       +277.9 ps
Scan ports                     ``clk``,        450 ps,      2.5 ns
                               ``exp_clk``     chain 18
                                               625 ps
=============================  ==============  ===========  ===========  ==================

The resets ``rst_n`` and ``exp_rst_n`` are bounded at 500 ps from their
clock's edge to the first synchronizer stage, with no hold check.

The top's worst setup slack of run T29 (+44.3 ps at SS) lies inside its
pick, and its worst hold slack is +5.6 ps at FF. The block's timing view,
read back at SS and FF (``make views-check`` on run T29), times every port
group within 1.2 ps of the block's own timing on its layout, against the
check's limit of 5 ps. The table's worst setup of each port group is that
timing's at SS, on the layout flow's extraction. The views of both levels time
the inputs of a gate that share a net one at a time, as the sign-off's
timer does. The view's delay arcs carry no derate, so the chip's own 5%
derate must be applied to it as to any cell.

5. Register port
================

The register port is a four-phase request and acknowledge transfer on
``clk``. No transfer is acknowledged while the trace domain is in reset.

A trace starts with a write to ``ENABLE``. The write waits for
``STATUS.READY`` after a reset and for the close of an earlier change.
A write that waits for ``READY`` after a reset is acknowledged in cycle
c + 82 or c + 83, c being the cycle in which ``rst_n`` rises (TCU interface
specification, section 10.1).
A write that waits for an earlier change is performed in the cycle in which
the count reaches E + 64 of that change and acknowledged in the next, 81
cycles after the earlier write's ``cfg_ack``. ``CHANGE_COUNT`` then gives
the effective count E. Events stamped from E on follow the new setting, and
earlier ones the old setting. To end a trace, write 0 to ``ENABLE`` and
read ``STATUS`` until ``CHANGING`` is 0, ``IDLE`` is 0xF and ``EMPTY`` is 1.
Every event accepted before that read has then left the export buffer, and
at most three of their records still wait at the export link, or the
events were lost in the buffer by an export reset. The reading can be
trusted in any cycle, during and after an export reset too: a partition
whose record an export reset holds before the buffer reads 0 in ``IDLE``
until the record is written. A trace reset loses every held event, and a
read after it speaks only for the events accepted since (TCU interface
specification, section 5.2). Releases before 1.3 can show the reading one
cycle early, and during an export reset with a record held; on them, read
it again after the export domain has left reset.

``STATUS.LATE``, ``ORDER`` and ``AGE`` are sticky and cleared by writing 1.
Register revision 2 adds ``STATUS.FULL``, sticky in the same way, which is
set while the merge holds a record that the full export buffer cannot
take, so that a tester can see whether the export link held a run back.
``ID`` tells the revisions apart (0x54435501 and 0x54435502). A tester
should read the flags at the end of each trace. ``RECORDS`` and
``DISCARDS`` count modulo 2^32.

6. Export link
==============

The export link is a valid and ready link on ``exp_clk``, on the east edge.
Record stamps are exact and the order is guaranteed only while the receiver
accepts on average at least one record in four export cycles, over any
interval of 16,384 trace cycles. A slower or stalled receiver makes records
carry the ``AGE`` flag and sets ``STATUS.AGE``. The merge itself runs at one
record per trace cycle, and a full-rate burst fills the 256-record export
buffer in about 940 trace cycles before the sources are held back.

Release 1.2 changes the merge only in the age state. Outside it, the
stream, its latency and its throughput are those of release 1.1. In the age
state each pick now takes the oldest candidate, so the merge goes on after
a stall of any length, where release 1.1's picks could stop for good once
three held events lay more than 32,768 counts apart. Records written in
the age state carry ``AGE`` as before. Each pick now takes the oldest of
the events that it sees, an event's full stamp is right while it is
younger than 65,536 counts, and every accepted event is exported once. The age state
ends only when the unit holds no event, so after a long stall a tester or
driver that wants ordered records again writes 0 to ``ENABLE``, waits for
``STATUS.AGE_STATE`` to read 0 and writes the enables again (TCU interface
specification, section 8.3). No register tells release 1.2 from release
1.1, since ``ID`` keeps the register revision. The two differ only after a
stall that the receiver's stated rate rules out, where release 1.1 stops.

Release 1.3 changes only ``STATUS.IDLE``, which now waits until a
partition's last record has been written into the export buffer (section
5). The stream and every other register are those of release 1.2.

7. Floorplan and pins
=====================

The block is a rectangle of 286.74 x 188.46 um (54,039 um2). The delivered
LEF is the reference. The pin sides are listed below. Every signal pin is on
M4 or M5 at the die edge.

=======  ==============================================================================
Side     Pins
=======  ==============================================================================
North    Source links 0 to 15, on M5
South    Source links 16 to 31, on M5
East     ``exp_clk``, ``exp_rst_n``, export link, register port, scan
West     ``clk``, ``rst_n``, ``sync_count`` (at mid height)
=======  ==============================================================================

Each source's 66 pins lie together, outward of the partition that serves
it. The block routes signals on M1 to M7 and its supply grid on M8 and M9,
and its abstract blocks every layer over the whole block, so no chip wire
can cross it. Each port has a buffer inside a strip of 4.32 um along the
block's north and south edges, or near its pin on the east and west edges.
The block needs no keep-out beyond its outline.

8. Supplies and bumps
=====================

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal. Its grid
ends in M9 straps of 1.6 um on an 8 um pitch, and it is fed from 24 bumps
on a 50 um grid centred on the block, 6 columns by 4 rows, the rows
alternating ``VDD`` and ``VSS`` from the south. Two rows pass over the
export buffer in the east column. The IR analysis takes each bump as points
every 2 um along the M9 straps of its net under a 16 um pad.

The static drop is listed below. The figures at full load are the
sign-off's (runs T29 and P17), and those at 1.25 times full load come from
the own check ``make check-ir-maps`` on the same layouts, which scales the
sign-off's drop maps and adds the two levels. The worst drop of the top lies
at the east edge, at (286, 79) um on ``VDD``, and over the partitions next
to the vertical channel, at (186, 49) um on ``VSS``.

=====================  ===================  ==============  ==============
Level                  Limit                VDD             VSS
=====================  ===================  ==============  ==============
Top, full load         2.0%                 --              1.41%
Partition, full load   0.4%                 --              0.21%
Top, 1.25 x            2.5%                 1.41%           1.76%
Partition, 1.25 x      0.5%                 0.25%           0.26%
Both, 1.25 x           3.0%                 1.65%           2.02%
=====================  ===================  ==============  ==============

The sign-off reports the worse rail of each level at full load. Maps of
both rails at both levels are in ``doc/ir/``.

9. Power
========

Full load has all sources bursting and the export link draining
(``+test=workload``). The sign-off's power at full load is 105.0 mW for the
block (run T29), of which each partition takes 20.3 mW (run P17). The
register files count as the specification states them, 1.5 mW for each
``fakeregfile_64x64`` and 2.5 mW for each ``fakeregfile_128x64``, 58 mW in
all, on top of what their Liberty gives.

The unit is on each part but used only by testers, so its standard-cell
power with tracing off matters most. The standard-cell power of the routed
block at TT is listed below for the three bench runs, from ``make
check-power-ratios`` on runs P17 and T29 with seed 1.

=================  ========================  ============  =======  =======
Case               Run                       Cells         Ratio    Limit
=================  ========================  ============  =======  =======
Full load          ``+test=workload``        28.63 mW      100%
Tracing off        ``+test=idle``            3.19 mW       11.1%    15%
Quarter rate       ``+test=quarter_rate``    10.61 mW      37.1%    40%
=================  ========================  ============  =======  =======

With tracing off, 47% of the standard-cell power is in the clock trees and
clock gates, 13% in the ungated ingress flip-flops and logic, 12% in the
register block, 10% in the count register and its copies, 5% in the export
side, and the rest in other logic. The windows, the share of pins
annotated and the method are given in the TCU specification, section 11.

10. Scan
========

Scan is mux-D with 19 chains on ``scan_in`` and ``scan_out`` and one
``scan_en``. The chains are listed below, from the own scan shift check on
the final netlists of runs P17 and T29, which shifted all 19,788 scan flops.
The scan flops have only an inverted output, so a chain with an odd number
of stages inverts.

===========  ===========  =====================  ==========  ==========
Chains       Clock        Registers              Length      Inverting
===========  ===========  =====================  ==========  ==========
0 to 15      ``clk``      Partitions, 4 each     1,079 or    3 of 4
                                                 1,080
16           ``clk``      Top                    1,044       no
17           ``clk``      Top                    1,045       yes
18           ``exp_clk``  Top, export side       431         yes
===========  ===========  =====================  ==========  ==========

In register revision 2 the ``FULL`` register joins chain 17 ahead of
``u_regs.age_flag``, which then holds 1,046 flops and does not invert; the
check shifted all 19,789 scan flops of that revision (run E3).

Shift runs at 100 MHz on both clocks with a 2.5 ns budget on the scan
ports. ``scan_en`` must be 0 in functional mode and is held at 1 during
shift. It is buffered inside the block. The clock gates take ``scan_en`` on
their test enable, so every register file is clocked on every shift edge.

11. Hand-off views
==================

``make views`` builds the views listed below under ``build/handoff/`` from
a clean checkout: ``tcu_part/`` for the partition, ``tcu/`` for the top
with register revision 1, and ``tcu_rev2/`` for its register revision 2
top. Both tops have the same cell name, pins
and outline, and take the same partition views. Each timing view is
written in a session of its own corner, from constraints without drivers.

=====================================  ====================  ==================================================
View                                   Corner or mode        Use
=====================================  ====================  ==================================================
``tcu.gds``, ``tcu_part.gds``          --                    Layout for the chip's GDS merge; the register
                                                             files are empty cells
``tcu.lef``, ``tcu_part.lef``          --                    Abstract with signal pins, supply pins and every
                                                             layer in use blocked over the block
``tcu.v``, ``tcu_part.v``              --                    Final netlist without fill, for timing,
                                                             equivalence and simulation
``tcu.CORNER.lib``,                    SS, TT, FF            One-cell timing model with ``scan_en`` free;
``tcu_part.CORNER.lib``                                      arcs count from the clock pin
``tcu.CORNER.insertion``,              SS, TT, FF            Mean clock arrival at the flops, from which the
``tcu_part.CORNER.insertion``                                port budgets count
``tcu.CORNER.spef``,                   SS, TT, FF            Parasitics of the level's own nets; a partition's
``tcu_part.CORNER.spef``                                     file is read with ``read_spef -path``
``tcu.func.sdc``, ``tcu.shift.sdc``,   ``func``, ``shift``   Constraints by mode
``tcu_part.func.sdc``,
``tcu_part.shift.sdc``
=====================================  ====================  ==================================================

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction. The SDC files source the sign-off's helper for
the mean clock arrival from ``/opt/signoff/sdc.tcl``, which the chip's flow
must provide or replace with the arrivals of the insertion files.

12. Known limits
================

The items listed below are estimates or are not checked.

=====================================  ===========================================================
Item                                   Status
=====================================  ===========================================================
Register file views                    Typical only, derated by 10% at SS and FF. Timing through
                                       them, power and IR drop are estimates.
DRC                                    The kit's deck judged 111 of 551 windows of the block, and
                                       leaves aside rules that stock blocks break too.
LVS                                    Metal and vias traced to the cells' pins; no device level
                                       deck exists for the kit.
Same-cycle register cases              Not reachable from the ports and not checked by the bench
                                       (TCU interface specification, section 5.3). Proved on the
                                       register block alone.
Glitch power                           Left out: the activity comes from a run without cell delays.
=====================================  ===========================================================
