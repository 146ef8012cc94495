# ut_track_finder

`ut_track_finder` is one slice of a downstream-track trigger. It takes the four upstream-tracker layers of a
detector region (x, u, v, x) as sorted hit streams, pairs the two x layers into doublets, binary-searches the
u and v lists held in eight fakeram banks for hits inside each doublet's predicted windows, fits every
x-u-v-x combination with a three-parameter line in two fit lanes and emits the tracks that pass a
chi-square cut. It is a flat ASAP7 block with nine macros, clocked at 1.122 GHz at SS (0.63 V, 100 C) and
built by the project's own Yosys and OpenROAD scripts. The specification is doc/specification.rst,
and what the chip must know of the block is in doc/integration.rst.

![Cells by unit in the final layout of run eco-vt](runs/eco-vt.png)

The picture shows the final database of run eco-vt. Every standard cell is drawn in the colour of its unit,
each macro pale in the colour of its unit, and the bit-slice registers of the two fit lanes in black, in the
columns that flow/bitslice.tcl gives them. Registers, macros and port buffers take their unit from their
names, and every other cell takes the unit of the cells that it drives. `make picture` draws it with
flow/picture.tcl and flow/picture.py.

## 1. Results

The figures come from run eco-vt at commit 19bc250 (runs/eco-vt.rst), in which `make signoff` ran
`signoff run signoff/ut_track_finder.toml` in both modes (`func`, `shift`) at SS, TT and FF, then every own
check, and ended SIGNOFF PASS. The targets of signoff/ut_track_finder.limits.toml are given in the following
table with their results.

| target | limit | result | run |
|---|---|---|---|
| size | 100,000 cells, twice the planned 50,000, so at most 150,000 synthesized logic cells | 51,666 synthesized logic cells without buffers and ties, 61,520 placed cells | eco-vt |
| static IR drop | 2.5% of the supply on each rail | 1.94% on VDD (13.6 mV at TT), 1.67% on VSS | eco-vt |
| signal layers | M1 to M7 | no signal net above M7 | eco-vt |
| supply layers | up to M9 | no net above M9 | eco-vt |
| macro power | stated as 2.0 mW a bank and 3.0 mW for the queue | 35.4 mW of macros in 54.2 mW, sustained workload at TT | eco-vt |
| clocks, `func` | `core_clk` 891.265 ps, `apb_clk` 10 ns, uncertainty 27 ps setup and 8 ps hold | setup +17.3 ps at SS, +95.4 ps at TT, +140.8 ps at FF; hold +14.0 ps at FF, +32.0 ps at TT, +51.3 ps at SS | eco-vt |
| clock, `shift` | 4 ns on both clock pins | setup +1,819.3 ps at SS; hold +27.4 ps at TT and as in `func` at FF and SS | eco-vt |
| port budgets, `func` | outside the block: hit streams 580 ps, `track_ready` 360 ps, track outputs 400 ps, APB 4 ns, others 446 ps | met at every port; the worst setup path of the block is the `hit0_valid` input, and the least hold slack at a port is +24.6 ps (doc/integration.rst section 5) | eco-vt |
| port budgets, `shift` | 1.2 ns on every port | setup slack at least +2,301.9 ps, hold slack at least +24.5 ps | eco-vt |
| port drivers and loads | `BUFx4_ASAP7_75t_R`, 10 fF | set by both SDCs and held at every corner | eco-vt |
| region budget | at most 1,536 cycles (`bench_region_cycles`) | 1,408 cycles (`FIGURE region_cycles`) | eco-vt |
| die area | 19,744 to 19,745 um2 (`die_area_um2`) | 19,744.8 um2, 198.72 x 99.36 um; the goal was added after the run | eco-vt |

The sign-off's standing bars and the project's own checks are given in the following table.

| check | bar | result | run |
|---|---|---|---|
| derates | 5% on cells and nets, 10% on the macros | set by both SDCs | eco-vt |
| port skew at SS | 44.6 ps (`func`), 200 ps (`shift`) | 27.8 ps, 47.3 ps | eco-vt |
| clock slew at TT | 60 ps | 34.4 ps | eco-vt |
| tap distance | 30 um | 12.42 um | eco-vt |
| routing | no violation, open or short | none on 62,038 signal nets | eco-vt |
| DRC | no judged marker | none; the deck ran on 40 of the die's 200 windows, and 31,241 markers of 15 rules that stock blocks break are not judged | eco-vt |
| LVS | clean | pass; the metal was traced to the cells' pins, because the kit has no LVS deck | eco-vt |
| equivalence | final netlist as the synthesized one and the RTL | all 170 outputs and every register proved, with `scan_en` at 0 | eco-vt |
| testbench | every run passes | 11 of 11 runs, on the RTL and on both netlists | eco-vt |
| coverage | 90% of lines and of branches | 100% of lines, 99.7% of branches | eco-vt |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 (survivors in section 2) | eco-vt |
| activity | 95% of pins annotated | 100% | eco-vt |
| recorded figures | within 2% of runs/signoff.csv | all 14 within | eco-vt |
| starting utilization | 54% (own limit 3% either way) | 53.84% | place-lpe1 |
| routed utilization | reported | 62.1% of the core | eco-vt |
| `core_clk` skew at registers | own limit 89.1 ps (10% of the period) | 57.0 ps | clean-build, `make report-clock-tree` |
| scan chains | 8, lengths within 4 flops | 8 chains of 1,211 or 1,212 flops, each shifted correctly through the final netlist | eco-vt |
| reset, four-state | no control output unknown | none unknown, synthesized and final netlists | eco-vt |
| SLVT share | at most 32% of cells | 0% (LVT 5.90%) | eco-vt |
| bit-slice registers | none moved after routing | 1,842 registers, none moved; worst setup path into a lane's registers +36.0 ps at SS (runs/eco-vt/bitslice.txt) | eco-vt |
| hand-off views | port slacks within 2 ps of the routed block's | 598 slacks a corner within 0.71 ps at SS and FF | eco-vt |

## 2. Status

The outline was fixed at RTL freeze, commit 3f24024 (runs/rtl-freeze.rst).

Closed at commit 19bc250: the interface (doc/interface.rst), the review table (doc/design_review.rst), the
floorplan and clock-tree derivation (doc/floorplan.rst), the reference model and its cases, the RTL of every
unit at full size, the testbench with eleven runs, the constraints of both modes, and the whole flow from
synthesis to GDS with scan stitching, clock trees, routing, a scripted ECO stage on the routed database (hold
in shift mode, then setup and hold in func, then a threshold swap that leaves the wires as they are) and the
hand-off views. `make signoff` from a clean checkout rebuilt the layout and passed the full sign-off
(runs/clean-build.rst), and with the threshold swap it passed again (runs/eco-vt.rst). `make own-checks-bad`
shows each own check failing on a spoiled input. signoff/pending is empty. `LANES_PER_ENGINE` is 1, set from
the trial synthesis (runs/sizing.rst). Flat timing across a hierarchy does not apply, because the block is
flat.

Open:

- Every hit inside a stereo window is now paired, in blocks of four (specification sections 2.3, 3.4 and
  4.3), and a lane's track count is 32 bits wide in bits [47:16] of the end-of-region word. The bench passes
  its twelve runs, including 256 x 256 windows, with `FIGURE region_cycles 1408`. `make signoff` on a clean
  checkout of commit 9de1412 (run window-cap-build, 149 minutes) passed every own check and every sign-off
  check but two: `electrical`, with 14 pins of one net at up to 0.376 ns of slew against 0.32 ns, and
  `record`, whose figures were those of the three-hit design. Commit c84f799 repairs slew in the ECO's func
  round, and runs/signoff.csv now holds the figures of run window-cap-build (`--record`). The sign-off of the
  repaired build is open, so the block is not signed off at this commit, and every figure in the tables
  above is still that of run eco-vt (commit 19bc250, three hits a window).
- The stage timing read ingest 0's ready path 4.7 ps higher than the sign-off because the stages sourced the
  SDC before the SPEF, so the port budgets' reference register was picked without wires. The stages now read
  them in the sign-off's order, and 1.9 ps remain, on the safe side (run eco-patch).
- The ECO's func round routes the whole block again. With the hold margin now held before detailed route
  (23 ps), the ECO rounds changed 101 and 96 cells (run window-cap-build). Routing only the changed nets, with
  DRT-1231 retried, left 1,069 markers where new cells sit under kept wires (runs/eco-incremental.rst
  section 6).
- The macro timing views are typical only, so paths through the macros, their power and the IR drop are
  estimates.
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
| `make own-checks` | scan shift, four-state reset, Vt count, clock tree, bit-slice report and views read-back on the built layout |
| `make signoff` | the whole flow from a clean checkout to GDS, the views and the picture, the full sign-off run and the own checks (136 minutes in run clean-build) |
| `make own-checks-bad` | runs each own check on a good input and on copies spoiled in one place, which must fail |
| `make bitslice-excerpt RUN=NAME` | writes runs/NAME/bitslice.txt from a signed-off build: the bit-slice report's first register of each lane and stage, its verdict, and the worst paths through the bit-slice registers |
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
| tests/cases/ | the generated cases, written by model/gen_cases.py |
| constraints/ | func.sdc and shift.sdc |
| flow/ | the Yosys and OpenROAD scripts, one per stage, their settings and the picture |
| scripts/ | the project's own checks and the run record excerpts |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification, interface, floorplan, integration notes, review and release notes |
| runs/ | the table of runs and the records of runs that decided something |
