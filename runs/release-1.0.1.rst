==================================
Run record: release-1.0.1
==================================

1. Runs
=======

Two builds of main's flow with the core reset change are recorded here. Both ran ``make signoff`` at the
default thread counts (``THREADS`` 4, ``DROUTE_THREADS`` 12) on 15 cores, beside other jobs.

Run reset-fix-rebuild ran in the main checkout. It rebuilt every stage from scan stitching on under
c69e4fb, which ends each ``core_clk`` chain on a spare flop, and took synthesis to placement from run
reset-fix-build, whose inputs to those stages have the same content. It was stopped in the ECO stage and
resumed under ed1bb8b, which changes no input of a build stage, from the shift round on.

Run release-1.0.1 ran in a clean checkout of ed1bb8b with build/ empty. Its detailed route was held
stopped for 8 minutes while run reset-fix-rebuild's ECO route needed the memory. Before its own checks
began, the checkout was moved to a6d71f1, which changes the spare report, the Makefile's report targets, a
case generator's comparison and documents, and no input of a build stage. The sign-off with ``--release``
then ran on the same build beside the full sign-off (20 minutes).

The stages of run release-1.0.1 and the time at which each one's log was last written are given in the
following table, in minutes from the start. The stages ran beside run reset-fix-rebuild's ECO and sign-off,
so they took longer than alone.

==========================================  ===========
stage                                       ends (min)
==========================================  ===========
synthesis                                   0.8
floorplan, power grid, scan swap            1.2
bit-slice placement, placement, repair      3.0
scan stitch                                 3.9
clock trees                                 8.3
global route and repair                     49.4
detailed route (8 minutes of it stopped)    110.3
ECO, shift round                            112.4
ECO, func round                             176.3
threshold swap, finish, GDS                 186.7
views at SS and FF, picture                 190.5
full sign-off                               210.0
own checks                                  242.3
==========================================  ===========

2. Result
=========

Run reset-fix-rebuild ended SIGNOFF PASS with 29 checks passed in both modes at SS, TT and FF. Its own
checks passed up to the spare report, which failed on the seven spare flops that end the ``core_clk``
chains:

::

   spare_engine_1_10_flop             flop  SDFHx1_ASAP7_75t_R     engine_1          44.874    48.060  free  FAIL ends chain 0
   failures 7
   SPARES FAIL

The report took any spare at a chain's last position for a fault, a rule older than c69e4fb. Commit a6d71f1
judges such a flop like any other spare, reached from the flop before it and with its QN on the chain's
``scan_out``. On the same database the report then passed, and the hold-cell count, the power report and
the pin check, which ``make`` had not reached, passed too. ``make bad-spares`` fails a copy whose
``scan_out[0]`` is moved onto a net of its own ("ends chain 0 without reaching scan_out[0]").

Run release-1.0.1 ended SIGNOFF PASS with 28 checks passed in both modes at SS, TT and FF, and the run
with ``--release`` ended SIGNOFF PASS likewise. The lock check was not applicable in both, because the
clean checkout did not stand where the sign-off looks for the specification's locked files. The lock check
alone, run in the same checkout with those files in place, passed, as it did within the full sign-off of
run reset-fix-rebuild.

::

   PASS  crossings    6 of 6 items passed, 51 s
   PASS  slack        36 of 36 items passed, 289 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ut_track_finder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check then passed under a6d71f1: the four-state reset simulation, the shift simulation of the
eight chains, the Vt count, the clock tree at the tree stage and routed, the bit-slice report, the six
view read-backs, the spare report, the hold-cell count, the power report and the pin check.

::

   RESET_X PASS
   SCAN_SHIFT PASS
   VT_MIX PASS
   CLOCK_TREE PASS
   CLOCK_TREE PASS
   BITSLICE PASS
   VIEWS PASS (6 times)
   SPARES PASS
   HOLD_CELLS PASS
   POWER_REPORT PASS
   POWER_REPORT PASS
   PINS PASS

The final netlist, the final DEF, the scan chain list, the spare list, the views and every stage report
but its run time are byte-identical between the two runs. The GDS files differ only in the dates of their
library and structure records, and the SPEF files only in their date line.

The summary lines of the sign-off are in runs/release-1.0.1/signoff_summary.txt and those of the run with
``--release`` in runs/release-1.0.1/signoff_release_summary.txt. The main figures are given in the
following table against run release-1.0.

========================================  ==================  ==================
item                                      release-1.0         release-1.0.1
========================================  ==================  ==================
setup at SS / TT / FF, ``func``           +19.5 / +108.0 /    +30.5 / +113.0 /
                                          +148.0 ps           +153.0 ps
hold at FF / TT / SS, ``func``            +13.9 / +33.1 /     +18.8 / +35.7 /
                                          +52.9 ps            +60.2 ps
``shift``, setup at SS, hold at FF        +1,821.3, +13.9 ps  +1,791.7, +18.8 ps
placed cells                              70,536              69,695
cell area, routed utilization             9,816 um2, 68.1%    9,916 um2, 68.7%
hold cells                                6,775, 494 um2      4,940, 503.1 um2
power at TT, sustained workload           57.1 mW             57.1 mW
static IR drop, VDD                       1.94%               1.94%
DRC, routing violations                   0, 0                0, 0
cells changed by the ECO rounds           101 + 99            45 + 73
cells swapped by the threshold stage      95 to LVT           203 to LVT, 1,092 to RVT
ECO func round                            3,771 s             3,833 s
========================================  ==================  ==================

The hold cells of release-1.0 are those of its layout rebuilt under 931c9b2 (run hold-baseline). The
ECO's func round left setup at -5.82 ps at SS, and the threshold stage's speed pass took it to +30.52 ps
with 203 cells to LVT (runs/release-1.0.1/eco.txt, eco_vt.txt).

3. Layout
=========

The scan chains hold 1,381 or 1,382 flops, and the shift simulation passed on all eight through the final
netlist. Every ``scan_out`` bit was known after reset in the four-state simulation, where run
reset-fix-build had failed. The crossings check passed with the third flop of the core reset
synchronizer. The 1,842 bit-slice registers stayed in place, and the worst lane setup paths at SS have
+30.9 ps (lane 0) and +34.1 ps (lane 1) (runs/release-1.0.1/bitslice.txt). ``make report-clock-tree`` on
the routed block with final.spef gives 50.4 ps of ``core_clk`` skew at the 10,999 registers and a mean
arrival of 312.4 ps at SS (runs/release-1.0.1/clock_tree_routed.txt). The picture of the final database is
runs/release-1.0.1.png, and runs/release-1.0.1/integration.txt holds ``make report-integration``. The
spare report and the first lines of the hold-cell count are in runs/release-1.0.1/spares.txt and
hold_cells.txt.

4. Notes
========

- The record of runs/signoff.csv was written again from this build (``--record``), since the hold slack
  and the cell area had moved from release 1.0's.
- ``make own-checks-bad`` ran on run reset-fix-rebuild's build under a6d71f1. Every case gave its wanted
  verdict but ``bad-vt-mix``, whose spoil stopped on a spare cell's dont_touch (ODB-0368) before the check
  ran. Commit 0795879 skips dont_touch cells in that spoil, and ``make bad-vt-mix`` then passed its good
  database and failed the copy with 33.00% SLVT.
- The views were read back at SS and FF with OpenSTA only.
