.. ===========================================================================
.. t33.rst -- test t33: supply stacks over the partitions and side buffers
.. ===========================================================================

====================================================
t33: supply stacks over the partitions, side buffers
====================================================

1 Cause
=======

The top reaches each partition's M5 supply straps from its M8 straps
through a via stack at every crossing of the same net. On whole-10's
supply grid each stack has 8 rows of cuts, and its M6 landing is a bar
0.054 um wide and 0.6 um tall across the M6 tracks, one every 2 um at
each of the 26 strap columns of a partition. Of u_beam0's 2,013 M6
tracks, 1,309 (65%) run unbroken from its west edge to its east edge
(``runs/tests/partition-free-tracks.py``), and the widest band of
adjacent free tracks is 29 tracks (1.9 um).

The worst antenna net of whole-10, ``ant_tdata[269]`` (282.9 um for
66.9 um), shows the effect in its global-route guides on
``detail_route.odb``: from its pin at y = 77.6 um it climbs on M5 in the
partition's unobstructed edge margin, then steps across the partition on
M6 segments of one strap column (about 5.4 um) with an M7 jog between
each, and comes down to its hold buffer in the west channel from the
south on M5 and M3. The beam stream net ``beam_tdata[85]`` (247.3 um for
66.2 um) likewise leaves its output buffer along the channel, crosses on
M6 and M7 and runs the last 83 um on M4 and M3 in the partition's edge
margins (the partition's obstruction leaves 1.06 to 1.08 um free along
its outer edges). Both nets come down to, or leave, a port buffer in the
column along the partition's pin edge, where the partition pins' own
wires take the lower layers.

2 Tests
=======

Each variant was judged on whole-10's databases. The global route is the
stage's (adjustments, 30 congestion rounds) on whole-10's ``cts.odb``
with the variant's supply grid, on 3 or 4 threads, read with
``runs/tests/guide-ratios.py``. Sign-off's drop is ``signoff run
signoff/ulbf_top.toml --only power,ir`` on whole-10's ``final.odb`` with
the variant's supply grid, in a copy of whole-10's folders. The grids
were built by the flow's pdn stage on whole-10's floorplan with the
setting changed, and moved into the later databases with
``runs/tests/pdn-transplant.py``; whole-10's own grid moved the same way
read 1.87%, as in whole-10. Fewer stacks were made with
``runs/tests/partition-stacks.tcl``, and moved side buffers with
``runs/tests/side-buffers-gr.tcl``.

The table gives, for each variant, the unbroken M6 tracks over u_beam0,
sign-off's drop at the top (limit 2.5%), and the global route.

==============================  =======  =====  ===========  ======  ==================  ======
Supply over the partitions      M6 free  Drop   GR time      Rounds  Antenna guides /    Over
                                                                     distance, median /  200 um
                                                                     90th / largest
==============================  =======  =====  ===========  ======  ==================  ======
Every stack, 8 rows (whole-10)  65%      1.87%  15 min 26 s  27      1.90 / 2.98 / 4.75  37
No stack (record t31)           100%     none   5 min 44 s   17      1.36 / 2.36 / 3.33  4
Every other M8 pair, 8 rows     83%      2.95%  7 min 14 s   17      1.57 / 2.81 / 5.56  26
One M8 pair in four, 8 rows     91%      3.70%  7 min 12 s   17      1.44 / 2.50 / 4.78  11
Every stack, 2 rows             89%      2.85%  5 min 48 s   15      1.64 / 2.64 / 5.06  19
Every stack, 4 rows             81%      2.24%  6 min 16 s   16      1.72 / 2.70 / 4.26  17
==============================  =======  =====  ===========  ======  ==================  ======

The global router's own report of M6 resources over the whole die reads
599,863 with whole-10's stacks (record t31), 605,364 with 4 rows,
609,876 with 2 rows, 608,507 and 612,830 with every other and one in
four M8 pairs, and 617,030 without stacks. It counts a landing by its
area, so it shows little of the change in unbroken tracks. M7 keeps 971
of its 1,023 tracks over u_beam0 unbroken (95%) in every
variant, since a stack's M7 landing is cut only along its own strap
column. The partition-input nets' guides stay at 1.30 to 1.32 times
their half perimeter in the median throughout.

Sign-off's drop rises with fewer stacks or fewer cuts, since the top's
analysis carries each partition's 19.84 mW along the partition's 0.12 um
M5 pins to the nearest stack. The worst point lies in u_beam3
(152.98, 64.40) with every other pair and in u_beam0 (31.27, 193.23)
with 2 rows. Of the variants that free M6 tracks, only 4 rows stays
within the top's 2.5%.

Moving the side pins' port buffers away from the pin edge was tried on
the 4-row grid: in 4 columns 1.08 um apart from 0.6 um inside the
channel, and in one column 4.6 um inside it. Both legalized with cells
moved up to 73 um, raised M6 demand from 172,928 to about 246,000
global-route units and left congestion after 30 rounds (GRT-0116, 50
and 25 overflowing edges). Why the demand rose that far was not traced.

3 Global route after repair
===========================

Test t30 had stopped in the incremental global route after the repair
on global routes (2 h 53 min without ending). The global-route stage of
t30's views (with the kit's input limit) was run again on t30's
clock-tree database with every other M8 pair's stacks (4 threads): the
first route took 4 min 21 s, the repair found 579 slew misses and
inserted 1,040 buffers, and the incremental route ended within the
stage's 11 min 11 s. With the flow's new sequence (the repairs' nets
routed incrementally before legalization, then a full global route) the
same stage took 17 min 16 s, the full route 8 min 53 s with no
congestion left.

4 Congestion of the first global route
======================================

Run rc1 (the flow of section 5, record runs/rc1.rst) routed its
detailed routes with the antenna nets at 1.39 times their distance in the
median and up to 4.55 (whole-10: 1.35 and 4.23) and the beam nets at
1.96 and 4.15 (whole-10: 2.00 and 3.74), read by the new bus-route check
on each run's ``detail_route.odb``; the stacks of 4 rows did not shorten
the detailed routes. Their guides already held the detours, so the first
pass of the global route on rc1's ``hold_shift.odb``, with no congestion
rounds, was read (``runs/tests/gr-first-pass.tcl``, 3 threads, 2 s of
routing; ``runs/tests/congestion-regions.py``):

================  ==========  =======  ========
Region            Direction   Entries  Overflow
================  ==========  =======  ========
West partitions   Horizontal  763      938
West partitions   Vertical    28       39
West channel      Vertical    236      578
SRAM columns      Both        496      1,240
East channel      Vertical    418      7,290
East partitions   Horizontal  571      733
East partitions   Vertical    3,819    19,325
================  ==========  =======  ========

Of the 343 nets named in the vertical entries over the east partitions,
308 are bits of the sample bus (``smp_data``) that one crossing buffer
in the east channel carries to both u_beam3 and u_beam1. The two
partitions take each bit at the same height on their pin edges, 129 um
apart, so 384 vertical wires of about 130 um run on M7 in the 11 um
along the east partitions' pin edges, where the beam nets have to cross
and come down to their buffers. The congestion rounds then send those
nets round the partitions. The west partitions take the bus from
registers in the west strip and show a tenth of that overflow. The fix
is a floorplan matter (a copy of the bus register beside each
partition's pins, or the pins' order along the edge) and was not made.

5 Outcome
=========

The flow takes stacks of 4 rows (``pdn_partition_via_rows``, 81% of the
M6 tracks unbroken, 2.24% of drop on whole-10) and the full global route
after repair. The antenna nets' guides stay well above the target of
1.2 times their distance in every variant that meets the drop, and
moving the port buffers made the route worse. The stacks are one cause;
the main one is the sample bus's vertical wires along the east
partitions' pin edges (section 4), which was not removed.
