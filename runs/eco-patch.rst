==================================
Run record: eco-patch
==================================

1. Run
======

At run eco-vt (commit 19bc250) the post-route ECO of ut_track_finder added 2,598 hold buffers, 1,057 in the
shift round and 1,541 in the func round, and the func round removed every signal wire and routed the block
again in 56 minutes. This run changes the back end so that the databases are the real layouts, the repair
after global route holds the ECO's hold margin, and the stages time the port budgets as sign-off does. Every
test ran on copies of the 19bc250 databases in a scratch folder, with ``THREADS`` 4 and ``DROUTE_THREADS`` 8.
No full build and no sign-off ran on the changed flow.

The following table lists the changed files.

==========================  ==================================================================================
file                        change
==========================  ==================================================================================
flow/common_be.tcl          ``write_extracted`` (extraction into a SPEF alone), ``read_input_parasitics``
                            (SPEF, SDC, SPEF again)
flow/droute.tcl             writes route.spef after route.odb
flow/eco.tcl                reads the input's SPEF, writes its database before extracting, ``ECO_ROUTE``
                            of none, changed or all, incremental global route in the shift round
flow/eco_vt.tcl             reads the SDC between two reads of the SPEF
flow/groute.tcl             placement estimate ahead of the SDC, hold margin ``GROUTE_HOLD_MARGIN``
flow/backend.mk             ``GROUTE_HOLD_MARGIN`` 23, route.spef, eco_shift.spef and eco.spef,
                            ``ECO_SHIFT_ROUTE``, ``ECO_FUNC_ROUTE``, ``ECO_ROUTE_RETRIES``
==========================  ==================================================================================

2. Databases written before extraction
======================================

``extract_parasitics`` rewrites each routed net's wire in memory as one path and drops the router's patch
rectangles, so a database written after it is not the routed layout. At 19bc250 the shift round of
flow/eco.tcl extracted its input in its own session and then wrote eco_shift.odb. The func round did the same,
but it removed every wire and routed again before its write, and eco_vt.tcl already read a SPEF. The finish
stage writes final.odb and final.def before it extracts, and flow/views.tcl writes no database.

Each stage that routes now writes its SPEF after its database (route.spef, eco_shift.spef, eco.spef), and
the next stage reads that file in place of extracting. The counts below come from the wire decoder on the
19bc250 databases (runs/eco-patch/patch_counts.txt).

===================================================  ===============  =========  =============
database                                             nets with wires  paths      patch rects
===================================================  ===============  =========  =============
route.odb                                            59,264           1,192,939  102,228
route.odb after ``extract_parasitics``, in memory    59,264           59,264     0
route.odb written before extraction                  59,264           1,192,939  102,228
route.odb written after extraction                   59,264           59,264     0
eco_shift.odb of 19bc250                             58,211           58,211     0
eco_shift.odb of the changed eco.tcl                 58,211           1,178,744  101,016
===================================================  ===============  =========  =============

The 1,053 nets that the shift round's hold repair split have no wires in either eco_shift.odb, and every other
net keeps its patches.

3. Hold margin at global route
==============================

At 19bc250 the repair after global route held hold at 12 ps and the ECO at 20 ps. To see what the route
itself costs, the FF hold slack of every endpoint under 60 ps was read on groute.odb (global-route estimate)
and on route.odb (extracted), with the func SDC. After detailed route 2,380 endpoints were under 20 ps. 2,154
of them are scan inputs (SI) in func mode, most in the lanes (1,283) and the engines (490), and 2,028 had
already been between 12 and 20 ps at global route. From global to detailed route such a path lost 0.8 ps at
the median and 2.9 ps at the tenth percentile, and gained up to 6 ps elsewhere. A margin of 20 ps at global
route would leave half of those paths under the ECO's 20 ps after routing, so the repair after global route
now holds 23 ps (``GROUTE_HOLD_MARGIN``), and the ECO keeps 20.

The groute stage ran on the cts.odb of 19bc250. The first run, at 20 ps with the 19bc250 order of SDC and
parasitics, stopped when the machine ran out of memory while writing groute.odb, and its figures come from its
log. The second ran the committed groute.tcl at 23 ps (runs/eco-patch/groute.txt). Run times include
other jobs on the machine.

=================================  ===============  ===============  ===============
item                               19bc250, 12 ps   20 ps            23 ps
=================================  ===============  ===============  ===============
hold buffers in groute.odb         2,457            not written      6,323
of them added at global route      229              not written      4,095
setup at SS                        +7.30 ps         +7.30 ps         +7.31 ps
hold at FF                         +10.95 ps        +12.18 ps        +13.45 ps
design area (report_design_area)   11,670 um2       11,831 um2       11,952 um2
cell area without tap and fill     11,558.1 um2     not written      11,839.8 um2
stage run time                     540 s            1,239 s          1,548 s
=================================  ===============  ===============  ===============

Setup did not move. Hold stopped short of the margin in both runs on the input paths of ingest 2
(``hit2_data`` to ``pin_data_q``, +13.45 ps), where the setup margin of 30 ps leaves no room for a buffer
(``pin_data_q[24]`` has +27.2 ps of setup). The cells added cost 2.4% of the cell area. A detailed route and
ECO from this groute.odb was not run, so the size of the ECO that follows it is not measured.

4. Port budgets and the 4.7 ps gap
==================================

At run eco-vt the stage timing gave +21.94 ps at SS on the path from ``hit0_valid`` to ingest 0's
``ready_q``, and sign-off gave +17.3 ps. The path reports (runs/eco-patch/ready_path.txt) agree in every cell
and net delay, in the capture clock (1,123.74 ps required) and in the derates. The parasitics agree too:
the SPEF that eco_vt.tcl read and sign-off's SS.spef differ only in the date, the fill cells' names and the
masters of the 100 swapped cells. They differ in the launch. The port's input delay counts from the clock
pin of the register that ``at_mean_arrival`` picks as nearest the mean clock arrival, and the flow picked
``u_search_u.act_lower_q[2]`` (311.45 ps at SS) where sign-off picked ``ent_ty_q[28]`` (316.13 ps).

The cause is the order of reading. flow/eco_vt.tcl sourced the SDC before it read the SPEF, and eco.tcl did
the same, so the helper ranked the registers by clock arrivals without wires. With the extracted wires
``act_lower_q[2]`` lies 4.8 ps below the mean at SS and 6.4 ps below at FF. Sign-off reads the SPEF, sources
the SDC and reads the SPEF again. ``read_input_parasitics`` in flow/common_be.tcl now does the same in eco.tcl
and eco_vt.tcl. groute.tcl cannot read the SDC after global route, which takes its clock nets from the SDC,
so it sets the placement estimate ahead of the SDC, as cts.tcl already did.

=====================================  ===================  ===================  ===================
item                                   eco_vt.tcl, 19bc250  eco_vt.tcl, changed  sign-off
=====================================  ===================  ===================  ===================
reference register (core_clk)          act_lower_q[2]       pipe5_square_q[76]   ent_ty_q[28]
its clock arrival at SS (late)         311.45 ps            317.99 ps            316.13 ps
setup, hit0_valid to ready_q, SS       +21.94 ps            +15.40 ps            +17.3 ps
=====================================  ===================  ===================  ===================

A gap of 1.9 ps remains, on the safe side for this path. The flow's session holds SS and FF together, and the
helper then picks the register nearest the mean at both corners (``pipe5_square_q[76]``, within 0.06 ps of
each mean), while sign-off picks the nearest at SS alone. The two registers' mid-point arrivals agree within
0.06 ps, but the first lies behind a clock gate and more buffers, so its late arrival is 1.9 ps later. One
session has one reference pin for each port and clock, so the flow cannot take the sign-off's pick at both
corners. Output budgets move the other way, and they are not binding.

With the new order the threshold swap on the eco.odb of 19bc250 saw the ready paths under its 30 ps target,
swapped 154 cells instead of 100 and reported +15.40 ps after the swap (runs/eco-patch/eco_vt.txt). Hold at
FF stayed at +13.98 ps.

5. Changed-net route in the func round
======================================

flow/eco.tcl has three route modes in ``ECO_ROUTE``. With ``none`` (the shift round) the changed nets get
guides from an incremental global route and no wires. With ``changed`` the round follows the ECO recipe of
the sign-off notes: incremental global route around the repair, unchanged cells locked in legalization,
wires removed from every net on a changed cell, and detailed route of the nets without wires. A stop on
DRT-1231 removes the named net's wires and routes again, at most ``ECO_ROUTE_RETRIES`` times. With ``all``
the round routes the whole block again, as at 19bc250.

The test of ``changed`` on the shift round's eco_shift.odb above (runs/eco-incremental.rst, section 6) left
1,069 markers after 65 passes, so ``ECO_FUNC_ROUTE`` stays ``all``. Its report (runs/eco-patch/eco_changed.txt)
reads as follows.

.. code-block:: text

   eco        1565 cells added, resized or moved
   eco        3093 nets on changed cells, 1513 wires removed
   after      setup ss  wns     16.85 ps  tns         0.00 ps
   after      hold  ff  wns     17.96 ps  tns         0.00 ps
   drc        1069 violations after detailed route
   runtime    4650 s

6. Notes
========

- The shift round of the test (runs/eco-patch/eco_shift.txt) ran with the new order of reading and added
  1,027 cells (1,057 at 19bc250), before hold -7.09 ps at FF (was -10.80 ps). Its "after" lines come from an
  extraction of the written database, which a later edit replaced by the parasitics it read.
- The final report of flow/finish.tcl still reads the SDC before the SPEF, so its slack has the same
  offset. finish.tcl was not changed here.
- Neither the full flow nor the sign-off ran on the changed scripts. The ``all`` route of flow/eco.tcl, as
  changed, did not run. The droute stage ran only its new tail (write_db, then route.spef) on route.odb, and
  the SPEF equalled the one of 19bc250.
- The lost 20 ps run left no database, so its buffer count and cell area are missing.
- A ``make droute`` in the shared build started 17 s before flow/backend.mk and flow/groute.tcl were replaced.
  Its make had read the old backend.mk, which does not export ``GROUTE_HOLD_MARGIN``, while its groute stage
  read the new groute.tcl, and the stage stopped with ``can't read "::env(GROUTE_HOLD_MARGIN)"``. A new make
  reads both files as they now stand.
