.. ===========================================================================
.. top-r2.rst -- top reruns stopped at detailed routing
.. ===========================================================================

=============================================
top-r2: top reruns stopped at detailed routing
=============================================

1 Changes from top-r1
=====================

The top was run again on the views of beam-r3 (commit 3f0b6c3) with these
changes, each aimed at a miss of run top-s1:

- the top's own scan chains (four, on ``scan_in[19:16]``);
- balance and setup repair with the SS corner alone, since with two corners
  loaded the timer read clk_smp 22 ps early at SS on the routed top-r1;
- the register trees balanced again on the global routes, 30 ps ahead of
  the partition registers;
- hold repaired at both corners just before detailed routing;
- via stacks onto the partitions cut to 8 rows (M6.W.2) and an M8 mesh of
  twice the straps at half the width (VDD drop at the partitions);
- a 40 nm routing blockage on M2 and M3 around each partition, for the M2
  spacing violation next to u_beam3.

2 Run a: with the routing band
==============================

Global routing ended with no overflow after 24 extra rounds (1,143 s). The
second balance moved the register trees to within 12 ps of their targets,
as the following lines of ``global_route_balance.txt`` show::

    root                         clock                target     before      after     pads
    registers_clk_fast_gated7381 clk_fast_gated        416.7      400.1      425.2       +1
    registers_clk_half7385       clk_half              412.2      417.9      417.9       +0
    registers_clk_smp7389        clk_smp               436.9      453.1      428.4       -1
    registers_root7393           clk_fast              416.7      391.0      416.4       +1

Hold repair before detailed routing added 294 buffers. Detailed routing did
not converge: it stood at 20 violations (19 of them M2 spacing) from the
12th round and at 15 in the 49th, at about 3 minutes a round, against 1
violation in top-r1. The run was stopped there. The band around the
partitions is the change that bears on M2 next to the partitions, so it was
taken out.

3 Run b: without the band
=========================

Global routing from the same clock-tree database, without the band, again
had no overflow. The second balance took one balance buffer out behind the
clk_half root, and the tree's mean arrival then read 15 ps later rather
than 20 ps earlier (437.7 to 452.5 ps against a target of 412.7 ps). Hold
repair before detailed routing then found 1,907 endpoints and stopped::

    [INFO RSZ-0032] Inserted 2619 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A first attempt of this run also released ``scan_en`` for the hold repair,
as the partition's flow does, and stopped the same way. The balance now
puts a buffer back when taking it out makes a tree later, and ``scan_en``
stays held at the top. Detailed routing now stops after 40 rounds.
