==================================
Run record: route-ports
==================================

1. Run
======

The third pass of the back end on the frozen RTL (commit 3f24024), rebuilt from synthesis on a new machine
with the flow of the commit that adds this record. Against route-ndr it changes the scan chain ends (reset-
decided flops), the global-route adjustments (0.45 on M2, 0.35 on M3, 0.25 above), the clock-tree stage (a
buffer at every port, the APB tree delayed to the core tree's mean arrival, one clock buffer ahead of two
ingest ready registers, repair margins of 30 ps setup and 12 ps hold), the shift-mode bound on the reset pins,
and it adds the two ECO rounds. Stages up to global route ran on 4 threads, detailed route and the ECO's
route on 12. The full sign-off run (``signoff run signoff/ut_track_finder.toml --record``, both modes, SS,
TT and FF) ran on the result.

2. Result
=========

The stage reports give the following own figures, setup at SS and hold at FF in ``func`` unless noted.

=========================================  ============  ============  ============  ==========
stage                                      setup WNS     setup TNS     hold WNS      cells
=========================================  ============  ============  ============  ==========
scan stitch (ideal clocks)                 -19.6 ps      -97.0 ps      \-            \-
clock tree, after repair                   +14.5 ps      0             +10.2 ps      \-
global route, after repair                 +7.3 ps       0             +11.0 ps      \-
detailed route (extracted, before ECO)     +2.8 ps       0             -0.4 ps       \-
ECO shift round, shift mode                \-            \-            +12.0 ps      \-
ECO func round, rerouted                   +7.1 ps       0             +1.3 ps       59,188
=========================================  ============  ============  ============  ==========

Detailed route reached 0 violations after 7 passes in 2,353 s on 12 threads, with a peak of 21.7 GB, against
3 h 22 min for route-ndr: the larger M2 and M3 adjustments cut the first pass to 16,934 markers and the third
to 112. Global route had no overflow.

The shift round read the extracted route and added 107 hold buffers (shift hold at FF from -10.8 ps to
+12.0 ps, at SS +35.8 ps). It leaves its cells unrouted. The func round added or resized 189 cells (159 hold
buffers), then removed every signal wire and routed the block again from a new global route, 0 violations in
2,806 s for the whole round. A first version of the round kept the routed wires and rerouted only the
touched nets. In the new session detailed route started from the guides of every net and took the old
wires for obstacles, with 1,565,094 markers at 90% of its first pass, so the run was stopped.

An earlier version of the shift round repaired hold on the reset pins' paths into the synchronizers
(-83 ps at SS). The same pins are bounded at one period in func mode, and the func round then saw -100 ps of
setup on ``u_cfg_rst_sync.stage1_q``. The reset pins are asynchronous in both modes, so shift.sdc now bounds
them as func.sdc does, with no hold check at the first stages.

3. Sign-off
===========

The first sign-off run on this layout failed on two items. The 11 APB delay buffers had no supply pins
(``grid``, and ``ir`` could not count their current), because global_connect passes over dont-touch cells.
finish.tcl now clears the mark before global_connect and stops on any supply pin left on no net. The second
item was ``crossings``: chain 2 ends on ``u_apb_slave.req_q``, a listed synchronizer source, whose only other
load is then ``scan_out[2]``. That pin is listed as a crossing of scheme ``other`` with its reason (in func
mode nothing inside samples it, and the tester reads it in shift mode). Two shift-mode exceptions lacked a
comment next to them. After these, the run gave SIGNOFF PASS (runs/route-ports/signoff_summary.txt) and
wrote runs/signoff.csv.

==================================  ==============================================================
item                                figure
==================================  ==============================================================
setup, func                         SS +4.0 ps, TT +95.2 ps, FF +139.3 ps
hold, func                          FF +1.3 ps, TT +20.0 ps, SS +39.9 ps
hold, shift                         FF +1.3 ps, TT +16.7 ps, SS +34.9 ps
port skew                           core_clk 28.2 ps of 44.6 ps (func, SS), scan_clk 46.3 ps of
                                    200 ps (shift, SS)
clock slew                          34.2 ps at TT, limit 60 ps
power, sustained workload           54.1 mW at TT (35.4 mW of it the macros)
static IR drop                      1.94% on VDD (13.6 mV), 1.66% on VSS
DRC                                 0 judged markers (31,273 in rules that stock blocks break, not
                                    judged; 40 of 200 windows)
placed cells                        59,188, utilization 61.2% of the core
die                                 198.72 x 99.36 um
==================================  ==============================================================

4. Own checks
=============

All five own checks passed on this layout: the four-state reset simulation of the synthesized and final
netlists (no control output unknown, scan_out reads 11111111), the scan shift simulation of all eight
chains, the Vt count (SLVT 0%, LVT 5.97%), the clock tree at the clock-tree stage (core_clk skew 57.0 ps at
the registers, own limit 89.1 ps) and the bit-slice report on the final database (1,842 scripted
registers, none moved). ``make own-checks-bad`` showed each of them, and the floorplan check, failing on a spoiled input
(runs/route-ports/own_checks_bad.txt, on the clock-tree and placed databases of this run).

5. Weaknesses
=============

- The hold margin at FF is 1.3 ps in both modes and the setup margin at SS 4.0 ps. Timing of this block
  inside a larger design can be a few ps worse at hold, which this margin does not cover. Run route-margin
  repeats the ECO with a 20 ps hold margin.
- The clock-tree stage sets dont_touch on the APB delay buffers after its own global_connect. The finish
  stage now connects them, and the clock-tree stage itself is unchanged.
- The macros have typical timing views only, so their paths and their share of power and IR drop are
  estimates.
- The hand-off views (abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC) were written by ``make views``
  and not read back by any tool.
