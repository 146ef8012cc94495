===========================
Run record: eco-patch-route
===========================

1. Run
======

The func round of the post-route ECO routes the whole block again, which moves hold on endpoints that it
did not touch (up to 23.97 ps in run hold-baseline), so its margin is 20 ps. This run tries route mode
``patch`` of flow/eco.tcl on release 1.0's layout (the rebuild of run hold-baseline, its route.odb and
eco_shift.odb): the nets of moved and new cells are routed in a scratch session read from the DEF, with
every other net held as special wires, and the new wiring is spliced back into the database. Markers that
name a held net release it, and the scratch route runs again. The round ran by hand with
``ECO_FUNC_ROUTE=patch``, 6 router threads and 8 router passes per attempt (``ECO_PATCH_ITERATIONS``).

2. Nets to route
================

A first version routed 979 nets for the 44 cells that the func round adds or resizes. The following table
breaks them down.

=================================================================  =====
nets                                                               count
=================================================================  =====
left unrouted by the shift round                                   202
on the func round's new or resized cells                           79
on 55 cells swapped to another threshold in place                  121
kept nets crossing the footprints of those cells                   577
=================================================================  =====

A threshold swap keeps the footprint and the pins, but ``global_route -end_incremental`` destroyed the
wires of every net on a swapped cell. The wires of such a cell's nets are now detached around that step and
attached again, and only cells placed or moved in this round, or listed by the shift round in
eco_shift.moved, clear the wires under their footprint. The func round then routes 468 nets.

3. Attempts
===========

The markers of each attempt of the scratch route are given in the following table.

=============  ===========  ========  ====================  =================================  ========
attempt        nets routed  released  markers, pass 0 to 8  left                               run time
=============  ===========  ========  ====================  =================================  ========
first version  1,151        -         8,830 to 197          197                                33 min
patch 0        468          -         1,533 to 5            3 end-of-line, 1 short, 1 spacing  2,240 s
patch 1        473          5         1,594 to 1            1 short                            1,672 s
patch 2        474          1         1,594 to 1            1 short                            1,786 s
=============  ===========  ========  ====================  =================================  ========

In the first version, 109 of the 197 markers lay on an unchanged cell where a routed net and a held net
use neighbouring pins, and each release brought the released net's own conflicts. None lay on a new cell
or a clock wire. After the changes of section 2 the last marker is one M2 short between the held clock net
``clknet_leaf_13_core_clk_regs`` and ``net10003`` (from hold cell ``hold10004`` to ``hold8229``) at
(4.723, 37.026) um. Clock nets are never released, so the round stopped:

::

  eco        44 cells added, resized or moved, 55 more swapped in place
  eco        87 nets on moved cells, 242 wires removed
  eco        patch route 0: 468 nets routed, 5 markers (2 naming a held net), 5 held nets in or by them, 2240 s
  Error: eco.tcl, 557 eco: patch route 2 left 1 markers

The scratch session draws the ends of clock wires on M2 and M3 20 nm longer as blockages, and the three
end-of-line markers of attempt 0 lie in such a box. Where the real clock wire ends, and whether the
spliced layout shows the short too, was not examined.

4. Result and what was not run
==============================

Route mode ``patch`` is not clean, so the func round keeps ``ECO_FUNC_ROUTE = all`` and the ECO keeps its
20 ps margin. The round stopped before the splice, so the check of the spliced layout, the open-net check,
the comparison of untouched wires and the hold change on untouched endpoints were not run. The shift round
run again on the changed scripts wrote an eco_shift.odb byte-identical to the rebuild's. The round peaked
at 13.1 GB and took 1 h 43 min in all.
