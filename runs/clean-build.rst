==================================
Run record: clean-build
==================================

1. Run
======

Runs route-ports and route-margin had reached sign-off stage by stage, each from the databases of the runs
before it, and ``make signoff`` had never rebuilt the block from a clean checkout in one command. This run
cloned commit 3fb57e7 into an empty folder, with build/ linked to an empty cache folder, and ran
``make signoff`` at the default thread counts (``THREADS`` 4, ``DROUTE_THREADS`` 12). It rebuilt everything
from synthesis to GDS, both ECO rounds included, wrote the views and the picture, ran the full sign-off and
the own checks. The folder was then brought to commit 5d45bf4, which changes only the views, the views
check and documents, and ``make signoff`` ran again. The stamps left every stage before the views as built,
because their inputs' content was unchanged.

2. Result
=========

Both runs ended with SIGNOFF PASS and every own check passing, with exit status 0. The first took 136 minutes
and the second 27. The following table gives the stages' times of the first run.

========================================  ==============  ==========================================
stage                                     time            result
========================================  ==============  ==========================================
synthesis to placement and repair         3 min           54,925 synthesized cells
scan stitch and clock tree                4 min           CTS +14.48 ps setup, +10.18 ps hold
global route                              529 s           +7.30 ps setup, +10.95 ps hold, no overflow
detailed route                            2,406 s         0 violations after 8 passes
ECO shift round                           112 s           1,057 cells, hold +20.01 ps at FF
ECO func round                            3,227 s         +6.86 ps setup, +13.98 ps hold, 0 violations
finish and GDS                            3 min           61,520 placed cells
views, picture, sign-off and own checks   about 22 min    SIGNOFF PASS, own checks pass
========================================  ==============  ==========================================

The ECO reports equal those of route-margin line for line but for their run times, and every figure of the
sign-off equals route-margin's: the ``record`` check compared the 16 figures of runs/signoff.csv and passed.
The flow therefore repeats exactly at these thread counts, and the layout of route-margin is the layout that
the committed scripts build. In the second run ``make check-views`` passed at SS and FF (598 slacks each,
largest difference 0.71 ps), as in run views-readback.

The sign-off summary of the second run is in runs/clean-build/signoff_summary.txt, and the stage reports of
the first run beside it. The first run's summary listed the same items and notes in another order.

3. Notes
========

- The sign-off ran with ``-j 4``, the default ``THREADS``, and took about 18 minutes of the first run.
