======================================
UT track finder slice: release notes
======================================

1. Release
==========

Version 1.0.1 of ``ut_track_finder`` is one slice of the downstream-track trigger as a flat ASAP7 block
with nine fakeram macros. It corrects the core reset transfer of version 1.0 (section 2) and is built by
the flow of main, which places hold cells and thresholds differently from 1.0's. The ports, the pins, the
outline and the function outside a core reset are those of 1.0. The release is identified in the
following table.

==========================  ======================================================================
item                        value
==========================  ======================================================================
version                     1.0.1
built from                  a clean checkout of commit ed1bb8b with build/ empty; the checkout was
                            moved to a6d71f1, which changes no input of a build stage, before the
                            own checks ran (runs/release-1.0.1.rst)
sign-off run                release-1.0.1
verdict                     SIGNOFF PASS, and SIGNOFF PASS again with ``--release``; the lock check,
                            not applicable in that checkout, passed when run alone there
sign-off tool               ``signoff`` 1.6d
kit                         ASAP7 platform of OpenROAD-flow-scripts
==========================  ======================================================================

2. Changes since 1.0
====================

In version 1.0 a hit stream or a track lane could transfer a word at the third ``core_clk`` edge after
``core_rst_n`` fell, the edge at which the logic behind it took its reset, so the word was lost while its
source counted it taken. In 1.0.1 the core logic takes its reset from a third flop behind the core reset
synchronizer, one edge after the synchronized reset has closed every hit ready and track valid. The ports
still close at the third edge, the logic resets at the fourth, and the earliest hit ready after the rise
comes 5 edges after it instead of 4 (specification sections 5.2 and 10.5). The testbench's ``core_reset``
run resets the slice in full-rate traffic with every port open and fails on any transfer from the fourth
edge on (runs/core-reset-bench.rst).

The layout changes with the flow. Each scan chain is ordered by clock arrival after the tree, and each
``core_clk`` chain ends on a spare flop whose D is tied, so every ``scan_out`` bit is known after reset.
Hold is repaired with the HB delay cells and margins by class (doc/floorplan.rst section 9), power is
recovered before hold repair, and after the ECO only threshold swaps are made, each kept while hold holds
in both modes. Spare gates and flops are placed in ten units. The shift SDC view is written by OpenSTA and
stands alone, and the abstract LEF obstructs the whole die.

3. Delivered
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
spare cells              build/ut_track_finder/spare_cells.csv
sign-off reports         build/signoff/full/report.json and build/signoff/release/report.json,
                         with their summaries under runs/release-1.0.1/
documents                doc/, README.md, runs/
=======================  ====================================================================

4. Building
===========

The release is built on a clean checkout, with build/ empty or linked to an empty folder, by one command:

::

   make signoff

It synthesizes the RTL, runs the flow to GDS, writes the views and the picture, runs the full sign-off into
build/signoff/full and then the own checks, and fails when either fails. The thread counts are pinned by
``THREADS`` (4) and ``DROUTE_THREADS`` (12), at which the flow repeats exactly. The tools are listed in
README.md section 3.

The sign-off's ``record`` check holds the run's main figures within 2% of runs/signoff.csv, which holds
those of run release-1.0.1. The release bars, under which any open item fails, the bit-slice excerpt of the
run record and the figures of the integration notes are then taken from the same build:

::

   signoff run signoff/ut_track_finder.toml --release -j 4 --out build/signoff/release
   make bitslice-excerpt RUN=release-1.0.1
   make report-integration

Once a change moves the figures, the record is written again in a run of its own
(``signoff run signoff/ut_track_finder.toml --record -j 4 --out build/signoff/record``) and committed.

5. Figures
==========

The main figures of 1.0.1 are given in the following table against those of 1.0. README.md section 1 holds
every target with its result.

========================================  ============================  ============================
item                                      1.0 (run release-1.0)         1.0.1 (run release-1.0.1)
========================================  ============================  ============================
worst setup slack, ``func``               +19.5 / +108.0 / +148.0 ps    +30.5 / +113.0 / +153.0 ps
                                          at SS / TT / FF               at SS / TT / FF
worst hold slack, ``func``                +13.9 / +33.1 / +52.9 ps      +18.8 / +35.7 / +60.2 ps
                                          at FF / TT / SS               at FF / TT / SS
``shift``                                 setup +1,821.3 ps at SS,      setup +1,791.7 ps at SS,
                                          hold +13.9 ps at FF           hold +18.8 ps at FF
region time, sustained workload           1,408 cycles                  1,408 cycles
static IR drop                            1.94% on VDD, 1.67% on VSS    1.94% on VDD, 1.66% on VSS
power, sustained workload at TT           57.1 mW, 35.4 mW in macros    57.1 mW, 35.4 mW in macros
synthesized and placed cells              61,864 and 70,536             61,869 and 69,695
hold cells                                6,775, 494 um2                4,940, 503.1 um2
cell area, routed utilization             9,816 um2, 68.1%              9,915.8 um2, 68.7%
outline                                   198.72 x 99.36 um             198.72 x 99.36 um
scan                                      8 chains of 1,375 or 1,376    8 chains of 1,381 or 1,382
bit-slice registers                       1,842, none moved             1,842, none moved
worst lane setup slack at SS              +31.1 ps                      +30.9 ps
hand-off views read back                  598 port slacks within        598 port slacks within
                                          0.93 ps (SS), 0.90 ps (FF)    1.09 ps (SS), 1.07 ps (FF)
========================================  ============================  ============================

The hold-cell count of 1.0 is that of its layout rebuilt under 931c9b2 (run hold-baseline), which equals
run release-1.0's.

6. Known limits
===============

The limits below are part of the release. Each names the figure that bounds it and its run.

1. The fakeram macros have a typical view only, used at every corner with twice the 5% derate. Paths
   through them, their power (section 5) and the IR drop are estimates, and their layouts are empty cells
   in the GDS.
2. The Liberty views leave out the SDC's derates and the exceptions on ``core_rst_n``, ``apb_rst_n`` and
   ``scan_out[2]`` (doc/integration.rst section 9.3 gives their worth). The ``-max`` file alone overstates
   output hold, so it is read with its min file (doc/integration.rst section 9.2).
3. ASAP7 has one set of RC rules, so the slow and fast corners share their parasitics and the SS and FF
   SPEF views are equal.
4. The DRC deck ran on 40 of the die's 200 windows, and 30,493 markers of 15 rules that stock blocks break
   were not judged. The kit has no LVS deck, so LVS traced the metal to the cells' pins and extracted no
   device (run release-1.0.1).
5. The equivalence proofs hold ``scan_en`` at 0. The chains are checked by the project's shift simulation,
   which passed on all 8 in run release-1.0.1.
6. Power comes from a simulation without cell delays, so glitch power is left out.
7. Branch coverage is 99.5% (run release-1.0.1). The two branches left are the else of the v-count write
   of a gather engine's result entry (rtl/ut_gather_engine.sv, line 576), which the bench never reaches,
   and the wrap of a gather engine's lane counter (line 667), which ``LANES_PER_ENGINE`` = 1 never takes.
8. Three mutants survive in run release-1.0.1, none of which a legal stimulus shows (README.md section 2).
9. A doublet whose windows hold many hits holds its engine for Nu x Nv + 13 (P - 1) cycles (specification
   section 4.3), and the hit streams are held meanwhile (doc/integration.rst section 6). The 13 cycles of
   each later block pair are search, so a 256 x 256 doublet issues 65,536 quadruplets in 119,616 cycles,
   about 0.55 a cycle, although its fit lane could take one a cycle.
10. A ``CTRL`` write of ``ENABLE`` = 1 whose request is taken up to the third ``core_clk`` edge after
    ``core_rst_n`` rises may leave the run bit clear (specification section 5.2), so software writes
    ``CTRL`` once ``STATUS.IDLE`` reads 1 after a core reset.
11. The testbench's reset check sees the ports only. The RTL of 1.0 and of 1.0.1 close their ports at the
    same edge, so the check holds the design to the specification's reset edge (the fourth) and fails the
    RTL of 1.0 only when run with that RTL's own reset edge (runs/core-reset-bench.rst).

7. Open items
=============

signoff/pending is empty in run release-1.0.1. The items below remain open and stop no check.

1. The ECO's func round routes the whole block again, with a 20 ps hold margin (doc/floorplan.rst
   section 9). Route mode ``patch`` of flow/eco.tcl, which routes only the changed nets, ended with
   one short between a held clock leaf and a hold cell's net on release 1.0's rebuilt layout (run
   eco-patch-route) and is not the default.
2. The sign-off's frozen check stops on a start that holds no cell, even when it keeps only pins, pin order
   and outline (``signoff`` 1.6d, tried again on the layout of run reset-fix-build). The outline, rows and
   pins are held to release 1.0's by ``make check-pins`` instead, which passed in run release-1.0.1.
3. The flow's own timing gives the ready path of ingest 0 1.9 ps less slack than the sign-off (run
   eco-patch), on the safe side.
4. The views were read back only with OpenSTA, the engine that wrote them.

8. Release 1.0
==============

Version 1.0 was built and signed off from a clean checkout of commit 931c9b2 (run release-1.0,
runs/release-1.0.rst), with SIGNOFF PASS and SIGNOFF PASS again with ``--release``, under ``signoff``
1.6d. Its documents are those of commit 4378899. Its figures are given in section 5. Beside the core reset
transfer of section 2, it differs from 1.0.1 in what follows.

1. Its shift SDC view is a copy of constraints/shift.sdc that sources the sign-off tool's
   /opt/signoff/sdc.tcl for its port budgets, so the level above needs that file to read it.
2. Its abstract LEF obstructs M1 to M9 up to y = 99.011 um, which leaves a strip of 0.349 um along the north
   edge without obstruction.
3. Its views' rebuild rule does not name constraints/shift.sdc, which does not matter to a build from an
   empty build/.
4. Its own clock-tree check measured skew on the clock-tree stage with placement parasitics only
   (``core_clk`` skew 50.1 ps at the registers). The routed block with its SPEF gave 47.9 ps.
