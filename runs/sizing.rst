======================================
Run record: trial synthesis and sizing
======================================

1. Purpose
==========

The sizing parameter ``LANES_PER_ENGINE`` is set to the value whose synthesis comes nearest the planned
50,000 placed cells. Both candidates were synthesized from the same RTL with flow/synth.tcl (Yosys, ABC at
the SS corner on RVT and LVT, 540 ps delay target). Only the package value differed.

2. Result
=========

The cell counts of flow/synth.tcl's stat.txt are given in the following table.

==================  ============  ============  ==========  ===========  ==========
LANES_PER_ENGINE    all cells     logic cells   flops       area (um2)   macros
==================  ============  ============  ==========  ===========  ==========
2 (4 lanes)         74,038        69,977        13,743      9,965        9
1 (2 lanes)         54,917        51,626        9,691       7,201        9
==================  ============  ============  ==========  ===========  ==========

A lane costs about 9,500 cells after synthesis, and the rest of the slice about 36,000. Three lanes per engine
would give about 93,000. The value 1 is nearest the plan, and its placed database holds 53,432 cells
(run place-lpe1). ``LANES_PER_ENGINE`` = 1 is therefore set in rtl/ut_pkg.sv and in the model.

3. Effect on throughput
=======================

With one lane per engine, a lane receives at most 9 quadruplets per 11 cycles. The built credit round trip of
12 cycles lets a lane take one quadruplet per cycle (specification 10.2), so the worst-case region still
takes 1,408 cycles. The testbench's sustained workload gives ``FIGURE region_cycles 1408`` at both values.
