.. ===========================================================================
.. t32.rst -- test t32: scan outputs driven from beside their pins
.. ===========================================================================

====================================================
t32: partition scan outputs driven beside their pins
====================================================

1 Cause
=======

Read flat, six top pins of whole-10 are over the kit's limit at SS, up to
0.435 ns at ``wire1005/A``: the inputs of the BUFx16f buffers that the
partitions' scan outputs drive over about 200 um of top wire. On the
partition's timing views the same pin reads 0.236 ns. On whole-10's
partition (``runs/tests/port-drivers.py``) each ``scan_out`` port is
driven by a BUFx4 that the scan stitch places beside its chain's last
flop, so that the wire to the pin does not load that flop's functional
paths; those four buffers stand 57.4 to 77.4 um of routed wire from
their pins, where every other output's net has 4.3 um at most. The
timing model gives the port the buffer's own output transition for the
load at the pin, without that internal wire.

2 Test
======

The change (``runs/tests/t32-scan-out-pin-buffers.patch``, which applies
to the commit of this record; not part of the flow) is t31's buffer
beside each partition clock pin (record t31) and, in the partition's scan
stitch (``flow/common/scan_chains.tcl``), a second BUFx4 beside each
``scan_out`` pin that drives the port, fed by the buffer beside the last
flop.

``make signoff SIGNOFF_RUN=t32`` ran in a clone of this record's parent
commit (e3ab937) with the change committed on a branch, on 8 threads,
with ``build/`` linked to a copy of run whole-10's folders, from 21:14:59
beside tests t30 and t31. The partition was rebuilt from its scan-stitch
stage and the top from its floorplan. Verdicts::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ulbf_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

3 What the change did
=====================

In the partition, the four pin buffers stand 2.5 to 3.5 um of routed
wire from their pins. The partition's view at SS gives ``scan_out[1]``
nearly the same output transition table as in whole-10 (18.9 to
546.6 ps over the load index, against 19.0 to 546.6 ps) and 49 ps more delay from the clock (cell_rise 323.6
against 274.5 ps at the smallest load), the second buffer's. The
partition's sign-off passed with setup +15.2 ps and hold +7.9 ps
(whole-10: +14.8 and +9.3 ps), 19.84 mW.

Read flat (``runs/tests/flat-input-slew.tcl``, both levels' final
netlists and the flow's SPEF), no top pin driven by a partition scan
output is over the limit at SS or FF: at SS one top pin is over, the
antenna net's hold buffer of section 4 (0.325 ns), and none at FF
(whole-10: six and three, the buffers on the scan outputs, up to
0.435 ns). Inside the partitions 71 pins are over at SS and 39 at FF,
the hold buffers behind the partition inputs as in whole-10 (75 and 40),
up to 1.82 ns (``u_beam0/hold4418/A``), which this change does not
touch.

4 Top sign-off
==============

The top failed on slew at one pin in both modes at SS:
``hold11232/A``, 0.325 ns against 0.32 ns, a hold buffer at
(67.4, 175.1) um on the antenna input net ``ant_tdata[121]``, whose pin
is at the die's west edge (y = 174.5 um) and whose net is routed in
199.1 um (87.4 um of it on M2) for 67 um of distance. The ECO passes'
slew split left it, as it leaves every net driven from a port, at
315.6 and 321.3 ps on the flow's extraction in the second and third
electrical passes. Everything else passed: setup +64.7 ps, hold
+11.7 ps, cell area 1,806.3 um2, 136.15 mW, routing, LVS, DRC, IR drop,
equivalence, the benches and gate-level simulation. The antenna input
nets ran 1.52 times their distance in the median and up to 4.10 times
(``runs/tests/port-net-routes.py``; whole-10: 1.56 and 4.23; t31: 1.59
and 5.03), 12 of them over 200 um.

The clock-pin buffers kept every trunk side branch's global-route guides
on M6 and M7, as in t31, but the detailed router took the west clk_fast
and clk_smp branches partly onto M5 (55.2 and 68.2 um of 142.4 and
140.1 um), beside their M7 guides; in t31 it did so on 18.1 um of one
branch. The guides bound the branches' layers; the detailed router
does not keep to them wholly.

Every own check passed at both levels (``make -k checks`` inside the
run): check-scan-top 490,629 bits with none wrong; check-clock-top with
skew within clk_fast, clk_half and clk_smp of 75.1, 68.5 and 69.0 ps at SS
and 45.0, 55.4 and 55.2 ps at FF, 73.3 and 73.9 ps at the clk_fast /
clk_half and clk_fast / clk_smp crossing flops at SS and 59.1 and 53.8 ps
at FF (whole-10: 92.8, 70.0, 83.9 and 58.4 ps), insertion at most 502.5 ps
(clk_fast) and 522.7 ps (divided) at SS against 595 and 714 ps;
check-flat with every ordered pair met at SS and FF (worst setup
+15.2 ps, clk_fast to clk_fast at SS; worst hold +10.3 ps, clk_smp to
clk_smp at FF); the partition's reset, gating, scan, clock, layout and
flat checks. The partitions' clock pins of a clock came within 2.5 ps
(gated clk_fast) and 4.6 ps (clk_smp) at SS and 2.5 and 3.7 ps at FF
(``final_clock_pins.txt``; whole-10: 8.9, 19.2, 8.7 and 18.5 ps). The run
ended at 23:50:45 (9,346 s) with ``make`` status 2 on the top's verdict;
the crossing report it wrote in the clone is not committed.

5 Outcome
=========

The change is not taken into the flow, since the top fails sign-off.
What it shows: the second buffer beside each scan_out pin removes the
flat over-limit transitions at the buffers that the partitions' scan
outputs drive, and the clock-pin buffers again bring the partitions'
clock pins close together at both corners; both levels' own checks pass
with them. The top's single miss is an antenna input net, the weakness
that records t31 (sections 4 and 5) and whole-10 share: nets driven from
ports across the partitions, routed up to four or five times their
distance, which no ECO pass repairs. Taking either change in needs those
nets bounded first; record t31, section 5, names the partitions' via
stacks as the lead.
