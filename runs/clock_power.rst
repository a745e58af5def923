.. ============================================================================
.. clock_power.rst : clock insertion and power by group, release 1.3
.. ============================================================================

==============================================
Clock insertion and standard-cell power
==============================================

1. Release 1.3 breakdown
========================

The layouts measured are those of release 1.3, run P11 for the partition
and run T18 for the top. ``make power-groups`` (with ``make
clock-insertion`` before it) produced every figure below from the release
build, read only. The power figures are estimates, since the register files
have typical-only views and their Liberty power is a placeholder.

1.1 Method
----------

Power is the power ratio check's own run repeated at TT (0.7 V, 25 C): both
levels' final netlists linked with each level's TT parasitics, the mission
mode's constraints, and the SAIF files of the bench runs ``+test=workload``,
``+test=quarter_rate`` (``u_part1`` active) and ``+test=idle`` over their
load windows. The totals equal those of the ratio check (39.294, 15.161 and
3.492 mW). The clock-pin share of a flop was taken from a second pass of
the same session, in which every data, scan and output pin of every flop
was given zero activity, so that the flop's remaining internal power is
what its clock pin draws. The Liberty tables were not read directly. The
switching power of a clock net, wire and flop pin capacitance included, is
counted with the buffer or gate that drives it. Clock tree cells are those
that the walk below found on the trees of ``clk`` and ``exp_clk``.

Clock insertion was walked from the clock port of each level through every
buffer, inverter, delay cell and clock gate, on the final layout database of
each level with its own extracted parasitics, at SS and FF, in mode func.
The top was timed with the partition's timing view of the same corner.
Latency is taken midway between early and late arrival, as in the skew
check, whose flat arrivals of both levels joined give the flat figures.

1.2 Power by group
------------------

The standard-cell power of ``+test=workload`` by group is given below (mW).

===========================  =======  =======  =======  =======  =======  ========  =====
Group                        u_part0  u_part1  u_part2  u_part3  Top      Total     Share
===========================  =======  =======  =======  =======  =======  ========  =====
Clock tree buffers           2.318    2.318    2.318    2.318    1.934    11.206    28.5%
Root and merge clock gates   0.002    0.002    0.002    0.002    0.002    0.010     0.0%
Register-file clock gates    0.020    0.020    0.020    0.020    0.010    0.088     0.2%
Flop clock pins              4.683    4.683    4.683    4.683    2.614    21.344    54.3%
Flop data and rest           0.734    0.733    0.731    0.733    0.704    3.635     9.3%
Combinational logic          0.494    0.497    0.493    0.495    0.962    2.942     7.5%
Delay cells (HB)             0.017    0.017    0.017    0.017    0.000    0.068     0.2%
Standard cells               8.267    8.270    8.263    8.268    6.226    39.294    100%
Register files (estimate)    2.268    2.280    2.263    2.273    9.200    18.284
===========================  =======  =======  =======  =======  =======  ========  =====

The same groups of ``+test=quarter_rate`` are given below (mW).

===========================  =======  =======  =======  =======  =======  ========  =====
Group                        u_part0  u_part1  u_part2  u_part3  Top      Total     Share
===========================  =======  =======  =======  =======  =======  ========  =====
Clock tree buffers           0.123    2.318    0.123    0.123    1.885    4.571     30.2%
Root and merge clock gates   0.000    0.002    0.000    0.000    0.002    0.005     0.0%
Register-file clock gates    0.000    0.011    0.000    0.000    0.006    0.017     0.1%
Flop clock pins              0.096    4.683    0.096    0.096    2.607    7.578     50.0%
Flop data and rest           0.037    0.952    0.037    0.037    0.653    1.717     11.3%
Combinational logic          0.067    0.524    0.067    0.067    0.524    1.249     8.2%
Delay cells (HB)             0.002    0.018    0.002    0.002    0.000    0.023     0.2%
Standard cells               0.325    8.508    0.325    0.325    5.677    15.161    100%
Register files (estimate)    1.031    1.071    1.031    1.031    3.420    7.585
===========================  =======  =======  =======  =======  =======  ========  =====

The same groups of ``+test=idle`` are given below (mW).

===========================  =======  =======  =======  =======  =======  ========  =====
Group                        u_part0  u_part1  u_part2  u_part3  Top      Total     Share
===========================  =======  =======  =======  =======  =======  ========  =====
Clock tree buffers           0.124    0.124    0.124    0.124    0.837    1.333     38.2%
Root and merge clock gates   0.000    0.000    0.000    0.000    0.000    0.002     0.1%
Register-file clock gates    0.000    0.000    0.000    0.000    0.000    0.001     0.0%
Flop clock pins              0.099    0.099    0.099    0.099    1.009    1.405     40.2%
Flop data and rest           0.039    0.039    0.039    0.039    0.251    0.406     11.6%
Combinational logic          0.068    0.068    0.068    0.068    0.067    0.338     9.7%
Delay cells (HB)             0.002    0.002    0.002    0.002    0.000    0.007     0.2%
Standard cells               0.332    0.332    0.332    0.332    2.165    3.492     100%
Register files (estimate)    1.031    1.031    1.031    1.031    0.516    4.640
===========================  =======  =======  =======  =======  =======  ========  =====

Tie cells and fill draw no power in any run. The top's clock tree buffers
include the 63 buffers of ``exp_clk``. The root gates are
``u_partN/u_ctl.u_clock_gate.u_icg``, the merge gate is
``u_merge_gate.u_icg``, and the register-file gates are the read and write
gates of the source buffers and of ``u_expbuf``.

1.3 Register banks
------------------

Each bank's flop count over all four partition instances or at the top, the
gate above it, its clock-pin power (mW) and the mean toggle rate of its
outputs (transitions per flop per clock cycle) are given below. The root
gate is that of the partition, "none" is an ungated branch of ``clk``, and
``exp_clk`` banks are ungated on the export clock. Every register of a bank
is listed in the output of ``make power-groups``.

===================================  =========  =====  ========  ======  ========  ======  ========  ======
Bank                                 Gate       Flops  Full mW   Toggle  Qtr mW    Toggle  Idle mW   Toggle
===================================  =========  =====  ========  ======  ========  ======  ========  ======
``g_source[*].u_stage.*``            root       6848   7.432     0.0154  1.858     0.0046  0.0046    0.0001
``u_outq.slot``                      root       6432   6.955     0.0035  1.739     0.0001  0.0043    0.0001
``g_source[*].u_ingress.*``          root       2080   2.252     0.0138  0.563     0.0033  0.0014    0.0001
``g_source[*].u_ingress.*``          none       320    0.350     0.0090  0.350     0.0026  0.350     0.0017
``g_source[*].u_srcbuf.*``           root       512    0.557     0.0094  0.139     0.0002  0.0003    0.0001
``u_ctl.*``                          root       336    0.370     0.0715  0.092     0.0179  0.0002    0.0002
``u_ctl.*``                          none       32     0.035     0.0000  0.035     0.0000  0.035     0.0024
``u_pick.*`` (partition)             root       276    0.298     0.0788  0.075     0.0441  0.0002    0.0001
``u_outq.mrg_event``                 root       268    0.301     0.0769  0.075     0.0255  0.0002    0.0001
``u_outq.*`` (other)                 root       164    0.181     0.0516  0.045     0.0210  0.0001    0.0001
Top ``u_pick/entry``                 merge      1072   1.163     0.0198  1.163     0.0067  0.0003    0.0001
Top ``u_pick/pick_*``                merge      70     0.076     0.2969  0.076     0.1021  0.0000    0.0001
Top ``u_pick/key_stamp``             merge      64     0.070     0.0236  0.070     0.0256  0.0000    0.0001
Top ``u_pick`` (other)               merge      46     0.051     0.0993  0.051     0.0304  0.0000    0.0001
Top ``u_format``                     merge      194    0.211     0.2280  0.211     0.0786  0.0001    0.0001
Top ``u_export``                     exp_clk    387    0.308     0.0517  0.308     0.0428  0.308     0.0001
Top ``u_regs``                       none       370    0.403     0.0043  0.403     0.0015  0.403     0.0001
Top ``u_count``                      none       224    0.244     0.0626  0.244     0.0626  0.244     0.0626
Top ``u_expbuf``                     mixed      75     0.070     0.1012  0.063     0.0364  0.035     0.0001
Top ``u_reset``                      none, exp  18     0.018     0.0000  0.018     0.0000  0.018     0.0002
===================================  =========  =====  ========  ======  ========  ======  ========  ======

The partition's ungated ``u_ingress`` flops are ``owed`` (224),
``link_valid``, ``src_credit`` and ``sts_discard`` (32 each), and its
ungated ``u_ctl`` flops are ``credit_timer`` (28) and ``sts_ready`` (4). In
idle, 1.39 mW of the 1.405 mW of flop clock pins is drawn by the ungated
banks: ``u_regs``, ``u_export``, ``u_count``, the ungated ingress and
``u_ctl`` flops of the partitions, ``u_expbuf`` and ``u_reset``.

1.4 Clock insertion at the top
------------------------------

The trunk from the port ``clk`` to the partition clock pins is given below,
with the input arrival of each cell and the net that the cell drives. The
trunk forks at ``clkbuf_1_0__f_clk``, whose net also feeds the top's own
tree, and each of the two last buffers drives two partitions.

====================================  ======  ======  ======  ===========================  ======
Cell                                  Size    SS ps   FF ps   Net driven, wire             Fanout
====================================  ======  ======  ======  ===========================  ======
Port ``clk``                                     0.0     0.0  17.1 um (M4 14.3, M5 2.8)    1
``clkbuf_0_clk`` (root)               BUFx12    10.1     5.1  125.0 um (M6 121.2, M5 3.7)  1
``clkbuf_1_0__f_clk``                 BUFx8     56.1    35.2  93.5 um (M6 89.6, M5 3.7)    3
``clkbuf_leaf_0_clk``                 BUFx6f   106.0    65.6  0.1 um (M2)                  1
``clkbuf_leaf_1_clk``                 BUFx6f   103.8    63.6  1.0 um (M2, M3)              1
``partition_clock5135``               BUFx3    127.9    77.4  12.0 um (M5 11.9)            2
``partition_clock5137``               BUFx3    125.5    75.2  12.1 um (M5 11.9)            2
``u_part0/clk``, ``u_part2/clk``               150.4    90.0
``u_part1/clk``, ``u_part3/clk``               149.1    88.3
====================================  ======  ======  ======  ===========================  ======

The top's own 2089 flops of ``clk`` all sit 11 cells below the port. The
paths to the merge gate and to the median flop of each branch are given
below, with the input arrival at SS of each cell.

=================================  ===========================================================  ======  ======
Path                               Cells, arrival at SS (ps)                                    SS ps   FF ps
=================================  ===========================================================  ======  ======
To the merge gate                  BUFx12 10, BUFx8 56, BUFx4 104, BUFx4 137, BUFx8 166,        211.4   124.6
                                   BUFx6f 193
Below the merge gate (1464 flops)  as above, ICGx1 211, BUFx12 237, BUFx12 280, BUFx8 317,      417.9   241.6
                                   BUFx4 372
Ungated (625 flops)                BUFx12 10, BUFx8 56, BUFx4 104, BUFx4 137, BUFx8 166,        404.8   235.2
                                   BUFx8 193, BUFx4 220, BUFx4 247, BUFx12 286, BUFx8 328,
                                   BUFx4 366
=================================  ===========================================================  ======  ======

The top's clock cells of ``clk`` by depth from the port are given below.
The gates at depth 10 are the four write gates of ``u_expbuf``.

=====  ==============================================  =====
Depth  Cells                                           Count
=====  ==============================================  =====
1      BUFx12                                          1
2      BUFx8                                           1
3      BUFx4, 2 BUFx6f                                 3
4      2 BUFx3, BUFx4                                  3
5      BUFx8                                           1
6      BUFx6f, BUFx8                                   2
7      2 BUFx4, merge gate ICGx1                       3
8      BUFx12, 2 BUFx4                                 3
9      3 BUFx12, BUFx8                                 4
10     3 BUFx12, 2 BUFx4, BUFx6f, 9 BUFx8, 4 ICGx1     19
11     12 BUFx12, 188 BUFx4 (leaves)                   200
=====  ==============================================  =====

1.5 Clock insertion in the partition
------------------------------------

The partition's segments from its clock pin are given below. The tree
below the root gate has four buffer levels, all BUFx12, and its 90 leaf
nets carry 44.3 um of wire (63.3 um at most) and 48 flops (55 at most)
each.

==================================================  ======  ======
Segment                                             SS ps   FF ps
==================================================  ======  ======
Pin ``clk`` to the root buffer input                   4.4     2.4
Root buffer BUFx12 and BUFx12 to the root gate        62.3    38.6
Root gate ICGx1, CLK to GCLK                          25.0    12.5
Gate output to the flops (mean)                      174.3   102.2
Flops below the root gate, arrival (4229)            266.0   155.7
==================================================  ======  ======

The branches and their arrival at the flops or macro pins are given below
(mean, standard deviation, least and most, ps).

==========================================  =====  =============================  =============================
Branch                                      Pins   SS                             FF
==========================================  =====  =============================  =============================
All flops                                   4317   265.6, 6.0, 248.9 to 273.8     155.5, 6.1, 145.2 to 164.1
Below the root gate                         4229   266.0, 5.6, 257.8 to 273.8     155.7, 6.0, 147.1 to 164.1
Ungated, ingress and ``u_ctl``              88     249.9, 0.5, 248.9 to 251.4     146.4, 0.6, 145.2 to 148.1
Register-file gates ICGx8DC, CLK            16     174.3, 1.9, 171.3 to 176.8     104.1, 2.1, 100.8 to 106.9
Register-file clock pins                    16     208.4, 2.0, 205.3 to 211.7     122.0, 2.1, 118.5 to 125.2
==========================================  =====  =============================  =============================

The ungated branch leaves the net that feeds the root gate and runs
through BUFx4, BUFx4, BUFx4, BUFx4, BUFx12 and BUFx12 (or BUFx8) to its
flops. The register-file gates hang below the root gate behind the
``u_macro_clock_buffer`` BUFx12 of each source buffer. The partition's clock
cells by depth from the pin are: 1 BUFx12 at depth 1, 1 BUFx12 at 2, 1 BUFx4
and the root gate at 3, BUFx12 and BUFx4 at 4, 10 BUFx12 and a BUFx4 at 5,
5 BUFx12, BUFx4, BUFx8 and the 16 register-file gates at 6, 87 BUFx12 at 7,
and 3 BUFx12 and 2 BUFx8 at 8, in all 115 buffers and 17 gates.

1.6 Flat insertion
------------------

The flat arrivals of the skew check, both levels joined, are given below
(mean, standard deviation, least and most, ps). Summed level by level, the
partition pin (150.4 ps) and the partition's own mean (265.6 ps) give
416.0 ps at SS against the 414.0 ps of ``u_part0`` flat. The level
figures come from each level's own extraction, the flat ones from the
sign-off parasitics joined at the partition pins.

==========  =====  =============================  =============================
Flops       Count  SS                             FF
==========  =====  =============================  =============================
All         19357  413.3, 6.1, 397.0 to 427.0     244.8, 6.2, 234.2 to 256.9
Top         2089   414.9, 6.8, 403.1 to 427.0     242.7, 5.8, 235.3 to 256.9
u_part0     4317   414.0, 5.9, 398.8 to 422.2     246.2, 6.1, 236.6 to 254.9
u_part1     4317   412.3, 5.9, 397.1 to 420.4     243.8, 6.1, 234.3 to 252.6
u_part2     4317   414.1, 5.9, 398.8 to 422.2     246.2, 6.1, 236.7 to 254.9
u_part3     4317   412.2, 5.9, 397.0 to 420.4     243.8, 6.1, 234.2 to 252.5
==========  =====  =============================  =============================

1.7 Not measured
----------------

The clock-pin power rests on the flops' Liberty internal power with all
other pins still, and the pin capacitance that the clock charges is counted
with the driving buffer, so the two are not split per flop. The register
files' power is a placeholder. Power was not measured at SS or FF. The
partition's four instances share one netlist and one set of parasitics, so
their differences come from the activity alone.
