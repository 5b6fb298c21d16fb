.. ===========================================================================
.. t31.rst -- test t31: a buffer beside each partition clock pin
.. ===========================================================================

====================================================
t31: partition clock trunks on the clock layers
====================================================

1 Cause
=======

On whole-10's final database (``runs/tests/trunk-routes.py``) the nets
from the trunk roots to the two side buffers of each clock run on M6
and M7 (128 to 134 um), as ``route_clock_layers`` sets, but the side
branches from those buffers to the partitions' clock pins do not: the
west clk_fast and clk_smp branches run 128.9 of their 133.6 and 135.2 um
on M5, and the other four on M3 to M7 in varying shares (east clk_half
124.6 um on M7, west clk_half 77.9 um on M5 and 22.4 um on M3). Their
global-route guides (``global_route.odb``) are on the same layers, so the
global router put them there.

The global router gives a clock net the clock layers only when no
register clock pin hangs on it, and the clock pin of the partition's
timing view is one: the side branches, which drive the partitions'
clock pins directly, count as leaf nets of the tree and are routed on the
signal layers M2 to M7, like any net. That makes their routes depend on
the rest of the routing in the side channels: in whole-7 the east
clk_half branch ran 238 um for pins 132 um apart, and in test t29 the
west clk_smp and clk_half branches 208 and 195 um (record t29). The
three branches to one partition also take different layers, so their
delays differ at each corner differently.

2 Test
======

The change (``runs/tests/t31-trunk-pin-buffers.patch``, which applies to
the commit of this record; not part of the flow): in the top's clock-tree
stage, each partition clock pin gets a buffer of its own (BUFx12, the
trunk cell), 3 um from the partition's edge in the side channel beside
the pin, the same cell at the same offset for all twelve pins. Each side
branch then drives two buffer inputs, is no leaf of the tree and stays on
the clock layers; each pin's own wire is a few microns long. The comment
of the trunk settings in ``flow/ulbf_top/settings.tcl`` changed with it.

``make signoff SIGNOFF_RUN=t31`` ran in a clone of this record's parent
commit (e3ab937) with the change committed on a branch, on 8 threads,
with ``build/`` linked to a copy of run whole-10's folders, from 18:53:50
to 21:08:35 (8,085 s), beside test t30. The changed settings file is an
input of every top stage, so the top was rebuilt from its floorplan (its
stages up to the clock tree gave whole-10's databases); the partition was
not rebuilt and its sign-off ran on whole-10's partition. ``make`` ended
with status 2 on the top's sign-off verdict. Verdicts::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ulbf_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

3 What the change did
=====================

Clock-tree stage: the pin buffers add about 16 ps to each pin at SS on
placement estimates, so the register trees were no longer late against
the partition registers less their lead (clk_smp 1.0 ps past, against
17.2 ps in whole-10), and the trunks got no trunk pad (whole-10: one on
each trunk); the common pin arrival was 279.5 ps against 286.6 ps.

Routes of the side branches, on the final database (``trunk-routes.py``):

==============================  =================================  =================================
Branch                          whole-10                           t31
==============================  =================================  =================================
clk_fast west                   133.6 um, M5 128.9                 137.6 um, M7 128.9
clk_fast east                   139.0 um, M5 70.8, M7 54.1         135.9 um, M7 128.0
clk_half west                   139.4 um, M5 77.9, M7 28.7,        138.0 um, M7 128.2
                                M3 22.4
clk_half east                   146.7 um, M7 124.6                 136.7 um, M7 127.9
clk_smp west                    135.2 um, M5 128.9                 139.0 um, M7 128.2
clk_smp east                    142.3 um, M7 64.6, M5 36.5,        152.8 um, M7 110.8, M6 23.0,
                                M3 28.0                            M5 18.1
Pin nets (12)                   none                               2.1 to 3.3 um, M2 to M4
==============================  =================================  =================================

The global-route guides of all six branches lie on M6 and M7 (132 to
133 um on M7 each); the detailed router took 18.1 um of the east clk_smp
branch onto M5 beside its guides.

Clock arrivals at the partitions' pins, from the flow's final report
(``final_clock_pins.txt``, its macro pins of the gated clk_fast branch and
of clk_smp, which are the partitions' pins alone; the SRAMs hang on
clk_half), over the four partitions:

=============  =====================  =====================
Clock, corner  whole-10               t31
=============  =====================  =====================
clk_fast, SS   264.0 to 272.9 ps      272.4 to 276.8 ps
clk_smp, SS    257.2 to 276.4 ps      271.9 to 281.1 ps
clk_fast, FF   212.9 to 221.6 ps      215.1 to 218.8 ps
clk_smp, FF    207.7 to 226.2 ps      213.3 to 221.5 ps
=============  =====================  =====================

The own checks all passed, the clock checks with these figures against
whole-10's:

=========================================  =================  =================
check-clock-top figure                     whole-10           t31
=========================================  =================  =================
Skew within clk_fast / clk_half / clk_smp  52.0 / 83.2 /      60.7 / 70.4 /
at SS                                      83.7 ps            81.7 ps
The same at FF                             48.6 / 61.3 /      38.5 / 53.8 /
                                           57.5 ps            54.7 ps
Crossing flops clk_fast / clk_half, SS     92.8 ps            49.0 ps
and FF                                     83.9 ps            54.4 ps
Crossing flops clk_fast / clk_smp, SS      70.0 ps            79.6 ps
and FF                                     58.4 ps            53.5 ps
Insertion at SS, clk_fast / divided        454.9 / 511.0 ps   468.2 / 489.5 ps
=========================================  =================  =================

check-flat met every ordered pair at SS and FF (worst setup +14.8 ps,
clk_fast to clk_fast at SS; worst hold +10.4 ps, clk_smp to clk_smp at
FF, against +12.5 ps in whole-10). check-scan-top compared 490,629 bits
with none wrong; check-layout-top and the partition's checks passed as
in whole-10. The crossing report was written from this run in the clone
and is not committed.

Top sign-off: setup +62.0 ps at SS, hold +13.0 ps, cell area
1,788.7 um2, 136.11 mW, IR drop passing, routing, LVS and DRC clean. The
ECO passes: the ``eco`` pass's router stopped once with DRT-1231 at
``u_sequencer.wt_data[115]_reg/SE``, an instance that the pass had not
touched, recovered as the flow does, and ended the pass at 395
violations; the first electrical pass's router took them to 0.

4 The electrical miss
=====================

Sign-off failed on slew at three pins at SS, two at TT and one at FF, in
both modes: ``hold10480/A`` 0.4225 ns at SS and 0.3826 ns at FF, and
``input4304/A`` 0.35 ns at SS. Both are on antenna input nets driven
from a port: ``ant_tdata[253]`` (pin on M6 at the die's west edge, at
y = 88.0 um, to a hold buffer at (68.0, 87.9) um) is routed in 261.8 um,
and ``ant_tdata[123]`` (to the input buffer at (66.1, 174.0) um) in
270.0 um, each for about 67 um of distance across the west partitions.
The ECO passes' slew split leaves a net driven from a port to the
repair, and the repair left these; the logs of the electrical passes
list ``ant_tdata[123]``, ``[253]``, ``[263]`` and ``[289]`` as left.

This is not new with the change. The antenna input nets cross a
partition from the pin to a buffer beside the partition's pin edge, and
their routes are long throughout (``runs/tests/port-net-routes.py``, 385
nets, routed length against the Manhattan distance from pin to load):

=========================  ================  ================
Figure                     whole-10          t31
=========================  ================  ================
Median ratio               1.56              1.59
90th percentile            2.31              2.41
Largest                    4.23              5.03
Nets over 150 / 200 um     44 / 6            53 / 13
Longest                    282.9 um          338.2 um
                           (ant_tdata[269])  (ant_tdata[289])
=========================  ================  ================

In whole-10 the electrical passes also left ``ant_tdata[269]`` and
``[274]`` at 289 to 312 ps on the flow's extraction, and sign-off read
them under the limit (worst slew 0.290 ns). The guides of
``ant_tdata[123]`` in t31 cross the partition on M6 and M7 and then run
north in the channel to y = 220 um before coming down on M5 and M3 to
the buffer at y = 174 um: the detour is taken where the route has to
come down from M6 to the buffer beside the partition's pin edge, where
the partition pins' own wires take the lower layers. That reading is of
two nets' guides; the congestion along the pin edge was not measured.

5 Antenna nets and the partitions' via stacks
=============================================

The partitions take their supply from the top's M8 straps through via
stacks from M5 to M8, whose M6 and M7 landings stand over each
partition (15,264 supply shapes over the four partitions; on u_beam0 the
M6 landings, 0.054 by 0.6 um, stand in 64 rows 2 um apart, 13 to a row,
of both supply nets together).
A global route of whole-10's clock-tree database with the stage's
adjustments and iterations, once as it is and once with those shapes
taken out (``runs/tests/gr-partition-stacks.tcl``, 3 threads, guides
read with ``runs/tests/guide-ratios.py``; a test database only, with no
supply to the partitions), gave:

===========================================  ================  ================
Figure                                       With the stacks   Without them
===========================================  ================  ================
M6 resource (global router's count)          599,863           617,030
Extra iterations to remove overflow          27                17
Global route time                            15 min 26 s       5 min 44 s
Antenna nets, guides / distance, median      1.90              1.36
The same, 90th percentile and largest        2.98 and 4.75     2.36 and 3.33
Antenna nets with guides over 200 um         37                4
Partition input nets (938), guides / half    1.32 and 1.80     1.31 and 1.70
perimeter, median and 90th percentile
===========================================  ================  ================

The stacks take 3% of M6's resource by the global router's count, yet
without them the antenna nets' guides come near their distance and the
route takes a third of the time. A reading, not traced further: each
landing cuts 0.6 um of every 2 um of M6 tracks at its column, across the
whole partition, which the antenna nets cross. The guides of the nets into the partitions change
little, so their detours (section 6 of record whole-10) have another
cause, in the side channels. A grid that feeds the partitions through
fewer stacks, or keeps their landings out of the antenna nets' rows, is
the lead for the antenna nets; it changes the partitions' supply and was
not run.

6 Outcome
=========

The change is not taken into the flow, since the top fails sign-off.
What it shows: with a buffer beside each partition clock pin, every side
branch is routed on the clock layers, the partition pins of a clock lie
within 4.4 ps (clk_fast) and 9.2 ps (clk_smp) at SS against 8.9 and
19.2 ps, and the clk_fast / clk_half crossing skew falls from 92.8 to
49.0 ps at SS. The miss comes from a weakness that whole-10 shares by a
smaller margin: antenna input nets, driven from ports and routed up to
five times their distance, which no ECO pass repairs. Taking the change
in needs those nets bounded first (their input buffers away from the
partition's pin edge, or a repair of port-driven nets in the ECO
passes).
