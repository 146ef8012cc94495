==================================
Run record: release-1.0
==================================

1. Run
======

Commit 931c9b2 was cloned into an empty folder, and ``make signoff`` ran there with build/ empty, at the
default thread counts (``THREADS`` 4, ``DROUTE_THREADS`` 12), on 15 cores. It built every stage from
synthesis to GDS, the views and the picture, ran ``signoff run signoff/ut_track_finder.toml`` into
build/signoff/full and then the own checks. It took 177 minutes. The sign-off was then run again on the
same build with ``--release`` into build/signoff/release (18 minutes), and ``make bitslice-excerpt
RUN=release-1.0`` wrote runs/release-1.0/bitslice.txt.

The stages and the time at which each one's log was last written are given in the following table, in
minutes from the start.

==========================================  ===========
stage                                       ends (min)
==========================================  ===========
synthesis                                   0.8
floorplan, power grid, scan swap            1.2
bit-slice placement, placement, repair      3.2
scan stitch                                 4.0
clock trees                                 8.0
global route and repair                     32.7
detailed route                              76.3
ECO, shift round                            78.3
ECO, func round                             141.1
threshold swap, finish, GDS                 144.9
views at SS and FF, picture                 148.0
full sign-off                               166.0
own checks                                  177.4
==========================================  ===========

2. Result
=========

The sign-off ended SIGNOFF PASS with 29 checks passed in both modes at SS, TT and FF, and the run with
``--release`` ended SIGNOFF PASS too. Every own check passed. The summary lines of the run are the following.

::

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_region_cycles=1408 synth_cells=61864 die_area_um2=19745 core_area_um2=19106
     cell_area_um2=9816 wire_length_um=3.8166e+05 power_mw=57.122 period_ns=0.89126
     setup_slack_ns=0.019499 hold_slack_ns=0.013902 timed_endpoints=45226 exceptions=24
     excepted_endpoints=112 max_delays_ns=14.891
   SIGNOFF PASS ut_track_finder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   RESET_X PASS
   SCAN_SHIFT PASS
   VT_MIX PASS
   CLOCK_TREE PASS
   BITSLICE PASS
   VIEWS PASS
   VIEWS PASS

The main figures are given in the following table against run window-cap-signoff, whose stages up to
detailed route came from an earlier build.

========================================  ==================  ==================
item                                      window-cap-signoff  release-1.0
========================================  ==================  ==================
setup at SS / TT / FF, ``func``           +19.5 / +108.0 /    +19.5 / +108.0 /
                                          +148.0 ps           +148.0 ps
hold at FF / TT / SS, ``func``            +13.9 / +33.1 /     +13.9 / +33.1 /
                                          +52.9 ps            +52.9 ps
placed cells                              70,536              70,536
power at TT, sustained workload           57.1 mW             57.1 mW
static IR drop, VDD                       1.94%               1.94%
DRC, routing violations                   0, 0                0, 0
cells changed by the ECO rounds           101 + 99            101 + 99
cells swapped to LVT                      95                  95
ECO func round                            3,230 s             3,771 s
========================================  ==================  ==================

All 88 figures of the sign-off's report.json but the simulation time, every stage report but its run time,
the bit-slice excerpt and the picture are the same as run window-cap-signoff's, and final.v and final.def
are byte-identical. The flow repeats exactly at the pinned thread
counts, so the stages that window-cap-signoff took from window-cap-build gave the same layout when built
from an empty build/.

3. Bit-slice registers
======================

The 1,842 bit-slice registers of the two fit lanes stayed where flow/bitslice.tcl placed them, and the lanes'
setup paths close with the slices unmoved. The worst lane path at SS runs from
``g_lane[1].u_lane.pipe1_diff03_q[15]`` to ``g_lane[1].u_lane.pipe2_y_q[24]`` with +31.1 ps of slack, and
lane 0's from ``pipe1_diff03_q[8]`` to ``pipe2_y_q[12]`` with +37.0 ps. The worst hold paths through the
bit-slice registers at FF have +20.1 ps (lane 0) and +20.4 ps (lane 1) (runs/release-1.0/bitslice.txt).

4. Notes
========

- The changed-net ECO route was not tried on this build, so the func round routes the whole block.
- The views were read back at SS and FF with OpenSTA only.
- After the release commit, ``make report-clock-tree`` of the next commit read this build's final.odb with final.spef:
  ``core_clk`` skew 47.9 ps at the 10,950 registers, mean arrival 312.4 ps at SS, against 50.1 ps and 353.5 ps
  at the tree stage with placement parasitics (runs/release-1.0/clock_tree_routed.txt). Under the same
  commit ``make bad-clock-tree`` passed its good cases and failed the slow-leaf SPEF at 234.3 ps of skew, and
  the views, built again under the rule that names constraints/shift.sdc, equal those of run
  window-cap-signoff file for file, but for the date line of each SPEF.
