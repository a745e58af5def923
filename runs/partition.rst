.. ============================================================================
.. partition.rst : partition runs from placement to sign-off
.. ============================================================================

=======================
Partition layout runs
=======================

The partition ``tcu_part`` is taken from placement to GDS by ``make
part-layout``: clock tree and repair (``flow/cts.tcl``), routing and fill
(``flow/route.tcl``), repair on the extracted layout (``flow/eco.tcl``), the
final layout (``flow/finish.tcl``, ``flow/gds.py``) and a timing view for
each corner (``flow/views.tcl``). The runs below each decided something in
that flow. All ran at 4 threads on the netlist with the age state, 20,944
cells after the tree, unless a section says otherwise.

1. Clock tree and hold buffers
==============================

The first trees were built on the netlist before the age state, 17,960
cells. The register files had their clock pins taken off for the build and
were then hung on the nearest leaf net. Four clock pins of 25 fF on one leaf
gave it a slew of 103 ps at FF and clocked the macros about 90 ps after the
flops at SS. Hold repair then needed 3,924 buffers and stopped at its buffer
limit (RSZ-0508) with 1,236 ends still failing. Most of them were the macro
inputs, which need 50 ps of hold, and the source inputs, whose minimum delay
is 0 against the mean clock arrival::

    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 3924 buffers
    SS: D<-port 385 SI 16 macro 119 SI<-port 2 D 2
    FF: D<-port 510 macro 573 SI 19 SI<-port 2 D 2

Each register file now has a BUFx12 of its own at its pin edge, hung two
levels above the nearest leaf, so that it is clocked about 50 ps ahead of
the flops. Its inputs had over 250 ps of setup slack, and its read paths
gain the same time. Hold repair may also use the HB delay cells, which the
placement bars. The figures below compare the three trees on the older
netlist.

=============================  ===========  ============  ===========
Tree                           Hold cells   Cells after   Hold at FF
=============================  ===========  ============  ===========
Macros on the nearest leaf     3,924        21,936        -11.8 ps
Own buffer, HB cells free      1,101        19,152        +12.0 ps
Own buffer two levels up       465          18,440        +12.0 ps
=============================  ===========  ============  ===========

The hold buffers had also crowded the logic columns between facing macros.
Global routing of the first tree left 3 edges there over their derated
capacity, and of the later trees none to 2.

2. IR drop at the register files and in the columns
===================================================

The first whole sign-off passed every check but ``ir`` and ``record``::

    fail drop/VDD: 1.7664 % (at most 0.4), 12.4 mV at g_source[1].u_srcbuf.u_ram.u_macro
    fail drop/VSS: 1.5207 % (at most 0.4), 10.6 mV at g_source[2].u_srcbuf.u_ram.u_macro

The register files draw 7.5 mW each at full load (their Liberty's internal
power and the specification's 1.5 mW), 60 mW of the partition's 69 mW. Each
had one core M5 strap pair over it, and its current left M6 through five
vias of 2 mA each. The macro grid now has its own M5 straps at 1.08 um,
joined to M4 and M6, which brought the macros to 2.7 mV.

The worst drop then moved to the rails in the columns between facing
macros, 7.9 mV at the macro clock buffer of source 2. The macro halo cuts
the core straps that fall within 1 um of a pin edge, so a rail segment of
up to 7.8 um had a single via stack. The rest of the core stayed under
2.6 mV. The core M5 pitch is now 2.7 um, which gives every column segment
at least two feeds. A denser M6 pitch of 2.7 um was also tried, gained
0.01 points and was dropped.

=====================================  ==========  ===========  ============
Grid                                   Drop (%)    Worst place  GR edges over
=====================================  ==========  ===========  ============
M5 at 5.4 um, no macro straps          1.77        macros       0
Macro straps at 1.08 um                1.13        columns      0
Core M5 at 2.7 um as well              0.397       macros       24
Core M6 at 2.7 um as well (dropped)    0.396       macros       14
=====================================  ==========  ===========  ============

The denser straps cost vertical tracks in the columns. Global routing now
ends with 24 edges over the capacity that its 25% reserve leaves, none over
the real capacity (GRT-9010, "all have free tracks"), and detailed routing
ends clean in its sixth iteration. The demand comes mostly from read data,
which leaves each macro at the south end of its pin edge and travels north
through the column to staging logic that the placement put above the macro
row. Placing that logic in the south band would relieve the columns.

3. Final run
============

The final layout passed the whole sign-off (``SIGNOFF PASS``, 27 checks)
and its figures were recorded in ``runs/signoff.csv``. They are listed
below, from that run and from the flow's own reports at the slow and fast
corners.

============================  ================  ================================
Figure                        Value             Source
============================  ================  ================================
Setup slack, SS               45.8 ps           Sign-off
Hold slack, FF / TT / SS      10.8 / 20.0 /     Sign-off
                              33.0 ps
Clock latency SS / TT / FF    262 / 192 /       Sign-off
                              153 ps
Clock skew, port skew         8.2 ps, 4.4 ps    Sign-off
Clock pin slew at TT          34 ps             Sign-off
IR drop                       0.397 %           Sign-off, limit 0.4 %
Power at full load            68.8 mW           Sign-off, 60.4 mW in macros
Placed cells                  21,171            Sign-off
Cell area, utilization        2,974 um2, 52.6%  Sign-off
Die                           116.3 x 83.7 um   Sign-off
Router violations, DRC        0, 0              Sign-off
Global route overflow         24 edges over     ``route.log``
                              derated capacity
Hold buffers, tree and route  415 + 279         ``cts.log``, ``route.log``
============================  ================  ================================

Figures that involve the register files rest on their typical-only views
and are estimates. The IR drop is within 0.003 points of its limit, and a
layout change can break it. The shift mode was timed, but its chains were
not flushed in this run. The timing views were not read back at the top.

4. Register file clock gates
============================

The register files' Liberty charges the full energy of a clock pin on every
edge, whether the port is used or not. With free-running clocks the eight
files drew 60.4 mW of the partition's 68.8 mW in section 3, and that power
also set its static drop of 0.397%, within 0.003 points of the limit. The
RTL now passes each file's write and read clocks through a clock gate of
their own (``tcu_ram64x64``), enabled by that port's access and opened by
``scan_en`` on the test pin. The figures in this section come from that
netlist, 16,796 cells after synthesis, and supersede those of section 3.

Each macro clock pin is now driven by its own ICG, so ``flow/cts.tcl`` takes
the sixteen gates' clock pins off the net for the tree build, in place of
the macro pins. Afterwards every gate is sized up, placed beside its macro
pin, and clocked from a BUFx12 of the macro's own, at the pin edge, which
now hangs three levels above the nearest leaf. The gates stay in every
macro clock path.
The three trees below were tried, with figures from the clock tree stage on
placement estimates.

=====================================  ==========  ===========  ===========
Macro clock structure                  Macro pin   Hold cells   Hold at FF
                                       slew, SS    at the tree  after tree
=====================================  ==========  ===========  ===========
ICGx4 (RVT) on the tree, two levels    77 ps       608          +0.7 ps
ICGx8DC (LVT) on the tree, two levels  35 ps       610          -5.6 ps
BUFx12 and two ICGx8DC, three levels   33 ps       406          +12.0 ps
=====================================  ==========  ===========  ===========

An ICGx4 was too weak for the 25 fF of a macro pin, and its 85 ps of delay
at SS made the macros late, so that 245 of the hold cells went to macro
inputs. An ICGx8DC drives the pin well, but its 5.7 fF of clock pin, twice
for each macro, loaded the upper tree nets and raised the mean clock
arrival at SS by 15 ps. The macro's own buffer keeps the tree's load as it
was, and the extra level makes up for the gate's delay. After the tree the
macros are clocked about 55 ps ahead of the flops at TT, as before.

The sign-off passed (``SIGNOFF PASS tcu_part: 27 passed``) and rewrote the
partition's rows in ``runs/signoff.csv``::

    PASS  total    22.45 mW on the run test=workload, mode func, corner TT
    PASS  drop/VDD 0.18929 % (at most 0.4), 1.32 mV at g_source[2].u_srcbuf.u_ram.u_macro_clock_buffer
    PASS  slew/func/TT 33.404 ps (at most 60), g_source[4].u_stage.stamp[31]$_DFFE_PP_/CLK

The table compares the final layouts before and after the change.

=============================  ==================  ==================  ==========================
Figure                         Free clocks         Gated clocks        Source
=============================  ==================  ==================  ==========================
Power at full load             68.8 mW             22.4 mW             Sign-off
Power in the register files    60.4 mW             14.3 mW             Sign-off
IR drop                        0.397 %             0.189 %             Sign-off
Setup slack, SS                45.8 ps             18.8 ps             Sign-off
Hold slack, FF / TT / SS       10.8 / 20.0 /       10.1 / 19.2 /       Sign-off
                               33.0 ps             30.7 ps
Clock latency SS / TT / FF     262 / 192 /         258 / 189 /         Sign-off
                               153 ps              150 ps
Clock skew, port skew          8.2 ps, 4.4 ps      18.6 ps, 14.0 ps    Sign-off
Hold buffers, tree and route   415 + 279           406 + 310           ``cts.log``, ``route.log``
Placed cells                   21,171              20,750              Sign-off
Cell area, utilization         2,974 um2, 52.6%    2,941 um2, 52.6%    Sign-off
Die                            116.3 x 83.7 um     115.8 x 83.4 um     Sign-off
Global route overflow          24 edges            9 edges             ``route.log``
=============================  ==================  ==================  ==========================

The worst setup path now runs from ``src_valid[2]`` through four hold
buffers into the ingress, where the 480 ps input budget and the 0 ps
minimum delay leave little room, and no register file path is among the
five worst. The smaller netlist gave a smaller core and die, so the top
must read the new abstract.

Of the 14.3 mW in the register files, 12 mW are the specification's 1.5 mW
for each, and only 2.3 mW come from their Liberty, so the power and the
drop are estimates. The placed and the final layouts passed the floorplan
rules (``make part-check-floorplan``, and with ``FINAL_LAYOUT=1``, 52.6%),
and the placed netlist is equivalent to the RTL with ``scan_en`` at 0. The
scan chains were not flushed in this run, and the timing views were not
read back at the top.

5. Source-link budgets and delay cells
======================================

Runs P7 to P10 followed the source-link analysis in ``source_links.rst``.
All four start from a netlist synthesized against the new budgets (17,333
cells), in the outline of the RTL freeze, 115.83 x 83.43 um.

====  =================================================  ==========  ==========  ============
Run   Change                                             Setup SS    Hold FF     Delay cells
====  =================================================  ==========  ==========  ============
P7    Budgets of section 8.4 of the TCU specification,   +19.3 ps    +9.7 ps     --
      a delay cell at each source data pin
P8    Scan ports 550 ps in mission mode                  --          --          --
P9    Source links 525 ps                                +7.2 ps     +11.5 ps    1,222
P10   No hold margin on global routes                    +13.3 ps    +11.5 ps    1,137
====  =================================================  ==========  ==========  ============

Slack is the layout flow's on its extracted layout, and the delay cells are
those on the source links (``scripts/source_links.py``), counted from P9
on. The layout of P8 was not kept past P9; its worst source-link setup was
+5.2 ps against the 500 ps budget of the time. In P7 the top's
func-mode scan outputs missed setup by 30 ps: the partition drove its
``scan_out`` pins against the same 450 ps as the top's ports, which left
nothing for the 100 ps of wire from the inner corner to the top's ports. In
P9 the route stage's hold repair on global routes added 396 delay cells,
which the ECO stage's extraction then read as 20 to 50 ps over the margin.
Without a margin there, P10 added 177 at routing and 147 in the ECO stage.

The whole sign-off of run P10 gave SIGNOFF OPEN, with every check passed
but the aspect ratio goal of the locked limits, whose formula names
``width_um`` and ``height_um`` where the run measures ``die_width_um`` and
``die_height_um`` (115.83 / 83.43 = 1.388)::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    OPEN  goals        2 of 3 items passed
    SIGNOFF OPEN tcu_part (not signed off): 27 passed; open: goals

=============================  ==================  ==================
Figure                         P6                  P10
=============================  ==================  ==================
Setup slack, SS                +18.8 ps            +17.0 ps
Hold slack, FF                 +10.1 ps            +11.4 ps
Power at full load             22.4 mW             22.5 mW
IR drop                        0.189 %             0.215 %
Synthesized cells              16,788              17,333
Placed cells                   20,750              22,220
Cell area                      2,941 um2           3,051 um2
Clock skew, port skew          18.6, 14.0 ps       24.6, 17.7 ps
=============================  ==================  ==================

Power and drop rest on the register files' typical-only views and are
estimates. The source input budget of P6 was 480 ps, that of P10 525 ps.

