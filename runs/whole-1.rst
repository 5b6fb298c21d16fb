.. ===========================================================================
.. whole-1.rst -- make signoff from a clean checkout
.. ===========================================================================

==================================================
whole-1: the whole flow from a clean checkout
==================================================

1 Run
=====

``make signoff SIGNOFF_RUN=whole-1`` was started at 16:54 in a clean clone
of the repository with ``build/`` linked to an empty folder, on 8 threads,
at commit bf81286. The partition was built to its hand-off views in
24 minutes. The top was then rebuilt five times in the same folder, each
time after ``git pull`` brought a fix that the run itself had called for:

============  ===========================================================================
Commit        Fix, and the stage of the top that it took effect from
============  ===========================================================================
6a73604       SRAM clock pins two levels above the register tree's leaves (floorplan)
8db1426       layer adjustments in the repair sessions (hold); no effect on the result
1150229       every net routed globally again before detailed routing (hold)
d654c58       ECO slew and setup pass estimated from placement (ECO hold)
2b7fcf4       ECO passes lock only the cells that the repair left alone (ECO hold)
============  ===========================================================================

The partition's inputs did not change after bf81286, so its stages were
never run again, and every top stage after the first that a fix touched
ran again from its changed input. The last rebuild ran ``make top-gds
top-views`` from commit 2b7fcf4. Sign-off and the own checks were then run
with the commands that ``make signoff`` gives, by hand, so that the pending
rows could follow the results of the first top sign-off.

2 Partition
===========

The partition took 24 minutes to its hand-off views (detailed routing
923 s, 0 violations, no overflow). Its sign-off gave::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup slack +14.8 ps and hold slack +9.3 ps over both modes and
corners, 34,688 synthesized cells, a cell area of 5,564.7 um2 on a die of
8,429 um2, an IR drop of 0.30%, and 19.84 mW in the workload run. The
figures are recorded in runs/signoff.csv. Its own checks all passed, as
given in the following table.

==================  =======================================================  =======
Check               Figure                                                   Result
==================  =======================================================  =======
check-reset-x       no unknown control output after reset                    PASS
check-gating        no gated edge in downlink, every edge on a clk_fast      PASS
                    edge, host port running at power-on
check-scan-beam     105,124 bits over 14,235 shift cycles, none wrong        PASS
check-clock-beam    insertion 190.3 ps at most, skew 17.7 ps at most,        PASS
                    crossing skew 18.6 ps at most
check-layout-beam   starting utilization 61.94%, SLVT 0.23% of cells         PASS
check-flat-beam     every pair met at SS and FF (worst hold 12.5 ps)         PASS
==================  =======================================================  =======

3 Top
=====

3.1 Clock tree and global routing
---------------------------------

The clock stage brought the partition pins within 9 ps of one another
(276 to 285 ps at SS), with one BUFx12 on each of the three trunks, and the
register trees to 409 to 418 ps against targets of 405 ps. The SRAM clock
pins arrived at 408 to 452 ps. Global routing took 938 s with no overflow
(M3 62%, M5 62% of capacity used). Hold repair at FF found 1,674
endpoints, inserted 383 buffers and left -29.4 ps at ``run_reg/SI``
(RSZ-0064).

3.2 Detailed routing
--------------------

From the database after the hold, shift-hold and electrical repairs, each
routed incrementally, detailed routing converged slowly::

    16523 8786 7643 4574 4009 3691 3433 3332 3238 2992

at about 4 minutes a round. Routed from the global-route database itself,
the first round ended at 5,973. A copy with the M2 strips along the SRAM
pin edges taken out gave 15,616 and 8,295 after two rounds, and the layer
adjustments set in the repair sessions gave the same 16,523 again, so
neither was the cause. With every net routed globally again after the
repairs, detailed routing ran::

    6305 1590 1329 519 354 321 216 175 172 128 113 104 70 34 34 34 7 7 3 3 3 2 ...

and stopped after 40 rounds (2,088 s) with two M4 spacing violations at
the east edge of the east SRAM column (x = 108.844 um), where the M2 strip
had moved the conflict to M4::

    violation type: Metal Spacing
        srcs: net:_03675_ inst:u_bank0_ram3.u_macro
        bbox = (108.8440, 243.1200) - (108.8890, 243.1440) on Layer M4

3.3 ECO passes
--------------

The hold pass at FF, on the extraction of the routed database, read
-30.7 ps of hold on clk_smp and -10.1 ps on clk_half, inserted 227 buffers,
and routed them with the violations going 715, 116, 96 and then 2. Its
first run went on to the slew and setup pass, which stopped in the
global-route estimate of nets that the hold pass had rerouted (RSZ-0074),
and its second in legalization, since the resized cells were locked
(DPL-0033). The third found 209 slew violations and no setup violation,
inserted 205 buffers and resized 60 cells, and its routing went::

    9073 339 166 22 20 20 ...

and stopped after 15 rounds with 6 violations (869 s). Final, GDS and the
hand-off views followed (the top's Liberty views with arcs at every
functional port).

4 Top sign-off
==============

The first top sign-off gave::

    SIGNOFF FAIL ulbf_top (not signed off): 24 passed; failed: clocks, levels, record; open: routing, slack, electrical

``levels`` failed because the partition's sign-off folder of this run had
been emptied when the third rebuild was stopped during it, and ``record``
because the figures had not been recorded. The partition's sign-off was run
again (SIGNOFF PASS, 27 checks), the pending rows were set from the
results, and the top's sign-off was run again with ``--record``, which gave::

    SIGNOFF OPEN ulbf_top (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are given in the following table.

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Setup, both modes, SS           +116.4 ps
Hold, functional                +1.2 ps (SS), -0.7 ps (TT), -6.9 ps (FF), on 7
                                antenna inputs at FF
Hold, shift                     -60.6 ps (SS) from scan_in[17] to its first flop
Slew, capacitance (SS)          127 and 14 pins over, worst 0.714 ns and 117.4 fF
Clock slew (TT)                 127.3 ps at 9 drive-register clock pins (60 ps)
Routing                         6 M4 violations at the east SRAM column's edge
IR drop                         1.17%
Cell area, die                  1,636 um2 of cells, 47,508 um2 die
Synthesized cells               7,372
==============================  ==================================================

5 Top checks
============

The top's own checks were run on the final netlists and parasitics of
this run. The results are given in the following table.

==================  =======================================================  =======
Check               Figure                                                   Result
==================  =======================================================  =======
check-clock-top     insertion 468.4 ps (clk_fast) and 524.3 ps (divided)     FAIL
                    at SS; skew within clk_smp 102.2 ps at SS (100 ps);
                    crossing skew 86.8 ps (SS) and 78.0 ps (FF)
check-flat          every crossing between the clocks met at SS and FF;      FAIL
                    clk_smp to itself misses hold by 44.3 ps (SS) and
                    37.9 ps (FF) on the antenna inputs
check-layout-top    plain channels 0.384 um at most, SLVT 0.22% of all       PASS
                    cells (380 of 172,369, four partitions counted)
check-scan-top      20 chains through both levels' final netlists,           PASS
                    14,235 shift cycles, 490,629 bits compared, none wrong
==================  =======================================================  =======

The flat timing of the top, as the worst slack in ps of each ordered pair,
is given in the following table.

==========  ==========  ==========  =========  ==========  =========
From        To          SS setup    SS hold    FF setup    FF hold
==========  ==========  ==========  =========  ==========  =========
clk_fast    clk_fast    14.8        43.4       169.1       9.2
clk_fast    clk_half    205.3       88.8       307.8       10.0
clk_fast    clk_smp     78.3        134.3      169.8       31.4
clk_half    clk_fast    56.1        87.8       178.7       35.2
clk_half    clk_half    173.4       41.8       321.4       1.8
clk_half    clk_smp     781.7       106.5      1021.8      34.8
clk_smp     clk_fast    142.8       104.9      268.1       24.3
clk_smp     clk_half    794.7       75.6       988.3       16.0
clk_smp     clk_smp     138.1       -44.3      222.3       -37.9
==========  ==========  ==========  =========  ==========  =========

Against run top-r3 (worst -102.3 ps setup and -17.9 ps hold across the
crossings), every crossing now meets: the per-partition run and reset
registers, the partition's 35 ps crossing budget and the unpadded trunks
did what record top-d1 expected of them.

The crossing report (doc/crossings.rst) was written from this run with
``make crossing-report REPORT_RUN=whole-1``, after its generator was
changed to the combined model-case bench run.

6 Wall time
===========

The partition took 24 minutes from an empty folder to its views, and the
last rebuild of the top 23 minutes from its ECO hold pass to its views.
The top's stages of the final state took 19 minutes from synthesis to
global routing, 37 minutes from hold repair through detailed routing,
22 minutes for extraction and the ECO passes and 1.5 minutes from final to
views, 79 minutes in all, but they ran in pieces across the rebuilds.
Sign-off took 8 minutes for the partition and 9 minutes for the top, and
the top's own checks ran side by side in 23 minutes (the scan shift
simulation). One uninterrupted run of the same commit would take about
2.5 hours on 8 threads by these stage times; it has not been made.
