.. ===========================================================================
.. t29.rst -- test t29: an input transition limit in the partition's views
.. ===========================================================================

====================================================
t29: partition views with the kit's input limit
====================================================

1 Test
======

The test is the flow of release 1.0 (commit d7b4214) with the change in
``runs/tests/t29-view-limits.patch``, which applies to the commit of this
record; it is not part of the flow. The change:

- ``flow/common/view_limits.tcl`` (new): every input pin and bus of a
  timing view written by ``write_timing_model`` gets ``max_transition :
  320``, the kit's own limit on every standard-cell input at SS, TT and
  FF. The partition's views (``flow/common/timing_view.tcl``), the top's
  views and the top's early abstract call it; a view in another time
  unit, with no input, or with a limit already, stops the stage. Its
  cases (``tests/view_limits_test.tcl``, in the patch) pass on the good
  case and refuse each of the three bad ones.
- ``flow/ulbf_top/eco.tcl``: the ECO passes' slew split reads the inputs
  of the partitions and SRAMs as well as standard-cell pins.
- ``flow/ulbf_top/settings.tcl``: the slew margin of the top's repairs
  on global routes (global-route and detailed-routing stages) from 20%
  to 30%. On whole-9's detailed-routing database the extraction read the
  slews that ended over the ECO threshold (0.288 ns) at 1.24 times their
  global-route estimate in the median and 1.40 times at the 90th
  percentile (``runs/tests/route-estimate-slew.tcl``, record whole-10,
  section 6); at 30% the median such input lands under the threshold.

The record in the notes of the flow (section 3.5) had found, on whole-4's
placement through global routing, that the limit in the views alone left
55 partition inputs over it on the global-route estimate. This test took
the change through the whole top, ECO passes and sign-off.

2 Run
=====

``make signoff SIGNOFF_RUN=t29`` in a clone of d7b4214 with the change
committed on a branch, on 8 threads, with ``build/`` linked to a copy of
run whole-9's ``ulbf_beam`` and ``ulbf_top`` folders, from 14:33:19 beside
run whole-10, to 18:20:59 (13,660 s), where ``make`` ended with status 2
on the failures below. The partition's views were written again (with the limit),
which changed the input of every top stage, so the top was rebuilt from
its floorplan; the partition itself was not rebuilt. Verdicts::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ulbf_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

3 What the change did
=====================

======================================  ==============  ==============
Figure                                  whole-10        t29
======================================  ==============  ==============
Global-route stage: slew misses         233             593
found, buffers inserted                 365             1,091
Global-route stage time                 1,107 s         5,639 s
Partition and SRAM inputs over 0.32 ns  178             45
at SS before the ECO passes (routed
extraction)
``eco`` pass: slew misses, buffers      205, 233        88, 84
Slew split, electrical passes 1/2/3     10 / 101 / 9    38 / 6 / 0
Partition inputs over 0.32 ns,          74 / 40         0 / 0
sign-off's extraction, SS / FF
Worst partition input, SS               1.75 ns         0.316 ns
                                                        (u_beam0/clk_smp)
Read flat, SS: pins over the limit      75 / 6          1 / 2
inside the partitions / at the top
Sign-off electrical                     pass            pass, with the
                                                        partition inputs
                                                        judged
Setup, SS                               +67.7 ps        +62.2 ps
Hold, FF                                +18.3 ps        -4.4 ps
Top cell area                           1,787.5 um2     1,989.9 um2
Top placed cells                        13,745          14,707
======================================  ==============  ==============

The transitions at partition inputs are closed by the change: sign-off
now reads a limit at every partition input and none is over at any
corner. Read flat (``runs/tests/flat-input-slew.tcl``, flow's SPEF), one
pin inside the partitions is over at SS, the CLK pin of u_beam0's clk_smp
clock gate (0.330 ns), and two top pins, ``wire1364/A`` (0.398 ns) and
``wire1363/A`` (0.325 ns), inputs of the buffers on partition scan
outputs as in whole-10; at FF none inside and one at the top.

4 The hold miss
===============

Sign-off failed on one endpoint in both modes at FF:
``smp_data[61]_reg/QN`` to ``u_beam0/smp_data[61]``, -4.4 ps. Its capture
clock is late: the west clk_smp trunk buffer
(``trunk_clk_smp_west8186``, BUFx12, which drives u_beam0's and
u_beam2's clk_smp pins) carries 60.3 fF, and its wire adds 100.4 ps to
u_beam0's pin, where the clock's slew is 0.30 ns at FF. The net is
routed in 208.5 um (M7 107.4, M5 61.3, M4 21.6 um), against 135.2 um in
whole-10 (M5 128.9 um), and u_beam0's clk_half trunk branch likewise in
195.4 um against 139.4 um. Read flat at SS, the clk_half and clk_smp
gates of u_beam0 and u_beam2 see 0.22 to 0.33 ns of clock slew, against
0.10 to 0.12 ns in whole-10. The flow does not bound the clock trunks'
routes (README, Known weaknesses), and with the change's buffers in the
channels the router took the west trunks round. Why the ECO passes'
hold repair at FF, with its margin, left this endpoint was not read.

5 Checks
========

The own checks ran inside the run. Those of the partition (reset,
gating, scan, clock, layout, flat) passed with whole-10's figures, and at
the top check-scan-top (490,629 bits) and check-layout-top (SLVT 0.22%)
passed. Two failed, both through the late clk_half and clk_smp at u_beam0:

- check-clock-top: skew within clk_smp 149.6 ps at SS (latest register
  ``u_beam0/slot_data[76]_reg``) and 122.8 ps at FF, against 100 ps;
  skew at crossing flops clk_fast / clk_half 107.1 ps and clk_fast /
  clk_smp 124.7 ps at SS, and clk_fast / clk_smp 116.6 ps at FF (whole-10:
  83.7, 57.5, 92.8, 70.0 and 58.4 ps).
- check-flat: every pair met at SS; at FF two pairs failed on hold,
  clk_fast to clk_half by -21.2 ps (inside u_beam0, ``beam_sum_q`` to the
  AGC's ``u_gain.sum_q`` registers, capture clock at 336.4 ps against
  launch at 238.7 ps) and clk_smp to clk_smp by -6.2 ps (the path of
  sign-off's hold miss, ``smp_data[61]_reg`` to u_beam0's capture
  register, clocked at 354.9 ps against launch at 219.5 ps).

6 Outcome
=========

The change is not taken into the flow: the top fails sign-off on hold
and two of the project's checks on clock skew and flat hold, all through
the west clock trunks that were routed longer in this run. What it
shows: the limit in the views, with the larger margin on global routes
and the split at partition inputs, takes every partition input under the
kit's limit in sign-off's reading and in the flat reading, at the cost of
11% more top cell area and a global-route stage five times as long. It
needs clock trunks whose routes the flow bounds (pre-routed trunks, or a
trunk buffer beside each partition's clock pins) before it can be
adopted. One lead for that, read on whole-10's final database and not
traced further: the trunk nets to the partitions' clock pins carry the
signal type CLOCK, yet u_beam0's clk_smp trunk net runs 128.9 of its
135.2 um on M5, below the M6 to M7 that the flow gives clock nets
(``route_clock_layers``).
