.. ===========================================================================
.. rc6.rst -- whole run with the clock ECO stage
.. ===========================================================================

============================================
rc6: whole run with the clock ECO stage
============================================

1 Run
=====

``make signoff SIGNOFF_RUN=rc6`` ran in a clean clone of commit 1383427
on 8 threads, with ``build/`` linked to a new folder that started as a
copy of run rc5's build folder (partition built in run rc4 at commit
232c3b8, top built in rc5 at commit 56887ca). The partition's stages and
the top's stages up to the extraction of the detailed routing
(``routed.spef``) matched their content stamps and did not run again;
only the partition's model SDC and the copies of its constraints in the
views were written again. The top ran from the new clock ECO stage
(``eco_clock``) through its ECO passes, final database, GDS and views
(15:06 to 16:27), and the make then signed off both levels
(``--record``), ran ``make -k checks`` and wrote the crossing report.
The verdicts below are those of that one make.

2 Design and flow changes against rc5
=====================================

RTL and constraints: none.

Flow (commit 1383427): the clock ECO stage after the extraction of the
detailed routing. It writes the top's netlist, and OpenSTA reads it with
the top's extraction and the partition's hand-off netlist and extraction
for each of the four copies, one corner a session
(``flow/ulbf_top/clock_arrivals.tcl``). It then moves each of the top's
three gated register trees (clk_fast_gated, clk_half with the SRAMs,
clk_smp) as a whole, by BUFx4 balance buffers taken out behind the tree's
root or put in, chosen together so that all registers of the three
clocks, the top's and the partitions', span at most 80 ps at SS with the
fewest changes. Its changes are routed incrementally, extracted and
measured again, for at most three rounds. The ECO passes now start from
its database and read its extraction (``clocked.spef``). The legalizing
and incremental routing of an ECO's changes moved from ``eco.tcl`` into
``eco_route.tcl``, which both stages source; the ECO passes behave as
before.

3 Clock ECO
===========

The stage's report (``reports/eco_clock.txt``), in ps at SS from the
clk_fast pin, flat over both levels::

    round            registers                      count   min     max   span
    routed           partitions                     18572  466.5   510.7  44.2
    routed           clk_fast_gated                     8  500.4   541.2  40.8
    routed           clk_half (with 11 SRAMs)         636  438.4   498.4  60.0
    routed           clk_smp                          566  407.1   472.4  65.4
    routed           all registers                         407.1   541.2 134.1
      shifts: clk_fast_gated -1, clk_half 0, clk_smp +1 (79.6 expected)
    eco_clock_round1 all registers                         431.7   515.2  83.6
      shifts: clk_fast_gated -1 (78.9 expected)
    eco_clock_round2 clk_fast_gated                     8  448.3   489.1  40.8
    eco_clock_round2 clk_smp                          566  431.7   496.9  65.2
    eco_clock_round2 all registers                         431.7   510.6  78.9
    eco_clock_round2 all registers at FF                   261.2   320.4  59.2

The balance buffers counted 27.3 ps each (the mean of the five on the
trees' roots, on the extraction); the one put into clk_smp gave 24.6 ps,
so the first round ended at 83.6 ps and the second took one more buffer
out of clk_fast_gated. One cell added, two removed, in 18 minutes. Run
rc7, the same commit from an empty folder, wrote the same report.

4 Results
=========

The verdict lines of the sign-off runs of the make::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's figures are those of rc4 and rc5, since its build is
rc4's. At the top the worst setup at SS is +40.9 ps, on the path from
``u_reset_seq.smp_rst_n_sync_reg`` to the enable of the clk_smp clock
gate, whose launch register stands on the clk_smp tree that the clock
ECO made 25 ps later (+64.8 ps in rc5). The worst hold is +16.6 ps in
shift mode at FF (``ctl_frame`` to ``frame_strobe_reg``) and +20.6 ps in
functional mode at FF.

=========================================  ==============  ==============  ==============
Figure                                     whole-10        rc5             rc6
=========================================  ==============  ==============  ==============
Partition setup / hold (ps)                +14.8 / +9.3    +6.4 / +9.0     +6.4 / +9.0
Partition synthesized / placed cells       34,688 /        35,110 /        35,110 /
                                           39,984          40,794          40,794
Partition die (um2)                        8,429           8,640.7         8,640.7
Top setup / hold (ps)                      +67.7 / +18.3   +61.9 / +13.1   +40.9 / +16.6
Top IR drop                                1.87%           2.28%           2.28%
Top synthesized / placed cells             7,372 /         7,361 /         7,361 /
                                           13,745          14,391          14,386
Top cell area (um2)                        1,787.5         1,967.6         1,967.2
Top die (um2)                              47,508          48,528          48,528
Top power, workload (mW)                   136.1           137.6           137.6
ECO passes, cells added or changed         204, 0, 46,     133, 0, 77,     128, 0, 78,
                                           275, 20, 164,   30, 13, 3, 0,   30, 13, 3, 0,
                                           13              3, 0 pins       3, 0 pins
=========================================  ==============  ==============  ==============

The ECO counts are those of the hold, shift hold (SS, FF), setup and the
three electrical passes, then the last hold pass and eco_pins.

5 Own checks
============

Every check of the partition passed, on rc4's build: four-state reset,
gating, power-up (48 trials), scan shift, clock insertion and skew,
layout figures and flat timing of the partition.

At the top, check-clock-top passed at SS and at FF (it failed at SS in
rc5)::

    SS     clk_fast       448.3     493.1      44.8  595/100   PASS
    SS     clk_half       438.3     507.1      68.8  714/100   PASS
    SS     clk_smp        431.3     510.5      79.2  714/100   PASS
    SS     clk_fast / clk_half           545       1526      58.8       100  PASS
    SS     clk_fast / clk_smp            393       1555      62.2       100  PASS
    FF     clk_fast       272.9     307.0      34.1  595/100   PASS
    FF     clk_half       261.9     312.5      50.6  714/100   PASS
    FF     clk_smp        261.0     320.4      59.4  714/100   PASS
    FF     clk_fast / clk_half           545       1526      39.6       100  PASS
    FF     clk_fast / clk_smp            393       1555      47.5       100  PASS

The earliest register at SS is still the top's ``smp_data[288]_reg``
(clk_smp, 431.3 ps) and the latest the partitions' ``slot_data[45]_reg``
in u_beam0 (510.5 ps); the stage's own reading of the detailed routing's
extraction and of the final extraction differ by at most 2 ps at any
register.

The reset assertion paths (none), scan shift through both levels
(519,548 bits), layout figures (SLVT 0.36%), flat timing across the
hierarchy (worst setup +6.4 ps, clk_fast to clk_fast at SS; worst hold
+16.5 ps, clk_fast to clk_fast at FF) and flat transitions (none over,
worst 294.0 ps at FF) passed. Two failed, with the figures of rc5::

    FAIL trunk_routes: 5 of 24 trunk nets miss (routed at most 1.2 times the distance, at most 5% off M6/M7)
    antenna    385    1.44      2.00     2.87        39  FAIL
    beam       130    1.03      1.45     2.33         5  FAIL

The clock ECO touched none of the trunk or bus nets. ``make signoff``
therefore ended with an error, after the crossing report.

6 Outcome
=========

Not a release, and the design is not signed off: both levels give
SIGNOFF PASS in one make, but check-trunk-routes and check-bus-routes
fail at the top and stand in ``signoff/pending``; the partition was not
rebuilt in this run. The clock skew of rc5 is mended: check-clock-top
passes at SS and FF, and its row is out of the pending list.
