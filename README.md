# ut_track_finder

`ut_track_finder` is one slice of a downstream-track trigger. It takes the four upstream-tracker layers of a
detector region (x, u, v, x) as sorted hit streams, pairs the two x layers into doublets, binary-searches the
u and v lists held in eight fakeram banks for hits inside each doublet's predicted windows, fits every
x-u-v-x combination with a three-parameter line in two fit lanes and emits the tracks that pass a
chi-square cut. It is a flat ASAP7 block with nine macros, clocked at 1.122 GHz (891.26 ps) at SS, 0.63 V,
100 C, built by the project's own Yosys and OpenROAD scripts.

![Placed layout, run place-lpe1](runs/place-lpe1.png)

The figures below come from commit 19dd412 (RTL and bench), commit 2b74e56 (layout, run route-ndr) and
the runs named in runs/index.rst. The design is not signed off: the full sign-off run on the routed layout
(route-ndr) ended SIGNOFF FAIL on slack, crossings, electrical, clocks and record; every layout check and
every logic check of the final netlist passed.

| target | limit | measured | run |
|---|---|---|---|
| region budget | at most 1,536 cycles | 1,408 cycles (`FIGURE region_cycles`) | route-ndr sign-off |
| setup at SS, `func`, routed | no negative slack | -33.8 ps, 12 endpoints (TT +88.4, FF +131.9) | route-ndr |
| hold at FF, `func`, routed | no negative slack | -2.3 ps, 4 macro write-data pins | route-ndr |
| hold, `shift` mode | no negative slack | -170 ps at SS, 32 APB-to-config endpoints | route-ndr |
| global route overflow | none | none | route-ndr |
| detailed route | no marker | 0 violations after ten passes | route-ndr |
| DRC, LVS, antennas | clean | pass | route-ndr sign-off |
| static IR drop | 2.5% per rail | 1.94% (13.6 mV) | route-ndr sign-off |
| power, sustained workload | reported | 54.1 mW (35.4 mW macros) | route-ndr sign-off |
| core_clk skew at registers | own limit 89 ps (10% of the period) | 57.3 ps at the tree of route-lpe1; not yet measured on route-ndr | route-lpe1 |
| scan chains | 8, balanced | 8 chains of 1,211 or 1,212 flops; the shift simulation passes all eight | route-ndr |
| reset, four-state | no control output unknown | fails: scan_out unknown after reset (seven chains end on flops without a reset) | route-ndr |
| placed cells | about 50,000 | 53,432 placed, 57,388 routed | place-lpe1, route-ndr |
| synthesized cells | at most 150,000 | 54,917 | synth-lpe1 |
| starting utilization | 54% | 53.84% | place-lpe1 |
| outline | 2:1 | 198.72 x 99.36 um die | place-lpe1 |
| SLVT share | at most 32% of cells | 0% (SLVT not offered up to placement) | place-lpe1 |
| testbench | every run passes | 11 of 11 runs | `make test` |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | `make test` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (survivors listed below) | `make test` |

## Status

The RTL is frozen at commit 3f24024 with a 198.72 x 99.36 um die (runs/rtl-freeze.rst).

Closed: the specification (doc/specification.rst), the interface (doc/interface.rst), the review table
(doc/design_review.rst), the floorplan derivation (doc/floorplan.rst), the reference model and its cases,
the RTL of every unit at full size, the testbench with eleven runs, the constraints of both modes, and the flow
through placement with the bit-slice stage. `LANES_PER_ENGINE` is 1, set from the trial synthesis
(runs/sizing.rst).

Open: the layout of run route-ndr (runs/route-ndr.rst) routed with 0 violations and passed the layout checks
(placement, macros, grid, routing, antenna, DRC, LVS, power, IR) and the netlist checks (gatesim, equiv, rtl,
structure). Still open, each in signoff/pending with its figure: setup at SS (-33.8 ps) and hold at FF
(-2.3 ps) in `func`, hold in `shift` (-170 ps), the scan_clk port skew (228 ps against 200 ps), the scan_out
crossing and the four-state reset check (chains ending on flops without a reset), port buffers on 60 APB
ports, the recorded run, the bit-slice report and the Vt count on the final database. The ECO stage and the
hand-off views have not run. flow/scan_stitch.tcl and the global-route layer adjustments changed after
route-ndr (commit after 2b74e56): a rerun of those reached global route with +0.9 ps setup and no overflow,
and its detailed route has not run. Flat timing across a hierarchy does not apply to this flat block. The
stereo windows pair at most three hits each, a stated limit of the design (specification section 9), so a
window with four or more hits loses pairings.

Three mutants of the draw survive, and no legal stimulus shows them. A bank clock gate's reset term changes
only clock edges without an access, whose read data nothing uses. A carry bit of lane 0's Y rounding sum is
always 0 for the coefficients of the specification. The capture condition of the APB request in the core
domain, stuck open, reloads data that the APB side holds stable for the whole handshake.

Flat timing across a hierarchy does not apply, because the block is flat.

## Tools

The project needs the machine's `signoff` command, which is its sign-off tool, and Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, make and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`.

## Use

The test command is `make ci`, which .ci/run calls. It runs `signoff` on the lock, design, bench, coverage
and mutants; the flow through placement; `signoff run --early` on the placed database; and
scripts/check_floorplan.tcl.

| command | does |
|---|---|
| `make synth` | synthesis into build/synth |
| `make report` | floorplan, power grid, scan swap, bit-slice placement, placement, repair and the timing report |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make test` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make ci` | all of the above |
| `make signoff` | the whole flow to GDS and the full sign-off run |
| `make own-checks-bad` | runs each own check on a good input and on copies spoiled in one place, which must fail |
| `python3 model/gen_cases.py` | rewrites the cases under tests/cases from the reference model |

Thread counts are pinned by `THREADS` (4 by default). Each stage reruns when the content of its inputs changes.

## Layout of the repository

| folder | holds |
|---|---|
| rtl/ | the RTL, one module per file, package first |
| tb/ | the testbench, and the project's model of the register-file macro |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | the generated cases, written by model/gen_cases.py |
| constraints/ | func.sdc and shift.sdc |
| flow/ | the Yosys and OpenROAD scripts, one per stage, and their settings |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification, interface, floorplan and review |
| runs/ | the table of runs and the records of runs that decided something |
