.. ===========================================================================
.. beam-p1.rst -- first placement of the beam partition
.. ===========================================================================

======================================
beam-p1: first placement of ulbf_beam
======================================

1 Result
========

The partition was taken from synthesis to detailed placement with
``make beam-place`` on the RTL with ``WEIGHT_STAGES`` = 1, in about 2.5
minutes on 8 threads. Its placed timing at SS is given in the following
table, from ``build/ulbf_beam/reports/placed_timing.txt``.

==========  ==========  ==========  ==========
Clock       WNS (ps)    TNS (ps)    Failing
==========  ==========  ==========  ==========
clk_fast    -1.8        -3.2        3
clk_half    +317.2      0.0         0
clk_smp     +268.2      0.0         0
==========  ==========  ==========  ==========

The worst clk_fast path runs from the carry-save accumulator to the beam sum
(``u_mac.carry_q[4]_reg`` to ``beam_sum_q[26]_reg``, 22 cells), within the
5% goal of 41 ps.

2 Decisions
===========

Synthesis. A run with ABC's default script for Liberty targets turned the
25-bit accumulators into carry chains of nine MAJ cells in series and was
217 ps short on clk_fast at global placement (that log was not kept). The
flow maps with ``&st; &dch; &nf`` instead, and the later runs met the goal.

Multiplier. The flow's Booth map left the first multiplier stage 85 to
175 ps late in a rough placement, so the RTL writes each 10 x 6 partial
product as six explicit rows and keeps the accumulator in carry-save form.

Size. The first synthesis gave the cell counts in the following table.

===============  ==========  ============  ========
WEIGHT_STAGES    Cells       Area (um2)    Flops
===============  ==========  ============  ========
1                34,687      4,613         4,379
2                36,026      4,850         4,709
4                38,123      5,215         5,365
===============  ==========  ============  ========

The setting nearest the planned 25,000 cells is 1, which is used. It is
still 39% over the estimate, because the 16 shared 12 x 10 multipliers and
their carry-save accumulators take most of the cells.

3 Not checked
=============

Hold, the clock tree, routing and scan chains were not reached in this run.
Shift-mode timing is not judged by the flow: with test_mode held at 1 the
timer passes no edge through the partition's clock gates.
