.. ===========================================================================
.. whole-8.rst -- make signoff from a clean checkout, eighth run
.. ===========================================================================

====================================================
whole-8: the whole flow from a clean checkout
====================================================

1 Run
=====

``make signoff SIGNOFF_RUN=whole-8`` was started in a clean clone of the
repository at commit d6de32e, with ``build/`` linked to an empty folder,
on 8 threads, at 08:51:56, and ran to its end without a stop or a resume:
both levels from synthesis to GDS and views, sign-off at both levels, the
project's own checks and the crossing report. Its verdict lines::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ulbf_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run's commit had no pending row. Electrical failed on one net of
the last ECO pass's slew split (section 5).

2 Changes carried by the run
============================

Each open item of run whole-7, its cause as the reports showed it, and the
change (commits 220742b and d6de32e):

- Electrical (6 clk_smp leaf-buffer inputs on ``clknet_2_1_0_clk_smp``,
  up to 0.415 ns at SS) and check-clock-top (skew within clk_smp
  179.9 ps, latest register behind that net): the clock-tree stage gives
  each register-tree net that spans more than ``cts_branch_span``
  (150 um) with at least three loads on the far side of the SRAM spine a
  BUFx12 at those loads' centroid. In this run it buffered
  ``clknet_2_1_0_clk_smp`` (169.8 um, 8 loads across the spine, buffer at
  113.81, 52.70 um) and left ``clknet_1_1_0_clk_fast_gated`` (191.4 um,
  2 loads across).
- check-flat (hold -24.9 and -24.4 ps at FF inside u_beam1, clk_half late
  at its pin): no change of its own. Read after whole-7 on its final
  database: the east branch of the clk_half trunk
  (``trunk_clk_half_east6864`` at 115.9, 88.6 um, loads u_beam3's pin at
  y = 24.0 um and u_beam1's at y = 152.9 um) was routed over 238 um
  (M7 180.3 um, M6 45.5 um) where its pins lie 132 um apart: it ran from
  the driver south to y = 31.6 um, east to x = 136 um, and north along
  x = 136 to 140 um to y = 152.5 um, so u_beam1's pin was reached by way
  of u_beam3's. In whole-6 the same net was 134 um long, and in test t25
  (whole-7's placement with the branch buffer) 146 um, running north
  from the driver along x = 120 to 123 um. This run, with the placement
  and clock tree of t25, routed it as t25 did (section 6).

Correction to record whole-7: its table of the arrivals at the
partitions' clock pins (section 6), and the figures of its section 8
for clk_fast at those pins, were read in a session that gave the flow's
clock at the always-open clk_fast gate no latency, so the clk_fast column
lacks that gate's delay. Read again on whole-7's final database and
extraction at FF with the gate's delay (``top_flow_clock_latency``, as
the flow's stages give it), clk_fast reaches the four partitions at
166.3 to 170.8 ps, and clk_half reaches u_beam1 66 ps after its clk_fast
(the record says 132 ps). The comparisons between runs in those tables
are unchanged, since every column of both runs was read the same way.

3 Partition
===========

The partition was rebuilt from synthesis and gave SIGNOFF PASS (27
checks) with the figures of whole-5 to whole-7: setup +14.8 ps, hold
+9.3 ps over both modes and corners, 34,688 synthesized and 39,984 placed
cells, a die of 8,429 um2, an IR drop of 0.30% and 19.84 mW in the
workload run.

4 Top
=====

4.1 Placement, clock tree and global routing
--------------------------------------------

The top's placement is that of whole-7 (its inputs did not change). The
clock tree, global routing, hold repair and detailed routing gave the
figures of test t25 (record whole-7, section 8), which ran the same stages
on whole-7's placement at 7 threads: global routing 1,411 s without
overflow (its repair: 233 slew misses, 365 buffers in 192 nets, 74 cells
resized, no setup miss); hold repair before routing 1,746 endpoints and
355 buffers, the shift repair 4 endpoints and 10 buffers.

4.2 Detailed routing
--------------------

Detailed routing ended at 0 violations after ten rounds (2,381 s)::

    5864 1186 1005 288 169 102 15 4 4 0

4.3 ECO passes
--------------

===============  ===============================================  ==========  ==========
Pass             Repair                                           Cells       Router
                                                                  changed     violations
===============  ===============================================  ==========  ==========
eco_hold         164 hold endpoints at FF, 146 buffers                204     0
eco_shift_ss     no shift hold violation at SS                          0     0
eco_shift        33 shift hold endpoints at FF, 46 buffers             46     0
eco              205 slew misses, 233 buffers in 196 nets, 42         275     0
                 cells resized; no setup miss
eco_electrical   at FF: 10 nets split, 17 capacitance misses            20     0
eco_electrical2  at SS: 101 of 103 nets over the margin split (2      164     0
                 antenna-port nets left to the repair), 3 slew
                 misses, 2 buffers; no setup miss
===============  ===============================================  ==========  ==========

Every incremental global route ended without congestion, and every pass's
router ended at 0 violations (the ``eco`` pass after seven rounds:
9,761 276 142 3 2 2 0); no router stop (DRT-1231) occurred. Stage times:
eco_hold 490 s, eco_shift_ss 274 s, eco_shift 571 s, eco 881 s,
eco_electrical 492 s, eco_electrical2 595 s.

5 Top sign-off
==============

::

    SIGNOFF FAIL ulbf_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Setup, both modes, SS           +69.1 ps (functional: u_regfile.read_macro[1]_reg
                                to s_axil_rdata[23]_reg)
Hold, both modes                +18.4 ps (FF, both modes: u_beam1 to
                                u_collector.tdata_reg[53]_reg), +32.8 ps (TT),
                                +52.7 ps (SS)
Clocks                          pass; clock slew 23.8 ps at most; port skew
                                54.2 ps (whole-7: 137.8 ps)
Slew                            2 pins over at SS, both modes, none at TT or
                                FF: slew_split11436/A 0.357 ns and
                                _08083_/Y 0.335 ns, one net (_03227_)
Routing                         no violation
LVS                             pass
DRC                             no violation
IR drop                         1.87% (13.1 mV)
Cell area, die                  1,784.1 um2 of cells, 47,508 um2 die
Cells                           7,372 synthesized, 13,732 placed
Power, workload run             136.05 mW with partitions and macros
==============================  ==================================================

No clock pin is over the limit: the clk_smp leaf buffers that failed in
whole-7 are behind the spine-branch buffer.

The failing net, as read on the final database and sign-off's SS
extraction: ``_03227_`` is driven by ``_08083_`` (AO221x1, at 71.6,
78.3 um, beside the west SRAM column) and had one load 40.7 um to the
east, across the SRAM spine. The SS electrical pass (``eco_electrical2``)
split it (330.8 ps on its extraction) with one buffer half way, at
(92.04, 78.83) um, which lies inside the spine (u_bank0_ram2 spans
x = 75.4 to 92.1 um and u_schedule_ram 92.1 to 108.8 um at that height).
Legalization put the buffer, ``slew_split11436`` (BUFx12f), on the
nearest legal site, at x = 112.05 um beside the load, so the AO221x1
drove the whole width of the spine again, and the pass, which routes
after its split, read no extraction of the result.

6 Checks
========

The own checks ran on the final netlists and parasitics of this run
(``make -k checks`` inside ``make signoff``), and every one passed:

==================  =======================================================  =======
Check               Figure                                                   Result
==================  =======================================================  =======
check-reset-x       no unknown control output (961 clk_fast edges, 9         PASS
                    register reads)
check-gating        2,701 clk_fast edges, no gated edge in downlink          PASS
check-scan-beam     14,235 shift cycles, 105,124 bits compared, none wrong   PASS
check-clock-beam    insertion 170.3 to 190.3 ps at SS, skew 17.7 ps within   PASS
                    a clock, 18.6 ps at crossing flops
check-layout-beam   starting utilization 61.94%, SLVT 0.23% (93 of           PASS
                    39,984)
check-flat-beam     every pair met at SS and FF (worst hold 12.5 ps at FF)   PASS
check-scan-top      20 chains through both levels' final netlists,           PASS
                    14,235 shift cycles, 490,629 bits compared, none wrong
check-clock-top     skew within a clock at SS: clk_fast 51.3 ps, clk_half    PASS
                    79.6 ps, clk_smp 83.5 ps (whole-7: 179.9 ps); at FF
                    48.1, 60.5 and 56.4 ps; crossing flops clk_fast /
                    clk_half 90.8 ps (SS) and 82.4 ps (FF), clk_fast /
                    clk_smp 68.4 and 57.3 ps (whole-7: 137.4 and
                    139.9 ps), against 100 ps; insertion at most
                    454.3 ps (clk_fast) and 507.5 ps (divided) at SS
check-layout-top    plain channels 0.384 um at most, SLVT 0.22% of all       PASS
                    cells (378 of 173,668, four partitions counted)
check-flat          every ordered pair met at SS and FF (worst: setup        PASS
                    +14.8 ps clk_fast to clk_fast at SS, hold +12.6 ps
                    clk_smp to clk_smp at FF)
==================  =======================================================  =======

The flat timing of the top, as the worst slack in ps of each ordered pair
(setup, hold):

======  ==========  ==========  ========  ========
Corner  Launch      Capture     Setup     Hold
======  ==========  ==========  ========  ========
SS      clk_fast    clk_fast    14.8      43.4
SS      clk_fast    clk_half    276.6     94.5
SS      clk_fast    clk_smp     104.8     96.5
SS      clk_half    clk_fast    53.8      64.6
SS      clk_half    clk_half    69.1      44.7
SS      clk_half    clk_smp     935.4     75.6
SS      clk_smp     clk_fast    124.2     94.0
SS      clk_smp     clk_half    762.1     67.6
SS      clk_smp     clk_smp     138.0     48.4
FF      clk_fast    clk_fast    194.7     16.5
FF      clk_fast    clk_half    367.4     40.5
FF      clk_fast    clk_smp     197.4     24.0
FF      clk_half    clk_fast    178.7     33.7
FF      clk_half    clk_half    316.3     17.3
FF      clk_half    clk_smp     1044.4    22.6
FF      clk_smp     clk_fast    330.7     47.0
FF      clk_smp     clk_half    958.5     24.2
FF      clk_smp     clk_smp     222.3     12.6
======  ==========  ==========  ========  ========

The two FF pairs that failed in whole-7 inside u_beam1 (clk_smp and
clk_fast into clk_half) now hold by 24.2 and 40.5 ps: the east clk_half
trunk branch ran as in t25, and clk_half reached u_beam1 with the other
partitions. The latest clk_smp register is still ``run_reg``, now at
471.6 ps at SS (whole-7: 570.4 ps).

7 Wall time
===========

Started at 08:51:56, ended at 12:27:43: 12,947 s (3 h 36 min), on 8
threads, without a stop. The partition to its views by 09:15; the top's
clock tree 278 s, global routing 1,411 s, detailed routing 2,381 s, the
six ECO passes with their extractions about 57 minutes (10:31 to 11:28),
GDS and views by 11:30; sign-off of the partition to 11:37 and of the top
to 11:48; the own checks and the crossing report to 12:27.

8 After the run
===============

The flow after the run (commit 2b79bed): a slew-split position that
falls inside a macro moves back along the line to the driver, to 3 um
outside the macro's side that faces it (``eco_split_outside_macros``),
and a third electrical pass at SS (``eco_electrical3``) repairs on an
extraction of the second pass's routes. Run whole-9 (its own record)
took it from this run's build folder.

Two tests ran beside the run, on copies of test t25's routed database
and extraction (whole-7's placement with the clock-tree stage of this
run's commit), with this run's commit's scripts and whole-7's partition
views, at 6 threads:

- t27: the six ECO passes, the final stage and the top's clock and flat
  checks, as a preview of this run. Every pass gave the cell counts that
  this run's passes gave (eco_hold 204 cells, eco_shift 46, and so on),
  and check-clock-top and check-flat passed with the figures of
  section 6. Sign-off did not run on it.
- t28: the two electrical passes with a slew split that also read the
  inputs of the partitions and SRAMs and moved only those inputs to the
  new buffers, on t27's ``eco.odb`` and ``eco.spef``. On t27's final
  database and extraction (``final.spef``), OpenSTA read 77 macro inputs
  over 0.32 ns at SS (75 partition inputs, 71 of them on the sample bus;
  2 SRAM write-data inputs), up to 1.75 ns (``u_beam0/smp_data[325]``),
  and 39 at FF. With the change the first pass split 123 nets and the
  second 154; afterwards 54 read over at SS and 46 at FF, and the worst
  rose to 2.45 ns at SS (``u_beam2/smp_data[207]``, now driven by a new
  BUFx12f at 44 ps of output slew). The worst net of t27,
  ``smp_data[325]``'s branch to u_beam0, ran from its driver at
  (70.9, 55.6) um south to y = 12.5 um, east along the south edge to the
  east channel, north through that channel on M3 to y = 199 um and back
  west to u_beam0's pin at (65.2, 183.6) um: about 490 um of wire for a
  pin 134 um away. A buffer in front of such a pin leaves the route's
  detour in place, so the change was not taken into the flow; the
  transitions at the partition inputs stay a listed weakness.
