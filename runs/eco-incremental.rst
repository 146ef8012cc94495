==================================
Run record: eco-incremental
==================================

1. Run
======

The ECO's func round removes every signal wire and routes the whole block again, which takes most of its
56 minutes and changes wires that no repair touched. This run tried an incremental round on the routed
database of route-margin (route.odb of route-ports). It used flow/eco.tcl of this record's commit with three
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

3. Notes
========

- The cause inside the router was not found. Its command has no option for routing only the nets without
  wires, and no other router was tried.
- The shift round's repair matched that of route-margin (1,057 cells, hold +20.01 ps at FF before routing).
