.. ===========================================================================
.. rc5.rst -- whole run of the RTL with the divider-clear mend
.. ===========================================================================

=====================================================
rc5: whole run of the RTL with the divider-clear mend
=====================================================

1 Run
=====

``make signoff SIGNOFF_RUN=rc5`` ran in a clean clone on 8 threads, with
``build/`` linked to a new folder. The partition's build folder of run rc4
(built at commit 232c3b8) was copied into it first: the partition's RTL
and flow had not changed since, its content stamps matched, and no stage
of the partition ran again. Only its model SDC and the copies of its
constraints in the views were written again. The run was started twice:

- at commit a03c650 (02:29), stopped at 02:31 in the top's scan
  stitching, when the clear term was also made to take the two gating registers (commit
  3d3745b, section 2);
- at commit 56887ca (02:32), whose stage inputs are those of 3d3745b:
  the top was built from synthesis through its ECO passes, GDS and views
  (04:06), and both levels were signed off.

Both sign-off runs of the make gave SIGNOFF FAIL on the goals item alone:
the die-area goals of the locked limits had become 8,641 and 48,529 um2,
both levels met them, and sign-off then failed the two rows of
``signoff/pending`` that no longer covered a miss ("nothing fails under
the pending row: remove the row"). The rows were taken out (commit
9fd6b7f), and at that commit the partition's and the top's sign-off
(``--record``) were run again in the same folder, beside the make's own
checks. Those two runs give the verdicts below. ``make -k checks`` and
``make crossing-report`` ran as part of the make at commit 56887ca; no
input of the checks changed up to 9fd6b7f.

2 Design and flow changes against rc4
=====================================

RTL: the divider clear of ``ulbf_reset_seq`` (specification, section
5.2). Its 12-register delay line counts only while both resets are low
and the clk_half and clk_smp gating registers (``half_rst_n_sync``,
``smp_rst_n_sync``) hold the reset, and restarts from empty otherwise;
the clear term also takes the two registers. Before, the line was emptied
only while a reset was high, so a power-up value with its low bits at 1
could stop the divided clocks after 3 or 4 clk_fast cycles of reset,
before their first edge. The partition's RTL did not change.

Flow: none. The locked die-area goals are those of the mended RTL
(8,641 um2 for the partition, 48,529 um2 for the top).

3 Results
=========

The verdict lines of the sign-off runs at commit 9fd6b7f::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals read 8,640.7 um2 against 8,641 for the partition and 48,528
against 48,529 for the top. The partition's figures are those of rc4,
since its build is rc4's.

The worst internal setup path of the top at SS is the new one, from
``u_reset_seq.smp_rst_n_sync_reg`` to the enable of the clk_smp clock
gate, at +64.8 ps; the worst setup of all is the partition's scan output
``scan_out[3]`` at the top's port, +61.9 ps. The worst functional hold is
+16.3 ps at FF (``ctl_guard`` to ``guard_strobe_reg``), and the worst of
both modes +13.1 ps in shift mode at FF (``s_axil_araddr[15]``).

The figures are compared with release 1.0 (whole-10) and rc4 in the
following table.

=========================================  ==============  ==============  ==============
Figure                                     whole-10        rc4             rc5
=========================================  ==============  ==============  ==============
Partition setup / hold (ps)                +14.8 / +9.3    +6.4 / +9.0     +6.4 / +9.0
Partition synthesized / placed cells       34,688 /        35,110 /        35,110 /
                                           39,984          40,794          40,794
Partition die (um2)                        8,429           8,640.7         8,640.7
Top setup / hold (ps)                      +67.7 / +18.3   +60.3 / +16.8   +61.9 / +13.1
Top IR drop                                1.87%           2.28%           2.28%
Top synthesized / placed cells             7,372 /         7,378 /         7,361 /
                                           13,745          14,876          14,391
Top cell area (um2)                        1,787.5         2,017.6         1,967.6
Top die (um2)                              47,508          48,528          48,528
Top power, workload (mW)                   136.1           137.6           137.6
ECO passes, cells added or changed         204, 0, 46,     154, 0, 101,    133, 0, 77,
                                           275, 20, 164,   25, 2, 9, 0,    30, 13, 3, 0,
                                           13              10, 1 pin       3, 0 pins
=========================================  ==============  ==============  ==============

The ECO counts are those of the hold, shift hold (SS, FF), setup and the
three electrical passes, then the last hold pass and eco_pins. In rc5
the last pass's router left no violation beside a supply net, so
eco_pins moved no pin; it ran its reroute all the same.

4 Own checks
============

Every check of the partition passed, on rc4's build: four-state reset,
gating, the new power-up check (48 trials), scan shift, clock insertion
and skew, layout figures and flat timing of the partition.

At the top, the reset assertion paths (none), scan shift through both
levels (519,548 bits), layout figures (SLVT 0.36%), flat timing across
the hierarchy at SS and FF, and flat transitions (none over at any
corner, worst 286.4 ps at SS) passed. Three failed::

    SS     clk_smp        406.6     510.6     104.0  714/100   FAIL
    SS     clk_fast / clk_half           545       1526     101.7       100  FAIL
    SS     clk_fast / clk_smp            393       1555     134.1       100  FAIL
    FAIL trunk_routes: 5 of 24 trunk nets miss (routed at most 1.2 times the distance, at most 5% off M6/M7)
    antenna    385    1.44      2.00     2.87        39  FAIL
    beam       130    1.03      1.45     2.33         5  FAIL

The clock figures are worse than rc4's at SS (clk_smp within 70.0 ps and
clk_fast / clk_smp crossing 100.6 ps there); every figure at FF passes.
The top's trees are trimmed on placement estimates only, and the new
top placement moved the earliest and latest flops. No ECO was tried on
them in this run. The bus routes are better than rc4's and still miss.

5 Outcome
=========

Not a release: the partition was not rebuilt in this run, and the two
levels were signed off in a second sign-off step after the pending list
was changed. Both levels give SIGNOFF PASS at commit 9fd6b7f, with the
mended divider clear and the die-area goals of the mended RTL. Three
project checks of the top stay open (check-clock-top, check-trunk-routes,
check-bus-routes) and stand in ``signoff/pending``.
