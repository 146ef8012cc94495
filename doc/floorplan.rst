===============================================
UT track finder slice: floorplan
===============================================

1. Outline
==========

The slice is a 2:1 rectangle, long side east-west, so that slices abut on their north and south edges.
The core is sized so that the cell area of the synthesized netlist and the macro area together fill 54% of
it. The die keeps a margin of 1.08 um (4 rows, 20 sites) around the core. The power grid is a mesh with no
ring, so the margin only holds the signal pins. Die and core corners lie on the row and site grid
(0.27 um by 0.054 um), and the die height is rounded up to a whole row, which puts the figure just under
54%.

With a margin m and a core area A, the die height h solves (2h - 2m)(h - 2m) = A. The figures below are
those of the frozen netlist (54,917 cells, run place-lpe1), from flow/floorplan.tcl, which writes them to
build/ut_track_finder/reports/floorplan.txt. They are given in the following table.

==============================  ================  ============================================
item                            value             source
==============================  ================  ============================================
standard-cell area              7,197.4 um2       synthesized netlist, buffers and ties included
macro area                      3,089.9 um2       8 x 8.36 x 42.0 plus 8.36 x 33.6
core area target                19,050 um2        (7,197.4 + 3,089.9) / 0.54
die                             198.72 x 99.36    368 rows high, width twice the height
core                            196.56 x 97.20    360 rows of 3,640 sites
utilization                     53.84%            (cells + macros) / core
==============================  ================  ============================================

The outline was derived again from every netlist until RTL freeze. It is now fixed by ``DIE_HEIGHT`` in
flow/physical.mk at the die height of the table, and an empty value derives it again. The netlist with two
lanes per engine gave a die of 223.56 x 111.78 um by the same rule (run place-lpe2). The scan swap adds
0.073 um2 to each flop (707 um2 on the 9,691 flops of run place-lpe1), and taps, repair and the clock tree
come on top of the 54%.

The netlist that pairs every window hit (commit 33c9609 on) keeps the frozen outline. Its synthesized cells
and macros fill 58.37% of the core in the floorplan report of run window-cap-build, whose stages up to
detailed route run window-cap-signoff kept. The floorplan check allows this because the outline is frozen
(section 8).

2. Macro places
===============

A macro is 42 um tall, so two macros on one x range would leave 13.2 um of a 97.2 um core for east-west
routing between them. Macros are therefore kept off shared x ranges. The bank clusters stand on opposite
edges with no x range in common, and the doublet queue stands between them at mid-height. No vertical cut
of the core crosses more than 42 um of macros, which is 43% of the core height.

A bank cluster holds the four banks of one engine as two pairs, the u banks and then the v banks. In each
pair the buffer-0 bank is mirrored (MY) and the buffer-1 bank is upright (R0), so that both pin edges face
an 8 um channel between them. The channel leaves 4 um of rows inside the halos for the buffer read mux
and the search registers. The two pairs stand back to back, where the banks have no pins.

flow/floorplan.tcl computes every macro place from the settings of flow/physical.mk and the macros' LEF
sizes, so the places are design values and not run figures. They are derived in the following table, with
x measured from the die's west edge and y from its south edge.

=====================  ====================================================  ===========
place                  rule                                                  value (um)
=====================  ====================================================  ===========
ingest band            west of the south cluster, beside the hit pins        15.0
south cluster west     core edge + ingest band, on the site grid             16.092
cluster width          4 x 8.36 + 2 channels of 8.0                          49.44
clock channel          between the south cluster and the queue               8.0
queue west             south cluster east + clock channel                    73.548
queue channel          east of the queue's pins, toward the north cluster    6.0
north cluster west     queue east + queue channel                            87.912
queue south            core centre - 33.6 / 2, on the row grid               32.94
=====================  ====================================================  ===========

Pins snap the macros to the M4 tracks (0.048 um), which moves them by up to one track in y. The placed
macros are given in the following table, from the floorplan report of run window-cap-build. The final
database of run window-cap-signoff holds them at the same places.

========================================  ======  =========  =========
instance                                  orient  x (um)     y (um)
========================================  ======  =========  =========
g_engine[1].u_engine.u_bank_u0.u_ram      MY      16.092     1.104
g_engine[1].u_engine.u_bank_u1.u_ram      R0      32.452     1.104
g_engine[1].u_engine.u_bank_v0.u_ram      MY      40.812     1.104
g_engine[1].u_engine.u_bank_v1.u_ram      R0      57.172     1.104
u_doublet_queue.u_ram.u_ram               MY      73.548     32.976
g_engine[0].u_engine.u_bank_u0.u_ram      MY      87.912     56.256
g_engine[0].u_engine.u_bank_u1.u_ram      R0      104.272    56.256
g_engine[0].u_engine.u_bank_v0.u_ram      MY      112.632    56.256
g_engine[0].u_engine.u_bank_v1.u_ram      R0      128.992    56.256
========================================  ======  =========  =========

Engine 1 and its lanes take the south half, engine 0 and its lanes the north half. The south cluster ends
at 65.5 um, west of the core centre (99.36 um), and the north cluster ends at 137.4 um. In the final layout
of run window-cap-signoff (the picture in README.md) the former and the predictor stand north of the south
cluster, and the configuration logic south of the north cluster, above the APB pins.

Every macro has a halo of 2 um. Rows inside a halo are cut, so that no standard cell is placed there.

3. Pins
=======

Signal pins sit on M4 on the west and east edges and on M5 on the south edge. The north edge has no pins.
flow/floorplan.tcl places every pin by the rules of the following table, which gives the pin groups.

========  ==================================================  ======================================
edge      ports                                               place
========  ==================================================  ======================================
west      ``hit0`` to ``hit3``, valid, eor, data, ready       one quarter of the edge each, hit0 north
east      ``track_*`` of lane 0 and lane 1                    each lane in its own band, lane 0 north
south     ``core_clk``, ``apb_clk``, ``core_rst_n``,          middle of the clock channel
          ``apb_rst_n``
south     ``apb_*``, then ``scan_en``, ``scan_in``,           from the queue's east edge + 3 um
          ``scan_out``
========  ==================================================  ======================================

The clock pins stand in the channel between the south cluster and the queue, so that no macro lies in front
of them and the tree can start north through the channel. Pins in a group are 0.384 um (8 tracks) apart.
The spans that these rules give are listed in doc/integration.rst section 2.

4. Power grid
=============

The grid is one mesh from the M1 rails to the M9 pins, built by flow/pdn.tcl. M6 and M8 both run east-west,
so vertical M7 straps join them. The layers are given in the following table, in um.

=====  ==========  =========  =========  =========  ==========================================
layer  direction   width      spacing    pitch      role
=====  ==========  =========  =========  =========  ==========================================
M1     horizontal  0.018      rail       0.54       cell rails
M2     horizontal  0.018      rail       0.54       cell rails, over M1
M5     vertical    0.12       0.072      5.4        straps, as the kit's grid
M6     horizontal  0.288      0.096      5.4        straps, as the kit's grid
M7     vertical    0.544      0.544      10.8       join M6 and M8
M8     horizontal  1.6        1.6        21.6       mesh
M9     vertical    1.6        1.6        21.6       mesh and the block's supply pins
=====  ==========  =========  =========  =========  ==========================================

The default via arrays above M6 break the deck's cut spacing. The M6 to M7 vias therefore use a cut pitch
of 0.078 um and the M8 to M9 vias one of 0.114 um. The macros' supply pins are M4 bars across their width.
A macro grid puts M5 straps (0.12 um, pitch 2.7 um) over every macro, which take every bar and reach the
core grid's M6. In run window-cap-build check_power_grid found every shape of VDD and VSS connected.

5. Rows and taps
================

The tap cell (TAPCELL_ASAP7_75t_R) is also the end cap, so every row piece beside a macro, in a channel or
behind the ingest band begins and ends on a tap. Taps stand in a checkerboard at 25 um. In the final
database of run window-cap-signoff the farthest point of any row is 24.9 um from a tap in its own row,
within the kit's 30 um.

6. Bit-slice columns
====================

The fit-lane pipeline registers (``pipe<N>_<field>_q``) and the gather registers that feed them
(``quad_data_q``, ``quad_valid_q`` and ``quad_eor_q`` of the lane's engine) are placed in bit-ordered
columns before global placement, and fixed (FIRM). Each lane owns a band of half the rows (180 rows),
lane 0 at the top. A band starts at the core centre, or east of the last macro in its rows, and ends 12 um
short of the east edge, where the lane's output queue and pins are. Lane 0 therefore starts east of the
north cluster, at 141.35 um, and lane 1 at the centre, 99.36 um.

The gather registers form stage 0, and the pipeline stages follow from west to east with even gaps. The
fields of a stage are stacked in name order, words first and single bits last. Stage bit b goes to row
b mod 180 of the band and to sub-column b / 180, so a stage of w bits takes ceil(w / 180) sub-columns. A
field's width is its highest bit plus one, so bits that synthesis removed leave empty rows. Sub-columns are
one flop width plus two sites apart. flow/bitslice.tcl derives every column from these rules and the
netlist's register names, so the columns are design values for a given netlist. The stages of lane 0 are
given in the following table, with the flops that each stage holds, as the bit-slice stage reported them in
run window-cap-build.

=====  ======================================================  ====  =====  ===========  ========
stage  fields (width)                                          bits  flops  sub-columns  x (um)
=====  ======================================================  ====  =====  ===========  ========
0      data (84), eor, valid                                   86    86     1            141.352
1      diff03, diffuv, sum03, sumuv (17), tag (4), ty (16),    90    90     1            148.004
       eor, valid
2      r (74), tag (4), tx (74), x (101), y (111), eor, valid  366   306    3            154.656
3      r (40), tag (4), tx (40), x (34), y (42), eor, r_up,    166   165    1            164.224
       tx_up, valid, x_up, y_up
4      r (20), tag (4), tx (20), x (17), y (21), eor, valid    84    84     1            170.876
5      square (77), tag (4), tx, x, y (16), big, eor, valid    132   123    1            177.528
6      chi2 (12), tag (4), tx, x, y (16), eor, pass, valid     67    67     1            184.180
=====  ======================================================  ====  =====  ===========  ========

Lane 1 has the same stages and flops, spread over its longer band up to 184.18 um.

flow/bitslice.tcl prints the table for every lane with the first row of each field and the stage's x, and
writes each register's assigned sub-column, row and place to build/ut_track_finder/bitslice_assigned.csv
for the post-route comparison.

7. Placement
============

Global placement is timing- and routability-driven with a target density of 0.66, which leaves room over
the movable cells' share of the free area. Synthesis buffers are removed first and every tie load gets its
own tie cell. The placer's one timing-driven pass runs at 30% overflow, where it repairs the
design and rebuffers the nets that it finds slow. Repair then runs at SS with constraints/func.sdc, the
RVT and LVT views and the macros' typical views, with placement parasitics from the kit's wire model.
scan_en is freed from its case analysis for the design repair only, so that its tree is buffered, and its
paths are left to the shift mode. Detailed placement follows.

The shift inputs of the scan flops hang on one tie net (``scan_si_tie``), which is kept out of every
repair until the chains are stitched after placement. The timing report counts the slew violations on that
net apart (9,691 in run place-lpe1).

The results of ``make report check-floorplan`` on the frozen netlist (run place-lpe1) are given in the
following table.

============================  ===========================================================
item                          value
============================  ===========================================================
placed cells                  53,432
placed utilization            58.50% (cells and macros over the core)
global placement              inserted 2,882 buffers in 691 nets
worst setup slack at SS       +1.1 ps (ideal clocks), on the predictor's u window center
worst hold slack, ideal       -4.6 ps (a hit data pin to its pin register, repaired after the tree)
============================  ===========================================================

The run with two lanes per engine (place-lpe2) missed setup from the ``hit0_eor`` pin through seven gates to
the ready register of ingest 0. The ingest's ready terms were restructured, and run place-lpe1 met setup.
The netlist that pairs every window hit placed at 63.8% of the core (run window-cap-place). The picture
is written to build/ut_track_finder/placed.png, with the lane registers and the gather registers
highlighted.

8. Checks
=========

scripts/check_floorplan.tcl (``make check-floorplan``) reads the placed database and the settings in
flow/physical.mk, and fails unless the rules of the following table hold.

=====================  ==========================================================================
check                  rule
=====================  ==========================================================================
utilization            synthesized cells and macros within 54 +- 3% of the core while the outline
                       is derived, and at most 70% once ``DIE_HEIGHT`` fixes it, placed ones at
                       most 70%
outline                die exactly 2:1, die and core on the row and site grid, die height equal
                       to ``DIE_HEIGHT`` when it is set
halos                  2 um on every macro (at most 4), no row and no cell inside one
orientation            pins of each bank pair face their 8 um channel, the queue's face east
edges                  banks flush with their edge, no x range with macros on both edges, no
                       vertical cut more than half in macros
pins                   hit west, track east, APB, scan, clocks and resets south, none north, all
                       on M7 or below, no clock pin in front of a macro
routing layers         signals on M1 to M7, supply pins on M9
scan chains            once stitched, 8 chains from scan_in to scan_out holding every scan flop,
                       lengths within 4 flops
=====================  ==========================================================================

9. Clock tree, ports and repair
===============================

Both trees are built by flow/cts.tcl from LVT buffers (BUFx4 to BUFx12) with clusters of 20 sinks within
40 um, and clock wires are estimated on M5. The bank and queue macros leave the root before the tree is
built and are hung afterwards from the net above the leaf nearest their clock pins, through their own gate
or a BUFx16f, so that they are clocked with the registers. Nets of the tree that drive only tree buffers
take the ``clock_trunk`` rule, which doubles the spacing on every layer.

In shift mode one tester clock drives both clock pins. The APB tree is small (52 registers in run
window-cap-signoff) and arrives about 250 ps before the core tree, which put the APB registers outside the
port-skew window of shift mode and made the APB-to-configuration data paths miss hold by the same amount
(run route-ndr). Buffers are therefore placed between the ``apb_clk`` pin and the APB root until the APB
tree's mean arrival at SS reaches the core tree's. The following table gives the figures of the clock-tree
stage of run window-cap-build, from its log, which run window-cap-signoff kept.

============================  ===========================================================
item                          value
============================  ===========================================================
core_clk mean arrival, SS     331.4 ps
apb_clk mean arrival, SS      75.3 ps with no delay, 337.2 ps behind 11 BUFx4 buffers
port buffers                  326, one BUFx4 beside every pin except the two clocks
useful skew                   none needed
repair margins                30 ps setup and 12 ps hold, from the clock tree on
============================  ===========================================================

Every port except the clocks meets a buffer of its own placed beside its pin, and an output's other
loads inside the block stay on the driver's side of that buffer. Setup repair after the tree runs without
buffer removal, so these buffers stay. A register that still misses setup after repair, whose outputs keep
at least 30 ps of slack and whose inputs at least 10 ps of hold, gets one clock buffer ahead of its clock
pin, at most two. In run route-ports the ready registers of ingest 0 and 3 each took one, because their
input paths carry the port budget of 580 ps and the port buffer. Since the ingest's ready terms are kept
as nets (run window-cap-place), no register has needed one.

The setup margin follows run route-ndr, which lost 35 ps of setup on the intake's ty paths between global
route and the extracted layout. The hold margin of the repair after global route is the ECO's margin plus
the hold that an endpoint of its class loses from global to detailed route. Run hold-baseline measured
that loss on every endpoint of release 1.0's layout, and the following table gives it for the endpoints
under 30 ps at global route, with the margins that follow from the 99th percentile rounded up.

==================  =========  ==========  ==========  ==========  ==============================
class               endpoints  90th pct.   99th pct.   worst       margin at global route
==================  =========  ==========  ==========  ==========  ==============================
scan inputs         5,535      2.03 ps     3.72 ps     6.80 ps     ECO margin + 4 ps
functional inputs   345        1.45 ps     3.58 ps     4.27 ps     ECO margin + 4 ps
macro pins          117        6.66 ps     8.63 ps     10.23 ps    ECO margin + 9 ps
==================  =========  ==========  ==========  ==========  ==============================

With the ECO's 20 ps the margins are 24 ps (``GROUTE_HOLD_MARGIN``) and 29 ps for the macro pins
(``GROUTE_MACRO_HOLD_MARGIN``), which the repair holds as extra hold uncertainty on the macros' clock pins.
Hold repair may use the HB delay cells, which synthesis and every other repair leave alone. The tool takes
HB4xp67 (about 38 ps at FF), and a second pass with buffers repairs the paths whose setup cannot afford it.
Slew is repaired after the last hold round.

The ECO stage (flow/eco.tcl) then runs twice on the routed database, first for hold in shift mode, whose
scan paths the func-mode repairs never see, and then for setup and hold in func. Both rounds repair hold to
20 ps. The func round first repairs slew and capacitance on the extracted wires, because run
window-cap-build left one net over the slew limit, and then routes the whole block again. Rerouting the
whole block left 1.3 ps of hold at FF with the 12 ps margin of the earlier stages (run route-ports) and
14.0 ps with 20 ps (run route-margin).

The threshold stage (flow/eco_vt.tcl) follows the ECO rounds and changes only thresholds, so cells, places
and wires stay. The combinational RVT cells of every path under the 30 ps setup margin at SS go to LVT, and
LVT or SLVT cells go back to RVT where every path through them clears that margin by 60 ps
(``VT_RECOVER_SLACK``). A swap stays only while setup at SS and hold at FF stay above their margins in both
modes. A session holds one SDC, so a shift-mode session first lists the cells within 10 ps of the hold
margin (``VT_SHIFT_HOLD_GUARD``), the func session swaps, and a second shift-mode session gives back any swap
that shift hold still needs. Clock cells and synchronizer flops keep their threshold. On the ECO database of
the release 1.0 rebuild (run hold-baseline) it moved 95 cells to LVT and 1,532 back to RVT. Setup at SS went
from 19.40 to 19.51 ps, FF hold stayed at 13.90 ps in func mode (17.58 ps in shift mode), and leakage at SS
fell from 1.319 to 1.311 mW in the stage report.
