==================================
Run record: reset-fix-build
==================================

1. Run
======

The core reset change (commit df81aa2) needs a new layout, and main's flow had not been built past detailed
route since release 1.0. ``make signoff`` ran in the main checkout with build/ empty, at the default thread
counts (``THREADS`` 4, ``DROUTE_THREADS`` 12) on 15 cores, beside short bench runs. Synthesis to detailed
route ran under df81aa2. The ECO's shift round then stopped (section 3), and ``make signoff`` was started
again under 4a22e9d, which differs from df81aa2 in the files that the build reads only by flow/eco.tcl and
the bench of c365ae9, so it rebuilt the ECO rounds onward. The sign-off read the bench of c365ae9.

The stages and the time at which each one's log was last written are given in the following table, in
minutes from the start.

==========================================  ===========
stage                                       ends (min)
==========================================  ===========
synthesis                                   1.2
floorplan to scan stitch                    5.4
clock trees                                 10.6
global route and repair                     54.5
detailed route                              107.8
ECO, shift round (after the restart)        113.2
ECO, func round                             180.6
threshold swap, finish, GDS                 191.8
views at SS and FF, picture                 196.7
full sign-off                               216.2
==========================================  ===========

2. Result
=========

The sign-off ended SIGNOFF FAIL. Every check passed but ``frozen``, which stopped before judging anything.
The four-state reset check, the first own check, then failed, and ``make`` stopped the own checks there.
The summary lines are in runs/reset-fix-build/signoff_summary.txt, and the reset check's report of the
final netlist is in runs/reset-fix-build/reset_x_final.txt.

::

   ERROR frozen       0 of 1 items passed, 80 s
           error run: build/signoff/full/frozen/start.v holds no cell in ut_track_finder
   PASS  crossings    6 of 6 items passed, 81 s
   SIGNOFF FAIL ut_track_finder (not signed off): 29 passed; failed: frozen; not applicable: antenna, ...

     scan_out               526  FAIL first at 117.744 ns
   RESET_X FAIL

The main figures are given in the following table against run release-1.0.

========================================  ==================  ==================
item                                      release-1.0         reset-fix-build
========================================  ==================  ==================
setup at SS / TT / FF, ``func``           +19.5 / +108.0 /    +30.7 / +114.9 /
                                          +148.0 ps           +154.4 ps
hold at FF / TT / SS, ``func``            +13.9 / +33.1 /     +19.4 / +36.9 /
                                          +52.9 ps            +58.7 ps
``shift``, setup at SS, hold at FF        +1,821.3, +13.9 ps  +1,793.0, +19.4 ps
placed cells                              70,536              69,689
cell area, routed utilization             9,816 um2, 68.1%    9,916 um2, 68.7%
power at TT, sustained workload           57.1 mW             57.1 mW
static IR drop, VDD                       1.94%               1.94%
DRC, routing violations                   0, 0                0, 0
mutants killed, all and control           28 of 30, 19 of 20  28 of 30, 19 of 20
========================================  ==================  ==================

``make report-hold-cells`` on the final database, run after the sign-off, counts 4,939 hold cells of
503.0 um2 (4,500 on scan inputs), against 6,775 and 494 um2 on release 1.0's rebuilt layout (run
hold-baseline). The worst FF hold is +19.86 ps on scan inputs, +20.63 ps on functional inputs and +19.40 ps
on macro pins (runs/reset-fix-build/hold_cells.txt).

The crossings check passed on chains reordered by clock arrival and on the new third flop of the core
reset synchronizer. The threshold stage moved 1,137 cells back to RVT and held 25 on short hold paths
(runs/reset-fix-build/eco_vt.txt). The picture of the final database is runs/reset-fix-build.png.

3. Causes and fixes
===================

ECO shift round. The round stopped in ``repair_design`` after its 43 hold buffers:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_109221_/Y' and net '_058742_' at
   grid (5985, 23655): found route to 1 pins, expected 2

The shift round routes its changed nets by incremental global route, under which the resizer could not
build the route of a net that hold repair had split. The repair of slew and capacitance after the last
hold round, added to both rounds at afd04d9, had never run on a routed build. Commit 4a22e9d keeps it in a
round that routes the whole block (the func round) and leaves the shift round's cells to the func round's
``repair_design``, which runs ahead of its setup repair.

Frozen. The sign-off's frozen check builds a netlist from its start even when it keeps only pins, pin
order and outline, and signoff/release-1.0-pins.def holds the die, rows and pins alone. Commit 65ba5d9
drops the [frozen] table and compares them by ``make check-pins`` (scripts/check_pins.py). On this run's
final.def the die, the 1,484 rows and the 378 pins equal release 1.0's, and the order along each edge too
(PINS PASS, run by hand after the sign-off).

Reset check. ``scan_out[0]`` was unknown at every sample after release. Chain 0 ended on
``u_predictor.out_data_q[10]``, a flop that the reset decides but that loads the predictor's unreset sums
in every cycle while its output is not valid. scan_stitch chose a chain's last flop as the nearest one
whose D gate reads a reset net, which this flop satisfies. Commit c69e4fb ends each ``core_clk`` chain on
its nearest spare flop, whose D is tied low, so its state is known from the first clock edge. On this
run's placed database the chains then end on spare flops of both engines, the configuration and both
lanes, the four-state check of the stitched netlist passed with every ``scan_out`` bit known, and the
scan-shift simulation passed on all eight chains of that netlist. Chain 2
keeps its reset-decided apb_clk end, which was known in this run.

4. Not run
==========

The own checks after the reset check (scan shift, threshold mix, clock tree, bit-slice report, views
read-back, spare report, power report) did not run on this build, the hold-cell count and the pin check
ran by hand, and no ``--release`` or
``--record`` run was made. The layout is superseded by the rebuild from c69e4fb, which changes every stage
from scan stitching on.
