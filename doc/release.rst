==========================================
UT track finder slice: release notes 1.0
==========================================

1. Release
==========

Version 1.0 is the first release of ``ut_track_finder``, one slice of the downstream-track trigger as a flat
ASAP7 block with nine fakeram macros. It pairs every hit inside a stereo window, in blocks of four
(specification section 3.4), and each lane's end-of-region word carries a 32-bit track count (specification
section 2.3). The release is identified in the following table.

==========================  ======================================================================
item                        value
==========================  ======================================================================
version                     1.0
built and signed off from   commit 931c9b2, a clean checkout with build/ empty
tag                         ``v1.0``, which differs from 931c9b2 only in README.md, doc/ and runs/
sign-off run                release-1.0 (runs/release-1.0.rst)
verdict                     SIGNOFF PASS, and SIGNOFF PASS again with ``--release``
sign-off tool               ``signoff`` 1.6d
kit                         ASAP7 platform of OpenROAD-flow-scripts
==========================  ======================================================================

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
sign-off reports         build/signoff/full/report.json and build/signoff/release/report.json,
                         with their summaries under runs/release-1.0/ (signoff_summary.txt,
                         signoff_release_summary.txt)
documents                doc/, README.md, runs/
=======================  ====================================================================

3. Building
===========

The release is built on a clean checkout, with build/ empty or linked to an empty folder, by one command:

::

   make signoff

It synthesizes the RTL, runs the flow to GDS, writes the views and the picture, runs the full sign-off into
build/signoff/full and then the own checks, and fails when either fails. The thread counts are pinned by
``THREADS`` (4) and ``DROUTE_THREADS`` (12), at which the flow repeats exactly. Run release-1.0 took
177 minutes on 15 cores. The tools are listed in README.md section 3.

The sign-off's ``record`` check holds the run's main figures within 2% of runs/signoff.csv. The release bars,
under which any open item fails, and the bit-slice excerpt of the run record are then applied to the same
build:

::

   signoff run signoff/ut_track_finder.toml --release -j 4 --out build/signoff/release
   make bitslice-excerpt RUN=release-1.0

Once a change moves the figures, the record is written again in a run of its own
(``signoff run signoff/ut_track_finder.toml --record -j 4 --out build/signoff/record``) and committed.

4. Figures
==========

The main figures of run release-1.0 are given in the following table. README.md section 1 holds every
target with its result.

========================================  ===============================================================
item                                      result
========================================  ===============================================================
worst setup slack, ``func``               +19.5 ps at SS (``apb_rst_n`` to its synchronizer), +108.0 ps
                                          at TT, +148.0 ps at FF
worst hold slack, ``func``                +13.9 ps at FF, +33.1 ps at TT, +52.9 ps at SS
``shift``                                 setup +1,821.3 ps at SS, hold +25.1 ps at TT and +13.9 ps at FF
region time, sustained workload           1,408 cycles against the budget of 1,536
static IR drop                            1.94% on VDD, 1.67% on VSS
power, sustained workload at TT           57.1 mW, 35.4 mW of it in the macros
synthesized and placed cells              61,864 and 70,536
cell area, routed utilization             9,816 um2, 68.1% of the core
outline                                   198.72 x 99.36 um
scan                                      8 chains of 1,375 or 1,376 flops, all shifted correctly
bit-slice registers                       1,842, none moved, worst lane setup slack +31.1 ps at SS
hand-off views read back                  598 port slacks a corner within 0.93 ps at SS and 0.90 ps at FF
========================================  ===============================================================

5. Known limits
===============

The limits below are part of the release. Each names the figure that bounds it and its run.

1. The fakeram macros have a typical view only, used at every corner with twice the 5% derate. Paths
   through them, their power (section 4) and the IR drop are estimates, and their layouts are empty cells
   in the GDS.
2. The Liberty views leave out the SDC's derates and the exceptions on ``core_rst_n``, ``apb_rst_n`` and
   ``scan_out[2]`` (doc/integration.rst section 9.3 gives their worth in run release-1.0). The ``-max``
   file alone overstates output hold, so it is read with its min file (doc/integration.rst section 9.2).
3. ASAP7 has one set of RC rules, so the slow and fast corners share their parasitics and the SS and FF
   SPEF views are equal.
4. The DRC deck ran on 40 of the die's 200 windows, and 29,884 markers of 16 rules that stock blocks break
   were not judged. The kit has no LVS deck, so LVS traced the metal to the cells' pins and extracted no
   device (run release-1.0).
5. The equivalence proofs hold ``scan_en`` at 0. The chains are checked by the project's shift simulation,
   which passed on all 8 in run release-1.0.
6. Power comes from a simulation without cell delays, so glitch power is left out.
7. The shift SDC view is a copy of constraints/shift.sdc and sources the sign-off tool's
   /opt/signoff/sdc.tcl for its port budgets, so the level above needs that file to read it
   (doc/integration.rst section 9.1). The func SDC view, written by OpenSTA, stands alone.
8. Branch coverage is 99.5% (run release-1.0). The two branches left are the else of the v-count write
   of a gather engine's result entry (rtl/ut_gather_engine.sv, line 576), which the bench never reaches,
   and the wrap of a gather engine's lane counter (line 667), which ``LANES_PER_ENGINE`` = 1 never takes.
9. Three mutants survive in run release-1.0, none of which a legal stimulus shows (README.md section 2).
10. A doublet whose windows hold many hits holds its engine for Nu x Nv + 13 (P - 1) cycles (specification
    section 4.3), and the hit streams are held meanwhile (doc/integration.rst section 6). The 13 cycles of
    each later block pair are search, so a 256 x 256 doublet issues 65,536 quadruplets in 119,616 cycles,
    about 0.55 a cycle, although its fit lane could take one a cycle.
11. A hit stream or a lane can transfer a word at the third ``core_clk`` edge after ``core_rst_n`` falls,
    the edge at which the ingest and the lanes take their reset, because their ready and valid registers
    fall on the same synchronized reset. The word is lost while the source counts it taken, so a source
    must not offer words, and a consumer must not take them, when ``core_rst_n`` falls. The RTL after 1.0
    closes the ports one edge before the logic resets (runs/core-reset-bench.rst) and has no signed-off
    layout yet (README.md section 2).

6. Open items
=============

signoff/pending is empty in run release-1.0. The items below remain open and stop no check.

1. The ECO's func round routes the whole block again (3,771 s in run release-1.0). Routing only the
   changed nets left 1,069 markers where new cells sit under kept wires (runs/eco-incremental.rst
   section 6).
2. The hold margin of 23 ps that the repair after global route holds added about 4,000 hold buffers
   before detailed route (run window-cap-build), and routed utilization is 68.1% (run release-1.0).
3. The flow's own timing gives the ready path of ingest 0 1.9 ps less slack than the sign-off (run
   eco-patch), on the safe side.
4. The views were read back only with OpenSTA, the engine that wrote them.
5. The views' rebuild rule does not name constraints/shift.sdc, so an edit to that file alone leaves the
   old copy in build/ut_track_finder/views until the final database or the func SDC changes. A build from
   an empty build/, as the release run was, is not affected. The rule names it on main after 1.0 (README.md section 2).
6. The abstract LEF obstructs M1 to M9 up to y = 99.011 um, which leaves a strip of 0.349 um along the north
   edge without obstruction (doc/integration.rst section 3).
7. ``make report-clock-tree`` measures skew and insertion delay on the clock-tree stage's database with
   placement parasitics (``core_clk`` skew 50.1 ps at the registers in run release-1.0), not on the routed
   and extracted block. On main after 1.0 it reads the routed block with its SPEF too (README.md
   section 2).
