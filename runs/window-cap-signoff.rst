==================================
Run record: window-cap-signoff
==================================

1. Run
======

Run window-cap-build failed ``electrical`` on one net's slew and ``record`` on the figures of the three-hit
design. Commit c84f799 adds ``repair_design`` at the start of the ECO's func round, and commit 90b8c8e
renews runs/signoff.csv from window-cap-build's layout. This run cloned commit 90b8c8e into an empty folder
whose build/ was a copy of window-cap-build's, and ran ``make signoff`` at the default thread counts. The
stamps kept every stage up to detailed route, whose inputs were unchanged, and the ECO rounds, the threshold
swap, finish, GDS, views, picture, the full sign-off and the own checks ran again.

2. Result
=========

The sign-off ended SIGNOFF PASS with 29 checks passed (runs/window-cap-signoff/signoff_summary.txt), and
every own check passed: four-state reset, scan shift through all eight chains, Vt mix, clock tree, bit-slice
report (1,842 registers, none moved) and the views read back at SS and FF. The ECO's func round changed 99
cells and routed the block again with 0 violations in 3,230 s, and the threshold swap then left setup at
+19.51 ps and hold at +13.90 ps in the stage's own timing. The following table gives the sign-off's main
figures against run window-cap-build.

========================================  ==================  ==================
item                                      window-cap-build    window-cap-signoff
========================================  ==================  ==================
slew over the limit (pins, SS)            14                  0
setup at SS / TT / FF, ``func``           +19.6 / +111.2 /    +19.5 / +108.0 /
                                          +151.0 ps           +148.0 ps
hold at FF / TT / SS, ``func``            +12.4 / +29.3 /     +13.9 / +33.1 /
                                          +49.7 ps            +52.9 ps
placed cells                              70,534              70,536
power at TT, sustained workload           57.1 mW             57.1 mW
static IR drop, VDD                       1.94%               1.94%
DRC, routing violations                   0, 0                0, 0
``core_clk`` skew at registers            50.1 ps             50.1 ps
========================================  ==================  ==================

3. Notes
========

- This is not the release run of one ``make signoff`` from an empty build/: the stages before the ECO were
  taken from run window-cap-build, which did start from an empty build/ at commit 9de1412.
- The changed-net ECO route was not tried on this build, so the func round routes the whole block.
