==================================
Run record: route-margin
==================================

1. Run
======

Run route-ports passed the full sign-off with 1.3 ps of hold at FF in both modes, on the write data of the
bank macros. Its ECO rounds repaired hold to a margin of 12 ps, and routing the whole block again took most
of it. This run repeats the two ECO rounds of route-ports on the same routed database (route.odb of
route-ports, unchanged) with a hold margin of 20 ps (``ECO_HOLD_MARGIN`` in flow/backend.mk), and the stages
after them. Everything before the ECO is route-ports'.

2. Result
=========

The shift round added 1,057 hold buffers, most of them on scan-input paths between 12 and 20 ps, and the
func round added or resized 1,574 cells, 1,541 of them hold buffers. The route of the func round reached
0 violations after 8 passes (17,488, 3,478, 2,525 and 86 markers in the first four) in 3,338 s for the whole
round on 12 threads. The following table compares the sign-off figures of the two runs.

==================================  ===============================  ===============================
item                                route-ports                      route-margin
==================================  ===============================  ===============================
setup, func, SS                     +4.0 ps                          +6.9 ps
hold, func, FF                      +1.3 ps                          +14.0 ps
hold, shift, FF                     +1.3 ps                          +14.0 ps
hold, func and shift, SS            +39.9 and +34.9 ps               +51.3 and +51.3 ps
port skew, func and shift, SS       28.2 ps and 46.3 ps              27.8 ps and 47.3 ps
power, sustained workload, TT       54.1 mW                          54.2 mW
static IR drop, VDD                 1.94%                            1.94%
DRC judged markers                  0                                0
placed cells                        59,188                           61,520
utilization of the core             61.2%                            62.1%
cell area                           8,487.7 um2                      8,657.8 um2
==================================  ===============================  ===============================

The full sign-off run (runs/route-margin/signoff_summary.txt) gave SIGNOFF PASS and rewrote
runs/signoff.csv. The own checks passed on the final database: four-state reset (synthesized and final
netlists), scan shift of all eight chains, Vt count (SLVT 0%, LVT 5.74%), clock tree (57.0 ps of skew at the
registers, the clock-tree stage being route-ports') and bit-slice report (1,842 registers, none moved). The
hand-off views were written by ``make views``.

3. Notes
========

- The worst setup path at SS is now the intake's ``kick_bin_q`` to ``s2_ty_q`` path of engine 1 at
  +6.9 ps, the path that missed by 33.8 ps in route-ndr.
- The hold buffers cost 170 um2 of cells (2%), which the core takes at 62.1%.
- The views were not read back by any tool.
