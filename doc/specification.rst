===============================================
UT track finder slice: specification
===============================================

1. Overview
===========

The slice takes the four upstream-tracker layers of one detector region (x, u, v, x) as sorted hit streams,
pairs hits of the two x layers into doublets, searches the u and v lists for hits inside each doublet's
predicted windows, fits every x-u-v-x combination with a three-parameter line and emits the tracks that pass
a chi-square cut. The chip carries 48 slices, and each slice takes one region of one event at a time.

The slice is implemented flat in ASAP7 with nine fakeram macros. The functional clock ``core_clk`` runs at
1.122 GHz at the SS corner (0.63 V, 100 C), and the configuration port runs on ``apb_clk``, asynchronous to
``core_clk`` (section 5.1).

The main figures of the slice are given in the following table.

=============================  ==========================================
item                           value
=============================  ==========================================
hit streams                    4, valid/ready, 32-bit words
track lanes                    ``NUM_LANES`` = 2 x ``LANES_PER_ENGINE`` = 2
hits per layer and region      256 stored, further hits dropped
held first-x hits              16
doublet queue                  128 x 64 bits (``fakeregfile_128x64``)
stereo banks                   8 x 256 x 32 bits (``fakeram7_256x32``)
hits read per stereo window    every window hit, in blocks of 4
region budget                  1,536 core cycles at the worst-case load
=============================  ==========================================

2. Data flow
============

2.1 Units
---------

Data flows from west to east through the units given in the following table.

=====================  ==================================================================
unit                   function
=====================  ==================================================================
hit ingest (x4)        pin flops, skid buffer, region framing, stop rule (section 6)
bank writer            writes the u and v lists into both bank copies of one buffer
doublet former         pairs last-x hits with held first-x hits (section 3.2)
predictor              slope bin, kick-table read, u and v window centers (section 3.3)
doublet queue          128-entry macro queue, region counts, dealing to the engines
gather engine (x2)     binary search and block reads on its own bank copy (section 3.4)
fit lane (x2)          linear fit, chi-square cut, 16-entry output queue (section 3.5)
configuration          APB3 slave, request/acknowledge crossing, registers, kick table
=====================  ==================================================================

2.2 Region framing
------------------

Each layer sends the hits of a region in ascending signed position, followed by one terminator transfer
with ``hitL_eor`` = 1. The data of a terminator is ignored, so an empty layer is one terminator. Regions are
numbered from 0 after a core reset, separately on each layer. The region tag is the region number modulo 16.

A layer that sends more than 256 hits in one region has the hits after the 256th accepted and dropped. The
``OVERFLOW`` status bit is then set (section 7). Hits are not checked for order. Unsorted input gives the
results that the algorithms of section 3 give for it, with no error flag.

2.3 Word layouts
----------------

The hit word is laid out as follows.

========  =======  ==============================================
bits      field    meaning
========  =======  ==============================================
[31:16]   pos      signed position in 1/8 of the strip pitch
[15:8]    cluster  cluster word, carried and not used
[7:0]     index    hit index, carried and not used
========  =======  ==============================================

The doublet word held in the queue is laid out as follows.

========  =======  ==============================================
bits      field    meaning
========  =======  ==============================================
[63:48]   x0       first-x hit position
[47:32]   x3       last-x hit position
[31:16]   uc       u window center
[15:0]    vc       v window center
========  =======  ==============================================

Every field of the track word is signed except chi2 and tag. The track word is laid out as follows.

========  =======  ==============================================
bits      field    meaning
========  =======  ==============================================
[63:48]   X        x at the reference plane, position units
[47:32]   TX       x slope, in units of 2^-16
[31:16]   Y        y at the reference plane, position units
[15:4]    chi2     chi-square, saturated at 4095
[3:0]     tag      region tag
========  =======  ==============================================

A lane can emit at most 2,048 x 65,536 = 2^27 tracks in a region, so the count of the end-of-region word
never wraps. The end-of-region word (``track_eor`` = 1) is laid out as follows.

========  =======  ==============================================
bits      field    meaning
========  =======  ==============================================
[63:48]   zero     0
[47:16]   count    tracks that the lane emitted in the region
[15:4]    zero     0
[3:0]     tag      region tag
========  =======  ==============================================

``track_data`` and ``track_eor`` are undefined while ``track_valid`` is 0. ``apb_prdata`` and ``apb_pslverr``
read 0 outside the cycle that completes an access.

3. Function
===========

3.1 Geometry
------------

Position units are 1/8 of the 0.1875 mm strip pitch (0.0234375 mm), and slopes are in units of 2^-16. The
detector geometry that fixes the constants is given in the following table.

==========  ============  ================  =============
layer       z (mm)        z - zref (units)  stereo angle
==========  ============  ================  =============
0 (x)       2330          -7253.33          0
1 (u)       2370          -5546.67          +5 degrees
2 (v)       2600          4266.67           -5 degrees
3 (x)       2640          5973.33           0
==========  ============  ================  =============

The reference plane is at zref = 2500 mm. A stereo layer measures u = x cos(a) + y sin(a).

3.2 Doublet former
------------------

The former holds up to 16 first-x hits of the current region in arrival order. W is ``SLOPE_WINDOW``.
For each last-x hit h3, in stream order:

1. First-x hits are loaded from the head of layer 0 while the head is a hit whose position is at most
   pos(h3) + W. When 16 hits are held, a load drops the oldest. A terminator at the head is not taken by
   this step.
2. The former then emits one doublet for each held hit h0 with abs(pos(h3) - pos(h0)) <= W, oldest held hit
   first.

When layer 3 reaches its terminator, the remaining first-x hits of the region are taken and discarded up
to and including the layer-0 terminator, the layer-3 terminator is taken, the held hits are cleared and
the region's doublet count c is sent to the doublet queue. Held hits are never expired by position. Only a
load of a seventeenth hit drops the oldest one. The comparisons use 18-bit signed arithmetic, so
nothing wraps. The doublets of a region are numbered k = 0, 1, ... in emission order.

The rule makes the doublets a function of the two streams' contents alone, whatever their relative timing.
A region has at most 256 x 16 = 4,096 doublets, so c is 13 bits wide. The former emits at most one doublet
per cycle.

3.3 Predictor
-------------

The slope bin of a doublet is b = clamp(floor((x3 - x0) / 64) + 32, 0, 63), where floor is an arithmetic
shift. The kick table entry ty = KICK[b] is the track's y slope, signed, in units of 2^-16.

The window centers are linear in x0, x3 and ty. All fixed-point sums in this specification are formed at
full width from 16-bit signed inputs and 20-bit signed coefficients C with value C / 2^16. A sum S is
rounded once, half away from zero, to q = sign(S) x floor((abs(S) + 2^15) / 2^16), and q is then saturated
to a 16-bit signed value. The center coefficients are given in the following table.

==========  ========  ========  ========
result      x0        x3        ty
==========  ========  ========  ========
uc          56863     8424      8813
vc          8424      56863     -9668
==========  ========  ========  ========

The centers assume a straight line in x between the two x layers and y = ty x z from the origin.

3.4 Gather engine
-----------------

Dealing. Doublet k of a region goes to engine k mod 2. Engine 0 therefore takes ceil(c/2) doublets of the
region and engine 1 takes floor(c/2), zero included. Each engine reads its own copy of the u and v lists
of the region's buffer.

Search. With S = ``STEREO_WINDOW``, the u window of a doublet is [uc - S, uc + S] and the v window
[vc - S, vc + S], both compared in 18-bit signed arithmetic. For a list of n hits (0 to 256) and a lower
edge L, slot i compares greater-or-equal when i >= n or pos(list[i]) >= L. The clamped lower-bound search
finds r in 0 to 255 with eight probes:

::

   r = 0
   for b = 7 downto 0:
       probe = r + 2^b - 1
       if not greater_or_equal(probe): r = r + 2^b

Window reads. The window of each list is read in blocks of four slots. Block i covers slots r + 4i to
r + 4i + 3. A slot is a window hit when it is below n and its position lies inside the window, both edges
tested. A block is full when all four of its slots are window hits. Slot numbers are not reduced modulo 256,
so a slot at 256 or above is never a hit.

Pairing. The engine pairs one u block with one v block at a time, starting with block pair (0, 0). Within a
block pair every u hit is paired with every v hit, u-major and in slot order. After block pair (i, j), of
u block i and v block j, the engine goes on as follows.

1. If j = 0 and either block has no window hit, the doublet is finished.
2. Otherwise, if v block j is full, the next block pair is (i, j + 1).
3. Otherwise, if u block i is full, the next block pair is (i + 1, 0).
4. Otherwise the doublet is finished.

A sorted list has its window hits in consecutive slots from r on, so every u-v pairing of the window is
issued exactly once, and a doublet with Nu u hits and Nv v hits gives Nu x Nv quadruplets. For example,
with Nu = 5 and Nv = 6 the block pairs are (0, 0), (0, 1), (1, 0) and (1, 1), with 16, 8, 4 and 2 pairings.
With Nu and Nv both above 0, the number of block pairs is

::

   P = ceil(Nu / 4) x (floor(Nv / 4) + 1) + (1 if Nu is a multiple of 4, else 0)

since a full last block is followed by the read of an empty one. P is 1 when either window is empty. A
window of up to 256 hits is paired in full, so the block index reaches 64 and a slot number reaches 259.
Unsorted input is paired by the same rule and can lose pairings: a block that is not full ends its list,
and a hit below slot r is never read.

Issue. The quadruplet carries x0, x3, the u and v hit positions, ty of the doublet's slope bin and the
region tag. The quadruplets of an engine in a region are numbered q = 0, 1, ..., strictly in doublet order
and within a doublet in the order above, and quadruplet q goes to the engine's lane q mod
``LANES_PER_ENGINE`` (lanes e x ``LANES_PER_ENGINE`` + j of engine e). After the region's last quadruplet
the engine sends one end-of-region token to each of its lanes.

Counts. No count of the engine grows with the size of a window. The hits of a block are counted 0 to 4,
slot numbers are 9 bits wide and reach at most 259, quadruplets go to lanes by a pointer that wraps at
``LANES_PER_ENGINE``, and a lane's credits stay within 16. The lane's track count of the end-of-region word
is the one count that grows with dense windows, and its 32-bit field holds the largest region (section 2.3).

3.5 Fit lane
------------

A lane fits x = X + TX x (z - zref) and y = Y + ty x (z - zref) to the four measurements by least squares
with equal weights. With ty known, every parameter and the residual are fixed linear combinations of x0,
u, v, x3 and ty. Each is formed and rounded as in section 3.3, with the coefficients in the following
table.

==========  ========  ========  ========  ========  ========
result      x0        u         v         x3        ty
==========  ========  ========  ========  ========  ========
X           13275     16384     16384     19618     214
TX          -324720   0         0         324720    0
Y           -277884   375971    -375971   277884    640
R           130822    -131322   -131322   130822    -1714
==========  ========  ========  ========  ========  ========

R is four times the residual along the fit's null direction, rounded and saturated to 16 bits like the
parameters. The chi-square is chi2 = min(4095, floor(3 x R^2 / 256)), which takes the hit resolution as
1/sqrt(12) of the pitch. Note that chi2 jumps from 4093 (R = 591) to the saturated 4095 (R = 592), so 4094
never occurs. A quadruplet becomes a track when chi2 <= ``CHI2_CUT``.

A lane's pipeline never stalls. Tracks and end-of-region words enter the lane's 16-entry output queue in
arrival order. The end-of-region word counts the tracks that the lane emitted in the region.

3.6 Output order
----------------

Dealing is deterministic, so each lane's output sequence is a function of the input alone. Every lane
sends, for every region, its tracks in quadruplet order and then exactly one end-of-region word, even in a
region without tracks.

4. Flow control and throughput
==============================

4.1 Credits
-----------

An engine issues a quadruplet or an end-of-region token to a lane only against a credit. Each lane has 16
credits, one for each entry of its output queue. A credit returns when a word leaves the queue on the track
port, or when a quadruplet fails the cut. The round trip R, from an issue to the credit's return with the
track port ready, is stated for the built pipeline in section 10. A lane sustains 16 / R quadruplets per
cycle, which must reach the one quadruplet per cycle that an engine issues in a dense window.

4.2 Independence rules
----------------------

Each hit stream must be able to advance, across region boundaries too, while the ready of any other hit
stream is low. A distributor that waits for all four layers to be taken before it offers the next hits
deadlocks the slice, because the engines start a region only after its u and v lists are complete.

Each lane's ``track_ready`` must not wait on the output of another lane. One lane held not-ready stops every
lane once its credits are spent, and every lane resumes without loss when it is ready again.

4.3 Buffers and the region budget
---------------------------------

The stereo banks hold two buffers. Region n uses buffer n mod 2. The bank writer fills the u and v lists of
a buffer while the engines read the other one. A buffer is released when both engines have finished the
region, that is when the region's count has arrived and the engine has done the block reads of its share
(zero included). A layer-1 or layer-2 stream takes at most two words into its skid buffer, and then holds its
ready low, while its next buffer is not free.

A doublet whose first block pair is its last costs 8 search reads and 3 block reads on each bank. The last
probe that compared greater-or-equal read slot r, so its data is kept and three reads complete block 0. Only
when no probe compared greater-or-equal (r = 255) is slot 255 read, and slots 256 to 258 of that block are
past every list. A search step compares registered read data, so it takes two cycles, and two search
contexts alternate on each bank so that the bank is read every cycle. A worst-case region (256 hits per
layer, 256 doublets, at most three hits in every window) therefore takes 128 x 11 = 1,408 cycles per engine,
within the region budget of section 1. The sustained workload of the testbench measures the steady-state
interval between region acceptances and prints it as ``FIGURE region_cycles``. Section 10.3 gives the
measured figure.

A doublet with a full block has further block pairs. Its result entry is issued one block pair at a time,
and the engine reads the next block pair (4 reads on each bank) only after the previous one has been
issued. Each further block pair then takes 13 cycles plus one cycle for each quadruplet of the block pair
before it. A doublet with P block pairs and Nu x Nv quadruplets therefore occupies the engine's issue for

::

   T = Nu x Nv + 13 x (P - 1)  cycles

with the track port ready. A doublet whose u and v windows each hold a whole list of 256 hits has P = 4,161
and takes 65,536 + 54,080 = 119,616 cycles. Section 10.3 compares T with the measured cycles of regions of
dense windows.

While a dense doublet is in progress, later doublets are searched until the four result entries of the
engine are taken, and its region's buffer is released only after its last block pair has been read. A
region of dense windows therefore holds the layer-1 and layer-2 readys low for longer than the budget.

The doublet queue holds 128 doublets. When it is full the former stops, and the x layers are held by their
readys.

5. Clocks and resets
====================

5.1 Clocks
----------

The clocks are given in the following table.

==========  ==========  ==================================================
clock       period      domain
==========  ==========  ==================================================
core_clk    891.26 ps   everything but the APB side of the crossing
apb_clk     10 ns       APB slave and its half of the request handshake
==========  ==========  ==================================================

The only data crossing is the APB request/acknowledge handshake. The request, address, write data and
direction are held stable by the APB side from the request's rise until the acknowledge has been seen, and
the read data and error are held by the core side while the acknowledge is high. Both levels pass
two-flop synchronizers.

5.2 Resets
----------

Both resets are active low and asynchronous at the pin. Each passes a two-flop synchronizer in its domain,
and acts synchronously after it. Both clocks must run during a reset. The synchronized core reset closes the
ports, and the core logic takes its reset from one further flop, one edge later. The hit readys and track
valids are therefore low in the cycle whose closing edge resets the logic behind them, and no port takes or
gives a word while that logic is in reset. The resets' scopes are given in the following table.

===============================  ==============================================================
reset                            clears
===============================  ==============================================================
``core_rst_n``                   ingest, bank writer state, former, predictor, queue, engines,
                                 lanes and output queues, the run bit, region numbers, OVERFLOW
``apb_rst_n`` in ``apb_clk``     APB slave and its half of the handshake
``apb_rst_n`` in ``core_clk``    core half of the handshake, configuration registers, enable
===============================  ==============================================================

The kick table has no reset and keeps its contents through both resets. A core reset alone keeps the
configuration, and APB accesses complete during it. Status fields of the datapath then read their reset
values. An APB reset alone clears the configuration registers and the enable. The datapath keeps using the
configuration that was active, and takes the new values only once the slice is idle (section 6.3).

After a core reset the run bit is clear and every hit ready is low, until a write of ``CTRL`` with
``ENABLE`` = 1. The distributor must start all four layers at the start of one region before that write. A
``CTRL`` write of ``ENABLE`` = 1 that overlaps a core reset sets ``ENABLE`` and may leave the run bit clear,
as ``STATUS.RUN`` shows.

The cycle latencies from each reset pin to the ports are stated in section 10.

5.3 Clock gates
---------------

Every bank macro's clock, every fit lane's pipeline registers and each slot of a lane's output queue are
behind clock gates. Each gate's enable is ORed with its domain's synchronized reset, so a gated register
group always takes its reset. In scan shift every gate passes the clock through its test enable
(``scan_en``).

6. Enable, stop region and idle
===============================

6.1 Enable
----------

A write of ``CTRL`` with ``ENABLE`` = 1 sets ``ENABLE`` and the run bit. The hit streams accept words only
while the run bit is set.

6.2 Stop region
---------------

When ``ENABLE`` falls, by a write or an APB reset, the slice latches the stop region S, the highest region
that any layer has started. A layer has started a region when it has taken at least one word of it. Every
layer then takes the rest of its regions up to and including S, terminators included, and holds its ready
low after that. Region numbers are compared as 8-bit values modulo 256.

6.3 Idle
--------

The slice is idle when ``ENABLE`` is clear, every layer has stopped (after S, or because the run bit is
clear), and the former, predictor, queue, engines, lanes and output queues are empty. ``STATUS.IDLE`` shows
it. The datapath copies the slope window, stereo window and chi-square cut from the configuration registers
in every idle cycle and holds them otherwise, so the configuration is constant over every region.

Writes to the configuration registers and the kick table are performed only while the slice is idle.
Otherwise they complete with ``apb_pslverr`` = 1 and have no effect. ``CTRL`` can be written at any time.

7. Registers
============

The APB3 slave decodes ``apb_paddr[11:0]``. Accesses take wait states while the request crosses into
``core_clk``. The registers are given in the following table.

=========  ===============  ======  ==========  ===========================================
offset     name             access  reset       fields
=========  ===============  ======  ==========  ===========================================
0x000      CTRL             RW      0x0         [0] ENABLE
0x004      STATUS           RO      0xFF00      [0] IDLE, [1] RUN, [2] OVERFLOW, [15:8] S
0x008      SLOPE_WINDOW     RW      0x400       [11:0] W, first-x to last-x window
0x00C      STEREO_WINDOW    RW      0x040       [11:0] S, half-width of the u and v windows
0x010      CHI2_CUT         RW      0x100       [11:0] largest accepted chi-square
0x014      INFO             RO      0x00000012  [3:0] NUM_LANES, [7:4] LANES_PER_ENGINE
0x100      KICK[0..63]      RW      none        [15:0] ty of slope bin i, at 0x100 + 4 x i
=========  ===============  ======  ==========  ===========================================

Unused bits read 0 and ignore writes. The full 12-bit address is decoded. An access to any other offset,
unaligned ones included, and a write to a read-only register complete with ``apb_pslverr`` = 1, read 0 and
have no effect. ``OVERFLOW`` is sticky until a core reset.
STATUS reads 0xFF00 during a core reset and 0xFF01 once the slice is idle after both resets.

8. Floorplan and clocking
=========================

The outline is a 2:1 rectangle, long side east-west, sized for 54% utilization by the netlist at RTL freeze
and fixed there. North and south abut other slices. The floorplan is derived in doc/floorplan.rst.
Synthesis maps to RVT and LVT cells. SLVT cells may be used only where timing needs them, and never for more
than 32% of the cells, which is the chip's leakage allocation.

9. Stated limits
================

The region budget of section 1 holds for regions with at most three hits in every window. A window with
more hits is paired in full at the cost given in section 4.3, and the streams are held by their readys
meanwhile.

10. Built pipeline
==================

This section states the latencies of the RTL as built, with ``LANES_PER_ENGINE`` = 1. A cycle is a
``core_clk`` cycle unless an APB cycle is named. The latencies were read from the RTL. The throughput figures
of section 10.3 were measured by the testbench in the sign-off of run release-1.0.1, and run release-1.0
gave the same.

10.1 Datapath
-------------

The latencies along the datapath are given in the following table.

===============================================================  ==========================
event                                                            cycles
===============================================================  ==========================
last-x hit taken to its first pair offered                       3, plus 1 per first-x load
pair taken to doublet offered to the queue                       5
queue write to doublet offered to an engine                      3
u or v hit taken to its bank write                               1
second list's terminator taken to the buffer's lists ready       2
doublet taken by an engine to its first quadruplet               28 or 29
last block read of a region to the engine's done                 4
both engines done to buffer release (stream ready again)         2
quadruplet issued to the lane's output queue                     7
quadruplet issued to ``track_valid``, queue empty                8
===============================================================  ==========================

With the slice otherwise empty, ``track_valid`` of a doublet's first track rises 47 ``core_clk`` edges after
the edge that takes its last-x hit (its first-x hit already held), and 36 edges after the edge that takes the
second stereo list's terminator when the doublet is waiting for the lists.

10.2 Credits
------------

A credit returns 2 cycles after a word leaves the queue, and 7 cycles after the issue of a quadruplet that
fails the cut. The engine can issue again 2 cycles after the credit pulse. The round trip R from an issue to
the next issue on the same credit is therefore 12 cycles with ``track_ready`` high, and a lane sustains
16 / 12 = 1.33 quadruplets per cycle. That exceeds the one quadruplet per cycle that an engine issues in a
dense window, so the credits never limit a lane whose ready is high.

10.3 Throughput
---------------

The sustained workload (``test=workload``) gave ``FIGURE region_cycles 1408`` in run release-1.0.1,
the 1,408 cycles per region that section 4.3 predicts for a worst-case region. The former needs about 516
cycles for a worst-case region and the ingest takes one word per cycle per layer, so neither limits the
rate.

The dense run (``test=dense``) prints the cycles of each of its timed regions as ``DENSE_CYCLES``, counted
from the last end-of-region word of the region before to the region's own last end-of-region word, over
all lanes. Each timed region holds doublets of one window size, dealt evenly to the two engines. The
predicted cycles are the sum of T (section 4.3) over the doublets of one engine, or 11 cycles for each
doublet of one engine when every doublet has P = 1. The regions of run release-1.0.1 are given in the
following table.

=========  =========  ==============  =============  ===========  ===========
Nu x Nv    doublets   P per doublet   T (cycles)     predicted    measured
=========  =========  ==============  =============  ===========  ===========
1 x 1      64         1               1              352          352
3 x 3      64         1               9              352          352
4 x 4      64         3               42             1,344        1,441
5 x 5      48         4               64             1,536        1,561
8 x 8      32         7               142            2,272        2,337
16 x 16    16         21              516            4,128        4,177
16 x 4     16         9               168            1,344        1,393
4 x 16     16         6               129            1,032        1,057
256 x 256  2          4,161           119,616        119,616      119,920
=========  =========  ==============  =============  ===========  ===========

Every region with a full block took between 0.3% and 7.2% more than predicted, the search and the
hand-over between regions making up the rest. Regions whose windows hold at most three hits took exactly
11 cycles per doublet of an engine, as the budget of section 4.3 assumes.

10.4 Stream rates
-----------------

With its consumer free, each of layers 0, 1 and 2 takes one transfer per cycle. First-x hits below a last-x
hit load at one per cycle, and u and v hits are written as they arrive. A last-x hit with no first-x hit to
pair takes 1 cycle.

10.5 Resets and APB
-------------------

The latencies of the resets and of an APB access are given in the following table.

===============================================================  ===============================
event                                                            latency
===============================================================  ===============================
``core_rst_n`` falls to every hit ready and track valid low      3 ``core_clk`` edges
``core_rst_n`` falls to the core logic's reset                   4 edges
``core_rst_n`` rises to the earliest hit ready                   5 edges, and only after a CTRL
                                                                 write of ENABLE = 1
CTRL write of ENABLE = 1 (request seen) to hit ready             7 edges after the APB request
APB access, setup phase included                                 6 ``apb_clk`` cycles
``apb_rst_n`` falls to ``apb_pready`` low                        2 ``apb_clk`` edges
``apb_rst_n`` falls to configuration and ENABLE cleared          3 ``core_clk`` edges
clearing ENABLE to the stop region latched                       4 cycles, readys low meanwhile
ENABLE cleared to every hit ready low                            2 ``core_clk`` edges (5 after
                                                                 ``apb_rst_n`` falls)
datapath copies loaded after both resets                         5 edges after ``core_rst_n`` rises
===============================================================  ===============================

The slave sees no access phase before the third ``apb_clk`` edge after ``apb_rst_n`` rises, so an access
whose setup phase is in the first cycle after the rise takes 7 cycles. A configuration write that meets a
core reset completes with ``apb_pslverr`` = 1 exactly when it had no effect. Both resets must be held for at
least 3 cycles of each clock. An APB transfer that an APB reset interrupts never completes. RUN is cleared
only by a core reset, so it stays set after ENABLE is cleared. STATUS.S reads 0xFF from a core reset until the
first stop and holds its latched value afterwards. The layers' readys are held low while the stop region is
being latched, which requires every layer to stay within 63 regions of layer 0.
