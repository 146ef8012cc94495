==================================
Run record: hold-baseline
==================================

1. Run
======

Release 1.0's layout was rebuilt from commit 931c9b2 in its own folder, and the hold repair of that build
was measured on its stage databases with scripts/report_hold_cells.tcl and scripts/hold_shift.py. Every
figure below comes from that rebuild (called release-1.0 rebuild here) and from
``make report-hold-cells`` and ``make hold-shift-route`` / ``hold-shift-eco`` run on it with
``SHIFT_INPUT_DIR`` and ``HOLD_ODB`` pointed at its databases, with the outputs in another build folder.

Each OpenROAD session loads one corner. The TT session gives the hold cells' area and power and the
design's power, the FF session the hold slack of every endpoint, both with constraints/func.sdc.

- A routed database is timed on the SPEF its stage wrote, read before and after the SDC.
- groute.odb is timed on the global-route estimate from the guides that it holds, with the SDC read on the
  placement estimate, as flow/groute.tcl does. On every register-to-register endpoint of the stage log's
  worst-five lists this gives the stage's own slack to 0.01 ps (``wdata_in[39]`` 13.68 ps,
  ``pslverr_q/SI`` 23.09 ps), so global route is not run again. Input paths from the hit ports read
  3.64 ps less than in the stage log (``g_ingest[2].u_ingest.ready_q/D`` 7.64 ps against 11.28 ps),
  because the SDC's port budget takes its reference register at FF alone, as sign-off does, where the
  stage's two-corner session takes one near both means.
- A database with wires and no SPEF is refused (checked on route.odb: "route.odb is routed (70741 nets
  with wires): name its SPEF in CHECK_SPEF", HOLD_CELLS ERROR).

2. Hold cells
=============

Hold cells are the instances named ``hold`` and a number, which ``repair_timing -hold`` gives them. The
count equals the repair's own messages (RSZ-0032: 2,200 at the clock-tree stage, 4,452 at global route,
6,652 in groute.odb). No other stage makes such a name. The buffers of setup repair (``rebuffer``,
``clone``), of repair_design (``place``, ``load_slew``, ``wire``), of the tree (``clkbuf``, ``delaybuf``),
the port buffers, the scan stitch's ``scan_in_buffer`` and ``scan_out_buffer``, the APB delay chain and
the useful-skew buffers keep their own names and are listed apart in the report, not counted.

A string of hold cells is followed through the buffers and inverters that it drives, port buffers among
them, to the endpoints where it ends, and takes their class.

============  ===========================================================================
class         the string ends on
============  ===========================================================================
scan          the SI input of a scan flop, or the D input of the lockup latch
functional    any other data input of a flop, latch or clock gate (ENA)
macro         an input of a fakeram or fakeregfile instance
port          an output port
other         logic, or endpoints of two classes at once
============  ===========================================================================

A string that drives nothing, a clock pin or an input without a hold check stops the report (HOLD_CELLS
FAIL). The unit is the top-level instance of the endpoint's cell (``g_lane[1].u_lane``, ``u_kick_table``),
``several`` where a string reaches more than one.

The counts in groute.odb and in route.odb are the same (detailed route changes no cell).

=============  ======  ===========  ==============================
class          cells   area um2     TT power, default activity
=============  ======  ===========  ==============================
scan           5,533   403.36       3.46 mW (1.88%)
functional     428     31.20        0.06 mW (0.03%)
macro          179     13.05        0.25 mW (0.14%)
port           0       0            0
other          512     37.32        0.35 mW (0.19%)
all            6,652   484.93       4.12 mW (2.23%)
=============  ======  ===========  ==============================

Power is that of route.odb with route.spef at TT. The hold cells are 4.95% of the standard-cell area
without tap, fill and decap (9,806.45 um2). Of the 512 other cells, 468 are in strings that drive logic gates,
alone or beside flop inputs (52 of the 512 are on strings fed straight from an input port), 33 in strings that
end on both a functional and a scan input (a flop's QN that feeds the next flop's SI and, through an
inverter, a functional D) and 11 on a macro and a scan input. Every cell is BUFx2 (6,647 R, 5 L).

By unit, in groute.odb (same in route.odb):

========================  =====  ==========  =====  ====  =====  =====
unit                      scan   functional  macro  port  other  all
========================  =====  ==========  =====  ====  =====  =====
g_lane[1].u_lane          1,719  17          0      0     80     1,816
g_lane[0].u_lane          1,559  5           0      0     8      1,572
g_engine[0].u_engine      561    5           0      0     83     649
g_engine[1].u_engine      601    3           1      0     35     640
u_kick_table              598    0           0      0     0      598
u_doublet_queue           172    0           83     0     44     299
several                   0      0           95     0     165    260
g_ingest[0..3]            117    398         0      0     22     537
u_apb_slave               8      0           0      0     75     83
u_predictor               70     0           0      0     0      70
u_former, u_config,       127    0           0      0     0      127
u_bank_writer, others
========================  =====  ==========  =====  ====  =====  =====

3. Endpoint hold slack at FF
============================

FF hold slack in ps by class, route.odb with route.spef (22,608 endpoints with a hold check, 138 without).

===========  =========  =====  =====  =====  =====  ====  =====  =====  =====
class        endpoints  worst  p1     p10    p50    <0    <10    <20    <30
===========  =========  =====  =====  =====  =====  ====  =====  =====  =====
scan         11,001     13.87  21.56  23.05  29.06  0     0      15     6,120
functional   11,030     16.37  26.98  40.45  54.84  0     0      4      268
macro        416        11.84  16.49  22.56  33.03  0     0      19     166
port         161        54.44  55.52  60.26  73.44  0     0      0      0
===========  =========  =====  =====  =====  =====  ====  =====  =====  =====

4,389 of the 11,001 scan endpoints sit behind a string of hold cells (up to 6 cells).

4. Shift from global to detailed route
======================================

groute.odb on its global-route estimate against route.odb on route.spef, one netlist, matched by pin
name (all 22,608 on both sides). Loss is the slack before less the slack after, in ps, positive for slack
given up; percentiles are nearest-rank.

===========  =========  =====  =====  =====  ==========
class        endpoints  p50    p90    p99    worst loss
===========  =========  =====  =====  =====  ==========
scan         11,001     0.96   2.26   4.75   13.27
functional   11,030     1.69   5.25   10.95  18.02
macro        416        4.14   10.23  16.98  19.57
port         161        5.26   7.88   13.66  20.38
===========  =========  =====  =====  =====  ==========

Endpoints under 30 ps at global route, the range that the margins govern:

===========  =========  =====  =====  =====  ==========
class        endpoints  p50    p90    p99    worst loss
===========  =========  =====  =====  =====  ==========
scan         5,535      0.92   2.03   3.72   6.80
functional   345        -3.91  1.45   3.58   4.27
macro        117        2.46   6.66   8.63   10.23
===========  =========  =====  =====  =====  ==========

The functional endpoints under 30 ps in the four ingest units (96 ``pin_data_q``, 4 each of ``pin_eor_q``,
``ready_q`` and ``take_q``, 1 ``hit_count_q``) gained 6 to 11 ps on average; the cause was not examined.
The ten largest losses (17.1 to 20.4 ps) are on endpoints with 94 ps or more at global route. Worst slack
per class went from 17.25 to 13.87 ps (scan), 7.64 to 16.37 (functional), 13.68 to 11.84 (macro) and
60.84 to 54.44 (port).

5. Shift across the ECO's route
===============================

Not measured. The rebuild's ECO round, which routes the whole block again, had not finished when this
record was written, so the ECO's share of the hold cells, the hold change across its route and the
figures of the final layout are still to come, with power on the sustained workload.

6. Checks and what was not run
==============================

``make bad-hold-cells`` with the rebuild's cts.odb as the good input gave:

    hold_cells  good      PASS  wanted PASS or FAIL ok     66 s  HOLD_CELLS PASS
    hold_cells  open_hold FAIL  wanted FAIL         ok     62 s  HOLD_CELLS FAIL
                          FAIL hold8219 drives nothing on net8218

The power column uses the default activity of the TT session, not the workload's, because the rebuild has
no sign-off run and so no activity file. The final layout of the rebuild was not measured (section 5).
