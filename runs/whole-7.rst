.. ===========================================================================
.. whole-7.rst -- make signoff from a clean checkout, seventh run
.. ===========================================================================

====================================================
whole-7: the whole flow from a clean checkout
====================================================

1 Run
=====

``make signoff SIGNOFF_RUN=whole-7`` was started in a clean clone of the
repository at commit 6d2da4a, with ``build/`` linked to an empty folder,
on 8 threads, at 03:36:46, and ran to its end without a stop or a resume:
both levels from synthesis to GDS and views, sign-off at both levels, the
project's own checks and the crossing report. Its verdict lines::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ulbf_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run's commit had no pending row. Electrical failed on the slew of 6
clock-buffer inputs of one clk_smp tree net (section 5); after the run that
item took a pending row (``ulbf_top:electrical``) with this run's figures.

2 Changes carried by the run
============================

Each open item of run whole-6, its cause as the reports showed it, and the
change (commit 6d2da4a):

- Electrical, 2 slew pins of the weight bit ``u_sequencer.wt_data[179]``
  at SS: the SS electrical pass had split the net half way on its 92 um
  to u_beam2's pin, and its INVx1 driver then drove 44 um (0.331 ns). The
  split now puts further buffers on the way wherever the driver stands
  more than ``eco_split_reach`` (30 um) from the split point. Test t24
  (``runs/tests/whole-6-split.tcl``): the SS pass rerun with it on copies
  of whole-6's ``eco_electrical.odb`` and ``eco2.spef`` split 90 nets with
  145 cells, routed to 0 violations, and its extraction listed no slew or
  capacitance pin over at SS or FF, where the same script lists whole-6's
  2 pins on whole-6's final database.
- check-clock-top (skew within clk_smp 126.1 ps at SS): the top's clock
  nets are routed on M6 and M7 alone, on the evidence of record top-k1,
  section 5.
- check-flat (hold -1.1 ps at FF, u_beam1's outputs into the collector):
  the functional ECO hold pass repairs with 20 ps in place of 12 ps.

3 Partition
===========

The partition was rebuilt from synthesis (its inputs had not changed since
whole-3) and gave SIGNOFF PASS (27 checks) with the figures of whole-5 and
whole-6: setup +14.8 ps, hold +9.3 ps over both modes and corners, 34,688
synthesized cells, a die of 8,429 um2, an IR drop of 0.30% and 19.84 mW in
the workload run.

4 Top
=====

4.1 Placement, clock tree and global routing
--------------------------------------------

Global routing took 1,218 s and ended without overflow (its repair:
237 slew misses, 371 buffers, 71 cells resized, no setup miss). Setup on
the global routes at SS: clk_fast +128.7 ps, clk_half +170.9 ps, clk_smp
+246.4 ps. The hold repair at FF before routing found 1,798 endpoints and
inserted 1,267 buffers (whole-6: 1,753 and 3,687; whole-5: 1,466 buffers),
the shift repair 3 and 9.

4.2 Detailed routing
--------------------

Detailed routing ended at 0 violations after ten rounds (2,231 s for the
stage)::

    5814 1095 922 145 56 21 20 1 1 0

4.3 ECO passes
--------------

===============  ===============================================  ==========  ==========
Pass             Repair                                           Cells       Router
                                                                  changed     violations
===============  ===============================================  ==========  ==========
eco_hold         242 hold endpoints at FF, 113 buffers                505     0
eco_shift_ss     no shift hold violation at SS                          0     0
eco_shift        86 shift hold endpoints at FF, 25 buffers            131     0
eco              208 slew misses, 244 buffers, 45 cells resized;      289     287
                 no setup miss
eco_electrical   at FF: 6 nets split, 15 capacitance misses            13     0
eco_electrical2  at SS: 90 of 91 nets over the margin split, 1        159     0
                 slew miss left to the repair; no setup miss
===============  ===============================================  ==========  ==========

Every incremental global route ended without congestion. The ``eco`` pass's
router stopped once with DRT-1231 (``u_collector.tdata_reg[74]_reg/SI``
without an access point), took the wires of that instance's 5 nets out and
routed again; it then stood at 287 violations from its sixth round to its
last (Lef58CutSpacingTable 139, metal spacing 61, shorts 58, end-of-line
29), and the next pass's router took them to 0. Stage times: eco_hold
535 s, eco_shift_ss 255 s, eco_shift 545 s, eco 1,475 s, eco_electrical
530 s, eco_electrical2 668 s.

5 Top sign-off
==============

::

    SIGNOFF FAIL ulbf_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Setup, both modes, SS           +62.7 ps (functional: u_regfile.read_macro[1]_reg
                                to s_axil_rdata[23]_reg)
Hold, both modes                +10.0 ps (FF, both modes; the shift mode's
                                report names u_beam2 to
                                u_collector.tdata_reg[88]_reg), +36.2 ps (TT),
                                +55.3 ps (SS)
Clocks                          pass; clock slew 32.2 ps at most; port skew
                                137.8 ps
Slew                            6 pins over at SS and TT, 5 at FF, both modes:
                                the inputs of clkbuf_leaf_39 to
                                clkbuf_leaf_44_clk_smp, worst 0.415 ns at SS
                                (clkbuf_leaf_39, the northern end of the east
                                channel), all on clknet_2_1_0_clk_smp
Routing                         no violation
LVS                             pass
DRC                             no violation
IR drop                         1.87% (13.1 mV)
Cell area, die                  1,823.5 um2 of cells, 47,508 um2 die
Cells                           7,372 synthesized, 14,239 placed
Power, workload run             136.09 mW with partitions and macros
==============================  ==================================================

The failing net, as read on the final database and sign-off's SS
extraction: ``clkbuf_2_1_0_clk_smp`` (BUFx12, at 72.9, 85.7 um in the
west channel) drives one leaf buffer beside it (clkbuf_leaf_6), one at the
south end of the spine (clkbuf_leaf_46, 95.7, 8.2 um) and seven along the
east channel (x = 114.7 to 117.0 um, y = 12.0 to 126.5 um): 169 um of
half perimeter. Extracted, it carries 52.1 fF and 5.78 kohm of wire
resistance in all (whole-6, routed on M4 to M7: 42.8 fF, 4.27 kohm). The
slew rises from the southern leaves of the east channel to the northern
ones (clkbuf_leaf_44 0.329 ns to clkbuf_leaf_39 0.415 ns), as it does where
the route reaches that channel at its south end and runs north. The
flow's own estimate on the global routes read the same pins at 153 to
194 ps, so no stage before extraction saw the miss; the ECO passes repair
no clock net.

6 Checks
========

The own checks ran on the final netlists and parasitics of this run
(``make -k checks`` inside ``make signoff``):

==================  =======================================================  =======
Check               Figure                                                   Result
==================  =======================================================  =======
check-reset-x       no unknown control output                                PASS
check-gating        2,701 clk_fast edges, no gated edge in downlink          PASS
check-scan-beam     every partition chain shifted, none wrong                PASS
check-clock-beam    within the limits at SS and FF                           PASS
check-layout-beam   SLVT 0.23% of cells (93 of 39,984)                       PASS
check-flat-beam     every pair met at SS and FF (worst hold 12.5 ps at FF)   PASS
check-scan-top      20 chains through both levels' final netlists,           PASS
                    14,235 shift cycles, 490,629 bits compared, none wrong
check-clock-top     skew within clk_smp 179.9 ps at SS (earliest             FAIL
                    smp_data[145]_reg at 390.5 ps, latest run_reg at
                    570.4 ps) and 159.5 ps at FF; clk_fast/clk_smp
                    crossing flops 137.4 ps (SS) and 139.9 ps (FF),
                    against 100 ps; clk_fast 48.6 and 30.1 ps, clk_half
                    84.9 and 74.7 ps, clk_fast/clk_half 86.3 and 85.9 ps
check-layout-top    plain channels 0.384 um at most, SLVT 0.22% of all       PASS
                    cells (377 of 174,175, four partitions counted)
check-flat          every pair met at SS; at FF two pairs fail on hold       FAIL
                    inside u_beam1: clk_smp to clk_half -24.9 ps
                    (u_phase.smp_toggle_reg to u_phase.half_toggle_reg,
                    launch 228.7 ps, capture 335.6 ps) and clk_fast to
                    clk_half -24.4 ps (beam_sum_q[17]_reg to
                    u_agc.u_gain.sum_q[17]_reg, launch 234.9 ps, capture
                    335.9 ps); clk_smp to itself +4.1 ps (whole-6:
                    -1.1 ps)
==================  =======================================================  =======

The flat timing of the top, as the worst slack in ps of each ordered pair
(setup, hold):

======  ==========  ==========  ========  ========
Corner  Launch      Capture     Setup     Hold
======  ==========  ==========  ========  ========
SS      clk_fast    clk_fast    14.8      43.4
SS      clk_fast    clk_half    248.1     22.1
SS      clk_fast    clk_smp     106.3     182.8
SS      clk_half    clk_fast    12.1      77.8
SS      clk_half    clk_half    62.7      44.7
SS      clk_half    clk_smp     773.7     81.0
SS      clk_smp     clk_fast    125.8     87.0
SS      clk_smp     clk_half    769.1     31.5
SS      clk_smp     clk_smp     138.2     48.4
FF      clk_fast    clk_fast    222.6     16.5
FF      clk_fast    clk_half    337.8     -24.4
FF      clk_fast    clk_smp     196.2     23.2
FF      clk_half    clk_fast    139.4     37.7
FF      clk_half    clk_half    316.6     9.9
FF      clk_half    clk_smp     1028.5    28.2
FF      clk_smp     clk_fast    331.0     47.6
FF      clk_smp     clk_half    965.3     -24.9
FF      clk_smp     clk_smp     223.1     4.1
======  ==========  ==========  ========  ========

Both failures were traced on the final databases of whole-7 and whole-6
after the run:

- The latest clk_smp register, run_reg (570.4 ps at SS), is clocked
  through clkbuf_leaf_39_clk_smp, the input that sign-off failed at
  0.415 ns on clknet_2_1_0_clk_smp (section 5). The skew within clk_smp and
  at the clk_fast/clk_smp crossing flops has that one cause. In whole-6 the
  latest was u_beam1_drive.run_reg (518.7 ps), behind
  clknet_2_3_0_clk_smp.
- The arrivals at the partitions' clock pins at FF, read by OpenSTA on each
  run's final database and extraction (``final.spef``) with the FF corner
  alone, in ps:

  ========  ===============================  ===============================
  Pin       whole-6 (clock nets M4 to M7)    whole-7 (M6 and M7)
            clk_fast / clk_half / clk_smp    clk_fast / clk_half / clk_smp
  ========  ===============================  ===============================
  u_beam0   124.2 / 187.8 / 168.6            103.9 / 167.6 / 172.4
  u_beam1   123.0 / 178.6 / 187.1            100.4 / 232.2 / 165.1
  u_beam2   114.2 / 183.9 / 169.6            104.9 / 171.0 / 167.3
  u_beam3   109.3 / 181.2 / 166.3            102.2 / 191.7 / 166.4
  ========  ===============================  ===============================

  clk_half reaches u_beam1 some 40 to 65 ps later than the other
  partitions in whole-7, and 132 ps after its clk_fast, against 56 ps in
  whole-6 (correction, record whole-8, section 2: the clk_fast column
  lacks the delay of the always-open clk_fast gate, about 66 ps at FF;
  with it clk_fast reads 166.3 to 170.8 ps in whole-7 and clk_half
  reaches u_beam1 66 ps after its clk_fast); the failing paths are u_beam1's own crossings into clk_half.
  u_beam1's clk_half comes from the east branch buffer of the clk_half
  trunk (``trunk_clk_half_east6864``, which also drives u_beam3's pin).
  Its output net carried 44.0 fF and 3.50 kohm of wire resistance in
  sign-off's SS extraction, against 31.0 fF and 2.27 kohm in whole-6; the
  five other trunk branch nets carried 26 to 31 fF in both runs. So the
  east clk_half branch took a longer route on M6 and M7; where it ran was
  not read.

7 Wall time
===========

Started at 03:36:46, ended at 07:25:18: 13,712 s (3 h 49 min), on 8
threads, without a stop. The partition to its views by 04:02 (about
26 minutes); the top's global routing 1,218 s, detailed routing 2,231 s,
the six ECO passes with their extractions about 67 minutes (05:14 to
06:24), GDS and views by 06:26; sign-off of the partition 06:26 to 06:32
and of the top 06:32 to 06:43; the own checks and the crossing report
06:43 to 07:25. A test of the SS electrical pass (t24, section 2) ran
before the run; tests of the clock-tree stage (t25, t26) ran beside the
checks (t25, from 07:02) and after the run (t26, from 07:28) at 7 threads each.

8 After the run
===============

The row ``ulbf_top:electrical`` was written into ``signoff/pending`` with
this run's figures. The README's figures, the crossing report
(``doc/crossings.rst``, written by the run's ``make crossing-report``),
``runs/signoff.csv`` and the layout picture come from this run.

The flow after the run: the clock-tree stage gives each register-tree net
that spans more than 150 um and has at least three loads on the far side
of the SRAM spine from its driver a BUFx12 for those loads
(``cts_branch_span``), for clknet_2_1_0_clk_smp; the clock nets stay on
M6 and M7. It has not been through a whole run. Two tests ran the top's
stages from the clock tree to detailed routing and extraction
(``cts.tcl``, ``global_route.tcl``, ``hold.tcl``, ``hold_shift.tcl``,
``detail_route.tcl``, ``extract.tcl``) on a copy of this run's
``stitched.odb``, with this run's partition views, at 7 threads each:

- t25: the branch buffer, clock nets on M6 and M7. The stage buffered
  clknet_2_1_0_clk_smp (169.8 um, 8 loads across the spine, buffer at
  113.81, 52.70 um) and left clknet_1_1_0_clk_fast_gated (191.4 um, 2
  loads across). Global routing 1,734 s without overflow; hold repair
  before routing 1,746 endpoints, 355 buffers; detailed routing 0
  violations after ten rounds (5,864 1,186 1,005 288 169 102 15 4 4 0;
  2,534 s).
- t26: the branch buffer, clock nets on M4 to M7. Global routing 1,452 s;
  hold repair 1,801 endpoints, 837 buffers; stopped in detailed routing
  at 08:36 to land the session, before its first round ended, so it gives
  no routed figure.

The routed database and extraction (``routed.spef``) of t25, and those of
this run before its ECO passes, read by OpenSTA at one corner a session
(clock-buffer input slew over 0.32 ns, the earliest and latest top
register of clk_smp, and the partitions' clock-pin arrivals; the script's
figures for this run's own routed database came within 6 ps of
sign-off's slew and within 5 ps of check-clock-top):

==========================================  ==================  ==================
Figure                                      whole-7, routed     t25, routed
==========================================  ==================  ==================
clock-buffer inputs over 0.32 ns, SS        6 (409.9 ps)        none (142.8 ps)
clock-buffer inputs over 0.32 ns, FF        5 (402.7 ps)        none (137.4 ps)
clk_smp top registers, SS (ps)              388.9 to 566.2      388.3 to 472.3
clk_smp top registers, FF (ps)              233.2 to 390.6      235.7 to 293.8
clk_half at the partition pins, FF (ps)     167.8 to 232.1      163.2 to 172.3
clk_fast at the partition pins, FF (ps)     100.2 to 105.0      99.7 to 109.0
clk_smp at the partition pins, FF (ps)      165.7 to 172.4      156.4 to 174.4
==========================================  ==================  ==================

On t25 the clk_smp spread over the top's registers is 84.0 ps at SS and
58.1 ps at FF (whole-7: 177.3 and 157.4), and clk_half reaches u_beam1's
pin with the others. The ECO passes, sign-off and the own checks did not
run on it; check-clock-top's skew also counts the partitions' registers
and the crossing flops, and check-flat the paths, which the table does not
give. Why the east clk_half trunk branch took a longer route in whole-7
and not in t25 was not read.
