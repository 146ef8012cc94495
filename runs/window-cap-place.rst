==================================
Run record: window-cap-place
==================================

1. Run
======

The gather engine was changed to pair every window hit in blocks of four (specification section 3.4). Before
the full rebuild, the changed RTL was taken through synthesis, placement, the clock tree and global route
in a separate build folder (``make groute BUILD_DIR=...``, ``THREADS`` 4), to see what the change costs in
area and whether the one-cycle search path still closes.

2. Result
=========

The first pass gave the table's middle column. Synthesis grew by 6,600 cells, 1,310 of them flops: the four
parking places of each search list, the fourth hit of every result entry and the search state that the
held probe needs. The outline is frozen, so the synthesized cells and macros now take 58.3% of the core,
where the outline was sized for 54%. Global route had no overflow, and M2 and M3 stayed near half full.

The worst setup paths were not in the gather engine. They were the ready registers of ingest 3 and ingest 0,
whose input paths carry the 580 ps port budget. The path from ``hit3_valid`` ran through seven gates
(AND2, AOI22, AND5, AND3, AO21, OAI21, AOI21), although the RTL makes the pin only select between three
terms that hold the reset. ABC times every input from 0, so it had folded the late pin deep into those
terms. The terms are now kept as nets (``(* keep *)`` in rtl/ut_hit_ingest.sv), which leaves the pin two
gates from the register. The second pass gave the right-hand column.

=========================================  ==============  ==============  ==============
item                                       commit 19bc250  first pass      terms kept
=========================================  ==============  ==============  ==============
synthesized cells                          54,925          61,518          61,864
synthesized area (um2, macros apart)       7,199           8,057           8,063
utilization at the floorplan               53.8%           58.3%           58.37%
setup after the clock tree (SS)            +14.48 ps       +0.32 ps        +15.99 ps
setup after global route (SS)              +7.30 ps        -8.77 ps        +1.29 ps
worst ``core_clk`` path at global route    +7.30 ps        -8.77 ps        +28.51 ps
hold after global route (FF)               +10.95 ps       +12.00 ps       +12.01 ps
overflow                                   none            none            none
=========================================  ==============  ==============  ==============

With the terms kept, the worst setup path at global route is the core reset pin into the first stage of
its synchronizer (+1.29 ps), which is timed with ``set_max_delay`` against the port budget, and the
worst ``core_clk`` path is in the predictor (+28.51 ps). The search paths into the bank address pins are
above +28 ps. The reports of the second pass are in runs/window-cap-place/.

3. Notes
========

- The column for commit 19bc250 is from run clean-build. Nothing past global route was run here.
- Placement was judged by check_floorplan.tcl, which now holds a frozen outline to its die height and the
  netlist's utilization to the placed ceiling of 70% (63.8% after placement).
