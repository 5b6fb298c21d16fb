.. ===========================================================================
.. whole-6.rst -- make signoff from a clean checkout, sixth run
.. ===========================================================================

==================================================
whole-6: the whole flow from a clean checkout
==================================================

1 Run
=====

``make signoff SIGNOFF_RUN=whole-6`` was started in a clean clone of the
repository at commit 9e8bbae, with ``build/`` linked to an empty folder,
on 8 threads, at 23:00:44. The partition was built to its views and the
top up to the stage before detailed routing (``hold_shift``); the full
global route of the detailed-routing stage then ended after 30 rounds
with 3 overflowing M6 edges over u_beam0 and stopped the top's build
(GRT-0116), and the run was stopped at 00:20 while the partition's
sign-off went on. Commit 98f816f lets that route, and the ECO passes'
incremental routes, end with at most 10 congestion entries, which detailed
routing takes up. The clone was brought to 98f816f and ``make signoff
SIGNOFF_RUN=whole-6`` started again in the same folder at 00:21:14; by
the content stamps only the stages from detailed routing on ran again,
so the partition and the top up to ``hold_shift`` come from commit
9e8bbae, and detailed routing, the ECO passes and all that follows from
commit 98f816f. The run was resumed once.
Its verdict lines::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ulbf_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run's commit had no pending row, since routing and LVS, the open
items of whole-5, were what its changes were to close. They pass.
Electrical failed on 2 slew pins of one net at SS; after the run that
item took a pending row (``ulbf_top:electrical``) with this run's figures.

2 Fixes carried by the run
==========================

Each open item of run whole-5, its cause as the reports showed it, and the
fix:

- Routing and LVS at the east SRAM column's pin edge (2 M4 shorts of one
  net): loads placed up to 0.67 um from the pin edge, whose wires ran
  vertically in the halo through the pins' M4 access band. The rows are
  cut back to 2.16 um from every SRAM pin edge, the fenced strips along
  the partitions narrow from 6.48 to 4.32 um, and the crossing buffers
  stand 2.7 um into the far channel (commit b4f965d). A rerun of the top
  with that (record top-k1) left 4 entries of one SRAM output net that
  took the empty band, so M3 and M5 obstruction strips 0.3 um wide stand
  along every pin edge as well (commit 9e8bbae). The reroute rounds,
  which mended nothing in whole-5, are off.
- The detailed-routing stage's full global route may end with at most 10
  congestion entries (commit 98f816f; section 1).

3 Partition
===========

The partition's inputs had not changed since whole-3, and its sign-off
gave SIGNOFF PASS (27 checks) with the figures of whole-5: setup
+14.8 ps, hold +9.3 ps over both modes and corners, 34,688 synthesized
cells, a die of 8,429 um2, an IR drop of 0.30% and 19.84 mW in the
workload run.

4 Top
=====

4.1 Placement, clock tree and global routing
--------------------------------------------

The floorplan cut back 1,735 rows beside the SRAM pin edges. Global
placement put 403, 138 and 23 cells in the three fences. Global routing
took 1,055 s (whole-5: 799 s) and ended without overflow. The hold repair
at FF before routing found 1,753 endpoints and inserted 3,687 buffers
(whole-5: 1,701 and 1,466; top-k1, without the M3 and M5 strips, 1,443);
the shift repair found 4 and inserted 10. A rise of that kind was seen
once before, when the pin-edge adjustment of M3 and M5 applied in every
global route (commit bbb6280, 4,021 buffers); the cause was not read in
either case. Setup on the global routes at SS: clk_fast +132.1 ps,
clk_half +164.3 ps, clk_smp +273.8 ps.

4.2 Detailed routing
--------------------

The stage's full global route ended after 30 rounds with 3 congestion
entries (section 1), which the bound now lets through. Detailed routing
ended at 0 violations after eight rounds (1,975 s for the stage)::

    5764 914 613 56 10 5 5 0

4.3 ECO passes
--------------

===============  ===============================================  ==========  ==========
Pass             Repair                                           Cells       Router
                                                                  changed     violations
===============  ===============================================  ==========  ==========
eco_hold         106 hold endpoints at FF, 345 buffers                365     0
eco_shift_ss     no shift hold violation at SS                          0     0
eco_shift        57 shift hold endpoints at FF, 17 buffers             61     0
eco              217 slew misses, 238 buffers, 41 cells resized;      279     0
                 no setup miss
eco_electrical   at FF: 9 nets split                                    9     0
eco_electrical2  at SS: 90 of 91 nets over the margin split (the    91     0
                 weight and sample buses to partition pins; an
                 antenna input net left, as a port's)
===============  ===============================================  ==========  ==========

Every incremental global route of the passes ended without congestion.

5 Top sign-off
==============

::

    SIGNOFF FAIL ulbf_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Setup, both modes, SS           +25.5 ps (functional: u_regfile.read_macro[1]_reg
                                to s_axil_rdata[23]_reg), +563.3 ps (shift)
Hold, both modes                +4.2 ps (FF: u_beam1/out_data[27] to
                                u_collector.tdata_reg[59]_reg), +27.7 ps (TT),
                                +45.6 ps (SS)
Clocks                          pass; clock slew 25.4 ps at most; port skew
                                84.5 ps (clk_smp, at most 162.8 ps)
Slew                            2 pins over at SS, both modes: the INVx1
                                ``_08467_`` (0.331 ns) that drives the weight
                                bit ``u_sequencer.wt_data[179]`` and the input
                                of ``slew_split11671`` (0.341 ns), the buffer
                                that the SS electrical pass put on that net
                                44 um from the driver, on its way to
                                u_beam2's pin 90 um away
Routing                         no violation
LVS                             pass
DRC                             no violation
IR drop                         1.87%
Cell area, die                  1,779 um2 of cells, 47,508 um2 die
Cells                           7,372 synthesized, 13,885 placed
Power, workload run             136.06 mW with partitions and macros
==============================  ==================================================

6 Checks
========

The own checks ran on the final netlists and parasitics of this run
(``make -k checks`` inside ``make signoff``):

==================  =======================================================  =======
Check               Figure                                                   Result
==================  =======================================================  =======
check-reset-x       961 clk_fast edges, no unknown control output            PASS
check-gating        2,701 clk_fast edges, no gated edge in downlink          PASS
check-scan-beam     105,124 bits over 14,235 shift cycles, none wrong        PASS
check-clock-beam    insertion 190.3 ps at most, skew 17.7 ps at most,        PASS
                    crossing skew 18.6 ps at most (SS)
check-layout-beam   starting utilization 61.94%, SLVT 0.23% of cells         PASS
check-flat-beam     every pair met at SS and FF (worst hold 12.5 ps at FF)   PASS
check-scan-top      20 chains through both levels' final netlists,           PASS
                    14,235 shift cycles, 490,629 bits compared, none wrong
check-clock-top     insertion 473.1 ps (clk_fast) and 518.7 ps (divided)     FAIL
                    at SS; skew within clk_smp 126.1 ps at SS (earliest
                    u_run_ctrl.drain_count[0]_reg at 392.6 ps, latest
                    u_beam1_drive.run_reg at 518.7 ps) and 110.9 ps at FF;
                    clk_fast/clk_smp crossing flops 102.0 ps (SS) and
                    103.3 ps (FF), against 100 ps; clk_fast 56.4 and
                    54.6 ps, clk_half 88.6 and 70.8 ps, clk_fast/clk_half
                    57.1 and 46.7 ps
check-layout-top    plain channels 0.384 um at most, SLVT 0.22% of all       PASS
                    cells (376 of 173,821, four partitions counted)
check-flat          every pair met at SS; at FF clk_smp to itself fails      FAIL
                    on hold, -1.1 ps, from u_beam1's output registers into
                    u_collector.tdata_reg[59]_reg and its neighbours
                    (launch 250.9 ps, capture 348.9 ps); sign-off on the
                    partition's views reads that path at +4.2 ps
==================  =======================================================  =======

Both failures are of the clk_smp tree, whose latest registers stand along
u_beam1's pin edge. The routed clock was not traced further in this run.
In the rerun top-k1 a clk_smp branch took a longer way round the south end
of the spine, and a test there with the clock nets on M6 and M7 alone
routed it like whole-5 (record top-k1, section 5); that is the next
change to run.

7 Wall time
===========

The first part ran from 23:00:44 to its stop at 00:20 (the partition and
the top up to ``hold_shift``, with global routing 1,055 s); the resumed
part from 00:21:14 to 02:53:56 (9,162 s): detailed routing 1,975 s, the
six ECO passes with their extractions about 63 minutes, GDS and views,
sign-off from about 02:04 (the top's DRC 548 s), and the own checks and
the crossing report from about 02:21. Both parts on 8 threads; tests of
the record top-k1 ran beside the first part at 4 threads.

8 After the run
===============

The row ``ulbf_top:electrical`` was written into ``signoff/pending`` with
this run's figures, and ``signoff run signoff/ulbf_top.toml --only
electrical`` on this run's build then gave OPEN (11 of 13 items passed,
the 2 slew items open under that row). Sign-off as a whole was not run
again, so the run's verdict line stays as quoted.
