==================================
Run record: groute-order
==================================

1. Run
======

Release 1.0 repairs hold after global route to 23 ps with BUFx2 cells, and most endpoints that need them
are scan inputs. This run judges the first flow changes after release 1.0 at global route, before any detailed
route, against release 1.0's own flow rebuilt from commit 931c9b2 in a folder of its own (build base). All
builds ran the flow from synthesis with ``THREADS`` 4 on the same machine, beside other jobs, so the run
times are long and not comparable.

The builds are:

- base: commit 931c9b2 (release 1.0), serpentine chains, BUFx2 hold cells, 23 ps at global route.
- order: commit 1a7f371 without spares (the stages up to scan stitching of base), chains reordered by FF
  clock arrival after the tree (``SCAN_ORDER_WINDOW`` 2 ps), HB delay cells freed for hold repair, power
  recovery before hold repair and one slew repair after it, 23 ps at global route. Its global route ran
  from its own tree stage by hand, before the changes that followed.
- spares: commit 464f605, the order build with spare cells in placement and slew and setup repaired again
  after power recovery, 23 ps at global route.
- margins: commit 898a4a9 from the spares build's tree stage, with the margins by class of run
  hold-baseline for an ECO margin of 5 ps (``ECO_HOLD_MARGIN=5`` on the command line), that is 9 ps for
  scan and functional inputs and 14 ps for macro pins. Its global route ran by hand.

2. Chain order
==============

flow/scan_order.tcl keeps each chain's flops and its last flop, and takes the others latest clock arrival
first, each step choosing the nearest unit whose arrival lies within the window below the latest one left.
The tree stage's report of the spares build gives the stitches at FF, launch arrival less capture arrival:

::

  scan order placed  11040 stitches,  5440 captured later than launched,  809 by more than 2.0 ps, worst -21.9 ps
  scan order ordered 11040 stitches,  5801 captured later than launched,    8 by more than 2.0 ps, worst -19.3 ps

The eight stitches left are the ones into each chain's fixed last flop. The scan-shift simulation passed on
all eight chains of the order build's tree-stage netlist (written from cts.odb, 11,001 flops and the
lockup latch), and the four-state reset simulation passed on the same netlist.

3. Hold cells at global route
=============================

The hold cells are the instances that ``repair_timing -hold`` names ``hold*``, counted on each groute.odb
and classed by the pin that the string of hold cells finally drives. The following table compares the
builds.

==============================  ================  ================  ================
item                            base              order             spares
==============================  ================  ================  ================
hold cells                      6,652             3,784             3,834
of them HB4xp67 / BUFx2         0 / 6,652         3,707 / 77        3,746 / 88
hold cell area                  484.9 um2         383.9 um2         388.7 um2
driving scan inputs only        5,548             3,308             3,375
added at the tree stage         2,200             898               not counted
design area at global route     13,008 um2        12,903 um2        13,004 um2
setup, SS, end of stage         +5.06 ps          -12.60 ps         +4.36 ps
hold, FF, end of stage          +11.28 ps         +3.26 ps          +5.89 ps
overflow                        none              none              none
stage run time                  3,599 s           4,033 s           4,235 s
==============================  ================  ================  ================

The reorder and the delay cells took the hold cells from 6,652 to 3,784 (43% fewer) and their area by 21%.
One HB4xp67 gives about 38 ps at FF for the area of a BUFx4, so an endpoint takes one cell where it took
two or three buffers, but an endpoint that needs only a few ps still takes one cell. The scan inputs still
take 3,308 cells, so about 3,300 stitches were under the 23 ps margin at repair although no stitch but
the eight above sees its capture flop clocked more than 2 ps late. The margin, not the skew, now decides
most of the count.

The tool picks one hold cell for every path (the best delay for its area, HB4xp67), which costs about
100 ps of setup at SS. The ingest's input paths from the hit pins cannot afford it, and a second pass with
the delay cells barred repairs them with BUFx2.

In the order build power recovery left 88 nets over the slew limit, and the slew repair after hold repair
(166 buffers on 85 nets) left the predictor's partition registers 12.6 ps short of setup. The spares build
repairs slew and setup again after power recovery and before hold (168 buffers on 85 nets), and ended at
+4.36 ps. Power recovery resized 2,242 cells in the
order build and took 0.2 to 0.3% of the cell area.

4. Margins
==========

The margins build asks what the margin costs. With 9 ps and 14 ps, global route found 41 endpoints under
the margin and added 41 hold cells, so the hold cells of that build (892, 89.6 um2) are nearly all the
tree stage's, whose repair holds 12 ps. The following table gives its figures beside the spares build.

==============================  ================  ================
item                            spares            margins
==============================  ================  ================
hold margin at global route     23 ps             9 ps, 14 ps
hold cells                      3,834             892
hold cell area                  388.7 um2         89.6 um2
design area at global route     13,004 um2        12,705 um2
utilization (report)            68%               66%
setup, SS, end of stage         +4.36 ps          +4.36 ps
hold, FF, end of stage          +5.89 ps          +5.44 ps
stage run time                  4,235 s           4,735 s
==============================  ================  ================

An ECO margin of 5 ps stands only once an ECO that routes its changed nets alone has shown that the
untouched endpoints keep their hold (review case H3). Until then the committed margins stay at 24 ps and
29 ps, from the ECO's 20 ps, and the margins build is no layout of the flow.

5. Committed margins
====================

A further build (dev) ran the flow of commit c7ab8fa, with the committed margins of 24 ps for scan and
functional inputs and 29 ps for macro pins, from the spares build's placement. Its tree stage gave the
same report as the margins build (12 ps at the tree, 819 endpoints under it before repair). The hold cells
were counted with ``make report-hold-cells HOLD_ODB=build/ut_track_finder/groute.odb``, whose report
gives the following figures beside release 1.0's groute.odb (run hold-baseline).

==============================  ================  ================
item                            base              dev
==============================  ================  ================
hold cells                      6,652             4,944
of them HB4xp67 / BUFx2         0 / 6,652         4,856 / 88
hold cell area                  484.9 um2         502.0 um2
driving scan inputs             5,533             4,422
added at the tree stage         2,200             856
design area at global route     13,008 um2        13,117 um2 (69%)
setup, SS, end of stage         +5.06 ps          +4.36 ps
hold, FF, end of stage          +11.28 ps         +5.89 ps
overflow                        none              none
stage run time                  3,599 s           5,401 s
==============================  ================  ================

At the committed margins the hold cells are fewer than release 1.0's, but their area and the design's are
larger, since one HB4xp67 takes the area of a BUFx4. The scan stitches of the reordered chains sit mostly
between 25 and 35 ps at FF (p10 26.4 ps, p50 38.9 ps after repair), and the one picosecond added for scan
inputs over the spares build's 23 ps took their cells from 3,375 to 4,422. Release 1.1 meets its hold-cell and area
goals only with a lower ECO margin, which waits for the patch ECO (review case H3, runs/eco-patch-route.rst).
The dev build was stopped after global route.

The margins build's groute.odb was routed in detail on its own (6 router threads, 9,897 s) with 0 markers,
and ``make hold-shift-route`` compared it with the route. The following table gives the loss of the
endpoints under 50 ps at global route, in ps, and the worst FF hold slack after detailed route.

===========  =========  =====  =====  =====  ==========  ====================
class        endpoints  p50    p90    p99    worst loss  worst slack at route
===========  =========  =====  =====  =====  ==========  ====================
scan         10,255     0.89   1.92   3.99   11.07       7.80
functional   2,405      1.05   2.51   4.61   8.26        11.11
macro        270        2.70   8.04   12.05  14.20       10.20
===========  =========  =====  =====  =====  ==========  ====================

Every endpoint kept positive hold after detailed route with the 8 ps uncertainty. The macro pins lost
more than on release 1.0's layout (p99 12.05 ps against 8.63 ps), above the 9 ps that their margin allows
for, so the macro margin would need renewing from this layout before it is lowered.

6. Not run
==========

No build of this run went past detailed route, and none ran the ECO. Hold at the end of each stage stayed under the margin on the
ingest's input paths, as in release 1.0, and the ECO repairs them.
