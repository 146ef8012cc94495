==================================
Run record: window-cap-build
==================================

1. Run
======

Commit 9de1412, which pairs every window hit and carries the back-end changes of run eco-patch, was cloned
into an empty folder with build/ linked to an empty cache folder, and ``make signoff`` ran at the default
thread counts (``THREADS`` 4, ``DROUTE_THREADS`` 12). It took 149 minutes from synthesis to the end of the
own checks.

2. Result
=========

The sign-off ended SIGNOFF FAIL on two checks, and every own check passed (runs/window-cap-build/).

- ``electrical``: 14 pins over the 0.32 ns slew limit at SS, worst 0.376 ns at ``_066268_/B``. All 14 are
  sinks of one net, ``net4861``, which the placement repair buffered with ``place4862`` (BUFx6f) and which
  spans 50 um to 26 sinks. Global route's estimate kept it within the 10% margin of ``repair_design``, and
  the extracted wire did not. The ECO rounds repaired setup and hold only.
- ``record``: synthesized cells, cell area, power, wire length and timed endpoints moved by more than 2%
  from runs/signoff.csv, which holds the figures of the three-hit design.

The fix repairs slew and capacitance at the start of the ECO's func round, on the extracted wires that it
reads, before the block is routed again (commit c84f799). Every other check passed, and the main figures
are given in the following table against run eco-vt.

========================================  ==============  ==================
item                                      eco-vt          window-cap-build
========================================  ==============  ==================
synthesized cells                         54,925          61,864
placed cells                              61,520          70,534
utilization of the core                   62.1%           68.1%
setup at SS, ``func``                     +17.3 ps        +19.6 ps
hold at FF, ``func``                      +14.0 ps        +12.4 ps
hold buffers of the ECO rounds (cells)    1,057 + 1,541   101 + 96
ECO func round                            3,227 s         2,894 s
power at TT, sustained workload           54.2 mW         57.1 mW
static IR drop, VDD                       1.94%           1.94%
DRC, routing violations                   0, 0            0, 0
``FIGURE region_cycles``                  1,408           1,408
========================================  ==============  ==================

The repair after global route now holds 23 ps of hold (run eco-patch), so the ECO rounds changed 101 and 96
cells where eco-vt changed 2,598, at the cost of about 4,000 hold buffers before detailed route. The
threshold swap moved 81 cells to LVT. The core clock skew at the registers is 50.1 ps, and the eight scan
chains of 1,375 or 1,376 flops shift correctly through the final netlist.

3. Notes
========

- The func round still routes the whole block (``ECO_FUNC_ROUTE = all``). The changed-net route was not
  tried on this build.
- The record was written again from this build's layout in a run of its own (``--record``), because the
  fix changes only a few cells and the figures stay within 2%.
