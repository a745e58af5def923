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

The TCU is delivered as one hard block ``tcu`` of about 290 x 190 um, with
its four partitions ``tcu_part`` placed inside it. It takes 32 trace source
links and the chip's sync count, and drives one 128-bit export link. Port
behaviour is specified in the TCU interface specification, and the sizes,
floorplan and clocking in the TCU specification.

2. Clocks and resets
====================

The block needs the two clocks listed below.

=============  ===========  ==========  ===========================================
Clock          Port         Frequency   Notes
=============  ===========  ==========  ===========================================
Trace clock    ``clk``      1.1 GHz     Shared with the sources and the sync count
Export clock   ``exp_clk``  800 MHz     Asynchronous to ``clk``
=============  ===========  ==========  ===========================================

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

After ``rst_n`` rises, no credit is returned for 16 cycles, the 64 initial
credits of each source follow one a cycle, and ``STATUS.READY`` is set
about 85 cycles after the release.

The sync count ``sync_count`` must increase by exactly one in each trace
cycle while the unit is in use. It must be the same count from which the
sources take their stamps. Its input budget is 500 ps.

3. Source links
===============

Source i uses bit i of ``src_valid`` and ``src_credit`` and bits 64i+63 to
64i of ``src_data``. Sources 0 to 15 enter on the north edge and 16 to 31 on
the south edge. The input and output budgets are 455 ps. A source must keep
the rules listed below.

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

A credit returns 3 cycles after its event arrives. A source whose own delay
from a credit pulse to the event that it allows is under 61 cycles can
therefore send in each cycle. A source that breaks the lateness rule sets
``STATUS.LATE`` and its bit of ``LATE_SOURCES``, and its events may then
leave out of order.

4. Register port
================

The register port is a four-phase request and acknowledge transfer on
``clk``, with a 410 ps budget in and out. No transfer is acknowledged while
the trace domain is in reset.

A trace starts with a write to ``ENABLE``. The write waits for
``STATUS.READY`` after a reset and for the close of an earlier change. Its
acknowledge can therefore take about 85 cycles after a reset, and up to 80
cycles after an earlier write. ``CHANGE_COUNT`` then gives
the effective count E. Events stamped from E on follow the new setting, and
earlier ones the old setting. To end a trace, write 0 to ``ENABLE`` and
read ``STATUS`` until ``CHANGING`` is 0, ``IDLE`` is 0xF and ``EMPTY`` is 1.
All accepted events have then left the export buffer.

``STATUS.LATE``, ``ORDER`` and ``AGE`` are sticky and cleared by writing 1.
A tester should read them at the end of each trace. ``RECORDS`` and
``DISCARDS`` count modulo 2^32.

5. Export link
==============

The export link is a valid and ready link on ``exp_clk`` with 500 ps
budgets, on the east edge. Record stamps are exact and the order is
guaranteed only while the receiver accepts on average at least one record in
four export cycles, over any interval of 16,384 trace cycles. A slower or
stalled receiver makes records carry the ``AGE`` flag and sets
``STATUS.AGE``. The merge itself runs at one record per trace cycle, and a
full-rate burst fills the 256-record export buffer in about 940 trace
cycles before the sources are held back.

6. Floorplan and pins
=====================

The block's outline is about 290 x 190 um, taken from the first estimate,
and the delivered LEF is the reference. The pin sides are listed below.

=======  ==============================================================================
Side     Pins
=======  ==============================================================================
North    Source links 0 to 15
South    Source links 16 to 31
East     ``exp_clk``, ``exp_rst_n``, export link, register port, scan
West     ``clk``, ``rst_n``, ``sync_count`` (at mid height)
=======  ==============================================================================

Each source's 66 pins lie together, outward of the partition that serves
it. The block routes signals on M1 to M7 and its supply grid on M8 and M9,
so no chip signal can cross it. Each port has a buffer inside a strip of
about 5 um along the block's edge, and the block needs no keep-out beyond
its outline.

7. Supplies
===========

The block has one supply, ``VDD`` and ``VSS``. It is fed from bumps on a
50 um pitch, in rows of alternating rail, with one row over the export
buffer in the east column. The block's IR analysis takes each bump as points
on the M9 straps under its pad. The block keeps its static drop within 3% per
rail at 1.25 times full load, of which 2.5% is in the top's grid and 0.5% in
a partition's. Full load has all sources bursting and the export link
draining. Its macros count 58 mW (1.5 mW for each of 32 ``fakeregfile_64x64``
and 2.5 mW for each of 4 ``fakeregfile_128x64``). The full-load power is
measured on the routed design and delivered with the views.

The unit is on each part but used only by testers. With tracing off and the
count running, its standard-cell power is at most 15% of full load.

8. Scan
=======

Scan is mux-D with 19 chains on ``scan_in`` and ``scan_out`` and one
``scan_en``. Chains 0 to 15 run through the partitions, chains 16 and 17 on
``clk`` and chain 18 on ``exp_clk``. Shift runs at 100 MHz with a 2.5 ns
budget on the scan ports. ``scan_en`` must be 0 in functional mode. The
chain lengths and order are delivered with the netlists.

9. Hand-off views
=================

The Makefile builds the views listed below from a clean checkout, for
``tcu_part`` and for ``tcu``.

=================  ====================================================================
View               Contents
=================  ====================================================================
GDS                Final layout
LEF                Abstract with pins and blockages
Liberty            Timing views at SS, TT and FF
Netlist            Final Verilog netlist with scan
SPEF               Parasitics for each corner
SDC                Constraints for ``func`` and ``shift``
IR maps            Static drop at 1.25 times full load
Power ratios       Idle and quarter-rate ratios, with the bench runs that gave the
                   activity
=================  ====================================================================

The two register files have typical-only views, so timing and power that
rest on them are estimates.
