.. ===========================================================================
.. beam-r1.rst -- first routed partition
.. ===========================================================================

==========================================
beam-r1: ulbf_beam scanned, routed, final
==========================================

1 Result
========

The partition was taken from ``placed.odb`` through scan stitching, clock
tree, global and detailed routing, fill, GDS and the hand-off views with
``make beam-views`` on 8 threads. The stages are given in the following
table. Slack is in ps for clk_fast, clk_half and clk_smp; parasitics are
estimated up to global route and extracted in ``final``.

=============  =========  =======================  ====================  ===========================
Stage          Time       Setup at SS              Hold at FF            Overflow or DRC
=============  =========  =======================  ====================  ===========================
placed         12 s       -1.8, +317.2, +268.2     not reported
stitched       22 s       -11.0, +304.9, +188.6    +13.5, +4.4, +2.2
cts            80 s       -0.3, +77.6, +21.6       +11.9, +12.0, +12.1
global_route   120 s      -0.9, +63.1, +11.9       +12.3, +12.0, +12.1   0 overflow
detail_route   939 s                                                     0 violations
final          53 s       +11.7, +93.2, +43.4      +10.5, +9.6, +11.6
=============  =========  =======================  ====================  ===========================

The clock trees, from the clock pins, are given in the following table
(extracted, mean insertion and the spread from earliest to latest arrival
with derates).

==========  ==========  =====================  =====================
Clock       Registers   SS mean / spread (ps)  FF mean / spread (ps)
==========  ==========  =====================  =====================
clk_fast    1,232       168.3 / 37.8           100.7 / 23.5
clk_half    2,317       165.8 / 35.9           97.4 / 21.1
clk_smp     832         169.0 / 40.5           99.8 / 25.6
==========  ==========  =====================  =====================

The three means lie within 3.2 ps of one another at SS, inside the
partition's share of 250 ps.

2 Decisions
===========

Stitch order. The first order was 104.8 ps short on clk_fast at SS: a
multiplier flop drove the long wire to ``scan_out`` (18.6 fF, 239 ps slew)
and a lockup latch drove a 20 fF hop. The ``scan_out`` buffer now sits next
to the last flop and the chains walk the domains in turn from the south,
which gave -11.0 ps before the tree.

Hold margin. With a margin of 8 ps, extracted FF hold came out at 3.8 ps
(1,017 hold buffers). A margin of 12 ps and the balance fix below give 9.6
to 11.6 ps (1,630 hold buffers), leaving room for the 4 to 6 ps that flat
timing loses inside a block.

Balance between clocks. The tree builder moves each clock gate from its pin
to the centre of its registers, so the pin-to-gate wire (50 to 90 um) is
estimated badly before extraction. Padding the early clocks from the
estimate made clk_smp 15 to 28 ps late after extraction. The tolerance is
now 25 ps, and clk_smp lands 1 to 5 ps late.

Scan enable. A whole sign-off run failed ``electrical`` with 4,380 SE pins
over their slew limit (worst 79.9 ns), because holding ``scan_en`` at 0
made the repair skip its net. The net is released for the repairs after
the tree and after global route, which added 68 buffers.

3 Not checked
=============

The SPEF files of the three corners are the same, since ASAP7 has one set
of extraction rules. The flow's own shift-mode report counts port budgets
from the clock pins and is not used; sign-off's shift timing passed.
