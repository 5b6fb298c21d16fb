.. ===========================================================================
.. top-d1.rst -- flat timing of run top-r3 by path class
.. ===========================================================================

=========================================
top-d1: flat timing of top-r3 by class
=========================================

1 Runs
======

The routed top of run top-r3 (commit ffcde93) with the partition of run
beam-r3 was read flat three times with the project's own scripts:

1. ``make check-flat`` with the worst 20 paths of every failing pair
   printed, each with its class and the clock network delay at its launch
   and capture registers, SS and FF loaded in one session as before;
2. the same paths of one top-only pair reported in one session at FF alone,
   once on the partition's timing views and once flat;
3. ``make check-flat`` and ``make check-clock-top`` with one corner a
   session, after the finding of step 2.

2 Both corners in one session
=============================

Step 1 repeated the failing table of run top-r3 (13 of 18 pairs, worst
setup -113.7 ps, worst hold -74.1 ps). Its worst top-only hold path was
the reset release into the clk_smp domain::

    worst hold paths clk_fast to clk_smp at FF (slack, launch and capture clock arrival in ps)
         -42.3    221.0    362.3  top alone              u_reset_seq.release_domains_reg/QN -> rst_smp_n_reg/D

Sign-off gave the same path +15.9 ps. Reported at FF alone (step 2), on
the views and flat alike, the path read +15.9 ps, with the capture clock at
311.9 ps instead of 362.3 ps. With SS and FF loaded together, the timer
gave the divided clocks the slow corner's latency up to their gates at FF
too, which put every clk_half and clk_smp register some 50 ps late at FF.
The clock check used the same two-corner session, so its crossing skew of
109.5 and 112.0 ps at FF came from the same error. Both scripts now run
each corner in a session of its own.

3 One corner a session
======================

Step 3 gave the following worst slack for each failing pair, in ps. Every
other pair meets.

==========  ==========  =========  =========  =========  =========
From        To          SS setup   SS hold    FF setup   FF hold
==========  ==========  =========  =========  =========  =========
clk_fast    clk_half    36.6       -3.0       220.4      -2.9
clk_fast    clk_smp     -4.3       114.0      197.7      15.9
clk_half    clk_fast    -102.3     9.0        182.2      -16.7
clk_half    clk_half    -21.7      34.0       284.1      9.7
clk_half    clk_smp     639.5      -2.5       974.8      -17.9
clk_smp     clk_fast    -43.5      41.6       76.9       3.1
clk_smp     clk_half    761.7      -5.8       997.5      -11.5
==========  ==========  =========  =========  =========  =========

The clock check passed at both corners: crossing skew 60.4 ps (clk_fast and
clk_half) and 61.6 ps (clk_fast and clk_smp) at FF, and at most 60.2 ps
within a clock.

The failing paths fall into four classes, given in the following table
with their worst case.

======================  =========================================================  ============
Class                   Paths                                                      Worst (ps)
======================  =========================================================  ============
top to partition        rst_fast_n_reg, rst_half_n_reg, rst_smp_n_reg and run_reg  -102.3 setup
                        to the partition clock gates' ENA
inside partition        crossings between the partition's own clocks (beam sums    -17.9 hold
                        to the AGC, weights to the multipliers, markers)
top alone, output       rst_half_n_reg to s_axil_wready                            -21.7 setup
top alone, scan hop     clk_smp lockup latch to the sysref aligner's SI pin        -43.5 setup
======================  =========================================================  ============

The worst paths of each class were::

    -102.3  475.7  240.0  top to partition   rst_half_n_reg/QN -> u_beam1/u_clocks.u_gate_fast.u_icg/ENA
     -17.9  230.9  288.3  inside partition   u_beam2/ramp_start_reg/QN -> u_beam2/u_markers.start[0]_reg/D
     -16.7  231.5  288.7  inside partition   u_beam2/u_interp.accumulator[23][12]_reg/QN -> u_beam2/u_mac.g_multiplier[2].u_cmul.weight[14]_reg/D
     -21.7  475.7  457.6  top alone          rst_half_n_reg/QN -> s_axil_wready
     -43.5  531.5  377.4  top alone          scan_lockup_0/Q -> u_sysref_align.hold_count[0]_reg/SI

4 Causes
========

Top to partition. The partition's clock gates stand at its clock pins, so
they take run and the three resets about 230 ps after the clk_fast edge,
while the top's registers that drive them are balanced to the partition's
registers, about 475 ps after it. One register drives each signal to the
top's own logic and to all four partitions, through 270 ps of buffers and
wire from the south end of the spine. The partition views carry these
arcs, and sign-off reported the same paths at -21.9 ps; the flat reading
is worse because it times the enable at the gate itself.

Inside partition. The partition was closed with its three clocks ideal and
aligned at its pins, with 10 ps of hold uncertainty. At the top the pins
differ: the two east clk_half pins had one BUFx4 each, added by the clock
stage on placement estimates to even out 20 ps at SS, which left them
about 35 ps later than the other clocks once routed. The top's branches
from the gates to the pins (about 150 ps at SS) also carry 5% on-chip
variation each way, which the partition alone never sees. The partition's
crossing holds of +9 to +29 ps at FF did not cover both.

Top alone. The AXI4-Lite readies are gated by the same rst_half_n
register at the south end and cross the die to the north pins. The scan
hop is a chain order in which a clk_smp lockup latch feeds a root-clock
flop, which functional mode also times.

5 Fixes
=======

- The partition's constraints carry 35 ps of inter-clock uncertainty on
  every crossing between its clocks (15 ps of arrival difference that the
  top promises at the pins and 20 ps of on-chip variation on the top's
  branches), and the partition is closed again with it.
- The top's three trunks to the partition pins are built alike and get no
  balance buffers.
- The registers that drive a partition's run and reset pins are copied per
  partition, so each copy stands beside its partition's pins.
- The AXI4-Lite outputs come from registers of the AXI port.
- The top's chains run from the fastest clock's flops to the slowest, so
  every lockup latch launches on the faster clock.
- The flat timing and clock checks run one corner a session.
