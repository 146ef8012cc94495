==========================================
UT track finder slice: integration notes
==========================================

1. Block
========

``ut_track_finder`` is one slice of the downstream-track trigger, a flat ASAP7 block with nine fakeram
macros. The chip carries 48 slices in a column of abutted blocks, and each slice takes one region of one
event at a time. North and south neighbours are other slices, so the north edge has no pins and the south
edge carries only the APB, scan, clock and reset pins. The hit streams enter on the west edge from the event
distributor, and the track lanes leave on the east edge.

The outline is 198.72 x 99.36 um, fixed at RTL freeze (run place-lpe1). Signals are routed on M7 and below,
and the block's own supply mesh takes M8 and M9.
The figures below come from run release-1.0.1 (doc/release.rst section 1) unless another run is named,
and ``make report-integration`` prints each measured one from a built layout and its sign-off.

2. Pins
=======

Signal pins sit at the die edge, on M4 on the west and east edges and on M5 on the south edge, 0.384 um
apart within a group. The groups of the abstract LEF are given in the following table, with the span of the
pin centres in um from the die's south-west corner.

================  ==============================================  =====  =====  ====================
group             pins                                            edge   layer  span (um)
================  ==============================================  =====  =====  ====================
hit stream 0      ``hit0_valid``, ``hit0_eor``, ``hit0_data``,    west   M4     y 83.244 to 96.300
                  ``hit0_ready``
hit stream 1      ``hit1_*``                                      west   M4     y 58.908 to 71.964
hit stream 2      ``hit2_*``                                      west   M4     y 34.620 to 47.676
hit stream 3      ``hit3_*``                                      west   M4     y 10.332 to 23.388
track lane 0      ``track_*[0]``, ``track_data[63:0]``            east   M4     y 71.916 to 97.260
track lane 1      ``track_*[1]``, ``track_data[127:64]``          east   M4     y 23.340 to 48.684
clocks, resets    ``core_clk``, ``core_rst_n``, ``apb_clk``,      south  M5     x 68.940 to 70.092
                  ``apb_rst_n``
APB               ``apb_psel`` to ``apb_pslverr``                 south  M5     x 84.924 to 115.644
scan              ``scan_en``, ``scan_in``, ``scan_out``          south  M5     x 116.028 to 122.172
================  ==============================================  =====  =====  ====================

The clock pins stand in the channel between the south bank cluster and the doublet queue, so that no macro
lies in front of them (doc/floorplan.rst section 3).

3. Power
========

The supply pins are the block's M9 straps. Each strap is 1.6 um wide and runs from y = 1.071 um to
y = 98.289 um. The straps of the abstract LEF are given in the following table.

=====  =======  ============================================
net    straps   west edges (um)
=====  =======  ============================================
VDD    9        5.48 + 21.6 k, for k = 0 to 8
VSS    10       2.28 + 21.6 k, for k = 0 to 9
=====  =======  ============================================

The block's grid joins the M1 rails to these straps through M5 to M8 (doc/floorplan.rst section 4). The
chip's grid must connect to every strap, because the sign-off took each one as an ideal supply when it
found a static drop of 1.94% on VDD (13.6 mV at TT, 0.7 V) and 1.66% on VSS. The chip's own drop to the
straps comes on top. In a column of slices the straps of every slice stand at the same x, and each stops
short of the north and south edges, so the chip bridges them from slice to slice.

The abstract obstructs M1 to M9 and the LVT and RVT implant layers over the whole outline.
Nothing of the chip but the strap connections may be drawn over the block.

4. Clocks and resets
====================

``core_clk`` runs at 1.122 GHz (891.265 ps) at SS and ``apb_clk`` at 100 MHz, asynchronous to each other.
In scan shift one tester clock drives both clock pins at 250 MHz.

The port budgets of section 5 count from the mean clock arrival at the block's registers, and the Liberty
models carry the insertion delay of each clock pin as clock-tree-path arcs. The mean arrival from each
clock pin in func mode is given in the following table.

==========  ========  ========  ========
clock       SS        TT        FF
==========  ========  ========  ========
core_clk    292.0 ps  216.7 ps  175.6 ps
apb_clk     339.4 ps  250.5 ps  197.5 ps
==========  ========  ========  ========

The 325 ``core_clk`` registers on port paths are clocked within 26.9 ps of that mean at SS, as the
sign-off's clock check measured.

Both resets are active low and asynchronous at the pin, and each passes a two-flop synchronizer in every
domain that it clears (specification section 5.2). Both clocks must run while either reset is asserted,
because the resets act synchronously after their synchronizers. The core logic takes its reset one
``core_clk`` edge after the hit readys and track valids have fallen, so the sources and consumers need not
close their handshakes when ``core_rst_n`` falls. The least time that each reset must be
held, and the cycle latencies from the reset pins to the ports, are given in specification section 10.5. The
SDC bounds each reset pin to the first stage of its synchronizers by one period of that stage's clock,
ignoring clock latency, with no hold check.

5. Port budgets
===============

The port budgets of signoff/ut_track_finder.limits.toml give the delay outside the block in func mode,
counted from the mean clock arrival of section 4. Every input is taken to be driven by a
``BUFx4_ASAP7_75t_R`` and every output to drive 10 fF. Every port that the block uses meets a buffer inside
the block, and the 48 input bits that it never reads (``apb_pwdata[31:16]``, ``hit0_data[15:0]`` and
``hit3_data[15:0]``) meet no cell. The minimum delay outside is 0 on every port, so the block needs no hold
delay from the chip.

The following table gives each budget and the slack that the block leaves on it, the worst setup slack at
SS and the worst hold slack at FF. Each is taken over the worst path of every endpoint that starts or ends
at a port of the group.

=============  ================================================  ===  =========  ==============  =============
group          ports                                             dir  budget     setup, SS (ps)  hold, FF (ps)
=============  ================================================  ===  =========  ==============  =============
hit inputs     ``hit*_valid``, ``hit*_eor``, ``hit*_data``       in   580 ps     +33.0           +23.1
hit readys     ``hit*_ready``                                    out  580 ps     +66.5           +63.5
track ready    ``track_ready``                                   in   360 ps     +38.1           +25.7
track outputs  ``track_valid``, ``track_eor``, ``track_data``    out  400 ps     +154.7          +58.1
APB inputs     ``apb_psel``, ``apb_penable``, ``apb_pwrite``,    in   4 ns       +5,465.5        +45.4
               ``apb_paddr``, ``apb_pwdata``
APB outputs    ``apb_prdata``, ``apb_pready``, ``apb_pslverr``   out  4 ns       +5,652.6        +61.5
scan inputs    ``scan_en``, ``scan_in``                          in   446 ps     +121.4          +27.8
scan output    ``scan_out``                                      out  446 ps     +53.0           +99.7
resets         ``core_rst_n``, ``apb_rst_n``                     in   section 4  +83.0, +31.5    not checked
=============  ================================================  ===  =========  ==============  =============

``scan_en`` is held at 0 in func mode, so the scan input slacks are those of ``scan_in``. The reset pins are
timed by the bounds of section 4 alone, with no port budget and no hold check.

The tightest port path at SS is the last row's, from ``apb_rst_n`` to the first stage of the synchronizer
that clears the configuration registers in ``core_clk``, 1 ps above the block's worst path inside the
predictor. Among the budgeted ports the hit inputs are the tightest at SS, and the path from ``hit1_valid``
to the ready register of ingest 1 is the block's worst setup path at TT and FF. Inside, the hit data go
straight into pin flops and every ready comes from a flop.

In shift mode every port has 1.2 ns of the shift period outside the block, and the block left at least
+2,305.7 ps of setup slack at SS (on ``track_ready``) and +23.1 ps of hold slack at FF (on the hit inputs) on
the port paths.

6. Distributor and consumers
============================

The distributor and the consumers must keep the independence rules of specification section 4.2. Each hit
stream must advance, across region boundaries too, while the ready of any other stream is low. A
distributor that waits until all four layers have taken a word before it offers the next deadlocks the
slice. After a core reset the distributor must start all four layers at the start of one region before the
enable is written.

Every hit inside a stereo window is paired, in blocks of four slots, so a doublet with Nu u hits and Nv v
hits gives Nu x Nv quadruplets (specification section 3.4). A doublet holds its engine's issue for the time
T of specification section 4.3, which grows with its quadruplets and its block pairs, and a wider window
(``STEREO_WINDOW``) takes in more hits. The cycles that the testbench's dense run measured against T are
given in specification section 10.3. While the engines are busy, the ready of layers 1 and 2 stays low
until a bank buffer is free, and the ready of layers 0 and 3 stays low while the doublet queue is full. The
distributor must hold those layers without holding the others.

The sustained workload measured 1,408 cycles a region (``FIGURE region_cycles``), within the region budget
of the specification. That budget holds only for regions with at most three hits in every window
(specification section 9), and a region of denser windows holds the streams for longer.

The consumer of each lane must raise ``track_ready`` without waiting on the output of another lane. A lane
held not-ready stops every lane once its credits are spent, and every lane resumes without loss when it is
ready again. Each lane sends the tracks of a region in quadruplet order and then one end-of-region word
(``track_eor`` = 1), which holds the lane's track count for the region and the region tag. The count
cannot wrap (specification section 2.3).

7. Scan
=======

The flow swaps every flop for its scan twin and stitches 8 chains after placement. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. In shift mode ``scan_en`` is 1 and every clock gate passes the clock, and
in functional mode ``scan_en`` must be 0. The chains are given in the following table.

================  ==========================================  ==============
chains            flops                                       ``scan_out``
================  ==========================================  ==============
0, 1, 4, 5, 6     1,381 each                                  inverted
2                 1,381, the last 52 on ``apb_clk`` behind a  inverted
                  lockup latch
3, 7              1,382 each                                  not inverted
================  ==========================================  ==============

Every scan flop inverts once, so a chain of odd length gives its input back inverted. Each ``core_clk``
chain ends on a spare flop whose D is tied low, and chain 2 on an ``apb_clk`` flop that the reset decides,
so every ``scan_out`` bit is known from the first clock edges after reset. The order of every
chain is written to build/ut_track_finder/scan_chains.txt, which the tester's patterns need.
``make scan-shift`` shifts a pattern through the final netlist and checks every chain against that list,
and it passed. The sign-off compared the netlists with ``scan_en`` = 0 only. Chain 2 ends on an
``apb_clk`` flop, so the path to ``scan_out[2]`` crosses from ``apb_clk`` in func mode, where nothing
samples it. The chip times ``scan_out`` in shift mode only.

8. Software
===========

The registers are given in specification section 7, and the latency of an APB access in section 10.5. The
slice is brought up and reconfigured as follows.

1. With both clocks running, release ``apb_rst_n`` and ``core_rst_n`` as section 4 requires, and wait for
   ``STATUS.IDLE``.
2. While the slice is idle, write ``SLOPE_WINDOW``, ``STEREO_WINDOW``, ``CHI2_CUT`` and every entry of
   ``KICK``. The kick table has no reset, so it must be written after power-up, and it keeps its contents
   through both resets.
3. Bring the distributor to the start of one region on all four layers, then write ``CTRL`` with
   ``ENABLE`` = 1.
4. To change the configuration, clear ``ENABLE``, wait for ``STATUS.IDLE``, write the new values and set
   ``ENABLE`` again.

A write to a configuration register or the kick table while the slice is busy completes with
``apb_pslverr`` and has no effect, and ``CTRL`` can be written at any time. ``OVERFLOW`` stays set until a
core reset. ``INFO`` gives ``NUM_LANES`` and ``LANES_PER_ENGINE`` of the build.

9. Hand-off views
=================

9.1 Files
---------

``make views`` writes the views from the final database into build/ut_track_finder/views, in one OpenROAD
session a corner and one for the shift SDC, and ``make gds`` writes ``final.gds`` in build/ut_track_finder.
None is committed, and there are no TT views. The files are given in the following table, with how each is
read and what it leaves out.

==========  =======================================  =========================  ===============================
view        files                                    read with                  leaves out
==========  =======================================  =========================  ===============================
layout      ``final.gds``                            the chip's GDS merge       the layouts of the two fakeram
                                                                                macro types, which ship none
                                                                                and stay empty cells
abstract    ``views/ut_track_finder.lef``            ``read_lef``, after the    everything inside the outline,
                                                     technology LEF             which is obstructed on M1 to M9
timing, SS  ``views/ut_track_finder_ss.lib``,        ``read_liberty -max``,     derates, the SDC's exceptions,
            ``views/ut_track_finder_ss_min.lib``     then ``-min`` (section     power
                                                     9.2)
timing, FF  ``views/ut_track_finder_ff.lib``,        as at SS                   as at SS
            ``views/ut_track_finder_ff_min.lib``
netlist     ``views/ut_track_finder.v``              ``read_verilog``, linked   taps, fill and decap cells
                                                     with the kit's cells and
                                                     the macros
parasitics  ``views/ut_track_finder_ss.spef``,       ``read_spef`` at each      TT, because the kit has one set
            ``views/ut_track_finder_ff.spef``        corner, for flat timing    of RC rules, so both files are
                                                                                equal but for their date
func SDC    ``views/ut_track_finder.sdc``            ``read_sdc`` on the block  ``set_driving_cell`` of the
                                                                                inputs
shift SDC   ``views/ut_track_finder_shift.sdc``      ``read_sdc`` on the block  nothing
==========  =======================================  =========================  ===============================

The func SDC is written by OpenSTA from constraints/func.sdc without its driving cell. Its port budgets name
the block's register clock pins as reference pins, so it is read with the block as the current design. It
sets the source latency of both clocks to 0, which the level above replaces with its own.

The shift SDC is written by OpenSTA in the same way, from constraints/shift.sdc with its driving cell, in
an SS session of its own on the SS SPEF view. In both SDC views every port budget names the register clock
pin that the SDC picked nearest the mean clock arrival at SS, so the budgets follow the clock tree at every
corner. Both views set their clocks propagated, and neither sources a file or needs a variable set.

9.2 Liberty pair
----------------

A Liberty cell holds one clock-to-output arc per output and clock, and the timing model takes it from the
longest path. Each corner therefore has a second file for min analysis, in which the arc of every output
whose shortest path is faster is shifted by the difference, measured in the session that wrote the model.
At each corner 161 outputs have such a shift. The input pins' setup and hold arcs are the same in both
files. The shift, taken as the difference of the two files on the slower output edge, reaches 159.4 ps at
SS and 74.8 ps at FF (``apb_prdata[15]``) and 12.8 ps on the track outputs at FF. Read alone, the ``-max`` file would overstate the
hold slack of those outputs by as much. The supply ports are pg_pins at the corner's nominal voltage.

9.3 What the models leave out
-----------------------------

The timing model leaves out the SDC's derates, 5% on cells and nets and 10% on the macros. At the ports
these are worth up to 36.5 ps of setup slack and 30.5 ps of hold slack at SS, and 20.1 ps and 16.2 ps at FF.
The level above must keep that margin on the block's port paths or derate them itself.

The fakeram macros have a typical view only, which serves every corner. Paths through them inside the block,
their power and the IR drop are estimates. The models carry no power. The power of the block, 57.1 mW at TT
in the sustained workload with 35.4 mW of it in the macros, is a sign-off figure.

The bounds of section 4 on the reset pins, and the like bound on the path from ``apb_clk`` to
``scan_out[2]``, are exceptions of the SDC that Liberty has no form for. The models' arcs on those three
ports are therefore not the block's bounds, and the level above constrains them as the block's SDC does.

9.4 Read-back
-------------

``make check-views`` reads the views back. At each corner it times the routed block with the corner's SPEF
view, and then the LEF and the pair of Liberty files under a one-instance top, both with zero port delays
under the block's clocks, and compares the setup and hold slack of every port. Pins, directions and the
outline of the LEF, the Liberty cell and the netlist must match the block's. The LEF must obstruct every
layer that it obstructs, and every routing layer up to its highest pin, over the whole outline, and each
signal pin must touch the outline. The largest difference over 598 slacks was 1.09 ps at SS and 1.07 ps at
FF, within the check's 2 ps.

At each corner the check also reads each SDC view on the routed block, with the corner's SPEF view read
before and after it, and reads the committed SDC of the same mode in the same way in a session of its own
(constraints/func.sdc without its driving cell). The setup and hold slack of every port and the block's
worst slacks must agree within 5 ps, every port delay must name a register clock pin, and a view that
sources a file fails. The results on the layout of run release-1.0.1 are given in the following table.

=========  ======  ===============  ==================
view       corner  slacks compared  largest difference
=========  ======  ===============  ==================
func SDC   SS      615              0.00 ps
func SDC   FF      615              3.48 ps
shift SDC  SS      610              0.00 ps
shift SDC  FF      610              0.76 ps
=========  ======  ===============  ==================

The differences at FF come from the register that each budget names, which the SDC picked nearest the mean
clock arrival at SS. Read at FF, the committed SDC picks a register nearest the FF mean instead. On the
layout of run release-1.0, a shift view whose budgets were written as numbers from the SS arrivals was
106.6 ps off in hold and 123.0 ps off in setup on every port at FF, and the check failed it
(``make bad-views``). The views were read only with
OpenSTA, the engine that wrote them.
