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
====  =============================  ==============  ======  =====  ======  ========  ====  ===========

Run P6 is the partition's current layout. Its whole sign-off passed with a
full-load power of 22.4 mW and a static drop of 0.189% (limit 0.4%), after
P5 had drawn 68.8 mW and dropped 0.397%.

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
====  =============================  ==============  ======  =====  ======  ========  ====  ===========

Run T9 is the top's current layout, at commit fb5e4b1 with the partition of
run P6. Its whole sign-off fails only on two source-link hold ends at FF,
0.5 ps short, and on the missing record of a passing run. Its full-load
power is 115 mW and its static drop 1.56% (limit 2.0%), after run T7 had
drawn 312 mW and dropped 4.83% with free-running register file clocks.
Run numbers follow the sections of ``top.rst``; run T5 was taken back.
