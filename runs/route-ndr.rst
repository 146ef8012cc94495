==================================
Run record: route-ndr
==================================

1. Run
======

The second pass of the back end on the frozen RTL (commit 3f24024), with the flow of commit 2b74e56: the
clock trunk's non-default rule doubles the spacing only, since the kit's width tables allow no double-width
wire on M4 to M7 (the double-width trunk of route-lpe1 left about 1,150 Rect Only markers on M4 and M5 that
the router could not clear). Scan stitching, clock tree and global route on 4 threads, global-route layer
adjustment 0.25 on every layer, detailed route on 8 threads, then fill, extraction and GDS. The full
sign-off run (``signoff run signoff/ut_track_finder.toml``, both modes, SS, TT and FF) ran on the result.

2. Result
=========

==================================  ============  ============  ============  ==========
stage                               setup WNS     setup TNS     hold WNS      cells
==================================  ============  ============  ============  ==========
scan stitch (ideal clocks)          -19.6 ps      -104.2 ps     -6.5 ps       \-
clock tree, after repair            +1.9 ps       0             +5.7 ps       \-
global route, after repair          +1.5 ps       0             +5.9 ps       \-
final (own report, RCX at SS/FF)    -33.8 ps      -131.4 ps     -2.3 ps       57,397
==================================  ============  ============  ============  ==========

Detailed route reached 0 violations after ten passes in 12,102 s (3 h 22 min) on 8 threads, with a peak of
20.2 GB. Global route had no overflow. Fill added 32,401 decap and 33,033 filler cells beside 3,842 taps.

The sign-off run (summary in runs/route-ndr/signoff_summary.txt) ended SIGNOFF FAIL. Every layout check
(placement, macros, grid, routing, antenna, drc, lvs, power, ir) and every logic check on the final netlist
(gatesim, equiv, rtl, structure) passed its items, and failed only on the pending rows that the run made
stale; those rows are removed. Figures of the run:

- setup at SS, func: -33.8 ps, 12 endpoints; TT +88.4 ps, FF +131.9 ps
- hold at FF, func: -2.3 ps on four macro write-data pins; SS +29.5 ps, TT +13.9 ps
- hold in shift mode: -170 ps at SS (32 endpoints, the APB-to-config data path), output hold -81 ps on
  apb_prdata
- scan_clk port skew 228 ps against 200 ps; clock slew 37 ps
- power 54.1 mW on the sustained workload (35.4 mW of it the macros), static IR drop 1.94% (13.6 mV)
- DRC 0 judged markers (31,982 in rules that stock blocks break, not judged; 40 of 200 windows)
- placed cells 57,388, utilization 60.4% of the core with taps, repair and tree
- crossings: scan_out[2] reads u_apb_slave.addr_q without a qualifier
- electrical: 60 APB ports meet logic with no buffer

Own checks on the final netlist: the scan shift simulation passed all eight chains (SCAN_SHIFT PASS). The
four-state reset simulation failed: scan_out read xxxxx1xx after reset, because seven chains end on flops
that the reset does not decide.

3. Next fixes
=============

- scan_stitch.tcl now ends every chain on a flop whose D pin is driven by a gate that reads the reset
  (committed after this run); with it the global route of a rerun gave +0.9 ps setup and +6.1 ps hold with no
  overflow, using layer adjustments of 0.45 on M2 and 0.35 on M3. Detailed route of that rerun has not run.
- Setup: the 12 endpoints are on the intake's ty product; hold: macro write data and the shift-mode APB
  paths. These go to the ECO stage (flow/eco.tcl), not yet run on this database.
- Port buffers on the APB ports, and the scan_clk port skew.
