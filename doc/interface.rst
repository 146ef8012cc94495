==========================================
UT track finder slice: interface
==========================================

1. Ports
========

The slice takes the hits of the event distributor on four streams at its west edge and gives its tracks to
the consumers on one channel per fit lane at its east edge. The configuration bus, the clocks, the resets
and the scan ports enter on the south edge, and the north edge has no pins.

Every port is a scalar or a packed vector. Transfers on a valid/ready port take place in a cycle of
``core_clk`` in which both valid and ready are 1. A source holds its valid and data stable until the
transfer.

1.1 Hit streams
---------------

There is one stream per layer L (0 first x, 1 u, 2 v, 3 last x). The ports of each stream are given in the
following table.

==============  ====  =====  ======================================================================
port            dir   width  description
==============  ====  =====  ======================================================================
``hitL_valid``  in    1      a hit word or a terminator is offered
``hitL_ready``  out   1      the slice takes the word in this cycle; driven straight from a flop
``hitL_data``   in    32     hit word (specification 2.3); ignored with ``hitL_eor``
``hitL_eor``    in    1      terminator, ends the layer's region
==============  ====  =====  ======================================================================

A terminator is one transfer (specification 2.2). The streams must keep the independence rules of
specification 4.2.

1.2 Track output
----------------

There is one channel per lane k (0 to ``NUM_LANES`` - 1). With ``LANES_PER_ENGINE`` = 1, lane 0 belongs to
engine 0 and lane 1 to engine 1. The ports of the channels are given in the following table.

===================  ====  ==========  ================================================================
port                 dir   width       description
===================  ====  ==========  ================================================================
``track_valid[k]``   out   1           a word is offered, from a flop
``track_ready[k]``   in    1           the consumer takes it
``track_eor[k]``     out   1           the word is the lane's end-of-region word
``track_data``       out   64 x lanes  lane k in bits [64k+63:64k], from flops
===================  ====  ==========  ================================================================

A lane keeps ``track_valid``, ``track_eor`` and ``track_data`` stable until the word is taken. The
consumers must keep the independence rules of specification 4.2, which also give the effect of a lane held
not-ready.

1.3 APB and control
-------------------

The ports of the APB3 slave and the control pins are given in the following table.

==================  ====  =====  ============================================================
port                dir   width  description
==================  ====  =====  ============================================================
``apb_psel``        in    1      APB3 select
``apb_penable``     in    1      APB3 enable
``apb_pwrite``      in    1      1 for a write
``apb_paddr``       in    12     byte address
``apb_pwdata``      in    32     write data
``apb_prdata``      out   32     read data, valid with ``apb_pready``
``apb_pready``      out   1      completes the access phase; wait states while the access crosses
``apb_pslverr``     out   1      error, valid with ``apb_pready``
``core_clk``        in    1      functional clock (specification 5.1)
``apb_clk``         in    1      APB clock, asynchronous to ``core_clk``
``core_rst_n``      in    1      datapath reset, active low, asynchronous at the pin
``apb_rst_n``       in    1      configuration reset, active low, asynchronous at the pin
``scan_en``         in    1      scan shift enable, 0 in functional mode
``scan_in``         in    8      scan chain inputs
``scan_out``        out   8      scan chain outputs
==================  ====  =====  ============================================================

2. Shared resources
===================

The following table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - doublet queue read and write in one cycle
     - The queue controller never reads the entry written in that cycle. A read of another entry and a
       write proceed together.
   * - bank write and bank read
     - A bank macro is written only while its buffer is being filled and read only once its lists are
       complete, so the two never meet on one macro.
   * - APB access during a core reset
     - The access completes. Configuration registers keep their values. Datapath status reads its reset
       value (specification 7).
   * - configuration or kick-table write while busy
     - Completes with ``apb_pslverr`` = 1 and no effect. ``CTRL`` is always written.
   * - kick-table write and read
     - Writes happen only while the slice is idle, when no read of the predictor or the engines is in use.
       An APB read of a kick entry returns the value after any earlier write.
   * - two engines on one lane
     - Cannot happen. Each lane belongs to one engine.
   * - end-of-region word and a track on one lane
     - The end-of-region word follows the region's last quadruplet in order.

3. Reset behavior
=================

Each reset acts alone as given in specification 5.2. No port takes a transfer while the logic behind it is
in reset. The cycle latencies from each reset pin to the ports are given in specification 10.5.
