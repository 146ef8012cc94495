# ut_track_finder

`ut_track_finder` is one slice of a downstream-track trigger. It takes the four upstream-tracker layers of a
detector region (x, u, v, x) as sorted hit streams, pairs the two x layers into doublets, binary-searches the
u and v lists held in eight fakeram banks for hits inside each doublet's predicted windows, fits every
x-u-v-x combination with a three-parameter line in two fit lanes and emits the tracks that pass a
chi-square cut. It is a flat ASAP7 block with nine macros, clocked at 1.122 GHz at SS (0.63 V, 100 C) and
built by the project's own Yosys and OpenROAD scripts. The specification is doc/specification.rst,
and what the chip must know of the block is in doc/integration.rst.

![Cells by unit in the final layout of run window-cap-signoff](runs/window-cap-signoff.png)

The picture shows the final database of run window-cap-signoff. Every standard cell is drawn in the colour of its unit,
each macro pale in the colour of its unit, and the bit-slice registers of the two fit lanes in black, in the
columns that flow/bitslice.tcl gives them. Registers, macros and port buffers take their unit from their
names, and every other cell takes the unit of the cells that it drives. `make picture` draws it with
flow/picture.tcl and flow/picture.py.

## 1. Results

The figures come from run window-cap-signoff at commit 90b8c8e (runs/window-cap-signoff.rst), in which
`make signoff` ran `signoff run signoff/ut_track_finder.toml` in both modes (`func`, `shift`) at SS, TT and
FF, then every own check, and ended SIGNOFF PASS. The targets of signoff/ut_track_finder.limits.toml are
given in the following table with their results.

| target | limit | result | run |
|---|---|---|---|
| size | 100,000 cells, twice the planned 50,000, so at most 150,000 synthesized logic cells | 58,051 synthesized logic cells without buffers and ties, 70,536 placed cells | window-cap-signoff |
| static IR drop | 2.5% of the supply on each rail | 1.94% on VDD (13.6 mV at TT) | window-cap-signoff |
| signal layers | M1 to M7 | no signal net above M7 | window-cap-signoff |
| supply layers | up to M9 | no net above M9 | window-cap-signoff |
| macro power | stated as 2.0 mW a bank and 3.0 mW for the queue | 35.4 mW of macros in 57.1 mW, sustained workload at TT | window-cap-signoff |
| clocks, `func` | `core_clk` 891.265 ps, `apb_clk` 10 ns, uncertainty 27 ps setup and 8 ps hold | setup +19.5 ps at SS, +108.0 ps at TT, +148.0 ps at FF; hold +13.9 ps at FF, +33.1 ps at TT, +52.9 ps at SS | window-cap-signoff |
| clock, `shift` | 4 ns on both clock pins | setup +1821.3 ps at SS; hold +25.1 ps at TT and +13.9 ps at FF | window-cap-signoff |
| port budgets, `func` and `shift` | outside the block: hit streams 580 ps, `track_ready` 360 ps, track outputs 400 ps, APB 4 ns, others 446 ps; 1.2 ns in shift | met at every port (sign-off `slack` and `constrained`) | window-cap-signoff |
| port drivers and loads | `BUFx4_ASAP7_75t_R`, 10 fF | set by both SDCs and held at every corner | window-cap-signoff |
| region budget | at most 1,536 cycles (`bench_region_cycles`) | 1,408 cycles (`FIGURE region_cycles`) | window-cap-signoff |
| die area | 19,744 to 19,745 um2 (`die_area_um2`) | 19,744.8 um2, 198.72 x 99.36 um | window-cap-signoff |

The sign-off's standing bars and the project's own checks are given in the following table.

| check | bar | result | run |
|---|---|---|---|
| derates | 5% on cells and nets, 10% on the macros | set by both SDCs | window-cap-signoff |
| port skew at SS | sign-off's `clocks` check in both modes | 47.7 ps at most, `clocks` passed | window-cap-signoff |
| clock slew at TT | 60 ps | 35.4 ps | window-cap-signoff |
| slew, capacitance | Liberty limits at every corner | none over (`electrical`) | window-cap-signoff |
| routing | no violation, open or short | none | window-cap-signoff |
| DRC | no judged marker | none; 29,884 markers of rules that stock blocks break are not judged | window-cap-signoff |
| LVS | clean | pass; the metal was traced to the cells' pins, because the kit has no LVS deck | window-cap-signoff |
| equivalence | final netlist as the synthesized one and the RTL | proved, with `scan_en` at 0 | window-cap-signoff |
| testbench | every run passes | 12 of 12 runs on the RTL, 24 of 24 gate-level runs on both netlists | window-cap-signoff |
| coverage | 90% of lines and of branches | 100% of lines, 99.5% of branches | window-cap-signoff |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 (survivors in section 2) | window-cap-signoff |
| recorded figures | within 2% of runs/signoff.csv | all 16 items within | window-cap-signoff |
| outline | frozen at 198.72 x 99.36 um | frozen die, synthesized cells and macros 58.3% of the core (sized for 54% at freeze) | window-cap-place |
| routed utilization | reported | 68.1% of the core | window-cap-signoff |
| `core_clk` skew at registers | own limit 89.1 ps (10% of the period) | 50.1 ps | window-cap-signoff, `make report-clock-tree` |
| scan chains | 8, lengths within 4 flops | 8 chains of 1,375 or 1,376 flops, each shifted correctly through the final netlist | window-cap-signoff |
| reset, four-state | no control output unknown | none unknown | window-cap-signoff |
| SLVT share | at most 32% of cells | 0% (LVT 5.25%) | window-cap-signoff |
| bit-slice registers | none moved after routing | 1,842 registers, none moved | window-cap-signoff |
| hand-off views | port slacks within 2 ps of the routed block's | read back at SS and FF (`make check-views`) | window-cap-signoff |

## 2. Status

The outline was fixed at RTL freeze, commit 3f24024 (runs/rtl-freeze.rst).

Closed at commit 90b8c8e: every hit inside a stereo window is paired, in blocks of four (specification
sections 2.3, 3.4 and 4.3), with a 32-bit track count in the end-of-region word. The bench passes its twelve
runs against the model, including two 256 x 256 doublets, and `FIGURE region_cycles` stays 1,408. Run
window-cap-signoff gave SIGNOFF PASS in both modes at SS, TT and FF, and every own check passed
(runs/window-cap-signoff.rst).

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

- The release run is open: `make signoff` on a clean checkout with build/ empty was made
  at commit 9de1412 (run window-cap-build, 149 minutes), which failed `electrical` (14 pins of one net at
  up to 0.376 ns of slew against 0.32 ns) and `record`. The signed-off run window-cap-signoff ran
  `make signoff` at commit 90b8c8e in a clean checkout whose build/ was a copy of window-cap-build's, so the
  stages up to detailed route, whose inputs were unchanged, were reused, and the ECO rounds onward were built
  again. A single run from an empty build/ of the final commit has not been made, so release 1.0 is not
  tagged, and doc/release.rst still gives the figures of run eco-vt.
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
