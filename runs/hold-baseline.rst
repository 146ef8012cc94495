=========================
Run record: hold-baseline
=========================

1. Run
======

Release 1.0's layout was rebuilt from commit 931c9b2 in a folder of its own (called the 1.0 rebuild below),
and its hold repair was measured on the stage databases as they appeared, with the scripts of this record.
Nothing was written into the rebuild. The rebuild's stage reports equal run release-1.0's (eco.txt: 99 cells
changed, hold at FF +13.90 ps after the func round; eco_shift.txt equal but for its run time).

The following targets ran with ``HOLD_ODB`` or ``SHIFT_INPUT_DIR`` pointed at the rebuild's databases and
their outputs in the measuring clone's own build/ut_track_finder/reports. Run times include other jobs on a
loaded machine (load 10 to 25 on 15 cores).

=================================================  =======  ============
target and input                                   threads  run time
=================================================  =======  ============
``report-hold-cells``, groute.odb                  4        3 min 39 s
``report-hold-cells``, route.odb and route.spef    2        4 min 21 s
``report-hold-cells``, final.odb and final.spef    4        5 min 57 s
``hold-shift-route``                               2        3 min 14 s
``hold-shift-eco``                                 4        4 min 27 s
``bad-hold-cells`` on the rebuild's cts.odb        4        2 min 12 s
=================================================  =======  ============

Each OpenROAD session loads one corner, with constraints/func.sdc. The TT session gives the area and power
of the hold cells and the power of the design, the FF session the hold slack of every endpoint.

- A routed database is timed on the SPEF that its stage wrote, read before and after the SDC. A database
  with wires and no SPEF is refused (route.odb alone: "route.odb is routed (70741 nets with wires): name
  its SPEF in CHECK_SPEF", HOLD_CELLS ERROR).
- groute.odb is timed on the global-route estimate from the guides that it holds, with the SDC read on the
  placement estimate as flow/groute.tcl reads it. Global route is not run again. On the register-to-
  register endpoints of the stage log's worst-five lists this gives the stage's own slack to 0.01 ps
  (``u_doublet_queue.u_ram.u_ram/wdata_in[39]`` 13.68 ps, ``u_apb_slave.pslverr_q/SI`` 23.09 ps). Paths
  from the hit ports read 3.64 ps less than in the stage log (``g_ingest[2].u_ingest.ready_q/D`` 7.64 ps
  against 11.28 ps). The port budgets take their reference register from the corner loaded, and the
  stage's session holds SS and FF together, whereas this one and sign-off hold FF alone.
- Power comes from TT Liberty with a default activity: every input toggles 0.1 times a clock period at a
  duty of 0.5, propagated through the logic. No VCD or SAIF of the sustained workload exists in any build.
  The sign-off's own power of the same final.odb (``signoff run --only power``, 7 min 27 s) gives the
  workload figures in section 3.

2. Hold cells
=============

Hold cells are the instances named ``hold`` and a number, the name that ``repair_timing -hold`` gives. No
other stage makes such a name: the buffers of setup repair (``rebuffer``, ``clone``), of repair_design
(``place``, ``load_slew``, ``wire``), of the tree (``clkbuf``, ``delaybuf``, ``macro_clock_buffer``), the
port buffers, ``scan_in_buffer``, ``scan_out_buffer``, the APB delay chain and the useful-skew buffers keep
their own names, and the report lists them apart. The counts by stage are given in the following table.

==========================  ===========  =====================================================
stage                       hold cells   repair's own message
==========================  ===========  =====================================================
clock tree (cts.odb)        2,200        RSZ-0032 2,200
global route (groute.odb)   +4,452       RSZ-0032 4,452, 6,652 in all
ECO shift round             +101         RSZ-0032 says 5; its progress table passes 93
ECO func round              +22          RSZ-0032 22, 6,775 in final.odb
==========================  ===========  =====================================================

A string of hold cells is followed through the buffers and inverters that it drives, port buffers among
them, to the endpoints where it ends, and takes their class. A string that drives nothing, a clock pin or
an input without a hold check stops the report with HOLD_CELLS FAIL.

============  ==========================================================================
class         the string ends on
============  ==========================================================================
scan          the SI input of a scan flop, or the D input of the lockup latch
functional    any other data input of a flop, latch or clock gate (ENA)
macro         an input of a fakeram or fakeregfile instance
port          an output port
other         logic gates, or endpoints of two classes at once
============  ==========================================================================

The hold cells of final.odb by class are given in the following table, with their cell area from the LEF
masters and their power at TT on final.spef with the default activity.

===========  ======  ===========  ============  ========
class        cells   area um2     power         share
===========  ======  ===========  ============  ========
scan         5,552   404.74       3.470 mW      1.88%
functional   445     32.46        0.060 mW      0.03%
macro        187     13.63        0.263 mW      0.14%
port         0       0            0             0
other        591     43.16        0.377 mW      0.20%
all          6,775   493.98       4.170 mW      2.26%
===========  ======  ===========  ============  ========

With this activity the design takes 184.42 mW at TT (macros 28.31 mW). The hold cells are 5.03% of the
standard-cell area without tap, fill and decap (9,815.96 um2). They are BUFx2 except two (6,746 R, 27 L,
one BUFx3 L and one BUFx6f L, resized after insertion). Of the 591 other cells, 545 are in strings that
drive logic gates, alone or beside flop inputs, 34 in strings that end on both a functional and a scan
input (a flop's QN that feeds the next flop's SI and, through an inverter, a functional D), and 12 on a
macro and a scan input. In groute.odb 52 of the 512 other cells were on strings fed straight from an
input port.

The hold cells of final.odb by unit of the endpoints that their strings drive are given in the following
table. ``several`` marks strings that reach more than one unit.

========================  =====  ==========  =====  ====  =====  =====
unit                      scan   functional  macro  port  other  all
========================  =====  ==========  =====  ====  =====  =====
g_lane[1].u_lane          1,723  17          0      0     80     1,820
g_lane[0].u_lane          1,560  5           0      0     8      1,573
g_engine[0].u_engine      566    5           0      0     83     654
g_engine[1].u_engine      603    3           1      0     37     644
u_kick_table              598    0           0      0     0      598
u_doublet_queue           173    0           84     0     44     301
several                   0      0           102    0     172    274
g_ingest[2].u_ingest      50     142         0      0     10     202
g_ingest[1].u_ingest      41     128         0      0     6      175
u_apb_slave               8      16          0      0     139    163
g_ingest[0].u_ingest      16     65          0      0     5      86
g_ingest[3].u_ingest      13     64          0      0     7      84
u_predictor               71     0           0      0     0      71
u_former                  49     0           0      0     0      49
u_config                  42     0           0      0     0      42
u_bank_writer             33     0           0      0     0      33
u_slice_control           4      0           0      0     0      4
u_core_rst_sync           1      0           0      0     0      1
u_apb_rst_sync            1      0           0      0     0      1
========================  =====  ==========  =====  ====  =====  =====

The ECO rounds added 123 cells, most of them in u_apb_slave (other 75 to 139, functional 0 to 16 against
groute.odb), where the shift round repaired shift-mode hold.

3. Power on the sustained workload
==================================

``signoff run signoff/ut_track_finder.toml --only power`` on the rebuild's final.odb (its own output
folder, final.odb and the synthesis folder linked in for the run and removed after) gave
``power_mw=57.122``, the figure of run release-1.0. Its power/instances.tsv, summed over the hold cells by
the classes of section 2, is given in the following table.

===========  ======  ==========
class        cells   power
===========  ======  ==========
scan         5,552   0.114 mW
functional   445     0.041 mW
macro        187     0.010 mW
other        591     0.026 mW
all          6,775   0.191 mW
===========  ======  ==========

The 0.191 mW is 0.50% of the instances' sum in that file (38.12 mW) and 0.33% of the sign-off's 57.12 mW.
The sign-off's note says that glitch power is left out. The default activity of section 2 overstates the
hold cells' power about 22 times, and the design's about 3 times.

4. Endpoint hold slack at FF
============================

FF hold slack of final.odb with final.spef is given in ps in the following table. 22,608 endpoints have a
hold check and 138 have none. Percentiles are nearest-rank.

===========  =========  =====  =====  =====  =====  ====  =====  =====  =====
class        endpoints  worst  p1     p10    p50    <0    <10    <20    <30
===========  =========  =====  =====  =====  =====  ====  =====  =====  =====
scan         11,001     18.83  21.60  23.12  29.07  0     0      9      6,116
functional   11,030     20.05  27.10  41.19  54.76  0     0      0      254
macro        416        13.90  18.83  23.90  34.41  0     0      8      137
port         161        56.63  57.30  61.08  73.90  0     0      0      0
===========  =========  =====  =====  =====  =====  ====  =====  =====  =====

The worst endpoint, ``g_engine[0].u_engine.u_bank_u0.u_ram/wd_in[4]`` at 13.90 ps, is the sign-off's hold
figure of run release-1.0 (+13.9 ps at FF). In route.odb 4,389 of the 11,001 scan endpoints sat behind a
string of hold cells, of up to 6 cells. Scan inputs take 82% of the hold cells, and 6,116 of the 11,001
scan endpoints still sit under 30 ps.

5. Shift from global to detailed route
======================================

groute.odb on its global-route estimate is compared with route.odb on route.spef, one netlist, matched by
pin name (all 22,608 on both sides). Loss is the slack before less the slack after, in ps, positive for
slack given up.

===========  =========  =====  =====  =====  ==========
class        endpoints  p50    p90    p99    worst loss
===========  =========  =====  =====  =====  ==========
scan         11,001     0.96   2.26   4.75   13.27
functional   11,030     1.69   5.25   10.95  18.02
macro        416        4.14   10.23  16.98  19.57
port         161        5.26   7.88   13.66  20.38
===========  =========  =====  =====  =====  ==========

The endpoints under 30 ps at global route, the range that the margins govern, lost as follows (from the
same two CSVs).

===========  =========  =====  =====  =====  ==========
class        endpoints  p50    p90    p99    worst loss
===========  =========  =====  =====  =====  ==========
scan         5,535      0.92   2.03   3.72   6.80
functional   345        -3.91  1.45   3.58   4.27
macro        117        2.46   6.66   8.63   10.23
===========  =========  =====  =====  =====  ==========

The functional endpoints under 30 ps in the four ingest units (96 ``pin_data_q``, 4 each of ``pin_eor_q``,
``ready_q`` and ``take_q``, 1 ``hit_count_q``) gained 6 to 11 ps on average. The cause was not examined.
The ten largest losses (17.1 to 20.4 ps) are on endpoints with 94 ps or more at global route. Worst slack
per class went from 17.25 to 13.87 ps (scan), 7.64 to 16.37 (functional), 13.68 to 11.84 (macro) and
60.84 to 54.44 (port).

6. Shift across the ECO's route
===============================

eco_shift.odb on eco_shift.spef is compared with eco.odb on eco.spef. The func round removes every signal
wire and routes the block again. Endpoints are left out when their fan-in holds a net that eco_shift.odb
leaves unrouted (the shift round's 202 nets, timed there without parasitics) or a net on one of the 99
cells that the func round added, resized or moved (211 nets). The timer's fan-out of those nets' drivers
marks them: 57 scan, 1,388 functional, 48 macro and 1 port endpoint.

===========  =========  =====  =====  =====  ==========
class        endpoints  p50    p90    p99    worst loss
===========  =========  =====  =====  =====  ==========
scan         10,944     0.00   1.01   3.08   11.62
functional   9,642      0.01   1.63   5.55   16.86
macro        368        -0.62  3.16   12.45  23.97
port         160        -0.57  1.65   5.01   6.79
===========  =========  =====  =====  =====  ==========

Under 30 ps before the ECO: scan 6,079 endpoints (p50 -0.01, p90 0.79, p99 2.21, worst 5.56 ps),
functional 246 (-0.12, 2.32, 4.98, 6.00), macro 137 (-0.43, 1.85, 8.38, 8.40).

The worst loss is release 1.0's worst hold endpoint. ``g_engine[0].u_engine.u_bank_u0.u_ram/wd_in[4]`` went
from 37.87 ps to 13.90 ps (u1's from 38.31 to 14.34), with no changed cell in its fan-in. Its path from
``u_bank_writer.u_list_u.wr_data_q[4]`` runs through ``_059398_`` (INVx3) and ``place6603`` (BUFx2). After the
reroute the inverter's net carries 16.27 fF in place of 23.49 fF, and the buffer's delay falls from 67.78 to
44.94 ps, with the worst edge turned from rise to fall at the pin. It had 37.72 ps at global route and
37.87 ps after detailed route.

7. Checks and what was not run
==============================

``make bad-hold-cells`` with the rebuild's cts.odb as the good input gave the following verdicts.

::

    hold_cells  good      PASS  wanted PASS or FAIL ok     64 s  HOLD_CELLS PASS
    hold_cells  open_hold FAIL  wanted FAIL         ok     66 s  HOLD_CELLS FAIL
                          FAIL hold8219 drives nothing on net8218

scripts/hold_shift.py stopped with HOLD_SHIFT ERROR (exit 2) on a CSV with one slack spoiled, and exited 1
on a second CSV that lacked endpoints. These were tried by hand, not in own-checks-bad.

- The other own-checks-bad cases and ``make own-checks-bad`` as a whole were not run in the measuring
  clone, whose build holds no stage databases.
- ``make report-hold-cells`` was not run on eco_shift.odb, eco.odb or eco_vt.odb; only their FF sessions
  ran, within ``hold-shift-eco``.
- The 0.1 input activity is not a workload. The workload figures of section 3 come from the sign-off's
  instance file, not from the report script.
- The gain of the ingest input paths from global to detailed route (section 5) was not examined.
