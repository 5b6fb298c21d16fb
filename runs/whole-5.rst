.. ===========================================================================
.. whole-5.rst -- make signoff from a clean checkout, fifth run
.. ===========================================================================

==================================================
whole-5: the whole flow from a clean checkout
==================================================

1 Run
=====

``make signoff SIGNOFF_RUN=whole-5`` was run in a clean clone of the
repository at commit df88c39, with ``build/`` linked to an empty folder,
on 8 threads, from 15:41:21 to 19:35:09 (3 hours 54 minutes), without a stop or a resume: both
levels were built to GDS and hand-off views, signed off, and checked by
the project's own checks, and the crossing report was written. Its
verdict lines::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ulbf_top (not signed off): 26 passed; failed: electrical; open: routing, lvs; not applicable: frozen, antenna, rebuilt, faults, record

The top's electrical check failed only on its pending row: the row of run
whole-4 (2 slew pins at SS) still stood, and nothing failed under it
("nothing fails under the pending row ulbf_top:electrical: remove the
row"). Every slew, capacitance and fanout item of the check passed. After
the run the row was removed and the texts of the routing and LVS rows set
to this run's figures; ``signoff run signoff/ulbf_top.toml --only
electrical,routing,lvs`` on this run's build then gave electrical PASS (13
of 13 items) and routing and LVS OPEN under those rows. Sign-off as a
whole was not run again, so the run's verdict line stays as quoted.

This is the first run from a clean checkout that went end to end without
a stop or a resume.

2 Fixes carried by the run
==========================

Each open item of run whole-4, its cause as the reports showed it, and the
fix (commit df88c39):

- Skew within clk_smp at SS (check-clock-top, 104.6 ps): the full global
  route of the detailed-routing stage, with the SRAM pin-edge adjustment,
  took the branch ``clknet_2_1_0_clk_smp`` round a detour (extracted
  resistance to ``clkbuf_leaf_41_clk_smp`` 3,550 against 1,154 ohm in
  whole-3). Detailed routing now routes without the adjustment.
- Routing and LVS at the east SRAM column's pin edge (3 entries, 1 short),
  made by the ECO passes' incremental routes: after detailed routing and
  after each ECO pass, the nets that the router's report names lose their
  wires and are routed again globally with the adjustment and then in
  detail, at most twice (``top_reroute_violations``). Test on whole-4's
  last ECO database: 3 violations to 1 in the first round.
- Slew (2 pins at SS, inverter outputs that drive the weight bus to
  partition pins alone): the slew split of the electrical passes reads
  standard-cell outputs as well as inputs.

3 Partition
===========

The partition's inputs had not changed since whole-3. It was built to its
hand-off views in 19 minutes of stages (global routing 95 s, detailed
routing 642 s), and its sign-off gave SIGNOFF PASS (27 checks) with the
figures of whole-4: setup +14.8 ps, hold +9.3 ps over both modes and
corners, 34,688 synthesized and 39,984 placed cells, a die of 8,429 um2,
an IR drop of 0.30% and 19.84 mW in the workload run.

4 Top
=====

4.1 Clock tree and global routing
---------------------------------

The stages up to the hold repair gave the figures of whole-4: global
routing took 799 s with no overflow, the hold repair at FF found 1,701
endpoints and inserted 1,466 buffers, and the shift repair before routing
found 5 endpoints and inserted 15.

4.2 Detailed routing
--------------------

The stage's second, full global route, now without the pin-edge
adjustment, ended without overflow. Detailed routing followed whole-3's
course and ended at 1 violation after 40 rounds (an M4 short of
``net6569`` and ``net6599`` at x = 108.925 um, y = 165.65 um, the one
that whole-3 left; both are write-data nets shared by SRAMs of the east
column, driven by long-wire buffers at x = 109.51 um)::

    4940 906 1005 222 161 85 47 9 8 8 6 6 3 ... 3 5 1 1 1 1 1 1 1

The reroute then took those two nets out twice; each round went from 31
violations after its first iteration back to the same 1 (about 11
minutes a round with its global route). The stage took 2,635 s (1,930 s in whole-4). The short was mended
by the first ECO pass's incremental route.

4.3 ECO passes
--------------

===============  ======================================================  ==========  ===================
Pass             Repair                                                  Cells       Router violations,
                                                                         changed     pass / reroute 1 / 2
===============  ======================================================  ==========  ===================
eco_hold         57 hold endpoints at FF (12 ps margin), 16 buffers          58       0
eco_shift_ss     no shift hold violation at SS                                 0       0
eco_shift        36 shift hold endpoints at FF, 47 buffers                    47       0
eco              209 slew misses, 215 buffers, 40 cells resized; no          255       3 / 3 / 3
                 setup miss
eco_electrical   at FF on the extraction of the ``eco`` routes: 5 nets         5       3 / 6 / 9
                 split (two of 41 and 40 loads beside the east column);
                 the repair found 27 capacitance misses and changed
                 nothing more
eco_electrical2  at SS on the extraction of the ``eco_electrical``           103       3 / 6 / 8
                 routes: 103 nets split (the weight bus to partition
                 pins, each with 1 load, and the sample bus, 3 loads,
                 read up to 801 ps); no setup miss
===============  ======================================================  ==========  ===================

Each pass's incremental route mended what the pass before it had left,
and made violations of its own at the east column's pin edge. The reroute
did not mend any: in the two electrical passes each round ended with more
entries than it began with. The 8 entries left all belong to ``net11569``
between y = 108.5 and 119.3 um: the output of ``slew_split11578``, the
buffer that the FF electrical pass put in ``net11215`` (354 ps, 41 loads)
at (110.25, 98.86) um, which drives 41 AO21x1 inputs placed 0.7 to 3 um
east of the column's pin edge from y = 44 to 137 um. The net runs
vertically in the halo, which holds no cell, through the M4 access band of
u_bank1_ram4's write-data pins, and shorts to the pins' own wires there.

5 Top sign-off
==============

::

    SIGNOFF FAIL ulbf_top (not signed off): 26 passed; failed: electrical; open: routing, lvs; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Setup, both modes, SS           +46.1 ps (functional), +555.7 ps (shift)
Hold, both modes                +11.3 ps (FF), +25.8 ps (TT), +42.7 ps (SS)
Clocks                          pass; clock slew 27.7 ps at most; port skew
                                41.9 ps
Slew and capacitance            none over at SS, TT or FF, both modes (the
                                check failed only on its stale pending row,
                                section 1)
Routing                         2 M4 shorts of ``net11569`` with ``net8458``
                                (y = 112.62 um) and ``net6618``
                                (y = 119.24 um) at x = 108.96 um
LVS                             the same, read as one short of three nets
DRC                             no violation
IR drop                         1.87% (13.1 mV)
Cell area, die                  1,763 um2 of cells, 47,508 um2 die
Cells                           7,372 synthesized, 13,769 placed
Power, workload run             136.1 mW with partitions and macros
==============================  ==================================================

6 Checks
========

The own checks ran on the final netlists and parasitics of this run (``make
-k checks`` inside ``make signoff``), and every one passed:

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
check-clock-top     insertion 494.5 ps (clk_fast) and 502.4 ps (divided)     PASS
                    at SS; skew at SS 76.1 ps within clk_fast, 73.2 ps
                    within clk_half, 53.6 ps within clk_smp (limit
                    100 ps), 64.9 and 89.4 ps at clk_fast/clk_half and
                    clk_fast/clk_smp crossing flops; at FF 50.2, 56.1,
                    40.8, 66.3 and 45.8 ps
check-flat          every ordered pair of functional clocks met at SS and    PASS
                    FF; worst hold 5.8 ps (clk_smp to itself, FF)
check-layout-top    plain channels 0.384 um at most, SLVT 0.22% of all       PASS
                    cells (384 of 173,705, four partitions counted)
check-scan-top      20 chains through both levels' final netlists,           PASS
                    14,235 shift cycles, 490,629 bits compared, none wrong
==================  =======================================================  =======

check-clock-top failed in whole-4 at SS on the skew within clk_smp
(104.6 ps); with detailed routing back to routes without the pin-edge
adjustment it reads 53.6 ps, as in whole-3 (54.0 ps).

The flat timing of the top, as the worst slack in ps of each ordered pair:

==========  ==========  ==========  =========  ==========  =========
From        To          SS setup    SS hold    FF setup    FF hold
==========  ==========  ==========  =========  ==========  =========
clk_fast    clk_fast    14.8        43.4       176.9       11.8
clk_fast    clk_half    245.8       97.5       361.3       28.9
clk_fast    clk_smp     94.8        150.8      186.8       47.4
clk_half    clk_fast    77.9        83.3       198.2       33.2
clk_half    clk_half    175.8       42.7       329.8       13.2
clk_half    clk_smp     781.3       78.9       906.3       24.7
clk_smp     clk_fast    124.1       97.5       241.2       40.3
clk_smp     clk_half    765.0       81.9       960.4       21.2
clk_smp     clk_smp     140.0       46.7       224.8       5.8
==========  ==========  ==========  =========  ==========  =========

After the run, OpenSTA read sign-off's extraction of the final top
(``parasitics/FF.spef``, the one set of RC rules that serves both corners)
with the SS libraries and the top's functional SDC: 64 partition input
pins read transitions over 0.32 ns, up to 1.65 ns
(``u_beam0/smp_data[315]``), against 90 and 1.83 ns in whole-4. Sign-off
reads no limit there (the partition's views set none; Harmotome-ULBF
flow, section 3.5), so these are not in its electrical figures.

7 Wall time
===========

From 15:41:21 to 19:35:09, 3 hours 54 minutes (14,028 s), on 8 threads
with nothing else of size on the machine: the partition's stages and views
until 16:01 (20 minutes), the top's stages until 18:50:40 (global routing
799 s, detailed routing 2,635 s, of which its two reroute rounds about
22 minutes, the six ECO passes with their extractions 104 minutes, of
which the reroute rounds of three passes about 70), GDS and
views until 18:51:50, sign-off until 19:05:08 (the partition 5 minutes,
the top 9), and the own checks and the crossing report the last 30
minutes (the top's scan shift simulation 21 of them).

8 For the next run
==================

Every check of the project passes, and sign-off leaves routing and LVS
open on two shorts of one net. What the reports show:

- The conflicts at the east SRAM column's pin edge are made by nets of
  cells that stand right beside the edge (up to 0.67 um from it, the
  halo being 0.54 um): in this run a net of 41 loads there, in earlier
  runs long-wire buffers of the write-data nets. Their routes run
  vertically in the halo, which holds no cell, through the pins' M4
  access band. Each ECO pass's incremental route mends the conflicts of
  the pass before it and makes its own.
- Rerouting only the named nets with the pin-edge adjustment does not
  mend them and, in the electrical passes, adds entries; it should come
  out of the ECO passes.
- Not yet run in the floorplan: a placement keep-out of about 2 um along
  every SRAM pin edge, so that no cell pin and no net of the top's logic
  lies in the access band (tested by ECO after the run, section 9).


9 After the run
===============

One test on this run's last routed database (``eco_electrical2.odb``), with
the script ``runs/tests/whole-5-keepout.tcl`` (8 threads), which is not
part of the flow: a placement blockage 1.5 um wide (the halo of 0.54 um
included) along the pin edge of every SRAM, the standard cells in it (2,289)
and those that legalization then displaced moved by ``detailed_placement``,
the wires of every net of a moved cell taken out, and the design routed
globally and then in detail (15 rounds). Two earlier tries of the same
ended without a result: with an incremental global route the tool ended
without a message in that route, and with only the blockage's own cells'
nets rerouted detailed routing stopped on a connectivity break of a net
of a displaced cell (exit 139). The third moved 5,077 cells and rerouted
6,824 nets; global routing ended without overflow, and detailed routing
went from 19,803 violations after its first round to 2 after its
fifteenth::

    19803 1051 541 131 88 49 46 46 9 9 9 7 5 5 2 2

Both are M4 spacing entries against the obstruction at the east column's
pin edge (``u_bank0_ram4.rd_out[24]`` at y = 52.25 um and
``cfg_agc_target[5]`` at y = 157.80 um, x = 108.93 um); no net touches
another. Timing, slew and sign-off were not read on that database, and the
change moves too many cells to stand as an ECO: it is evidence for a
keep-out along the pin edges in the floorplan, ahead of placement, which
has not been run.
