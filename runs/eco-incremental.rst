==================================
Run record: eco-incremental
==================================

1. Run
======

The ECO's func round removes every signal wire and routes the whole block again, which takes most of its
56 minutes and changes wires that no repair touched. This run tried an incremental round on the routed
database of route-margin (route.odb of route-ports). It used flow/eco.tcl of commit 5d45bf4 with three
changes, which were not kept: ``global_route -start_incremental`` after ``remove_fillers``, the wires of the
nets on every added, resized or moved cell removed after legalization, and ``global_route -end_incremental``
in place of the full global route. Both rounds ran this way, the shift round without detailed route. Detailed
route ran on 6 threads, beside another build.

2. Result
=========

The incremental global route worked in a new session. Before the run every net of route.odb had its guides,
and after the shift round the 2,110 nets that it had left without wires had new ones. The following table
gives the figures of the two rounds.

==============================================  ====================  ====================
item                                            shift round           func round
==============================================  ====================  ====================
cells added, resized or moved                   1,057                 1,574
nets touched                                    2,110                 3,121
wires removed by the script                     0                     1,540
nets without wires before routing               2,110                 5,191
hold at FF after repair                         +20.01 ps             not reached
==============================================  ====================  ====================

Detailed route did not keep the routed wires. Its track assignment took the guides of every net (275,181
vertical and 198,379 horizontal wires, not those of the 5,191 nets alone), and its first pass reported
0 markers at 20% and 673,836 at 30%, with 22.8 GB in use. The run was stopped there, as the earlier attempt
with 1.5 million markers had been. The func round therefore keeps the full route of the whole block.

3. Second attempt
=================

Three later runs repeated the func round on the eco_shift.odb of run clean-build with the full global route
of flow/eco.tcl, and gave guides only to the nets without wires: after global route, ``clearGuides`` removed
the guides of the 56,671 nets that kept their wires, and the 5,367 others (1,540 of them with wires removed
by the script) kept theirs. The second of them also took the non-default rule off the 148 clock nets that
carry one, and stopped the router after its first pass. The third removed in both rounds the wires of every
net on a changed cell, which in the shift round found none, since hold repair leaves its 2,110 nets without
wires. Each ran detailed route on 12 threads. The following table gives what the router
printed.

==============================================  ====================  ====================
item                                            guides of every net   guides of 5,367 nets
==============================================  ====================  ====================
guides read                                     every net             36,918
track assignment, vertical and horizontal       275,181 and 198,379   16,776 and 12,230
markers at 30% of the first pass                673,836               673,740
markers at the end of the first pass            not reached           1,771,854
==============================================  ====================  ====================

Track assignment now took only the nets to route, but the markers at 30% of the first pass were 673,740 in
all three runs, with or without the clock nets' rule. The first run was stopped there, and the third at 50%
with the same count. At the
end of the first pass of the second run the router reported a broken
connection (``checkConnectivity break``) on 8,006 nets, every one of which had kept its wires and had no
guide, and then stopped with a segmentation fault. A probe on route.odb itself, where 19 nets lost their
wires and no cell had changed, ended its first pass with 962 markers and its second with 772, of which 770
were metal spacing of clock nets to the rails or to each other, and broke no net. The breakage therefore follows from the ECO's cell changes together with the
router's incremental mode, and its cause inside the router was not found.

4. Cause of the markers
=======================

The shift round extracts its input in its own session (``read_extracted`` in flow/eco.tcl) and then writes
eco_shift.odb, and extraction drops the router's patch wires from the database, as the threshold-swap stage
found (run eco-vt). Every later attempt therefore started from wires without their patches. A fourth run
read the SPEF files that clean-build had written for the same wires in place of extracting, in both rounds,
and otherwise repeated the third: 5,367 nets to route, guides on those alone, detailed route on 10 threads.

==============================================  ====================
item                                            fourth run
==============================================  ====================
track assignment, vertical and horizontal       16,828 and 12,293
markers at 30% of the first pass                1,518
markers after the first and second pass         4,377 and 1,099
time of the first and second pass               12 min 13 s and 12 min 26 s
==============================================  ====================

The third pass stopped with ``[ERROR DRT-1231] Pin g_lane[0].u_lane.pipe3_y_q[24]$_DFF_P_/D does not have
access point``, on the D pin of a bit-slice register whose net had kept its wires and had no guide. The
passes took as long as those of the full route (9 min 43 s for the first pass on 12 threads), and each
reported its progress over the whole die, as the full route's passes do.

5. Notes
========

- The func round keeps the full route. An incremental round needs the shift round to read a SPEF written
  in another session, and a retry that removes the wires of every net named by DRT-1231, which needs
  guides for them. Neither is in the flow, and with passes as long as the full route's it would save little
  time.
- The shift round's repair matched that of route-margin (1,057 cells, hold +20.01 ps at FF before routing).
- The scripts of these runs were not kept. flow/eco.tcl is as it was before them.

6. Fifth attempt
================

Run eco-patch repeated the func round with the patch wires intact and the ECO recipe of the sign-off notes.
The shift round of the changed flow/eco.tcl wrote eco_shift.odb before extracting (101,016 patch rectangles
kept) and its SPEF after it, and gave the 2,050 nets that it changed guides from an incremental global route.
The func round read that SPEF, ran ``global_route -start_incremental`` before the repair, legalized with the
unchanged cells locked, removed the wires of the nets on changed cells and ran
``global_route -end_incremental`` and ``detailed_route`` on 8 threads (``ECO_ROUTE=changed``).

The first run stopped in its third pass with ``[ERROR DRT-1231] Pin g_lane\[0\].u_lane.pipe3_y_q\[24\]$_DFF_P_/D
does not have access point``, the pin of the fourth attempt. The Tcl error carries only ``DRT-1231``, so the
round now reads the pin from a copy of the router's log (``tee``). A second run removed that net's wires
ahead of the route. It stopped once more on ``pipe3_y_q[18]/D``, removed that net's wires in the same session
and routed again. The following table gives what the router printed.

==============================================  ====================  ====================
item                                            first run             second run
==============================================  ====================  ====================
cells added, resized or moved                   not reported          1,565
nets on changed cells, wires removed            not reported          3,093 and 1,513
pin access                                      19 min 48 s           not timed
track assignment, vertical and horizontal       275,102 and 198,330   as the first run
markers after the first and second pass         3,767 and 1,097       3,773 and 1,097
DRT-1231                                        third pass, [24]/D    ``pipe3_y_q[18]/D``
markers after the restart                       not reached           4,839, 2,159, 1,089
markers at the end of pass 65                   not reached           1,069
round run time                                  stopped               4,650 s
==============================================  ====================  ====================

After the restart the router ran its remaining passes in no time and left 1,069 markers: metal spacing on
M1 (320) and M2 (461) and shorts on M2 (145), where the new cells sit under the wires of nets that were kept.
The router does not rip up those nets, and they were never given to it. Timing after the round was
+16.85 ps of setup at SS and +17.96 ps of hold at FF on the extracted layout, but the layout is not clean, so
the func round keeps the full route (``ECO_FUNC_ROUTE = all``). The changed-net route would need the wires of
every net that crosses a new cell's footprint on M1 and M2 removed as well; that was not tried. The round took
as long as the full route, since each pass covers the whole die.

