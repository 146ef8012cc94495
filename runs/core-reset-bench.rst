==================================
Run record: core-reset-bench
==================================

1. Cause
========

In the RTL up to 2f71890, the ready of every hit stream and the valid of every lane's head were formed from
the synchronized core reset and registered. They fell at the third ``core_clk`` edge after ``core_rst_n``
fell, the same edge at which the ingest and the lanes took their reset, so a source that held its word
offered transferred it at that edge into logic being reset, and the word was lost while the source counted
it taken.

Taking the ports' terms from the synchronizer's first stage would close them one edge earlier, but that
stage can be metastable, and the sign-off's crossings scheme lets it feed nothing but the second stage.
Commit df81aa2 instead resets the core logic from a third flop behind the synchronizer, one edge after the
synchronized reset closes the ports (specification sections 5.2 and 10.5). The ports fall at the third edge
as before, the logic resets at the fourth, and it leaves reset one edge later than before (earliest hit
ready 5 edges after ``core_rst_n`` rises).

2. Bench
========

Commit c365ae9 extends the ``core_reset`` run with a reset in full-rate traffic. The layers are stopped
after region 0 and the lanes held until every hit ready and track valid is high, traffic resumes, and
``core_rst_n`` falls 0.3 of a period after an edge at which every port transferred. The bench fails on any
transfer from the edge named by ``RESET_EDGE`` (4, the edge at which the core logic resets) until the next
enable, and on a port that was closed in the cycle before the fall.

The check was run with the RTL of 2f71890 and of df81aa2 and with ``RESET_EDGE`` at 3, the edge at which
2f71890's logic reset, and at 4, in copies of the project outside the repository, with
``signoff run signoff/ut_track_finder.toml --only design,bench``. The results are given in the following
table.

==========  ===========  ==============================================================================
RTL         RESET_EDGE   ``core_reset`` run
==========  ===========  ==============================================================================
2f71890     3            BENCH FAIL: core_reset: cycle 24937: transfer at edge 3 after the core reset,
                         hits took 0111, lanes gave 11
df81aa2     3            the same failure
2f71890     4            BENCH PASS, 37,128 cycles
df81aa2     4            BENCH PASS, 37,128 cycles
==========  ===========  ==============================================================================

At the ports both RTLs transfer alike at edges 1 to 3, since both load the readys and valids low at the
third edge. The check therefore holds the design to the edge that the specification gives for the core
logic's reset, and cannot see where that logic resets. The failure on 2f71890 with its own edge (3) shows
the defect, and the pass of the same RTL at 4 shows what the check cannot tell apart.

The twelve runs passed on df81aa2's RTL with the new bench (``bench`` 16 of 16 items), and the
``core_reset`` run grew from 31,618 to 37,128 core cycles.

3. Latencies
============

A scratch bench outside the repository, which reads signals inside the design, measured the reset
latencies of both RTLs, given in the following table in ``core_clk`` edges.

=================================================  ========  ========
event                                              2f71890   df81aa2
=================================================  ========  ========
``core_rst_n`` falls to readys and valids low      3         3
``core_rst_n`` falls to the core logic's reset     3         4
``core_rst_n`` rises to the earliest hit ready     4         5
``core_rst_n`` rises to the datapath copies        4         5
=================================================  ========  ========

A ``CTRL`` write of ``ENABLE`` = 1 whose request is taken while the core logic is in reset, or up to the
third edge after the rise (the second on 2f71890), sets ``ENABLE`` and leaves the run bit clear, as
specification section 5.2 states.
