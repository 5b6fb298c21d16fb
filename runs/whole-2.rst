.. ===========================================================================
.. whole-2.rst -- make signoff from a clean checkout, second run
.. ===========================================================================

==================================================
whole-2: the whole flow from a clean checkout
==================================================

1 Run
=====

``make signoff SIGNOFF_RUN=whole-2`` was started at 23:02 in a clean clone
of the repository with ``build/`` linked to an empty folder, on 8 threads,
at commit 9f99ab0. It carried the fixes that run whole-1 called for, each
at the cause that its reports showed (section 2). The run stopped twice in
the top's ECO passes, and each time it was resumed in the same folder with
``git pull`` and ``make signoff SIGNOFF_RUN=whole-2`` again, so that every
stage whose inputs had not changed was kept:

============  ==================================================================  ===========
Commit        Change, and why                                                     Resumed at
============  ==================================================================  ===========
ed9bd74       the ECO hold pass stopped in its third routing round with           eco_hold
              DRT-1231 (``u_collector.tdata_reg[26]_reg/SI`` without an access
              point, an instance that the pass had not touched); the pass now
              takes that instance's wires out and routes again
3ae6d67       the FF shift pass found 455 endpoints, inserted 633 buffers, and    eco_hold
              its routing stood at 2,357 violations after four rounds; the
              shift passes were to take no port margin
fc2130b       the same again: settings.tcl defines the margin globally, where     eco_hold
              the SDC looks for it, so it was still in force; the passes other
              than the functional hold pass, the final stage and the top's
              views now take it out before they read the SDC
============  ==================================================================  ===========

The changes are in ``flow/ulbf_top/eco.tcl``, the stage runner, the final
stage and the views, so the partition and every top stage up to the
extraction of the routed database were built once, from commit 9f99ab0,
and the ECO passes and all that follows from commit fc2130b. The
partition's sign-off ran three times on the same partition, with the same
result. After the make run, the pending rows of the top were set from its
sign-off (two rows, slack and clocks, had become stale, which fails the
run by design) and the top's sign-off was run again with ``--record``. The run is therefore again not one
uninterrupted ``make signoff``; section 7 gives its wall time.

2 Fixes carried by the run
==========================

Each open item of run whole-1, its cause as the reports showed it, and the
fix:

- Antenna-input hold (-6.9 ps at FF at sign-off, -44.3 ps at SS in flat
  timing): the inputs are timed from the register nearest the mean clk_smp
  arrival, and that register differs between the flow's estimate,
  sign-off and flat timing, while the capture registers stand up to the
  tree's spread from it; and the top's clk_smp registers came out about
  95 ps after the clock's mean in flat timing. Fixes: the functional hold
  repairs take 40 ps more hold at those inputs (``flow_port_hold_margin``,
  read by the SDC only in the flow), and the clk_smp register tree is led
  by 40 ps more (next item).
- clk_smp skew across the hierarchy (102.2 ps at SS, check-clock-top): the
  routed clk_smp register tree of whole-1 came out 52 ps later than the
  global-route balance had it, and the partitions' clk_smp pins 32 ps
  earlier, so the top's registers were the latest of the clock. Fix: a
  lead of 70 ps instead of 30 ps for the clk_smp tree.
- Shift hold (-60.6 ps at SS from ``scan_in[17]``): in shift mode every
  clock gate is held open, OpenSTA passes no edge through such a gate, and
  the flow's shift repairs had no clock on the registers behind the gates,
  so they saw none of those paths (the repair before routing of whole-1
  found one endpoint). Fix: flow clocks at the gates in shift mode, as in
  functional mode for the always-open clk_fast gate, with the kit's gate
  delay as part of their source latency; shift hold repaired one corner a
  session, before routing at SS and on the routed database at SS and then
  at FF.
- Slew and capacitance (127 and 14 pins at SS): each miss was on a net
  that the ECO pass had buffered, judged on a placement estimate, beside a
  weak driver of the sample bus whose routed wire to the partition pins
  carried up to 117 fF. Fix: a further electrical and setup pass on an
  extraction of the ECO's routes.
- Clock slew at the ``rst_fast_n`` copies (127 ps at TT): the clock tree
  builder drove the nine clk_fast_gated sinks from two buffers on the
  spine, 45 to 90 um from the copies beside the partition pins. Fix: a
  register more than 30 um from its tree buffer gets a chain of buffers of
  its own, one for each 30 um beyond the first.
- M4 spacing at the east SRAM column (6): the router ended M4 wires of
  passing nets against the SRAM's pin edge, one track beside a pin. Fix: a
  strip of M4 blockage along each pin edge, open at each connected pin by
  the pin and the wide-metal spacing (0.072 um) either side. A first try
  with gaps of one minimum spacing (0.024 um), in a test route from
  commit 1143357, stood at 3,277 M4 spacing violations after six rounds,
  since the blockage counts as wide metal; with 0.072 um the same test
  stood at 24 after eight rounds, against 172 in whole-1.

3 Partition
===========

The partition was built to its hand-off views in 20 minutes of stages
(detailed routing 731 s, 0 violations, no overflow). Its sign-off gave::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup slack +14.8 ps and hold slack +9.3 ps over both modes and
corners, 34,688 synthesized and 39,984 placed cells, a die of 8,429 um2, an
IR drop of 0.30% and 19.84 mW in the workload run, the same figures as in
run whole-1, since its inputs had not changed. Its own checks all passed:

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
check-flat-beam     every pair met at SS and FF (worst hold 12.5 ps at FF)   PASS
==================  =======================================================  =======

4 Top
=====

4.1 Clock tree and global routing
---------------------------------

The clock stage buffered 19 remote clock sinks (the four ``rst_fast_n``
copies among them, up to 120 um from their tree buffer) and put no buffer
on the trunks; the partition pins arrived together at 262 ps (SS). The
register trees came to 337 ps (clk_smp) and 370 ps (clk_half) before
balance. Global routing took 913 s with no overflow; its balance left
clk_smp at 367 ps against a target of 345 ps and took one pad out of the
clk_half tree. Hold repair at FF found 1,761 endpoints (the antenna inputs
with their 40 ps margin among them) and inserted 874 buffers; the shift
repair before routing, now with clocks on the gated registers, found 4
endpoints (worst -109.6 ps at ``u_sequencer.wt_data[77]_reg/SI``) and
inserted 17 buffers.

4.2 Detailed routing
--------------------

With the M4 strips along the SRAM pin edges, detailed routing ran::

    5244 901 840 191 107 54 29 29 6 6 6 5 5 5 5 3 3 2 2 2 ...

and stopped after 40 rounds (1,968 s) with 2 violations, against 6,305
after the first round and 2 at the end in run whole-1.

4.3 ECO passes
--------------

==============  =====================================================  ==========  ==========
Pass            Repair                                                 Cells       Router
                                                                       changed     violations
==============  =====================================================  ==========  ==========
eco_hold        165 hold endpoints at FF, 33 buffers; the router           191         138
                stopped once on DRT-1231 and routed again
eco_shift_ss    no shift hold violation at SS                                0           2
eco_shift       120 shift hold endpoints at FF, 3 buffers                  187           2
eco             213 slew misses, 216 buffers, 41 cells resized; no        257         393
                setup miss; the router stopped once on DRT-1231
                (``u_sequencer.wt_data[137]_reg/SE``)
eco_electrical  on the extraction of the ``eco`` routes: 100 slew          101           3
                misses, 44 buffers, 57 cells resized; no setup miss
==============  =====================================================  ==========  ==========

After each recovery from DRT-1231 the router converged poorly (138 and 393
violations after 15 rounds, against 2 to 6 elsewhere), and the next pass
took them down again. The three left after the last pass lie at the east
SRAM column's pin edge (section 5).

5 Top sign-off
==============

The make run's top sign-off failed only on two pending rows that had
become stale (slack and clocks now pass); with the rows set from its
results, the top's sign-off with ``--record`` gave::

    SIGNOFF OPEN ulbf_top (not signed off): 26 passed; open: routing, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Setup, both modes, SS           +36.7 ps (functional), +553.2 ps (shift)
Hold, both modes                +3.6 ps (FF), +33.5 ps (SS)
Clocks                          pass; clock slew 28.9 ps at most
Slew, capacitance (SS)          5 slew pins over, worst 0.853 ns at _11755_/B
                                and _09399_/A (net11501, driven by a long-wire
                                buffer from y = 163 um to y = 42 um); none over
                                the capacitance limit
Routing                         2 M4 shorts and 1 M4 spacing violation inside
                                the M4 strip along u_bank0_ram4's and
                                u_schedule_ram's pin edge (x = 108.96 to
                                108.99 um)
LVS                             the same two shorts
IR drop                         1.87%
Cell area, die                  1,748 um2 of cells, 47,508 um2 die
Cells                           7,372 synthesized, 13,837 placed
Power, workload run             136.0 mW with partitions and macros
==============================  ==================================================

The setup margin fell from +116.4 ps in whole-1 to +36.7 ps; the earlier
clk_smp register tree is the likely cause, but the paths were not read.

6 Checks
========

The top's own checks ran on the final netlists and parasitics of this run:

==================  ========================================================  =======
Check               Figure                                                    Result
==================  ========================================================  =======
check-clock-top     insertion 482.6 ps (clk_fast) and 515.0 ps (divided)      FAIL
                    at SS; skew at SS 101.1 ps within clk_fast, 104.6 ps
                    within clk_half, 47.4 ps within clk_smp, 108.9 ps at
                    clk_fast/clk_half crossing flops (100 ps); every figure
                    within its limit at FF
check-flat          every pair met at SS and FF but clk_smp to itself at      FAIL
                    FF: -1.3 ps of hold from u_beam3's output registers into
                    the output collector
check-layout-top    plain channels 0.384 um at most, SLVT 0.22% of all        PASS
                    cells (388 of 173,773, four partitions counted)
check-scan-top      20 chains through both levels' final netlists,            PASS
                    14,235 shift cycles, 490,629 bits compared, none wrong
==================  ========================================================  =======

check-clock-top: the clk_fast extremes are both ``rst_fast_n`` copies, each
behind its own new chain of remote-sink buffers (u_beam2's at 381.5 ps,
u_beam0's at 482.6 ps); the chains mended the clock slew of whole-1 but
spread the arrivals, so they want matching lengths, which they were not
given. clk_half's extremes are two top registers of the sequencer
(``wt_data[94]`` at 410.4 ps, ``wt_data[3]`` at 515.0 ps). clk_smp, the
item of whole-1, now meets with the 40 ps earlier tree (102.2 to 47.4 ps).

check-flat: the antenna inputs of whole-1 (-44.3 ps at SS) now meet. The
one miss is new: the collector's capture registers stand 65 ps after the
partition's output registers at FF (launch 225.8 ps, capture 290.9 ps).
Sign-off, on the partition's views, reads the top's hold at +3.6 ps; why
flat timing reads 4.9 ps less on these paths was not examined.

The flat timing of the top, as the worst slack in ps of each ordered pair:

==========  ==========  ==========  =========  ==========  =========
From        To          SS setup    SS hold    FF setup    FF hold
==========  ==========  ==========  =========  ==========  =========
clk_fast    clk_fast    14.8        33.5       207.5       6.9
clk_fast    clk_half    234.9       101.1      373.6       24.8
clk_fast    clk_smp     97.6        148.9      183.9       36.6
clk_half    clk_fast    25.1        80.8       156.9       28.8
clk_half    clk_half    201.2       43.6       333.1       5.2
clk_half    clk_smp     782.7       89.8       901.3       20.2
clk_smp     clk_fast    135.8       119.5      282.0       37.3
clk_smp     clk_half    779.4       104.2      969.8       41.1
clk_smp     clk_smp     135.4       45.5       223.5       -1.3
==========  ==========  ==========  =========  ==========  =========

The checks above were first run by hand (``make -k check-clock-top
check-layout-top check-flat check-flat-beam``) while the make run was still
in the top's scan shift simulation, on the same files, so that the figures
could be read early; the make run then ran them again.

7 Wall time
===========

The make run started at 23:02 and ended at 03:33, 4.5 hours in all, of
which the two stops, their diagnosis and the ECO passes run again took
about 1.5 hours. By the stage times of the final state, the partition took
20 minutes to its views and the top 118 minutes from synthesis to its
views (global routing 913 s, detailed routing 1,968 s, the five ECO passes
62 minutes), and the last segment of the run, from the ECO hold pass to
the crossing report, took 6,329 s: the ECO passes and views 64 minutes,
the partition's sign-off 5 minutes, the top's 5 minutes, and the own
checks 38 minutes (24 of them the top's scan shift simulation). One
uninterrupted run of commit fc2130b would thus take about 3.5 hours on 8
threads; it has not been made.
