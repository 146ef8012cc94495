# ut_track_finder

`ut_track_finder` is one slice of a downstream-track trigger. It takes the four upstream-tracker layers of a
detector region (x, u, v, x) as sorted hit streams, pairs the two x layers into doublets, binary-searches the
u and v lists held in eight fakeram banks for hits inside each doublet's predicted windows, fits every
x-u-v-x combination with a three-parameter line in two fit lanes and emits the tracks that pass a
chi-square cut. It is a flat ASAP7 block with nine macros, clocked at 1.122 GHz at SS (0.63 V, 100 C) and
built by the project's own Yosys and OpenROAD scripts. The specification is doc/specification.rst,
and what the chip must know of the block is in doc/integration.rst.

![Cells by unit in the final layout of run release-1.0.1](runs/release-1.0.1.png)

The picture shows the final database of run release-1.0.1. Every standard cell is drawn in the colour of its unit,
each macro pale in the colour of its unit, and the bit-slice registers of the two fit lanes in black, in the
columns that flow/bitslice.tcl gives them. Registers, macros and port buffers take their unit from their
names, and every other cell takes the unit of the cells that it drives. `make picture` draws it with
flow/picture.tcl and flow/picture.py.

## 1. Results

The figures come from run release-1.0.1 (runs/release-1.0.1.rst), in which `make signoff` on a clean
checkout of commit ed1bb8b with build/ empty built the block, ran `signoff run signoff/ut_track_finder.toml`
in both modes (`func`, `shift`) at SS, TT and FF, then every own check under commit a6d71f1 (which changes
no input of a build stage), and ended SIGNOFF PASS. The targets of signoff/ut_track_finder.limits.toml are
given in the following table with their results.

| target | limit | result | run |
|---|---|---|---|
| size | 100,000 cells, twice the planned 50,000, so at most 150,000 synthesized logic cells | 58,054 synthesized logic cells without buffers and ties, 69,695 placed cells | release-1.0.1 |
| static IR drop | 2.5% of the supply on each rail | 1.94% on VDD (13.6 mV at TT) | release-1.0.1 |
| signal layers | M1 to M7 | no signal net above M7 | release-1.0.1 |
| supply layers | up to M9 | no net above M9 | release-1.0.1 |
| macro power | stated as 2.0 mW a bank and 3.0 mW for the queue | 35.4 mW of macros in 57.1 mW, sustained workload at TT | release-1.0.1 |
| clocks, `func` | `core_clk` 891.265 ps, `apb_clk` 10 ns, uncertainty 27 ps setup and 8 ps hold | setup +30.5 ps at SS, +113.0 ps at TT, +153.0 ps at FF; hold +18.8 ps at FF, +35.7 ps at TT, +60.2 ps at SS | release-1.0.1 |
| clock, `shift` | 4 ns on both clock pins | setup +1791.7 ps at SS; hold +35.0 ps at TT and +18.8 ps at FF | release-1.0.1 |
| port budgets, `func` and `shift` | outside the block: hit streams 580 ps, `track_ready` 360 ps, track outputs 400 ps, APB 4 ns, others 446 ps; 1.2 ns in shift | met at every port (sign-off `slack` and `constrained`) | release-1.0.1 |
| port drivers and loads | `BUFx4_ASAP7_75t_R`, 10 fF | set by both SDCs and held at every corner | release-1.0.1 |
| region budget | at most 1,536 cycles (`bench_region_cycles`) | 1,408 cycles (`FIGURE region_cycles`) | release-1.0.1 |
| die area | 19,744 to 19,745 um2 (`die_area_um2`) | 19,744.8 um2, 198.72 x 99.36 um | release-1.0.1 |

The sign-off's standing bars and the project's own checks are given in the following table.

| check | bar | result | run |
|---|---|---|---|
| derates | 5% on cells and nets, 10% on the macros | set by both SDCs | release-1.0.1 |
| port skew at SS | sign-off's `clocks` check in both modes | 48.2 ps at most, `clocks` passed | release-1.0.1 |
| clock slew at TT | 60 ps | 38.2 ps | release-1.0.1 |
| slew, capacitance | Liberty limits at every corner | none over (`electrical`) | release-1.0.1 |
| routing | no violation, open or short | none | release-1.0.1 |
| DRC | no judged marker | none; 30,493 markers of rules that stock blocks break are not judged | release-1.0.1 |
| LVS | clean | pass; the metal was traced to the cells' pins, because the kit has no LVS deck | release-1.0.1 |
| equivalence | final netlist as the synthesized one and the RTL | proved, with `scan_en` at 0 | release-1.0.1 |
| testbench | every run passes | 12 of 12 runs on the RTL, 24 of 24 gate-level runs on both netlists | release-1.0.1 |
| coverage | 90% of lines and of branches | 100% of lines, 99.5% of branches | release-1.0.1 |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 (survivors in section 2) | release-1.0.1 |
| recorded figures | within 2% of runs/signoff.csv | all 16 items within, and runs/signoff.csv written again from this run | release-1.0.1 |
| outline | frozen at 198.72 x 99.36 um | frozen die, synthesized cells and macros 58.37% of the core (sized for 54% at freeze) | window-cap-place |
| pins | die, rows and pins of release 1.0 (`make check-pins`) | all 378 pins, 1,484 rows and the die equal, order along every edge kept | release-1.0.1 |
| routed utilization | reported | 68.7% of the core | release-1.0.1 |
| `core_clk` skew at registers | own limit 89.1 ps (10% of the period) | 50.4 ps on the routed block with its SPEF, mean arrival 312.4 ps at SS (53.5 ps at the clock-tree stage) | release-1.0.1, `make report-clock-tree` |
| scan chains | 8, lengths within 4 flops | 8 chains of 1,381 or 1,382 flops, each shifted correctly through the final netlist | release-1.0.1 |
| reset, four-state | no control output unknown | none unknown, every `scan_out` bit included | release-1.0.1 |
| SLVT share | at most 32% of cells | 0% (LVT 3.34%) | release-1.0.1 |
| bit-slice registers | none moved after routing | 1,842 registers, none moved | release-1.0.1 |
| hand-off views | port slacks within 2 ps of the routed block's | read back at SS and FF (`make check-views`) | release-1.0.1 |
| spare cells | every spare placed, its inputs tied, clocked and chained as listed (`make report-spares`) | 752 spares, 664 gates and flops free besides the ties, 7 of the flops ending the `core_clk` chains | release-1.0.1 |
| hold cells | reported | 4,940 cells of 503.1 um2, 5.07% of the cell area | release-1.0.1 |

## 2. Status

The outline was fixed at RTL freeze, commit 3f24024 (runs/rtl-freeze.rst).

Release 1.0.1 is closed (doc/release.rst). `make signoff` on a clean checkout of commit ed1bb8b with
build/ empty gave SIGNOFF PASS in both modes at SS, TT and FF (run release-1.0.1), every own check passed
under a6d71f1, and the sign-off with `--release` passed on the same build. The lock check was not
applicable in that checkout, which did not stand where the sign-off finds the specification's locked
files, and it passed when run alone there and in the full sign-off of run reset-fix-rebuild, whose layout
is byte-identical. Main at the commit of this README builds the same layout, because no input of a build
stage has changed since ed1bb8b (the stage stamps hash them). Every hit inside a stereo window is paired,
in blocks of four (specification sections 2.3, 3.4 and 4.3), with a 32-bit track count in the
end-of-region word. The bench passes its twelve runs against the model, including two 256 x 256 doublets
(specification section 10.3).

Release 1.0.1 corrects the core reset transfer of release 1.0. The core logic takes its reset from a third
flop behind the core reset synchronizer, one `core_clk` edge after the synchronized reset has closed every
hit ready and track valid, so no port takes or gives a word at the edge where the logic behind it resets
(specification sections 5.2 and 10.5). The ports still fall at the third edge after `core_rst_n` falls, the
logic resets at the fourth, and the earliest hit ready comes 5 edges after the rise instead of 4. The
bench's `core_reset` run resets the slice in full-rate traffic with every port open and fails on a
transfer from the fourth edge on (runs/core-reset-bench.rst). Release 1.0 was built from commit 931c9b2
(run release-1.0) and is described in doc/release.rst section 8.

Closed: the interface (doc/interface.rst), the review table (doc/design_review.rst), the floorplan and
clock-tree derivation (doc/floorplan.rst), the reference model and its cases, the RTL of every unit at full
size, the testbench, the constraints of both modes, and the whole flow from synthesis to GDS with scan
stitching and chain ordering, clock trees, routing, a scripted ECO stage on the routed database (hold in
shift mode, then setup and hold in func, then a threshold swap that leaves the wires as they are) and the
hand-off views. `make own-checks-bad` shows each own check failing on a spoiled input. signoff/pending is
empty. `LANES_PER_ENGINE` is 1, set from the trial synthesis (runs/sizing.rst). Flat timing across a
hierarchy does not apply, because the block is flat.

The sign-off configuration has no [frozen] table. The sign-off's frozen check stops on a start that holds
no cell, even when it keeps only pins, pin order and outline (`signoff` 1.6d, tried again on the layout of
run reset-fix-build), so `make check-pins` holds the die, rows and pins to release 1.0's instead
(signoff/release-1.0-pins.def).

Open items and known limits of release 1.0.1 are listed in doc/release.rst sections 6 and 7. In short:

- The ECO's func round routes the whole block again with a 20 ps hold margin. Route mode `patch`
  (flow/eco.tcl), which routes only the changed nets, ended with one short on release 1.0's rebuilt layout
  (runs/eco-patch-route.rst) and is not the default.
- The macro timing views are typical only, so paths through the macros, their power and the IR drop are
  estimates.
- A dense doublet issues about 0.55 quadruplets a cycle, because each further block pair takes 13 cycles of
  search (specification section 4.3).
- The bench's reset check sees the ports only, where the RTL of 1.0 and 1.0.1 close at the same edge, so it
  fails the RTL of 1.0 only at that RTL's own reset edge (runs/core-reset-bench.rst).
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
