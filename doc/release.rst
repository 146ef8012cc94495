==========================================
UT track finder slice: release notes 1.0
==========================================

1. Release
==========

Version 1.0 is the first release of ``ut_track_finder``, one slice of the downstream-track trigger as a flat
ASAP7 block with nine fakeram macros. It pairs every hit inside a stereo window, in blocks of four
(specification section 3.4), and each lane's end-of-region word carries a 32-bit track count (specification
section 2.3). The commit and the sign-off run whose figures this document gives are identified in the
following table.

==========================  ==================================================
item                        value
==========================  ==================================================
version                     1.0
commit of the figures       19bc250
sign-off run                eco-vt (runs/eco-vt.rst)
verdict                     SIGNOFF PASS, not a ``--release`` run
sign-off tool               ``signoff`` 1.6d
kit                         ASAP7 platform of OpenROAD-flow-scripts
==========================  ==================================================

2. Delivered
============

The release delivers the items given in the following table. The layout and the views are built from the
checkout and are not committed. doc/integration.rst section 9 gives how each view is read and what it
leaves out.

=======================  ====================================================================
item                     where
=======================  ====================================================================
RTL                      rtl/, in the order of design.json
constraints              constraints/func.sdc, constraints/shift.sdc
flow                     Makefile, flow/
own checks               scripts/, with ``make own-checks`` and ``make own-checks-bad``
sign-off configuration   signoff/ut_track_finder.toml, signoff/ut_track_finder.limits.toml
testbench and model      tb/, model/, tests/cases/
layout                   build/ut_track_finder/final.gds, final.odb, final.def, final.v
hand-off views           build/ut_track_finder/views/
scan chain order         build/ut_track_finder/scan_chains.txt
sign-off report          build/signoff/full/report.json, its summary under runs/
documents                doc/, README.md, runs/
=======================  ====================================================================

3. Building
===========

The release is built on a clean checkout, with build/ empty or linked to an empty folder, by one command:

::

   make signoff

It synthesizes the RTL, runs the flow to GDS, writes the views and the picture, runs the full sign-off into
build/signoff/full and then the own checks, and fails when either fails. The thread counts are pinned by
``THREADS`` (4) and ``DROUTE_THREADS`` (12), at which the flow repeats exactly (run clean-build). From a
clean checkout it took 136 minutes in run clean-build. The tools are listed in README.md section 3.

The sign-off's ``record`` check holds the run's main figures within 2% of runs/signoff.csv, and a release
run compares them with that file as it stands. Once the figures have moved, the record is written in a run
of its own, committed, and the release bars are then applied:

::

   signoff run signoff/ut_track_finder.toml --record -j 4 --out build/signoff/record
   signoff run signoff/ut_track_finder.toml --release -j 4 --out build/signoff/release
   make bitslice-excerpt RUN=NAME

A release run fails on any open item, so signoff/pending must be empty. The last command writes
runs/NAME/bitslice.txt, the excerpt of the bit-slice report and the worst paths through the bit-slice
registers for the run's record.

4. Figures
==========

The main figures of run eco-vt are given in the following table. README.md section 1 holds every target
with its result.

========================================  ===================================================
item                                      result
========================================  ===================================================
worst setup slack, SS                     +17.3 ps (``func``), from ``hit0_valid``
worst hold slack, FF                      +14.0 ps (``func`` and ``shift``)
region time, sustained workload           1,408 cycles against the budget of 1,536
static IR drop                            1.94% on VDD, 1.67% on VSS
power, sustained workload at TT           54.2 mW, 35.4 mW of it in the macros
synthesized and placed cells              54,925 and 61,520
outline                                   198.72 x 99.36 um
bit-slice registers                       1,842, none moved, worst lane setup slack +36.0 ps
hand-off views read back                  598 port slacks a corner within 0.71 ps
========================================  ===================================================

5. Known limits
===============

The limits below are part of the release. Each names the figure that bounds it and its run.

1. The fakeram macros have a typical view only, used at every corner with twice the 5% derate. Paths
   through them, their power (section 4) and the IR drop are estimates, and their layouts are empty cells
   in the GDS.
2. The Liberty models leave out the SDC's derates, worth up to 35.6 ps of setup slack and 29.2 ps of hold
   slack at the ports at SS (run eco-vt), and the exceptions on ``core_rst_n``, ``apb_rst_n`` and
   ``scan_out[2]``. The ``-max`` file alone overstates output hold by up to 135.4 ps at SS (run
   views-readback), so it is read with its min file.
3. ASAP7 has one set of RC rules, so the slow and fast corners share their parasitics (58.21 pF of wire
   capacitance at each, run eco-vt) and the SS and FF SPEF views are equal.
4. The DRC deck ran on 40 of the die's 200 windows, and 31,241 markers of 15 rules that stock blocks break
   were not judged. The kit has no LVS deck, so LVS traced the metal to the cells' pins and extracted no
   device (run eco-vt).
5. The equivalence proofs hold ``scan_en`` at 0. The chains are checked by the project's shift simulation,
   which passed on all 8 in run eco-vt.
6. Power comes from a simulation without cell delays, so glitch power is left out.
7. Branch coverage is 99.7% (run eco-vt). The branch left is the wrap of a gather engine's lane counter,
   which ``LANES_PER_ENGINE`` = 1 never takes.
8. Three mutants survive in run eco-vt, none of which a legal stimulus shows (README.md section 2).
9. A doublet whose windows hold many hits takes longer, as specification section 4.3 gives, and the hit
   streams are held meanwhile (doc/integration.rst section 6). The region time of section 4 was measured on
   a build with the three-hit cap.

6. Open items
=============

signoff/pending was empty in run eco-vt. The items below remain open and stop no check.

1. The ECO's func round routes the whole block again. Incremental route, read from a SPEF, reached 1,099
   markers after two passes and then stopped with DRT-1231 on an untouched net (run eco-incremental).
2. The threshold-swap stage reads the worst setup path 4.7 ps higher than the sign-off (run eco-vt), which
   was not looked into.
3. No view step writes the SDC of shift mode, and both SDCs source /opt/signoff/sdc.tcl for their port
   budgets, so the level above gets the shift constraints in source form.
4. The views were read back only with OpenSTA, the engine that wrote them, and the min file's shift was
   taken at the SDC's load of 10 fF alone (run views-readback).
