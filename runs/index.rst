==============
Table of runs
==============

1. Runs
=======

The ut_track_finder block has been built and checked by the runs recorded under runs/, from the trial
synthesis to the last sign-off. The documents name a run by the first column of the table in section 2, and
its record gives the run's reports and verdicts. Record rtl-freeze holds the RTL freeze and the fixed
outline and is no flow run.

The commit column gives the commit of the flow that each run used. Run eco-incremental tried script changes
that were not kept, so its row gives the commits that added its attempts to the record. Run clean-build
gives both commits at which the same checkout ran.

2. Table
========

Setup timing is at the SS corner of the ``func`` mode, and hold at FF where marked. Placement runs use
ideal clocks and placement parasitics. The cells are the placed cells, or for a synthesis run the
synthesized cells. A dash marks a figure that the stage does not give. The runs are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 10 10 10 10 8 10 16

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - record
   * - synth-lpe2
     - c7668ef
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 74,038
     - sizing.rst
   * - synth-lpe1
     - c7668ef
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 54,917
     - sizing.rst
   * - place-lpe2
     - c7668ef
     - placement
     - -30.0
     - -30.0
     - -4.6
     - \-
     - \-
     - 74,375
     - place-lpe2.rst
   * - place-lpe1
     - 19dd412
     - placement
     - +1.1
     - 0.0
     - -4.6
     - \-
     - \-
     - 53,432
     - place-lpe1.rst
   * - rtl-freeze
     - 3f24024
     - RTL freeze, outline fixed (no flow run)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rtl-freeze.rst
   * - route-lpe1
     - e9bd87a
     - global route; detailed route stopped after its second pass
     - -8.5
     - -38.0
     - +6.0 (FF)
     - none
     - 8,253 (second pass)
     - 55,297
     - route-lpe1.rst
   * - route-ndr
     - 2b74e56
     - GDS and full sign-off (SIGNOFF FAIL)
     - -33.8
     - -131.4
     - -2.3 (FF)
     - none
     - 0
     - 57,388
     - route-ndr.rst
   * - route-ports
     - 3b72ced
     - GDS, ECO and full sign-off (SIGNOFF PASS)
     - +4.0
     - 0
     - +1.3 (FF)
     - none
     - 0
     - 59,188
     - route-ports.rst
   * - route-margin
     - 3fb57e7
     - ECO again with a 20 ps hold margin, GDS and full sign-off (SIGNOFF PASS)
     - +6.9
     - 0
     - +14.0 (FF)
     - none
     - 0
     - 61,520
     - route-margin.rst
   * - views-readback
     - 0aab8c2
     - hand-off views of route-margin written again and read back (VIEWS PASS at SS and FF)
     - +6.9
     - 0
     - +14.0 (FF)
     - \-
     - \-
     - 61,520
     - views-readback.rst
   * - eco-incremental
     - 5d45bf4, 19bc250, 3542a08
     - ECO func round with incremental global route, then with guides on the changed nets alone; stopped in
       the first pass, by a crash after it, or (fourth run, wires read with their patches) by DRT-1231 in
       the third pass
     - \-
     - \-
     - \-
     - \-
     - 673,836 and 673,740 at 30%; 1,099 after two passes in the fourth run
     - \-
     - eco-incremental.rst
   * - clean-build
     - 3fb57e7, 5d45bf4
     - make signoff from a clean checkout, synthesis to GDS and full sign-off (SIGNOFF PASS)
     - +6.9
     - 0
     - +14.0 (FF)
     - none
     - 0
     - 61,520
     - clean-build.rst
   * - eco-vt
     - 19bc250
     - threshold swap after the ECO rounds, GDS and full sign-off (SIGNOFF PASS)
     - +17.3
     - 0
     - +14.0 (FF)
     - none
     - 0
     - 61,520
     - eco-vt.rst
   * - eco-patch
     - 9de1412
     - global route at 23 ps hold margin and the changed-net ECO route, on the databases of 19bc250
     - +7.31
     - 0
     - +13.45 (FF)
     - none
     - 1,069 after the changed-net route
     - \-
     - eco-patch.rst
   * - window-cap-place
     - 33c9609
     - global route of the RTL that pairs every window hit
     - +1.29
     - 0
     - +12.01 (FF)
     - none
     - \-
     - \-
     - window-cap-place.rst
   * - window-cap-build
     - 9de1412
     - make signoff from a clean checkout; SIGNOFF FAIL on slew at one net and on the record
     - +19.6
     - 0
     - +12.4 (FF)
     - none
     - 0
     - 70,534
     - window-cap-build.rst
   * - window-cap-signoff
     - 90b8c8e
     - make signoff from the ECO rounds on (earlier stages of window-cap-build); SIGNOFF PASS
     - +19.5
     - 0
     - +13.9 (FF)
     - none
     - 0
     - 70,536
     - window-cap-signoff.rst
   * - release-1.0
     - 931c9b2
     - make signoff from an empty build/, then signoff --release; SIGNOFF PASS
     - +19.5
     - 0
     - +13.9 (FF)
     - none
     - 0
     - 70,536
     - release-1.0.rst
   * - hold-baseline
     - 931c9b2
     - release 1.0 rebuilt to detailed route, hold cells and route loss measured
     - +5.06
     - 0
     - +13.87 (FF)
     - none
     - -
     - 6,652 hold cells
     - hold-baseline.rst
   * - groute-order
     - 898a4a9, c7ab8fa
     - global route (reorder, delay cells, spares, margins, committed margins)
     - +4.36
     - 0
     - +5.89 (FF)
     - none
     - -
     - 3,834 hold cells
     - groute-order.rst
   * - eco-patch-route
     - ecad86a
     - ECO func round with route mode patch on release 1.0's rebuilt layout
     - \-
     - 0
     - \-
     - none
     - 1 after the third scratch route
     - \-
     - eco-patch-route.rst
   * - core-reset-bench
     - c365ae9
     - bench, core reset in full-rate traffic, against the RTL of 2f71890 and df81aa2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - core-reset-bench.rst
   * - reset-fix-build
     - df81aa2, 4a22e9d
     - full sign-off: frozen stopped, four-state reset check failed on ``scan_out[0]``
     - +30.67
     - 0
     - +19.40 (FF)
     - none
     - 0
     - 69,689
     - reset-fix-build.rst
   * - reset-fix-rebuild
     - c69e4fb, ed1bb8b
     - make signoff in the main checkout from scan stitching on; SIGNOFF PASS, spare report failed on
       the spare flops that end the chains
     - +30.55
     - 0
     - +18.84 (FF)
     - none
     - 0
     - 69,695
     - release-1.0.1.rst
   * - release-1.0.1
     - ed1bb8b, a6d71f1
     - make signoff from an empty build/, then signoff --release; SIGNOFF PASS
     - +30.55
     - 0
     - +18.84 (FF)
     - none
     - 0
     - 69,695
     - release-1.0.1.rst
