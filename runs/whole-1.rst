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
