.. ===========================================================================
.. whole-3.rst -- make signoff from a clean checkout, third run
.. ===========================================================================

==================================================
whole-3: the whole flow from a clean checkout
==================================================

1 Run
=====

``make signoff SIGNOFF_RUN=whole-3`` was run once, uninterrupted, in a
clean clone of the repository at commit af9bab8, with ``build/`` linked
to an empty folder, on 8 threads. It started at 05:39 and ended at
08:37 (2 hours 59 minutes, 10,722 s). Its verdict lines::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ulbf_top (not signed off): 26 passed; open: routing, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

An earlier start of the same run, at commit 01274a1 (04:56), was stopped
by hand in the top's global routing, when a test route (section 2) showed
that one of its changes, strips of M3 and M5 blockage along the SRAM pin
edges, made detailed routing worse. Commit af9bab8 takes that change out,
and the run was started again from an empty folder.

While the run was in the top's own checks, ``make -k check-clock-top
check-flat check-layout-top`` was run by hand in the same folder on the
same final files, so that the figures could be read early; the make run
then ran them again, with the same results.

2 Fixes carried by the run
==========================

Each open item of run whole-2, its cause as the reports showed it, and the
fix (commits 01274a1 and af9bab8):

- Clock skew across the hierarchy at SS (check-clock-top: 101.1 ps within
  clk_fast, 104.6 ps within clk_half, 108.9 ps at clk_fast/clk_half
  crossing flops). The extremes were all top sinks. On placement
  estimates the tree builder's clk_half tree already spread its top sinks
  from 382 to 470 ps: SRAM clock pins (about 24 fF) hung on BUFx4 pads
  that took 119 ps, the pads' wires of up to 120 um loaded the branch
  buffer ``clkbuf_3_4_0_clk_half`` (12 loads, 49 fF) and made its
  registers late, and remote-sink chains added about 40 ps a buffer. The
  register roots' wires to their trees (85 to 128 um) read 70 ps on the
  global routes and 100 ps extracted for clk_smp in whole-2. Fixes in the
  clock tree stage: SRAM branches of BUFx12 (one beside the pin, one
  beside the branch buffer when it is farther than 30 um); one BUFx12
  repeater on each register root wire over 65 um; and a trim by
  measurement of the clk_half and clk_fast_gated trees around the median
  of their registers (late chain heads and branches moved to the nearby
  net that brings them nearest the median, early leaves padded). Tests
  x0 and x6 from whole-2's stitched database: clk_half's top sinks from
  382..470 to 408..467 ps, clk_fast_gated's from 363..449 to 409..466 ps
  on placement estimates; 79 and 63 ps apart on the global routes,
  against 93 and 96 ps in whole-2. Sweeps of the builder's own options
  (cluster diameter 25 um, buffer distance 30 um, balance levels) were
  tried first on the same database and left clk_half as wide or wider
  (86 to 157 ps); they were not kept.
- Flat hold at FF (-1.3 ps, partition outputs into the output collector):
  flat timing read that path 4.9 ps worse than the partition's view, and
  the ECO passes after the hold pass took the view's slack from its 8 ps
  margin to 3.6 ps. Fix: the functional ECO hold pass repairs to 12 ps;
  the shift passes keep 8 ps.
- Slew (5 pins at SS, worst 0.853 ns, behind a BUFx16f that the electrical
  pass had added on a 110 um wire): a second electrical pass on an
  extraction of the first one's routes (stages ``eco_routed2`` and
  ``eco_electrical2``).
- Routing and LVS at the east SRAM column's pin edge (2 shorts, 1
  spacing): every violation was a passing net that ran along the pin edge
  on M3 or M5 and dropped a via onto a pin's M4 track. Strips of M3 and M5
  blockage along the edges were tested on whole-2's database before
  detailed routing: 0.216 um kept 5 global-route overflows, and 0.144 um
  routed globally clean but left 10 detailed-routing violations instead of
  2, eight of them the same shorts just outside the strips. The strips
  were therefore not kept (commit af9bab8), and this run routes as
  whole-2 did.

3 Partition
===========

The partition's inputs had not changed since whole-2, and it was built to
its hand-off views in 17 minutes of stages (detailed routing 598 s).
Its sign-off gave SIGNOFF PASS (27 checks) with the figures of whole-2:
setup +14.8 ps, hold +9.3 ps over both modes and corners, 34,688
synthesized and 39,984 placed cells, a die of 8,429 um2, an IR drop of
0.30% and 19.84 mW in the workload run. Its own checks:

==================  =======================================================  =======
Check               Figure                                                   Result
==================  =======================================================  =======
check-reset-x       no unknown control output after reset                    PASS
check-gating        2,701 clk_fast edges, no gated edge in downlink, every   PASS
                    gated edge on a clk_fast edge
check-scan-beam     105,124 bits over 14,235 shift cycles, none wrong        PASS
check-clock-beam    insertion 190.3 ps at most, skew 17.7 ps at most,        PASS
                    crossing skew 18.6 ps at most (SS)
check-layout-beam   starting utilization 61.94%, SLVT 0.23% of cells         PASS
check-flat-beam     every pair met at SS and FF (worst hold 12.5 ps at FF);  PASS
                    not part of ``make checks``, run by hand in the run's
                    folder after its checks
==================  =======================================================  =======

4 Top
=====

4.1 Clock tree and global routing
---------------------------------

The clock stage buffered 19 remote clock sinks and put one BUFx12
repeater on each of the three gated register roots' wires (85 and 128 um);
the clk_smp register tree then stood 14.6 ps past its target (the
others before theirs), so each partition trunk took one BUFx12 pad, and the partition pins arrived
together at 286 ps (SS). The trim moved three SRAM branches and two
chains and padded four leaves: clk_fast_gated's top sinks went from 380 to
466 ps to 409 to 466 ps, clk_half's from 377 to 490 ps to 408 to 467 ps.
Global routing took 773 s with no overflow; its balance took one pad out of
the clk_half tree. Hold repair at FF found 1,701 endpoints and inserted
1,466 buffers (874 in whole-2); the shift repair before routing found 5
endpoints and inserted 15.

4.2 Detailed routing
--------------------

Detailed routing ran 38 rounds in 1,823 s::

    4940 906 1005 222 161 85 47 9 8 8 6 6 3 3 3 ... 3 5 1 1 1 1 1 1 1

and left one M4 short at the east SRAM column's pin edge (x = 108.93 um,
y = 165.6 um), between ``net6569`` and ``net6599``: write-data nets that
two SRAMs of the column share, each behind a long-wire buffer.

4.3 ECO passes
--------------

===============  ====================================================  ==========  ==========
Pass             Repair                                                Cells       Router
                                                                       changed     violations
===============  ====================================================  ==========  ==========
eco_hold         57 hold endpoints at FF (12 ps margin), 16 buffers         58           1
eco_shift_ss     no shift hold violation at SS                               0           1
eco_shift        36 shift hold endpoints at FF, 47 buffers                  47           1
eco              209 slew misses, 215 buffers, 40 cells resized; no        255           6
                 setup miss
eco_electrical   on the extraction of the ``eco`` routes: 103 slew         105           6
                 misses, 41 buffers, 64 cells resized
eco_electrical2  on the extraction of the ``eco_electrical``                3           6
                 routes: 25 slew misses, 1 buffer, 2 cells resized
===============  ====================================================  ==========  ==========

The router did not stop on DRT-1231 in any pass. The six violations that
the ``eco`` pass left at the east SRAM column's pin edge were not taken
down by the two passes after it.

5 Top sign-off
==============

::

    SIGNOFF OPEN ulbf_top (not signed off): 26 passed; open: routing, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Setup, both modes, SS           +46.9 ps (functional), +560.6 ps (shift)
Hold, both modes                +10.4 ps (FF), +25.6 ps (TT), +43.2 ps (SS)
Clocks                          pass; clock slew 28.0 ps at most
Slew (limit 0.32 ns)            8 pins over at SS (worst 0.352 ns at
                                ``wire11366/A``), 10 at TT, 23 at FF (worst
                                0.357 ns at ``wire6561/A``), the same in shift
                                mode; none over the capacitance limit
Routing                         2 M4 shorts (``net6597`` to ``net6599`` at
                                y = 163.4 um, and two SRAM output nets,
                                ``u_bank0_ram4.rd_out[24]`` to
                                ``u_bank1_ram4.rd_out[49]``, at y = 101.1 um),
                                M4 spacing and end-of-line violations of
                                ``net5358`` against u_bank0_ram4 at y = 154.5 um
                                and of ``net11383`` against the M4 strip at
                                y = 138.5 um, all at x = 108.85 to 108.99 um
LVS                             the same two shorts
IR drop                         1.87%
Cell area, die                  1,745 um2 of cells, 47,508 um2 die
Cells                           7,372 synthesized, 13,703 placed
Power, workload run             136.1 mW with partitions and macros
==============================  ==================================================

The pending rows of the make run's sign-off were those of whole-2. After
the run their texts were set to the figures above; the rows are the same
three items, so the verdict does not change, and sign-off was not run
again.

6 Checks
========

The top's own checks ran on the final netlists and parasitics of this run:

==================  =======================================================  =======
Check               Figure                                                   Result
==================  =======================================================  =======
check-clock-top     insertion 496.6 ps (clk_fast) and 502.4 ps (divided)     PASS
                    at SS; skew at SS 75.0 ps within clk_fast, 72.6 ps
                    within clk_half, 54.0 ps within clk_smp, 66.2 and
                    92.0 ps at clk_fast/clk_half and clk_fast/clk_smp
                    crossing flops (100 ps); at FF 48.0, 55.6, 41.8, 65.2
                    and 45.6 ps
check-flat          every ordered pair of functional clocks met at SS and    PASS
                    FF; worst hold 4.9 ps (clk_smp to itself, FF)
check-layout-top    plain channels 0.384 um at most, SLVT 0.22% of all       PASS
                    cells (384 of 173,639, four partitions counted)
check-scan-top      20 chains through both levels' final netlists,           PASS
                    14,235 shift cycles, 490,629 bits compared, none wrong
==================  =======================================================  =======

The clk_fast/clk_smp crossing skew rose from 77.6 ps (whole-2) to 92.0 ps
at SS, 8 ps under the limit; which registers make it was not read. The flat hold from the partition outputs
into the output collector, -1.3 ps in whole-2, met at +4.9 ps with the
12 ps margin of the ECO hold pass.

The flat timing of the top, as the worst slack in ps of each ordered pair:

==========  ==========  ==========  =========  ==========  =========
From        To          SS setup    SS hold    FF setup    FF hold
==========  ==========  ==========  =========  ==========  =========
clk_fast    clk_fast    14.8        43.4       178.3       13.8
clk_fast    clk_half    242.8       98.0       359.9       29.9
clk_fast    clk_smp     96.8        151.7      188.5       48.1
clk_half    clk_fast    78.6        82.9       198.4       32.7
clk_half    clk_half    66.0        43.2       329.1       13.4
clk_half    clk_smp     778.1       78.9       902.7       24.6
clk_smp     clk_fast    124.3       97.5       227.6       42.0
clk_smp     clk_half    765.0       83.4       960.3       25.9
clk_smp     clk_smp     140.5       45.6       225.1       4.9
==========  ==========  ==========  =========  ==========  =========

7 After the run
===============

Reading the routing violations of this run and of whole-2 together: every
net in them other than the SRAMs' own runs vertically along the east
column 0.1 um from the pin edge, and is a write-data net that two SRAMs
share (``wd_in``, behind a long-wire buffer) or a wire net of the repair.
Two more tests on whole-2's databases failed: taking out the wires of the
violating nets and routing them again left three violations of the same
kind on the same nets, and an M4 strip without gaps stood at 2,911
violations after six rounds. A third, in which global routing keeps back
80% of M3 and M5 over 1 um along every SRAM pin edge, routed whole-2's
database before detailed routing to no violation in 8 rounds (12 minutes
on 6 threads). That adjustment is in the flow from commit bbb6280, after
this run, and no whole run has used it yet.

8 Wall time
===========

The make run started at 05:39:00 and ended at 08:37:42 (10,722 s by the
wrapper's clock), with no stop. By the stage times and the files' times:
the partition's stages took 17 minutes (detailed routing 598 s), the
top's 116 minutes (global routing 773 s, detailed routing 1,823 s, the six
ECO passes and two extractions 54 minutes), and the views were written at
07:53; the partition's sign-off then took 5 minutes and the top's 9, and
the own checks 31 minutes (19 of them the top's scan shift simulation).
The crossing report ended the run. ``check-flat-beam``, which ``make
checks`` does not include, was run by hand in the same folder after the
partition's checks, in 2 minutes. This is the first uninterrupted whole
run; whole-2 took 4.5 hours with its stops.
