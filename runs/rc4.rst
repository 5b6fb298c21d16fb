.. ===========================================================================
.. rc4.rst -- whole run of the RTL with the four fault mends
.. ===========================================================================

================================================
rc4: whole run of the RTL with the four mends
================================================

1 Run
=====

``make signoff SIGNOFF_RUN=rc4`` ran in a clean clone on 8 threads, with
``build/`` linked to a folder emptied at its start. It was started three
times:

- at commit 6bc7f75 (18:47), stopped in the partition's detailed routing
  when the partition's synthesis stamp was found to cover the whole design
  description, bench runs included, so that adding a bench case would
  have rebuilt the partition (commit 232c3b8 stamps the file list alone);
- at commit 232c3b8 (19:07, folder emptied): the partition was built and
  gave SIGNOFF OPEN, and the top's global placement stopped with
  GPL-0307 (record t35);
- at commit c1d9323 (19:54, same folder): the content stamps kept the
  partition, and the top was built from synthesis. Before the sign-off
  step the checkout was moved to 14a7a88 (bench cases, testbench,
  documents, own checks and the pending list; no stage input).

The top's sign-off failed on routing alone (section 3). The make was
stopped there, the eco_pins stage was added (commit acfa7bd), and at that
commit ``make top-gds top-views``, the partition's sign-off, the top's
sign-off, ``make -k checks`` and ``make crossing-report`` were run by hand
in the same folder, the checks beside the sign-off runs.

2 Design and flow changes against rc2
=====================================

RTL: the four fault mends (README). The partition's synthesized area
grew from 4,644.9 to 4,752.9 um2 (35,110 cells, 4,643 registers, of them
256 in the completed-load register), and its outline at 62% starting
utilization from 65.448 x 128.790 um to 66.258 x 130.410 um.

Flow: clk_smp's register tree is trimmed like the other two (record t35,
test t34); the top's global placement runs at a phase coefficient of
1.03 (record t35); a last functional hold pass at FF (eco_hold_final) reads
an extraction of the third electrical pass; the eco_pins stage moves top
pins that the last pass's router report pairs with a supply net.

3 Results
=========

The verdict lines of the sign-off runs at commit acfa7bd::

    SIGNOFF OPEN ulbf_beam (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ulbf_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The open item at both levels is the die-area goal (8,640.7 um2 against
8,430, and 48,528 against 47,510), pending with the reason that the limit
holds the outline of the RTL freeze while the specification's 62%
starting utilization of the mended RTL gives the larger one. The top's
``levels`` item is open because the partition's report is.

The first top sign-off, on the database of the last hold pass, failed on
two routing violations of one net::

    fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VSS and s_axil_araddr[5] at 70.575 260.832 um
    fail rules/Metal_Spacing/M5: 1 in .../routing/violations.txt: VSS and s_axil_araddr[5] at 70.584 260.832 um

The top's M5 pin of ``s_axil_araddr[5]`` stood 0.048 um east of a VSS
strap that ends at the north edge, where the wider die had put it. The
router left the two violations from the shift pass at FF to the last
pass, and every other check passed, slack among them (setup +60.3 ps,
hold +16.8 ps at FF). On the hold pass's database (test t36) eco_pins
moved the pin 0.048 um east and the router ended with no violation.

The last hold pass found 10 endpoints within its 20 ps margin and added
10 buffers. The endpoint of rc2 and b0 (``u_sequencer.wt_preset[4]_reg``,
-13.4 ps) no longer misses.

The figures are compared with release 1.0 (whole-10) and rc2 in the
following table.

=========================================  ==============  ==============  ==============
Figure                                     whole-10        rc2             rc4
=========================================  ==============  ==============  ==============
Partition setup / hold (ps)                +14.8 / +9.3    +11.0 / +8.0    +6.4 / +9.0
Partition synthesized / placed cells       34,688 /        34,688 /        35,110 /
                                           39,984          39,984          40,794
Partition die (um2)                        8,429           8,429           8,640.7
Top setup / hold (ps)                      +67.7 / +18.3   +66.2 / -13.4   +60.3 / +16.8
Top IR drop                                1.87%           2.24%           2.28%
Top placed cells                           13,745          14,479          14,876
Top cell area (um2)                        1,787.5         1,968.2         2,017.6
Top die (um2)                              47,508          47,508          48,528
Top power, workload (mW)                   136.1           136.1           137.6
ECO passes, cells added or changed         204, 0, 46,     86, 9, 254,     154, 0, 101,
                                           275, 20, 164,   35, 12, 3, 3    25, 2, 9, 0,
                                           13                              10, 1 pin
=========================================  ==============  ==============  ==============

The ECO counts are those of the hold, shift hold (SS, FF), setup and the
three electrical passes, then, in rc4, the last hold pass and eco_pins.
With clk_smp trimmed, the top's own clk_smp registers spread 64.6 ps at
SS in ``final_clock_pins.txt``.

4 Own checks
============

Every check of the partition passed: four-state reset, gating, scan shift
(111,449 bits), clock insertion and skew (172.6 to 192.2 ps at SS, skew
19.7 ps, 19.3 ps at crossings), layout figures (61.93% starting
utilization) and flat timing of the partition (worst setup +6.4 ps, worst
hold +9.0 ps).

At the top, the reset assertion paths (none), scan shift through both
levels (20 chains, 519,548 bits), layout figures (plain channels 0.384 um,
SLVT 0.36%), flat timing across the hierarchy (every pair met, worst
setup +6.4 ps at SS and hold +11.5 ps at FF) and flat transitions (none
over at any corner, worst 295.7 ps at SS) passed. Three failed::

    SS     clk_fast / clk_smp            393       1554     100.6       100  FAIL
    FAIL trunk_routes: 4 of 21 trunk nets miss (routed at most 1.2 times the distance, at most 5% off M6/M7)
    antenna    385    1.54      2.09     3.47        60  FAIL
    beam       130    1.04      1.82     3.56         7  FAIL

The skew within each clock now passes (clk_smp 70.0 ps at SS, 110.4 ps
in rc2). The crossing skew between clk_fast and clk_smp flops is 0.6 ps
over its limit at SS. The trunk nets that miss are the clk_fast_gated
trunk (68.6% of its length off M6 and M7) and the west side branches of
the three clocks (10.3% to 33.6%).

5 Outcome
=========

Not a release, and neither level is signed off. Against rc2 the top
meets hold (+16.8 ps at FF) and the skew within clk_smp, and both levels
pass every sign-off check except the die-area goals, which the mends
moved beyond the outline of the RTL freeze. The crossing skew of
check-clock-top misses by 0.6 ps, and the trunk and bus route checks
keep their misses. Sign-off's bench and gatesim ran every case,
including those added with the mends (partition bench 16 runs, gatesim
22; top bench 16, gatesim 24). No ECO was tried on the crossing skew.
