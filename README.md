# ut_track_finder

`ut_track_finder` is one slice of a downstream-track trigger. It takes the four upstream-tracker layers of a
detector region (x, u, v, x) as sorted hit streams, pairs the two x layers into doublets, binary-searches the
u and v lists held in eight fakeram banks for hits inside each doublet's predicted windows, fits every
x-u-v-x combination with a three-parameter line in two fit lanes and emits the tracks that pass a
chi-square cut. It is a flat ASAP7 block with nine macros, clocked at 1.122 GHz at SS (0.63 V, 100 C) and
built by the project's own Yosys and OpenROAD scripts. The specification is doc/specification.rst,
and what the chip must know of the block is in doc/integration.rst.

![Cells by unit in the final layout of run release-1.0](runs/release-1.0.png)

The picture shows the final database of run release-1.0. Every standard cell is drawn in the colour of its unit,
each macro pale in the colour of its unit, and the bit-slice registers of the two fit lanes in black, in the
columns that flow/bitslice.tcl gives them. Registers, macros and port buffers take their unit from their
names, and every other cell takes the unit of the cells that it drives. `make picture` draws it with
flow/picture.tcl and flow/picture.py.

## 1. Results

The figures come from run release-1.0 (runs/release-1.0.rst), in which `make signoff` on a clean checkout
of commit 931c9b2 with build/ empty built the block, ran `signoff run signoff/ut_track_finder.toml` in both
modes (`func`, `shift`) at SS, TT and FF, then every own check, and ended SIGNOFF PASS. The targets of signoff/ut_track_finder.limits.toml are
given in the following table with their results.

| target | limit | result | run |
|---|---|---|---|
| size | 100,000 cells, twice the planned 50,000, so at most 150,000 synthesized logic cells | 58,051 synthesized logic cells without buffers and ties, 70,536 placed cells | release-1.0 |
| static IR drop | 2.5% of the supply on each rail | 1.94% on VDD (13.6 mV at TT) | release-1.0 |
| signal layers | M1 to M7 | no signal net above M7 | release-1.0 |
| supply layers | up to M9 | no net above M9 | release-1.0 |
| macro power | stated as 2.0 mW a bank and 3.0 mW for the queue | 35.4 mW of macros in 57.1 mW, sustained workload at TT | release-1.0 |
| clocks, `func` | `core_clk` 891.265 ps, `apb_clk` 10 ns, uncertainty 27 ps setup and 8 ps hold | setup +19.5 ps at SS, +108.0 ps at TT, +148.0 ps at FF; hold +13.9 ps at FF, +33.1 ps at TT, +52.9 ps at SS | release-1.0 |
| clock, `shift` | 4 ns on both clock pins | setup +1821.3 ps at SS; hold +25.1 ps at TT and +13.9 ps at FF | release-1.0 |
| port budgets, `func` and `shift` | outside the block: hit streams 580 ps, `track_ready` 360 ps, track outputs 400 ps, APB 4 ns, others 446 ps; 1.2 ns in shift | met at every port (sign-off `slack` and `constrained`) | release-1.0 |
| port drivers and loads | `BUFx4_ASAP7_75t_R`, 10 fF | set by both SDCs and held at every corner | release-1.0 |
| region budget | at most 1,536 cycles (`bench_region_cycles`) | 1,408 cycles (`FIGURE region_cycles`) | release-1.0 |
| die area | 19,744 to 19,745 um2 (`die_area_um2`) | 19,744.8 um2, 198.72 x 99.36 um | release-1.0 |

The sign-off's standing bars and the project's own checks are given in the following table.

| check | bar | result | run |
|---|---|---|---|
| derates | 5% on cells and nets, 10% on the macros | set by both SDCs | release-1.0 |
| port skew at SS | sign-off's `clocks` check in both modes | 47.7 ps at most, `clocks` passed | release-1.0 |
| clock slew at TT | 60 ps | 35.4 ps | release-1.0 |
| slew, capacitance | Liberty limits at every corner | none over (`electrical`) | release-1.0 |
| routing | no violation, open or short | none | release-1.0 |
| DRC | no judged marker | none; 29,884 markers of rules that stock blocks break are not judged | release-1.0 |
| LVS | clean | pass; the metal was traced to the cells' pins, because the kit has no LVS deck | release-1.0 |
| equivalence | final netlist as the synthesized one and the RTL | proved, with `scan_en` at 0 | release-1.0 |
| testbench | every run passes | 12 of 12 runs on the RTL, 24 of 24 gate-level runs on both netlists | release-1.0 |
| coverage | 90% of lines and of branches | 100% of lines, 99.5% of branches | release-1.0 |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 (survivors in section 2) | release-1.0 |
| recorded figures | within 2% of runs/signoff.csv | all 16 items within | release-1.0 |
| outline | frozen at 198.72 x 99.36 um | frozen die, synthesized cells and macros 58.37% of the core (sized for 54% at freeze) | window-cap-place |
| routed utilization | reported | 68.1% of the core | release-1.0 |
| `core_clk` skew at registers | own limit 89.1 ps (10% of the period) | 47.9 ps on the routed block with its SPEF, mean arrival 312.4 ps at SS (50.1 ps at the clock-tree stage) | release-1.0, `make report-clock-tree` (section 2) |
| scan chains | 8, lengths within 4 flops | 8 chains of 1,375 or 1,376 flops, each shifted correctly through the final netlist | release-1.0 |
| reset, four-state | no control output unknown | none unknown | release-1.0 |
| SLVT share | at most 32% of cells | 0% (LVT 5.25%) | release-1.0 |
| bit-slice registers | none moved after routing | 1,842 registers, none moved | release-1.0 |
| hand-off views | port slacks within 2 ps of the routed block's | read back at SS and FF (`make check-views`) | release-1.0 |

## 2. Status

The outline was fixed at RTL freeze, commit 3f24024 (runs/rtl-freeze.rst).

Release 1.0 is closed (doc/release.rst). `make signoff` on a clean checkout of commit 931c9b2 with build/
empty took 177 minutes (run release-1.0) and gave SIGNOFF PASS in both modes at SS, TT and FF, every own
check passed, and the sign-off with `--release` passed on the same build. Tag `v1.0` differs from 931c9b2
only in README.md, doc/ and runs/. Every hit inside a stereo window is paired, in blocks of four
(specification sections 2.3, 3.4 and 4.3), with a 32-bit track count in the end-of-region word. The bench
passes its twelve runs against the model, including two 256 x 256 doublets (specification section 10.3).

Closed at commit 19bc250: the interface (doc/interface.rst), the review table (doc/design_review.rst), the
floorplan and clock-tree derivation (doc/floorplan.rst), the reference model and its cases, the RTL of every
unit at full size, the testbench, the constraints of both modes, and the whole flow from synthesis to GDS
with scan stitching, clock trees, routing, a scripted ECO stage on the routed database (hold in shift mode,
then setup and hold in func, then a threshold swap that leaves the wires as they are) and the hand-off views.
`make own-checks-bad` shows each own check failing on a spoiled input. signoff/pending is empty.
`LANES_PER_ENGINE` is 1, set from the trial synthesis (runs/sizing.rst). Flat timing across a hierarchy does
not apply, because the block is flat.

Main is not signed off. Its figures in section 1 are still release 1.0's, from commit 931c9b2, and main
no longer rebuilds that layout (tag `v1.0` does).

Since v1.0 the RTL has changed once. The core logic takes its reset from a third flop behind the core
reset synchronizer, one `core_clk` edge after the synchronized reset has closed every hit ready and track
valid, so no port takes or gives a word at the edge where the logic behind it resets (commit df81aa2,
specification sections 5.2 and 10.5). The ports still fall at the third edge after `core_rst_n` falls, the
logic resets at the fourth, and the earliest hit ready comes 5 edges after the rise instead of 4. The
bench's `core_reset` run now also resets the slice in full-rate traffic with every port open and fails on
a transfer from the fourth edge on. Run with release 1.0's RTL and its reset edge (the third), it fails
(runs/core-reset-bench.rst). The specification also states the stream rates, the skid buffer's wait and
the reset and APB latencies as built (sections 4.3, 10.1, 10.4 and 10.5).

The change needs a new layout. Run reset-fix-build (`make signoff` with build/ empty, under df81aa2 and,
from the ECO on, 4a22e9d) passed 29 sign-off checks in both modes at SS, TT and FF, crossings included,
with setup +30.7 ps at SS and hold +19.4 ps at FF (runs/reset-fix-build.rst). It is not signed off:

- the frozen check stopped on its start, which holds release 1.0's die, rows and pins but no cell. Commit
  65ba5d9 drops the [frozen] table and compares them with `make check-pins`, which passed on that build's
  final DEF and fails on a moved pin and a lower die (`make bad-pins`);
- the four-state reset check failed its final netlist, since chain 0 ended on a flop that the reset
  decides but that then loads unreset data, and `scan_out[0]` stayed unknown. Commit c69e4fb ends each
  `core_clk` chain on its nearest spare flop, whose D is tied, and the check passes on the stitched
  netlist of that build's placement;
- the own checks after the reset check did not run on it.

A rebuild from c69e4fb, every stage from scan stitching on, reached detailed route with no violation
(setup +11.61 ps at SS and hold +14.27 ps at FF after global route). Its ECO rounds, sign-off and own
checks have not run.

Main's flow also differs from release 1.0's in what follows, none of it yet signed off:

- Chains reordered after the tree by FF clock arrival (flow/scan_order.tcl), HB delay cells for hold repair
  only, power recovery before hold repair, hold margins by class from the measured route loss
  (doc/floorplan.rst section 9), spare gates and scan flops in placement (`make report-spares`), a
  threshold stage that checks hold in both modes and gives back LVT for leakage (1,137 cells back to RVT
  in run reset-fix-build), and `make report-power`. With the committed margins (24 ps, 29 ps) the final
  layout of run reset-fix-build holds 4,939 hold cells of 503.0 um2, against 6,775 and 494 um2 in release
  1.0's rebuilt layout, and 9,916 um2 of cells against 9,816 (runs/reset-fix-build.rst,
  runs/hold-baseline.rst).
- `make own-checks` includes the spare report, the hold-cell count, the power report and the pin check on
  the final database.
- ECO route mode `patch` (flow/eco.tcl) is not the default: on release 1.0's rebuilt layout its scratch
  route ends with one short between a held clock leaf and a hold cell's net (runs/eco-patch-route.rst).
  The ECO's func round routes the whole block with a 20 ps hold margin.
- Views: the shift SDC view is written by OpenSTA after sourcing constraints/shift.sdc, the abstract LEF
  obstructs the whole die, and `make check-views` reads both SDC views at SS and FF (doc/integration.rst
  section 9.4, on the layout of run release-1.0).
- `make report-clock-tree` reads the routed block with final.spef as well as the tree stage.
- doc/design_review.rst section 4 lists review cases H1 to H5 with their state.

Open items and known limits of release 1.0 are listed in doc/release.rst sections 5 and 6. In short:

- The ECO's func round routes the whole block again (3,771 s in run release-1.0). Routing only the changed
  nets, with DRT-1231 retried, left 1,069 markers where new cells sit under kept wires
  (runs/eco-incremental.rst section 6).
- The macro timing views are typical only, so paths through the macros, their power and the IR drop are
  estimates.
- A dense doublet issues about 0.55 quadruplets a cycle, because each further block pair takes 13 cycles of
  search (specification section 4.3).
- Three mutants of the draw survive, and no legal stimulus shows them. A bank clock gate's reset term,
  stuck, adds only clock edges without an access, after which the macro's read data is unknown and unused. A
  carry-save bit of lane 0's Y rounding sum is 0 for every quadruplet, which a SAT proof over all 16-bit
  inputs confirms. The capture condition of the APB request in the core domain, stuck open, reloads data that
  the APB side holds stable until the acknowledge, and the core uses it two cycles after the request is seen.

## 3. Tools

The project needs the machine's `signoff` command, which is its sign-off tool, and Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout (its Python module under `$PYTHON_EXE`), Python 3, make and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## 4. Use

The test command is `make ci`, which .ci/run calls. It runs `signoff` on the lock, design, bench, coverage
and mutants, the flow through placement, `signoff run --early` on the placed database,
scripts/check_floorplan.tcl and the four-state reset simulation of the synthesized netlist. The make targets
are given in the following table.

| command | does |
|---|---|
| `make synth` | synthesis into build/synth |
| `make report` | floorplan, power grid, scan swap, bit-slice placement, placement, repair and the timing report |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make test` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make ci` | all of the above |
| `make gds` | the back end: scan stitching, clock trees, global and detailed route, the ECO rounds, the threshold swap, fill and GDS |
| `make views` | hand-off views: abstract LEF, Liberty at SS and FF with a min-analysis file each, netlist, SPEF, SDC (doc/integration.rst section 9) |
| `make check-views` | reads the views back and compares every port's slack with the routed block's at SS and FF |
| `make picture` | the picture above, from the final database |
| `make own-checks` | scan shift, four-state reset, Vt count, clock tree at the tree stage and routed, bit-slice report, views read-back, spare report, hold-cell count, power report and pin check on the built layout |
| `make check-pins` | compares the final DEF's die, rows and pins, and their order on each edge, with release 1.0's (signoff/release-1.0-pins.def) |
| `make signoff` | the whole flow from a clean checkout to GDS, the views and the picture, the full sign-off run and the own checks |
| `make own-checks-bad` | runs each own check on a good input and on copies spoiled in one place, which must fail |
| `make report-hold-cells HOLD_ODB=FILE` | hold cells by class and unit, their area and TT power, and the FF hold slack of every endpoint by class |
| `make hold-shift SHIFT_INPUT_DIR=DIR` | hold lost by each endpoint from global to detailed route and across the ECO's route, by class |
| `make report-spares` | every spare cell with master, place and unit, judged |
| `make report-power` | power at TT on the workload's activity, leakage at SS and the share of gated flops |
| `make bitslice-excerpt RUN=NAME` | writes runs/NAME/bitslice.txt from a signed-off build: the bit-slice report's first register of each lane and stage, its verdict, and the worst paths through the bit-slice registers |
| `make report-integration` | prints every measured figure of doc/integration.rst from the built layout, its views, make check-views' tables and the full sign-off run, one section at a time with `INTEGRATION_SECTIONS=3,5` |
| `python3 model/gen_cases.py` | rewrites the cases under tests/cases from the reference model |

Thread counts are pinned by `THREADS` (4 by default) and `DROUTE_THREADS` (12, detailed route and the ECO's
route). Each stage reruns when the content of its inputs changes.

## 5. Layout of the repository

The folders are given in the following table.

| folder | holds |
|---|---|
| rtl/ | the RTL, one module per file, package first |
| tb/ | the testbench, and the project's model of the register-file macro |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | the generated cases, written by model/gen_cases.py, and in views_tables/ a hand-written case of make check-views' tables for scripts/integration_figures.py |
| constraints/ | func.sdc and shift.sdc |
| flow/ | the Yosys and OpenROAD scripts, one per stage, their settings and the picture |
| scripts/ | the project's own checks and the run record excerpts |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification, interface, floorplan, integration notes, review and release notes |
| runs/ | the table of runs and the records of runs that decided something |
