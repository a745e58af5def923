.. ============================================================================
.. eco_rev2.rst : run E1, register revision 2 as an ECO of the routed top
.. ============================================================================

=======================================
Run E1: register revision 2 on the top
=======================================

Register revision 2 adds ``STATUS.FULL`` and changes ``ID`` (TCU interface
specification, section 5.2). Run E1 makes the change on the routed top of
run T16, which ``make top-layout`` rebuilds for release 1.0.1, and leaves
the partitions of run P10 as they are. The method is given in the TCU
specification, section 15.

1. Derivation
=============

``make rev2-patch`` synthesized the patched RTL as the top was synthesized
(8,622 cells against 8,817, since the change moves the synthesis of the
whole top) and read that netlist against the routed top's netlist with
``scripts/eco_derive.py``. The random simulation ran 65,536 patterns, half
of them with the register buses at counted values, so that address decodes
are reached. Its summary::

    eco_derive: 4 ends change: u_regs.cfg_rdata[0]$_DFFE_PP_/D, u_regs.cfg_rdata[11]$_DFFE_PP_/D,
                u_regs.cfg_rdata[1]$_DFFE_PP_/D, u_regs.full_flag$_DFF_P_/D
    eco_derive: 1 new registers, 24 new cells, 3 inputs reconnected; patch in build/tcu_rev2/patch.tcl

A first version of the derivation, with 8,192 random patterns of mixed
shares of ones, found the ``ID`` bits and ``full_flag`` but missed bit 11 of
the read mux, since the decode of ``STATUS`` (address word 2) was never
reached; the counted buses mended it. Without the one-gate fix of a changed
input, the two ``ID`` bits took 11 copied gates; with it they take one XOR
each, on a layout net that already decodes a read of ``ID``. The
simulation only proposes the patch: the sign-off's equivalence check
proves the revised layout against the revised RTL.

2. Change on the layout
=======================

The ECO stage (``flow/top/eco_rev2.tcl``) made the change with database
commands and wrote the cells and nets that it touched, and why, to
``eco_rev2.changes.rpt``. The changes are listed below.

=================================  =====  ==================================================
Change                             Cells  Reason
=================================  =====  ==================================================
Register ``u_regs.full_flag``      1      New register; a scan flop on the clock leaf and
                                          scan enable of ``u_regs.age_flag``, ahead of it in
                                          chain 17
XOR on ``cfg_rdata`` bits 0, 1     2      ``ID`` bits 0 and 1 change; each XOR takes the old
                                          input and the layout's decode of an ``ID`` read
Read mux bit 11                    7      Copied from the revised netlist; ``STATUS`` bit 11
                                          reads ``FULL``
``FULL`` set and clear             15     Copied; the head-valid OR, the room flag, the empty
                                          compare and the clear decode
Repeaters on the new nets          9      Added by the repair of the new nets, which run
                                          from the pick (x = 124 um) and the export pointers
                                          (x = 266 um) to the register block
Old read mux bit 11                -7     Left without a load, removed
=================================  =====  ==================================================

Every start cell was locked while the new cells were legalized, and set
not to be touched while the new nets were repaired. A copy of a cell of the
four-way pick joined the pick's placement region: placed outside it, the
first trial put its inverter 41 um away from the pick's head-valid NOR,
whose slew rose to 560 ps and cost 1.3 ns of setup, also on the merge clock
gate's enable. With the synthesis sizes of the copied cells and no repair,
the second trial missed setup by 268 ps on the path from the pick to
``full_flag``, and the repair of the new nets then closed it with 9
repeaters, after hold buffers had been taken out of the repeater choice.
The stage rerouted 107 nets (those of every new and removed cell and of
each reconnected pin), and detailed routing left no violation.

3. Results
==========

The whole sign-off of the revised top (``signoff/tcu_rev2.toml``) compares
the final layout with run T16's DEF. It kept the pins, their order, the
outline, the placement of every start cell (the 7 removed cells excepted)
and the clock tree (the new register excepted)::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        6 of 6 items passed

Its report gives the frozen figures: 34 cells added, 7 removed, none
resized or moved, and 183 nets rerouted.

The router moved 76 nets beside the 107 that the stage routed again. The
equivalence check proves the revised layout equal to the netlist of the
revised RTL, and the RTL check to the revised RTL itself, with ``scan_en``
at 0. The figures before and after are listed below, from the whole
sign-off of release 1.0.1's top (run T16) and of the revised top (run E1).

=======================  ==============  ==============
Figure                   T16             E1
=======================  ==============  ==============
Setup at SS              +28.4 ps        +28.3 ps
Setup at FF              +222.4 ps       +223.0 ps
Hold at SS               +23.8 ps        +23.8 ps
Hold at FF               +9.1 ps         +9.1 ps
Clock slew at TT         22.3 ps         22.3 ps
Placed cells             14,579          14,606
Cell area                1,938.5 um2     1,941.3 um2
Power at full load       115.55 mW       115.56 mW
Static drop, full load   1.56%           1.56%
=======================  ==============  ==============

The worst setup path of E1 is that of T16, on the source links. The
inputs that the change reached keep the slack listed below, from the ECO
stage's own timing on its extraction, the worst of SS and FF.

=====================================  ==========  ==========
Input                                  Setup       Hold
=====================================  ==========  ==========
``u_regs.full_flag`` D                 +135.4 ps   +85.5 ps
``u_regs.cfg_rdata[0]`` D              +102.4 ps   +112.5 ps
``u_regs.cfg_rdata[1]`` D              +55.0 ps    +103.4 ps
``u_regs.cfg_rdata[11]`` D             +77.6 ps    +74.2 ps
=====================================  ==========  ==========

Power and drop rest on the register files' typical-only views and are
estimates.

4. Bench of the patched copy
============================

The bench of the patched copy (``eco/rev2/tb.patch``) checks the new ``ID``;
``FULL`` set while ``exp_ready`` is held low until the export buffer fills;
a write of 1 during that back-pressure leaving it set; a write of 1 after
the buffer drains clearing it; an export reset leaving it as it is; a trace
reset clearing it, with a register access in the first cycle after that
reset; and a monitor over every run that keeps ``FULL`` clear while a bound
on the records in flight stays under the buffer's size, and wants it set
while a backlog outlasts what the buffer can absorb. Between the two the
monitor does not judge ``FULL``. Every other run of the bench is unchanged.

The mutant draw of the patched copy (``signoff run signoff/tcu_rev2.toml
--only design,bench,mutants``, 399 s) caught 28 of 30 mutants over all
modules and all 20 in control logic, after one control mutant that the
check proved equivalent was drawn again. No mutant lies on a line of the
patch, and the two survivors are those of release 1.0.1's top,
in logic that the revision leaves as it is:

* Bit 14 of ``a - b`` stuck at 0 in the ingress lateness compare
  ``(a - b) >= 16'h8000``, which reads only bit 15 of the difference: no
  input can show it.
* The clock of source 6's register file write gate inverted in one
  partition, which writes each word half a cycle earlier, at the falling
  edge, with the same address and data. A read of that word at the next
  rising edge is the only access that could see the difference, and the
  source buffer never makes it: it reads only when its registered
  ``empty`` flag is clear, one cycle after the write at the soonest, and
  a source that keeps to its credits never writes into a full buffer,
  where the write and read addresses would meet (the buffer's
  ``no_overflow`` assertion). This is reasoning on the RTL, not a proof;
  the sign-off's proof does not decide it, since it cuts out the
  register file.

Neither took a new test, since no test at the ports can tell either from
the design.

5. Not run
==========

Hold inside the partitions is unchanged and was timed again only by the
flat check. The partitions' views are release 1.0.1's. The ECO's own
repair stage, which would add buffers where the extracted layout misses a
margin, did not run, since no margin was missed.

6. Release 1.2
==============

Release 1.2 rebuilt the top (run T17), so the ECO was derived again on its
routed database as run E2. The patches of ``eco/rev2/`` still apply to the
new RTL and bench, with line offsets. The derivation found the same four
changed inputs, one new register and 24 new cells, and the same old bit 11
of the read mux, which on T17 is 7 cells of other names, left without a
load and removed.

On T17 the repair of the new nets on placement estimates chased ends that
the change does not reach: scan outputs 17 ps short on the estimates and
met once routed. It added 11 buffers, the hold repair padded 27 ends that
met their margin with 20 more, and the ECO came to 41 cells against its
goal of 38. The stage now repairs only after routing, on extracted wires,
and each repair only on its own miss. The changes are listed below.

=================================  =====  ==================================================
Change                             Cells  Reason
=================================  =====  ==================================================
Register ``u_regs.full_flag``      1      New register, as in E1
Cells copied from the revised      24     ``ID`` bits 0 and 1, ``STATUS`` bit 11 of the read
netlist                                   mux, ``FULL``'s set, clear and empty terms
Slew buffers on the new nets       5      Added by the design repair of the new nets
Old read mux bit 11                -7     Left without a load, removed
=================================  =====  ==================================================

After routing, ``cfg_rdata[1]`` missed setup by 65.8 ps on a long new net.
The repair on extracted wires closed it by upsizing one cell, and added
none, and the stage then read +17.6 ps of setup and +9.5 ps of hold over
the whole top. The inputs that the change reached had the slack listed
below before that repair, from the ECO stage's own timing, the worst of SS
and FF.

=====================================  ==========  ==========
Input                                  Setup       Hold
=====================================  ==========  ==========
``u_regs.full_flag`` D                 +148.0 ps   +54.7 ps
``u_regs.cfg_rdata[0]`` D              +238.0 ps   +79.7 ps
``u_regs.cfg_rdata[1]`` D              -65.8 ps    +119.7 ps
``u_regs.cfg_rdata[11]`` D             +169.7 ps   +60.9 ps
=====================================  ==========  ==========

The revised top's release runs (``release.rst``, sections 5.4 and 5.6,
the second with SIGNOFF PASS on the clean rebuild of commit e44c86e) kept
the pins, their order, the outline, the placement of every start
cell (the 7 removed cells excepted) and the clock tree (the new register
excepted), and met each goal of the ECO::

    PASS  frozen       6 of 6 items passed, 208 s
            note: placement: frozen.except allows 7 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  goals        6 of 6 items passed, 0 s

A sign-off run of size, placement, routing and slack on the same layout
read +25.5 ps of setup at SS and +8.7 ps of hold at FF, against +26.4 and
+8.7 ps for run T17.

7. Release 1.3
==============

Release 1.3 rebuilt the top with a new idle report, so the ECO was made
again on the new top. The cells that it leaves without a load have new
names, and ``signoff/tcu_rev2.toml`` names them. The first ECO on that top
missed its goal of rerouted nets::

    PASS  frozen       6 of 6 items passed, 124 s
    FAIL  goals        3 of 6 items passed, 0 s
            fail nets_rerouted: 276 (at most 240)

The nets that moved were compared between the start DEF and the ECO's DEF
with a short script, not part of the project. Of the 236 existing nets that
changed, 165 touched no cell of the change, and most of them lay in the
horizontal channel at the four-way pick, 110 to 130 um east and 90 to 100
um north. The design repair before routing had run over the whole top and
put four buffers on two start nets there, the fan-out of the pick's head
buffer registers, which placement estimates put near their slew limit. The
router then moved the nets round them. Placement padding for the new cells
gave 285 and was not kept; skipping the repair met the goal but left a
setup miss of 1.4 ns, and a wire length limit added 34 buffers and moved
more nets.

The ECO stage now holds every start net while the design repair runs, so
only the nets of the change get buffers. The figures of the ECO, from the
sign-off's frozen and goals checks, are listed below.

=================================  =====  ============  ============
Figure                             Goal   First ECO     Repair held
                                                        to the change
=================================  =====  ============  ============
Cells added                        38     35            31
Cells removed                      7      6             6
Start cells moved or resized       0      0             0
Nets rerouted                      240    276           196
Detailed route violations, first   --     105           39
pass
Setup at SS after the ECO's        --     +12.3 ps      +12.9 ps
repair (layout tool)
=================================  =====  ============  ============
