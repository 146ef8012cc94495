=====================================
UT track finder slice: design review
=====================================

1. Findings
===========

The plan of the slice was reviewed on the requirements and the plan alone, by working concrete cases
through it. Its findings are given in the following table, each with the failing case, its severity, the fix
now in the specification and the design, and the test or run that closes it. Bench runs are named by their
plusargs (``test=NAME``) and flow runs by their record under runs/. Every bench run named in this document
passed in the sign-off of run release-1.0, and so did every flow check named here without a run of
its own.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - closed by
   * - R1
     - A region with zero or one doublet gives engine 1 no window read, so the buffer is never released and
       the slice hangs two regions later.
     - serious
     - The former sends each region's count. An engine finishes a region when the count has arrived and its
       share (zero included) is read, and the buffer is freed when both engines have finished.
     - ``test=small`` (0, 1 and 2 doublets back to back, empty layers)
   * - R2
     - Clearing the enable with the queue full of region N+1 hangs the slice, and a kick-table write
       accepted while busy mixes old and new configuration.
     - serious
     - Stop region S, each layer accepts through S, idle status, configuration and kick writes only when
       idle (otherwise ``apb_pslverr``).
     - ``test=disable``, ``test=apb``, ``test=reconfig``
   * - R3
     - A consumer that drains lane 0 before it raises lane 1's ready deadlocks the slice once lane 1's
       credits are spent.
     - serious
     - Deterministic dealing kept. The interface requires that no lane's ready waits on another lane's
       output (specification 4.2).
     - ``test=lane_stall`` (one lane held not-ready for 10,000 cycles)
   * - R4
     - The core half of the APB handshake under the core reset stalls the bus during a long core reset, or
       repeats an access cut by it.
     - serious
     - The core half, the configuration and the kick-table write port are under the APB reset synchronized
       into ``core_clk``.
     - ``test=core_reset`` (write during a held core reset, reset between request and acknowledge)
   * - R5
     - A 12-entry lane queue against a credit round trip of 16 to 17 cycles limits a lane to 0.75
       quadruplets per cycle.
     - serious
     - 16 entries, and the specification states the built round trip.
     - ``test=workload`` (``FIGURE region_cycles``, specification 10.3)
   * - R6
     - Two 42 um macro rows on the same x range leave 14 um for east-west routing.
     - serious
     - The two bank clusters share no x range, halos of 4 um or less.
     - ``make check-floorplan``, run window-cap-place
   * - R7
     - One register per row cannot hold a 140-bit lane stage in a 90-row band.
     - serious
     - A stage of w bits takes ceil(w / rows) sub-columns, row = bit mod rows. Product arrays are not
       registered.
     - bit-slice report on the final database (``make check-bitslice``)
   * - R8
     - Alternating issue from two contexts interleaves doublets on a lane and can put region n+1 ahead of
       region n's end-of-region word.
     - minor
     - Issue strictly in doublet order, end-of-region after the region's last quadruplet.
     - every bench run (word-by-word compare per lane)
   * - R9
     - A 2-entry skid buffer without a bypass loses a word when the consumer stalls.
     - minor
     - 3 entries, or 2 with a read of the pin flop.
     - ``test=random``, ``test=limits`` (random stalls)
   * - R10
     - A textbook lower bound over 256 entries needs 9 probes and 12 reads per doublet.
     - minor
     - Clamped search with 8 probes, window reads test both edges.
     - ``test=limits`` (lists of 0, 1, 255 and 256 hits)
   * - R11
     - A window with four hits pairs only three of them.
     - minor
     - Fixed after RTL freeze with S1 (section 2). Every window hit is paired (specification 3.4).
     - ``test=limits`` (a window of four hits), ``test=dense``
   * - R12
     - A register group behind a closed clock gate never takes its reset.
     - minor
     - Every gate enable is ORed with the synchronized reset.
     - sign-off ``gatesim``, four-state reset simulation (``make reset-sim-final``)
   * - R13
     - A chain stitched by placement may end on a synchronizer's first stage.
     - minor
     - Synchronizer stages stay adjacent and never end a chain.
     - scan shift simulation (``make scan-shift``), sign-off ``crossings``
   * - R14
     - M6 and M8 are both horizontal, so the grid has no way from M8 down to M6.
     - minor
     - M7 straps between them.
     - sign-off ``grid`` and ``ir``
   * - R15
     - The pin-side text contradicted the port table.
     - minor
     - Only the north edge is free of pins.
     - ``make check-floorplan``, run window-cap-place

2. Second review
================

A second reading of the plan and the requirements raised the cases given in the following table, each with
its outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - closed by
   * - S1
     - A u window with four hits, where the true track uses the fourth, loses the track, although the
       requirements ask for every u-v pairing.
     - serious
     - Fixed after RTL freeze. Every window hit is read in blocks of four and every pairing is issued, in
       block pairs (specification 3.4), at the cost given in specification 4.3. Section 3 below holds the
       review of that change.
     - ``test=limits`` (a window of four hits), ``test=dense`` (windows of 4 to 256 hits)
   * - S2
     - After a core reset alone the four layers restart mid-region and stay one region apart for ever,
       with no error flagged.
     - serious
     - A run bit cleared by the core reset and set only by a write of ``CTRL.ENABLE`` = 1 holds every hit
       ready low. The distributor must restart all layers at a region start (specification 5.2).
     - ``test=core_reset``
   * - S3
     - Without a rule for advancing the two x streams, doublets depend on their arrival skew, or the former
       hangs with 17 first-x hits in one window.
     - serious
     - Merge by position: first-x hits are loaded up to the last-x hit's upper window edge, 16 held, oldest
       dropped (specification 3.2).
     - ``test=random``, ``test=limits`` (17 hits in one window, skewed streams)
   * - S4
     - A distributor that advances all four layers together deadlocks once the queue is full, because the
       engines wait for complete u and v lists.
     - serious
     - Interface rule: every hit stream must advance while any other stream's ready is low
       (specification 4.2).
     - every bench run, each of which drives the layers independently
   * - S5
     - An APB reset in mid-traffic resets the windows and the cut under regions still in flight.
     - serious
     - The datapath copies the configuration only while the slice is idle (specification 6.3).
     - ``test=apb_reset``

3. Review of the window-cap change
==================================

The change that pairs every window hit was reviewed before its RTL on the requirements and the changed
specification alone, by working cases through the text. Cases C1 to C3 and M1 to M3 came from a reading of
the plan change and the gather RTL as it stood, and cases V1 to V10 from the review of the specification.
They are given in the following table, each with its outcome and the test or run that closes it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - closed by
   * - C1
     - The first window hit is missing or stale at the list limits. With n = 256, pos(i) = 8i - 1024 and
       the window [1012, 1020], every probe compares less and slot 255 (1016, inside) is never probed.
       With n = 1, pos(0) = 0 and the window [480, 520], the last greater-or-equal probe is slot 1, past
       the list, which holds an earlier region's 500.
     - serious
     - The held probe counts only below n. With no greater-or-equal probe, slot 255 is read as the first
       slot of block 0 (specification 3.4 and 4.3).
     - ``test=dense`` (list ends, stale slots)
   * - C2
     - Window reads need a list-length stop. With n = 256 and every hit inside, slot 256 wraps to bank
       address 0 and the doublet never ends. With n = 10, slot 10 may hold an earlier region's hit.
     - serious
     - Slots are 9-bit numbers compared with n, and a slot at or past n is never a hit, so a block of
       them ends the list. A block pair always takes a fixed number of reads.
     - ``test=dense`` (full lists of 256 hits, stale slots); four-state reset simulation
       (``make reset-sim-final``)
   * - C3
     - The lane's 16-bit track count wraps: with ``CHI2_CUT`` = 4095 and one doublet of 256 x 256
       pairings, a lane emits 65,536 tracks and reports 0.
     - serious
     - The count is 32 bits wide in bits [47:16] of the end-of-region word (specification 2.3), and no
       other count grows with the window (specification 3.4).
     - ``test=dense`` (two 256 x 256 doublets, 65,536 tracks on each lane)
   * - M1
     - At one quadruplet per cycle the credit round trip must stay within the 16 credits.
     - minor
     - The round trip is 12 cycles (specification 10.2), so credits never stall a lane whose ready is high.
     - ``test=dense`` (timed regions), ``test=lane_stall`` (a lane held 6,000 cycles inside a 32 x 32
       doublet)
   * - M2
     - If the inside/outside compare steered the bank address and enables, the one-cycle search path
       would gain a new endpoint.
     - minor
     - Block reads take a fixed number of steps, and a block pair's end is registered, so the compare
       still steers only the address mux. A doublet with a further block pair leaves the search ring and
       parks, and the free slot is taken from registers.
     - run window-cap-place (search paths into the bank address pins at global route)
   * - M3
     - The end-of-region token must follow the engine's last quadruplet, not its last block read.
     - minor
     - Tokens are issued from the result entry after its last block pair's pairings.
     - ``test=dense``, ``test=core_reset``, ``test=disable``
   * - V1
     - Section 9 still stated the three-hit cap, so a window of Nu = 5 and Nv = 1 gave 3 pairings there and
       5 in section 3.4.
     - serious
     - Section 9 now states only that the budget holds for windows of up to three hits.
     - ``test=dense`` (windows of five hits, the 5 x 6 example)
   * - V2
     - The budget assumed 3 window reads, while a four-slot block seems to need 4, which gives exactly
       1,536 cycles with no margin.
     - serious
     - The last greater-or-equal probe holds slot r, so three reads complete block 0 (specification 4.3).
     - ``test=workload`` (``FIGURE region_cycles``, specification 10.3)
   * - V3
     - Section 4.3 gave no cost for a dense window.
     - minor
     - T = Nu x Nv + 13 (P - 1) cycles of issue per doublet (specification 4.3).
     - ``test=dense`` (``DENSE_CYCLES`` against T, specification 10.3)
   * - V4
     - Sections 4.1 and 10.2 quoted a load of 9 quadruplets per 11 cycles.
     - minor
     - Both now compare the credits with one quadruplet per cycle.
     - ``test=dense``
   * - V5
     - If the done pulse triggered the token, the token would overtake the pairings of a dense doublet.
     - minor
     - The buffer is released after the last block read, and the token follows the last quadruplet.
     - ``test=dense``, ``test=lane_stall``
   * - V6
     - Whether the end-of-region token takes a credit was not stated.
     - minor
     - It takes a credit like a quadruplet (specification 4.1).
     - ``test=lane_stall``, ``test=dense``
   * - V7
     - The formula for P gives 2 for Nu = 4 and Nv = 0, where the rules give 1.
     - minor
     - P = 1 when either window is empty.
     - model self-test (``python3 model/ut_model.py --selftest``, Nu and Nv from 0 to 20 and up to 256)
   * - V8
     - The text could be read as pairing unsorted input in full.
     - minor
     - Unsorted input can lose pairings: a block that is not full ends its list, and a hit below r is
       never read.
     - ``test=dense`` (unsorted lists ending at slots 252 and 255)
   * - V9
     - Block indices reused the names of the doublet number and the search bit.
     - editorial
     - Blocks are now i (u) and j (v).
     - no test, text only
   * - V10
     - The end-of-region word had no layout table.
     - editorial
     - Table added in specification 2.3.
     - no test, text only

4. Review of the flow after release 1.0
=======================================

The flow changes after release 1.0 were reviewed before they were made, by working cases through release
1.0's layout and records. The cases are given in the following table, each with its outcome and the run or
check that closes it. Release 1.0.1 is built by this flow (run release-1.0.1).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - closed by
   * - H1
     - A stitch's hold slack is the launch flop's clock arrival less the capture flop's, plus the
       clock-to-output and wire delay, less the SI hold time and the 8 ps uncertainty. Chains stitched by
       placement alone turn that skew against hold on about 800 stitches (up to 22 ps at FF), and most of
       the 2,154 endpoints that needed repair after route were SI pins.
     - serious
     - flow/scan_order.tcl reorders each chain after the tree, latest FF arrival first, nearest unit next
       within a 2 ps window. Only the stitch into each chain's fixed last flop can be later.
     - run groute-order: 809 stitches more than 2 ps late before, 8 after; hold cells at global route
       6,652 to 3,834 with the delay cells. The margin now decides most of the rest (open, see H3).
   * - H2
     - A reorder by arrival can put a synchronizer's second stage ahead of its first, end a chain on a
       datapath flop, or move the APB flops off chain 2, which the crossing rule for ``scan_out[2]``
       assumes.
     - serious
     - Synchronizers stay whole with the first stage ahead, each chain keeps its last flop (one that the
       reset decides, or the APB tail behind the lockup latch), and both scripts stop unless the APB flops
       are the tail of chain 2 (``SCAN_APB_CHAIN``). The reordered chains are traced and checked in
       flow/scan_order.tcl.
     - run groute-order: scan-shift simulation on all eight chains and the four-state reset simulation
       on the reordered tree-stage netlist, both passed. In run reset-fix-build the four-state reset check
       failed with ``scan_out[0]`` unknown, because chain 0 ended on a reset flop that loads unreset data
       after reset. Chains of ``core_clk`` now end on spare flops with D tied (c69e4fb). Run
       release-1.0.1: crossings passed, and the four-state reset check and the shift simulation of all
       eight chains passed on the final netlist.
   * - H3
     - The post-route ECO routes the whole block again, which moves hold on untouched endpoints by
       several ps, so its margin is 20 ps. A changed-net route reroutes clock leaves beside new SI hold
       cells, and the router rips up kept nets and clock trunks whatever FIXED or dont_touch say.
     - serious
     - New cells off the clock wires, kept nets held as special wires while the changed nets route, then
       spliced back. The 20 ps margin stays until a patch run has measured the hold change on the
       endpoints that it did not touch.
     - Open. Route mode ``patch`` is in flow/eco.tcl but not clean: on release 1.0's rebuilt layout its
       scratch route ended with one short between a held clock leaf and a hold cell's net (run
       eco-patch-route), so the func round keeps the full route and 20 ps. Run groute-order shows what the
       margin costs: 4,944 hold cells (502 um2) at global route with the committed margins, 892 with those
       that follow from 5 ps.
   * - H4
     - Downsizing after the post-route ECO, which is the last hold round, changes footprints and needs a
       route with no hold round after it, and the threshold swap checks func hold at FF only.
     - serious
     - Power recovery before detailed route (flow/groute.tcl), where hold repair follows. After the ECO
       only threshold swaps, each kept while FF hold stays above the margin in both modes, with the shift
       mode checked in sessions of its own. Clock cells and synchronizers are left alone.
     - Power recovery ran in run groute-order (2,242 cells resized). In run release-1.0.1 the threshold
       stage moved 203 cells to LVT and 1,092 back to RVT and held 20 on short hold paths, FF hold was
       +18.84 ps in func and +19.37 ps in shift after the swaps, and the sign-off passed in both modes.
   * - H5
     - The shift SDC view is written once in the SS session, so its port budgets are numbers off by about
       117 ps at FF (mean clock arrival 292.1 ps at SS, 175.5 ps at FF).
     - serious
     - Write the view with OpenSTA after sourcing constraints/shift.sdc, so that its budgets keep their
       register reference pins, and make the abstract LEF obstruct the whole die.
     - Both landed on main. On the layout of run release-1.0, ``make check-views`` read the func and
       shift SDC views within 2.40 ps of the committed SDCs at SS and FF, and failed a shift view written
       as numbers (123.0 ps off at FF) and a LEF with an open strip. Run release-1.0.1: the SDC views
       read within 3.48 ps of the committed SDCs at SS and FF, and the models within 1.09 ps of the
       routed block (doc/integration.rst section 9.4).

5. Review of the core reset transfer
====================================

A core reset that met open ports was worked through the RTL of release 1.0 and its bench. The case is given
in the following table with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - closed by
   * - R1
     - The ready registers of the hit ingest and the head valid of each lane queue take the synchronized
       core reset one edge late. At the third ``core_clk`` edge after ``core_rst_n`` falls a stream can
       hand over a word, and a lane give one, while the logic behind it resets, so the word is lost and
       its source counts it taken.
     - serious
     - The core logic resets from a third flop behind the synchronizer (``rst_n_late``), one edge after
       the synchronized reset has closed the readys and the head valids. The first stage still feeds
       only the second, as the crossing rule asks.
     - Run core-reset-bench: the ``core_reset`` run with every port open fails on the RTL of 1.0 at its
       own reset edge and passes on the mended RTL. Run release-1.0.1: crossings passed, and the layout
       is signed off. The bench sees the ports only (doc/release.rst section 6, limit 11).
