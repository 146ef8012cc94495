==========================================
UT track finder slice: integration notes
==========================================

1. Placement in the chip
========================

The chip carries 48 slices in a column of abutted blocks. North and south neighbors are other slices, so
the north edge has no pins and the south edge carries only the APB, scan, clock and reset pins. The hit
streams enter on the west edge from the event distributor, and the track lanes leave on the east edge.

The block is 198.72 x 99.36 um (run place-lpe1). The outline is fixed at RTL freeze. Its power pins are on M9,
and signals use M1 to M7 only, so M8 and M9 above the block are free for the chip's grid.

2. Distributor and consumers
============================

The hit ports have 580 ps of the 891.26 ps period outside the block, in both directions. Inside, the data go
straight into pin flops and every ready comes from a flop.

The distributor must offer each layer independently. A distributor that waits until all four layers have
taken a word before it offers the next deadlocks the slice (specification 4.2). After a core reset it must
restart all four layers at the start of one region before the enable is written.

The consumer of each lane must raise ``track_ready`` without waiting on the output of another lane. A lane
held not-ready stops every lane once its credits are spent, and the slice resumes without loss when the lane
is ready again.

3. Clocks and resets
====================

``core_clk`` and ``apb_clk`` are asynchronous. Both clocks must run while either reset is asserted, because
the resets act synchronously after their synchronizers. Each reset must be held for at least 3 cycles of each
clock. Reset latencies are given in specification 10.5.

In scan shift both clock ports are driven from one tester clock at 250 MHz with ``scan_en`` at 1.

4. Software
===========

After both resets, software writes the windows, the chi-square cut and the 64 kick-table entries while the
slice is idle, then writes ``CTRL.ENABLE`` = 1. To change the configuration it clears ``ENABLE``, waits for
``STATUS.IDLE``, writes the new values and sets ``ENABLE`` again. Writes while the slice is busy complete with
``apb_pslverr`` and have no effect.

5. Hand-off views
=================

The hand-off views are built by ``make views`` from the final database: the GDS, an abstract LEF, the netlist,
SPEF, the SDC of each mode and Liberty models at SS and FF. Each corner's models are written in a session of
their own with one corner loaded, from the ``func`` SDC without its driving cell. Timing figures that rest on
the macros' typical-only views are estimates and carry a 10% derate.

A Liberty cell holds one clock-to-output arc per output and clock, and the timing model takes it from the
longest path. Each corner therefore has two Liberty files, which are read as a pair.

=================================  =====================  ================================================
file                               read with              clock-to-output arcs
=================================  =====================  ================================================
``ut_track_finder_ss.lib``         ``read_liberty -max``  longest path of each output
``ut_track_finder_ss_min.lib``     ``read_liberty -min``  shortest path of each output
``ut_track_finder_ff.lib``         ``read_liberty -max``  longest path of each output
``ut_track_finder_ff_min.lib``     ``read_liberty -min``  shortest path of each output
=================================  =====================  ================================================

The input pins' setup and hold arcs are the same in both files. Read alone, the ``-max`` file overstates the
hold slack of the outputs by up to 135.4 ps at SS and 71.0 ps at FF (``apb_prdata``), and by about 12 ps on
the track outputs at FF (run views-readback). The supply ports are pg_pins at the corner's nominal voltage.

The models carry no derate, because the timing model leaves out the SDC's 5% cell and net derates. At the
ports these are worth up to 35.6 ps of setup slack and 29.2 ps of hold slack at SS, and 19.3 ps and 15.5 ps at
FF (run views-readback). The level above must keep that margin on the block's port paths or derate them itself.

The SDC bounds ``core_rst_n`` and ``apb_rst_n`` to their synchronizers by a maximum delay of one period that
ignores clock latency, with no hold check, and the path from ``apb_clk`` to ``scan_out[2]`` likewise. Liberty
has no form for these exceptions, so the models' arcs on those three ports are not the block's bounds. The
level above constrains the reset ports as the block's SDC does, and ``scan_out`` only in shift mode.

``make check-views`` reads the views back. At each corner it times the routed block with the corner's SPEF
view, and then the LEF and the pair of Liberty files under a one-instance top, both with zero port delays
under the block's clocks, and compares the setup and hold slack of every port. Pins, directions and the
outline of the LEF, the Liberty cell and the netlist must match the block's. In run views-readback the
largest difference over 598 slacks was 0.71 ps at each corner, within the check's 2 ps.
