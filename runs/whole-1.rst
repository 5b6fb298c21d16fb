.. ===========================================================================
.. whole-1.rst -- make signoff from a clean checkout, stopped in routing
.. ===========================================================================

==============================================================
whole-1: make signoff from a clean checkout, top not finished
==============================================================

1 Run
=====

``make signoff SIGNOFF_RUN=whole-1`` ran in a clean clone of the
repository with ``build/`` linked to an empty folder, on 8 threads. It was
started on commit bf81286 and stopped when the top's clock stage showed
the SRAM clock pins 55 to 100 ps after the registers (record top-r4,
section 3). The clone was then brought to commit 6a73604, which changes
only the top's clock stage, hold scripts and settings, and ``make signoff``
was started again in the same folder. The partition's stages were up to
date by content and did not run again, and the top ran from its floorplan.
The session ended before the top's detailed routing finished, so the run
has no top database, no top sign-off and none of the top's own checks.
The partition's sign-off and own checks were run on its database of this
run by hand, with the same commands that ``make signoff`` gives.

2 Partition
===========

The partition took 24 minutes to its hand-off views (detailed routing
923 s, 0 violations, no overflow). Its sign-off gave::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup slack +14.8 ps and hold slack +9.3 ps over both modes and
corners, 34,688 synthesized cells, a cell area of 5,564.7 um2 on a die of
8,429 um2, and 19.84 mW in the workload run. The figures are recorded in
runs/signoff.csv. Its own checks all passed, as given in the following
table.

==================  =======================================================  =======
Check               Figure                                                   Result
==================  =======================================================  =======
check-reset-x       no unknown control output after reset                    PASS
check-gating        no gated edge in downlink, every edge on a clk_fast      PASS
                    edge, host port running at power-on
check-scan-beam     105,124 bits over 14,235 shift cycles, none wrong        PASS
check-clock-beam    insertion 190.3 ps at most, skew 17.7 ps at most,        PASS
                    crossing skew 15.9 ps (clk_fast and clk_half, SS)
check-layout-beam   starting utilization 61.94%, SLVT 0.23% of cells         PASS
check-flat-beam     every pair met at SS and FF (worst hold 12.7 ps)         PASS
==================  =======================================================  =======

3 Top
=====

The top's clock stage brought the partition pins within 9 ps of one
another (276 to 285 ps at SS), with one BUFx12 on each of the three trunks,
and the register trees to 409 to 418 ps against targets of 405 ps. The
SRAM clock pins arrived at 408 to 452 ps. Global routing took 938 s with
no overflow (M3 62%, M5 62% of capacity used). Hold repair at FF found
1,674 endpoints, inserted 383 buffers, and left -29.4 ps at ``run_reg/SI``
(RSZ-0064).

Detailed routing converged slowly. Its violations after each round were::

    16523 8786 7643 4574 4009 3691 3433 3332 3238 2992

at about 4 minutes a round. A copy of the routing with the M2 strips along
the SRAM pin edges taken out gave 15,616 and 8,295 after two rounds, so
the strips are not the cause. Runs top-r4 to top-r6 went the same way with
1,636 to 2,683 hold cells, so the hold cells are not the cause either. The
cause was not found in the session. Run top-r3, on the flow before these
changes, ended at 7 violations after 33 rounds.
