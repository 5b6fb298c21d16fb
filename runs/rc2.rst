.. ===========================================================================
.. rc2.rst -- second whole run of the release 1.1 flow
.. ===========================================================================

====================================================
rc2: second whole run of the release 1.1 flow
====================================================

1 Run
=====

``make signoff SIGNOFF_RUN=rc2`` ran in a clean clone at commit acca0d4,
with ``build/`` linked to an empty folder, on 8 threads, from 05:52 to
08:40 (10,079 s), beside run rc1's checks and a calibration test for part
of the time. It is rc1's flow (record rc1) with one crossing buffer for
each partition beyond the SRAM columns (record t33, section 4). The ECO
split of commit 44d6a34 came after it and is not in it.

Its verdict lines::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ulbf_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

``make`` ended with status 2.

2 The hold miss
===============

One endpoint misses hold at FF in both modes::

    fail hold/func/FF: -0.013428 ns (at least 0), u_sequencer.preset_hold[4]_reg/QN to u_sequencer.wt_preset[4]_reg/D; 1 of 5151 endpoints miss

Both registers are on clk_half in the top. The capture clock arrives
96.4 ps after the launch clock at FF: the leaf buffer
``clkbuf_leaf_15_clk_half`` adds 88.8 ps behind ``clkbuf_3_5_0_clk_half``,
whose net carries 45.0 fF, against 20 to 25 ps for the launch leaf.
The ECO hold passes added 86, 9 and 254 cells and left this endpoint.
A reading, not traced further: the global-route stage now routes every
net again after the register trees are balanced on global routes, so the
clock nets that the balance read are not those that are routed. rc1
showed the same kind of spread in clk_smp (section 4).

3 Figures
=========

The figures are compared with release 1.0 (whole-10) and rc1 in the
following table.

=========================================  ==============  ==============  ==============
Figure                                     whole-10        rc1             rc2
=========================================  ==============  ==============  ==============
Partition setup / hold (ps)                +14.8 / +9.3    +11.0 / +8.0    +11.0 / +8.0
Top setup / hold (ps)                      +67.7 / +18.3   +72.2 / +15.3   +66.2 / -13.4
Top electrical                             pass (inputs    4 partition     pass, every
                                           not judged)     inputs over     input judged
Top IR drop                                1.87%           2.24%           2.24%
Top placed cells                           13,745          14,360          14,479
Top cell area (um2)                        1,787.5         1,974.0         1,968.2
Top power, workload (mW)                   136.1           136.4           136.1
Flat transitions over, SS / TT / FF        81 / 46 / 43    4 / 3 / 2       0 / 0 / 0
Antenna nets, routed / distance, median    1.56 / 4.23     1.53 / 4.55     1.49 / 3.88
and largest
Beam nets, the same                        2.00 / 3.74     1.96 / 4.15     1.06 / 3.33
Partition clock pins, clk_fast, SS (ps)    264.0 to 272.9  274.1 to 285.1  273.0 to 279.8
Partition clock pins, clk_smp, SS (ps)     257.2 to 276.4  268.5 to 272.7  269.7 to 285.3
Crossing skew clk_fast / clk_half, SS      92.8 ps         64.4 ps         61.0 ps
ECO passes, cells added or changed         204, 0, 46,     95, 0, 167,     86, 9, 254,
                                           275, 20, 164,   60, 81, 33, 10  35, 12, 3, 3
                                           13
=========================================  ==============  ==============  ==============

The partition clock pins are the macro pins of the gated clk_fast and of
clk_smp in ``final_clock_pins.txt``, as record t31 reads them.

4 Own checks
============

The partition's checks passed. At the top, scan shift (490,629 bits),
layout figures and the new flat transition check (no pin over at any
corner, worst 287.0 ps at SS) passed, and these failed:

- check-clock-top at SS: skew within clk_smp 110.4 ps (``smp_data[277]_reg``
  at 368.4 ps, ``rst_smp_n_reg`` at 478.9 ps) and 105.6 ps between
  clk_fast and clk_smp crossing flops, against 100 ps;
- check-flat at FF: clk_half to clk_half hold -13.4 ps, the path of
  section 2;
- check-trunk-routes: four branches 7.3% to 12.4% off M6 and M7 (M5 9.0
  to 15.3 um each), the west clk_smp branch also 1.27 times its distance;
- check-bus-routes: antenna nets 1.49 times their distance in the median
  and up to 3.88 (75 over 2.0), beam nets 1.06 and up to 3.33 (17 over).

5 Outcome
=========

Not a release. Against rc1 the per-partition crossing buffers took the
beam nets to 1.06 times their distance in the median and left no
partition input and no pin read flat over the limit. The top misses on
one hold endpoint and on the clock skew of its own register trees, which
both point at the clock nets being routed again after they were
balanced. The antenna nets keep their detours (record t33).
