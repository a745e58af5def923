.. ============================================================================
.. source_links.rst : source-link timing across the two levels
.. ============================================================================

==========================
Source-link timing record
==========================

A source link runs from a top port through one port buffer and a few
microns of wire to a partition pin, and on to an ingress register. In runs
P6 and T9 this path class held the top's only sign-off miss (hold at FF,
-0.51 ps), the flat check's setup miss (-6.9 ps at SS) and the partition's
worst setup path. The figures below were printed by
``scripts/source_links.py``, which times the final layouts in OpenROAD at SS
and FF three ways: the partition alone, the top with the partition's
timing views, and both netlists flat. It lists the 20 worst setup ends at SS
and hold ends at FF of each, with every delay cell on the path at both
corners. Slack at the partition and the top comes from the layout flow's
own extraction, so it lies a few ps from the sign-off's. The flat figures
take the flat check's parasitics, with every net across a partition pin
joined (``scripts/spef_stitch.py``).

1. Diagnosis
============

The runs before the change (P6 and T9) were read first. The offset is the
capture register's mean clock arrival less the mean arrival of the top's
own flops (at the partition level, of the partition's flops).

=====================  ============  ============  ==========  ===================================
Level and check        Worst slack   Offset        Port cell   Delay cells on the worst path
=====================  ============  ============  ==========  ===================================
Partition, setup SS    +14.8 ps      +2.0 ps       none        4 x HB1 (32, 48, 33, 35 ps at SS;
                                                               14, 26, 15, 16 ps at FF)
Partition, hold FF     +16.0 ps      -2.7 ps       none        none
Top, setup SS          +15.4 ps      +25.3 ps      BUFx2       none
Top, hold FF           +0.6 ps       +28.7 ps      HB2 22 ps   the HB2 port buffer
Flat, setup SS         -8.6 ps       +25.7 ps      BUFx2       the partition's 4 x HB1
Flat, hold FF          +22.6 ps      +25.1 ps      HB2 22 ps   the HB2 port buffer
=====================  ============  ============  ==========  ===================================

The partition times its source inputs from its flops' mean arrival with a
minimum delay of 0. At FF a data bit reaches its ingress register through
one AO32 gate, while the register's clock is taken late and the launch
reference early, 19 ps apart under the 5% derates. With 8 ps of hold
uncertainty, the flop's hold time and the repair margin of 12 ps, each bit
needs about 45 ps of delay at FF. The ingress registers themselves lie on
the partition's mean (offsets of -4 to +4 ps), so the tree was not the
cause. Repair placed that delay at the registers' D pins, where the data
meets the valid and enable logic. The valid bit's path to all 64 data
registers of its source is both the longest path of the class and one of
the inputs that needs hold delay, so it carried four delay cells, 148 ps at
SS, and set the partition's worst setup.

The top then repaired hold on the same paths a second time. Its tree stage
added one buffer ahead of the partitions' clock pins, which put the
partitions' flops 25 to 29 ps after the top's own. Against that, the
partition pins read short of hold, so the placement stage gave every data
port a hold buffer (HB2) and the tree stage swapped in more: 2,068 delay
cells at the top. The flat check counts port budgets from the mean over
every flop, which the partitions' flops set, so it launched the source
links later than the top's own sign-off did and read setup 24 ps worse.

The repair stages and their settings before and after the change are listed
below. Every stage runs SS and FF in one session.

=====================  ==================  ===================  ===================
Stage                  Parasitics          Hold margin before   Hold margin after
=====================  ==================  ===================  ===================
Partition tree         Placement           12 ps                12 ps, after the
                                                                data pins' cells
Partition route        Global routes       12 ps                0 ps
Partition ECO          Extracted           8 ps                 8 ps
Top placement          None                HB2 on data ports    Plain BUFx2
Top tree               Placement           10 ps, HB2 swaps     10 ps, none needed
Top route              Global routes       10 ps                10 ps
Top ECO                Extracted           no stage             4 ps
=====================  ==================  ===================  ===================

2. Fix
======

The class was fixed at once for all 2,112 source-link pins, in five steps.

* Each source data pin with setup to spare gets a delay cell of its own
  beside the pin before hold repair (HB3, HB2 or HB1 by its setup slack),
  so that the data carries its hold delay ahead of the ingress logic.
* The partition's global-route stage repairs hold misses only, since global
  routes read hold about 10 ps short of extraction. Its 12 ps margin had
  added 396 delay cells there (run P9), 177 now.
* The top gives every source link the same regular-threshold port buffer,
  and repairs no hold on the links. Hold on them is the partition's.
* The top's tree uses low-threshold buffers, as the partitions' do, so that
  both trees slow alike from FF to SS. A buffer stage ahead of the
  partitions' clock pins is tried in three sizes and kept only if it brings
  the partitions' mean arrival closer to the top's at both corners. None
  does: without it the partitions lie at -6.4 ps at SS and +3.2 ps at FF.
* The partition's port budgets are one set, derived once in the TCU
  specification, section 8.4: the top's 455 ps plus 70 ps for the port
  buffer and wire, the derate on the top's tree up to the partition pin,
  and the balance between the levels.

3. Result
=========

The table compares runs P6 and T9 with runs P10 and T15. The partition of
P6 was timed against its own budget of 480 ps, that of P10 against 525 ps.

==============================  ==================  ==================
Figure                          P6 and T9           P10 and T15
==============================  ==================  ==================
Partition setup at SS           +14.8 ps            +13.8 ps
Partition hold at FF            +16.0 ps            +18.6 ps
Top setup at SS                 +15.4 ps            +24.6 ps
Top hold at FF                  +0.6 ps             +25.1 ps
Flat setup at SS                -8.6 ps             +36.7 ps
Flat hold at FF                 +22.6 ps            +23.8 ps
Delay cells, each partition     812, 58.7 um2       1,137, 80.7 um2
Delay cells, top                2,068, 150.8 um2    0
Delay cells, all levels         5,316, 385.7 um2    4,548, 322.8 um2
==============================  ==================  ==================

The worst setup path of the partition still runs from a valid bit, now with
three delay cells (168 ps at SS) where it had four. The partition carries
325 more delay cells than before, of which 511 are the data pins' own, and
the top none. The shift mode was not timed by this script. The sign-off
times both modes at each level, and the flat check both modes flat.
