.. ===========================================================================
.. top-r1.rst -- first routed top
.. ===========================================================================

==================================
top-r1: ulbf_top routed to GDS
==================================

1 Result
========

The top was taken from synthesis through clock tree, routing, extraction
and GDS with ``make top-gds`` on 4 threads, on the routed partition's
views. It is not clean: detailed routing left one violation, and after
extraction setup fails by 50.2 ps at SS and hold by 12.0 ps at FF. The
worst slack per clock is given in the following table (setup / hold, ps),
as the flow measures it. ``clk_fast_gated`` is the flow's own clock at the
always-open clk_fast gate, which the timer otherwise leaves untimed.

================  ================  ================  ================  ================
Clock             SS after cts      SS after GR       SS final          FF final
================  ================  ================  ================  ================
clk_fast          +137.5 / +28.5    +118.5 / +51.3    +129.5 / +46.9    +325.8 / +19.7
clk_half          +76.4 / +33.4     +71.0 / +36.3     +48.6 / +32.8     +366.8 / +2.8
clk_smp           +3.8 / +15.9      +4.3 / +26.9      +2.8 / +11.6      +306.9 / -12.0
clk_fast_gated    +9.0 / +72.1      +8.8 / +72.2      -50.2 / +69.4     +284.0 / +14.7
================  ================  ================  ================  ================

The stage times were 107 s for the clock tree, 899 s for global route (0
overflow after 22 extra rounds) and 1,215 s for detailed route. The one
violation is an M2 spacing of net5572, 13 nm from the edge of u_beam3 at
(118.571, 106.452).

2 Decisions
===========

Routing over the SRAM columns. Counting the nets across the columns showed
three causes: each codebook word had one bank in each column, so its read
data crossed to the bank multiplexer; repair split each broadcast net by
distance, so every sample bit crossed twice; and the SRAM write data
crossed the same way. The columns are now filled word by word, so that
both banks of a word stand together, and the resize stage gives every net
with two or more loads beyond the columns one buffer in the far channel.
The crossing nets fell from 1,680 (766 of them sample bits) to 1,060 (none),
and global route reached 0 overflow.

Clock tree. The tree builder moved the clock gates and the test mux to the
middle of the spine, so they are held at the south end while it runs. The
partition and SRAM clock pins are taken off before the tree and driven by
their own trunks after it. Each gate drives one root for the partition
trunks and one for its register tree, and the register trees are balanced
to the partition pins plus the partition's insertion from its view (150 ps).
The partition pins came out at one arrival within 25 ps (253 to 264 ps at
SS), under the top share of 330 ps.

3 Open
======

The balance was made on placement estimates. After extraction the top's
registers came 80 to 90 ps later and spread to 62 ps (clk_smp) and 102 ps
(clk_half), so the paths from ``rst_smp_n_reg`` and ``run_reg`` into the
partition clock-gate enables, timed in one clk_fast period, miss by 50.2 ps,
and clk_smp hold misses by 12.0 ps at FF. The next run balances on routed
parasitics and clocks the SRAMs ahead of the registers. The top's own scan
chains are not stitched. The kit ships no layout for fakeram_256x64, so the
SRAMs are empty cells in the GDS. RVT is 23.6% of the top's cells, mostly
hold buffers.
