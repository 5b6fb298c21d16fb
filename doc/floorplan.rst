.. ===========================================================================
.. floorplan.rst -- top floorplan, pins and power grid
.. ===========================================================================

==========================================
Harmotome-ULBF top floorplan
==========================================

1 Design
========

The top is a rectangle of four hardened beam partitions around a vertical
spine. u_beam0 stands above u_beam2 west of the spine (R0), and u_beam1
above u_beam3 east of it (MY), so that every partition's pin edge faces the
spine. The spine holds the 11 SRAMs in two back-to-back columns and the
top's own logic in the channels that their pin edges face. Host pins enter
the spine's north end and clock and test pins its south end. The antenna
pins lie on the west edge and the beam and strobe pins on the east edge,
and their buses cross the partitions on M6.

The floorplan script derives every size below from the partition's outline,
the SRAM's outline, the number of SRAMs and the top's synthesized cell
area. It finds the macros by their master, never by a list of instances.
The figures in this document come from a run with the partition's
hand-off views (its routed abstract and Liberty).

2 Die size
==========

2.1 Height
----------

The die height is set by the two stacked partitions. The north partitions
start at the first multiple of 0.192 um above the south ones, which keeps
their M4 pins on the top's M4 tracks, and the die height is rounded up to
a whole row (0.27 um).

2.2 Width
---------

The die width is twice the partition width plus the spine. The spine is
the SRAM columns plus one logic channel at each pin edge. Macro positions
are rounded up to the site width (0.054 um).

The main sizes are given in the following table.

=============================  ======================  ==========================================
Figure                         Value                   Derivation
=============================  ======================  ==========================================
Partition outline              66.258 x 130.410 um     partition abstract (run rc4)
SRAM outline                   16.720 x 42.000 um      fakeram_256x64
North partition origin         y = 130.560 um          130.410 um up to the 0.192 um grid
Die height                     261.090 um              130.560 + 130.410 um up to a whole row
SRAM column                    6 SRAMs, 253.92 um      6 x 42 um + 5 gaps of 0.384 um
Logic channel                  9.936 um                the minimum, above the area need (6.7 um)
Spine width                    53.352 um               2 channels + 2 columns + rounding
Die width                      185.868 um              2 x 66.258 + 53.352 um
Die area                       48,528 um2
=============================  ======================  ==========================================

The first estimate of the architecture plan (185 x 205 um) took a
partition of 49 x 99 um. The partition came out at 66.3 x 130.4 um, which
makes the die taller, and the taller spine holds the SRAMs in two columns
of six in place of three of four, which keeps the width.

3 SRAM spine
============

3.1 Columns
-----------

A column holds as many SRAMs as fit in the die height less 0.96 um at each
end, with 0.384 um between neighbours (6 here). The number of columns is
the SRAM count over that (2). The columns stand back to back: the west
column is placed R0 with its pins facing the west channel, and the east
column MY with its pins facing the east channel.

Word w of both codebook banks feeds one bank multiplexer. The SRAMs
therefore fill the columns one after the other from the north end, in the
order of word and then bank, so that the two macros of a word stand one
above the other and their read data meet in the channel beside them. The
west column holds words 0 to 2 and the east column words 3 and 4, with
the schedule SRAM below them. The south slot of the east column stays
free. The placement is given in the following table.

====  ======================================  ======================================
Row   West column (R0)                        East column (MY)
====  ======================================  ======================================
1     u_bank0_ram0                            u_bank0_ram3
2     u_bank1_ram0                            u_bank1_ram3
3     u_bank0_ram1                            u_bank0_ram4
4     u_bank1_ram1                            u_bank1_ram4
5     u_bank0_ram2                            u_schedule_ram
6     u_bank1_ram2                            free (clock and reset logic)
====  ======================================  ======================================

A first placement filled the slots by rows, alternating the columns. Every
word then had one bank in each column, and its read data crossed the
spine to the multiplexer.

3.2 Channels
------------

A logic channel must hold the top's cells at 50% utilization with room for
1.8 times the synthesized area (scan, buffering, hold repair). It is kept
at least 9.936 um (184 sites) wide for the pin escapes of a six-high SRAM
column and a partition edge, which routing has yet to confirm. The area
need is 6.7 um, so the minimum sets the width. Vertical routing can also
use M5 and M7 over the SRAMs, which block only M1 to M4.

The channels as placed are listed in the following table, measured between
the macros' outlines.

=======================================  ============  =======================================
Channel                                  Width         Faced by
=======================================  ============  =======================================
West partitions to west SRAM column      9.936 um      partition pins, SRAM pins (logic)
Between the SRAM columns                 0.020 um      backs of both columns (plain)
East SRAM column to east partitions      9.956 um      SRAM pins, partition pins (logic)
Between north and south partitions       0.120 um      no pins (plain)
Between SRAMs in a column                0.384 um      no pins (plain)
Free slot, south of the east column      26.696 um     clock and reset logic (logic area)
=======================================  ============  =======================================

Every channel between macros is at most 10 um wide. The free slot is a
logic area, not a channel.

3.3 Crossings of the SRAM columns
---------------------------------

The SRAMs block M1 to M4, so a net from one logic channel to the other
crosses the columns on M6, the only horizontal layer above them. The
broadcast of the samples, the write data of the SRAMs and the weight
buses all cross there. Repair buffers such a net by distance, which splits
its loads into groups that cross the columns once each: the samples
crossed twice, once for the north and once for the south partitions.

The resize stage therefore gives every net with two or more loads beyond
the columns a buffer in the far channel, 2.7 um from the column edge, for
each partition among those loads and one for the cells among them, so
that the net crosses once for each. The buffers that timing-driven
placement keeps are removed first, since they split the same nets. Up to
run rc1 one buffer drove all far loads. It then carried each sample bit to
both east partitions, whose pins for the bit stand 129 um apart, and the
384 wires between them ran on M7 along the east partitions' pin edges,
where the first global route of rc1 was over capacity at 3,819 vertical
edges (record t33, section 4). With a buffer for each partition the same
placement read none there. The nets that reach across the columns after
placement are counted in the following table (runs before rc1).

===========================================  =================  ==============
Placement                                    Nets across        Of them, buses
===========================================  =================  ==============
Slots by rows, repair buffers only           1,680              smp_data 766
Slots by word, one buffer for each crossing  1,060              smp_data 0
===========================================  =================  ==============

A net with a single load beyond the columns crosses once anyway and is
left alone. Most of the 298 logic nets that still cross belong to the
weight multiplexers, whose inputs come from both columns.

3.4 SRAM pin edges
------------------

The SRAM's pins are M4 slivers on its pin edge, and its obstruction covers
M1 to M4 up to that edge. The router of run top-r3 dropped to M2 beside
seven of these pins and left the wire within 15 nm of the obstruction. The
floorplan therefore puts a strip of M2 blockage 0.216 um wide along the
pin edge of every SRAM, inside the 0.54 um halo, so that a pin is left on
M4 or M3 and reaches M2 only clear of the macro.

The obstruction covers M4 up to the pin edge as well. In run whole-1 the
router ended M4 wires of nets that pass along the east column (branches of
the sample bus to the partitions, wire buffers) against that edge, one
track beside an SRAM pin: six spacing and end-of-line violations at
x = 108.849 um that 15 more rounds did not move. The floorplan therefore
also puts a strip of M4 blockage 0.216 um wide along each pin edge, open
at each connected pin by the pin's height and 0.072 um either side, so
that a pin's own wire comes in on its track and other nets' wires stay off
the edge. The blockage counts as wide metal, which the kit spaces 0.072 um
from any wire: with gaps of one minimum spacing (0.024 um) a test route of
the top stood at 3,277 M4 spacing violations after six rounds, and with
0.072 um at 24 after eight, against 172 after eight in run whole-1.

Run whole-2 left two M4 shorts and one M4 spacing violation at the east
column's pin edge (x = 108.96 um). Each was a net that ran along the strip
on M3 or M5 (net6713's vertical trunk at x = 108.945 um) and dropped a via
onto M4 inside a gap, on the track on which a pin's own wire came in.
Strips of M3 and M5 blockage along the pin edges as well were tested on
run whole-2's database before detailed routing. With strips of 0.216 um,
global routing kept 5 overflowing edges after 30 rounds (over the west
partitions' east edge, x = 60.4 um). With 0.144 um it ended without
overflow, but detailed routing left 10 violations instead of 2: eight M4
shorts of the same kind just outside the strips, at both columns
(x = 75.0 to 75.2 um and 109.0 to 109.2 um), and two M2 spacing
violations against the M2 strip. The vias moved out with the strips, and
the conflict on the pin tracks stayed, so the strips were not kept.

Two more tests on the same databases: taking out the wires of the nets of
the three violations left by run whole-2's last ECO pass and routing them
again left three violations of the same kind on the same two passing nets
(15 rounds); and an M4 strip without gaps, which leaves the pins to be
reached from M5 alone, completed pin access but stood at 2,911
violations after six rounds (54 in run whole-2), and was stopped.

The nets in those conflicts are not the SRAMs' own at that pin: they are
write-data nets that two SRAMs of the east column share (``wd_in``, each
behind a long-wire buffer), or wire nets of the repair, which run
vertically along the column 0.1 um from its pin edge. So the global router
now keeps back 80% of M3 and M5 over a strip 1 um wide along every SRAM
pin edge (``route_pin_edge_*`` in the top's settings, set by
``top_route_adjustments``), which
leads such nets' vertical wires away from the pins while the pins' own
wires still come in on M4. A test route of run whole-2's database before
detailed routing, with that adjustment, reached no violation after eight
rounds, in 12 minutes on 6 threads, against 2 left after 40 rounds and
33 minutes in run whole-2. Run whole-3 was built before this change.
In that test the adjustment applied to the detailed-routing stage's global
route alone. The flow applies it in every stage that routes globally, and
a rerun of the top from commit bbb6280 in a copy of run whole-3's folder
(stopped when detailed routing began) routed globally without overflow in
1,263 s (773 s in whole-3), but its hold repair before routing then found
1,704 endpoints and inserted 4,021 buffers, against 1,466 in whole-3. The
cause was not read. The adjustment is therefore confined to the stage
that routes for the detailed router, ``detail_route`` (its incremental
route of the repair after hold and its second, full global route;
``top_route_adjustments 1``); the other global routes keep the layers'
adjustments alone. The ECO passes used it too at first (commit fae1bbb),
but in run whole-4 the incremental global route of the FF shift pass (23
hold buffers) then ended with congestion (GRT-0116) and stopped the run,
after the functional hold pass and the SS shift pass had routed with it;
from commit 03f5e89 the ECO passes route without it. A test route of run
whole-3's database before detailed routing (its ``hold_shift.odb``, at
commit 40c4b2a with this change, 8 threads) routed globally without
overflow in 22 minutes (10.5 in whole-3) and reached no router violation
after nine rounds and 10 minutes (whole-3: 6 left after 40 rounds).

In that global route the tool warned six times of an underflow (GRT-0114,
"reducedCap: 0, 65535"): where the strip meets a global-routing edge
whose M3 capacity is already 0, the reduction wraps round to 65,535, and
the layer's derated M3 capacity reads 621,094 against 237,927 without the
strips. Those six edges then carry M3 without a limit in the global
route; the detailed router, which checks the real tracks, routed the
design without a violation all the same. The same test with the
adjustment on M5 alone, which raised no underflow, routed globally in
17 minutes and stood at 1 violation from the ninth round to the
thirteenth (4 threads), when it was stopped; M3 therefore stays in the
adjustment. The electrical ECO passes, run with it on run whole-3's ECO
database (routed before this change), left 1 violation of the same class
at the east column (``sram_wd[23]`` against ``u_bank0_ram4.rd_out[35]``
on M4 at x = 108.93 um) after 15 rounds.

Run whole-4 routed with the adjustment in detailed routing and ended that
stage at 0 violations, but two things came with it. Its full global route
took one branch of the clk_smp tree round a detour: the net
``clknet_2_1_0_clk_smp``, which whole-3 routed east on M6 at y = 86.1 um,
ran down to y = 40 to 47 um on M4 to M6 and back, the extracted resistance
to ``clkbuf_leaf_41_clk_smp`` rose from 1,154 to 3,550 ohm (an Elmore
delay of about 38 ps against 8 ps, computed from each run's
``final.spef``), that leaf's stage took 134.8 ps against 64.2 ps, and
check-clock-top read clk_smp skew at SS at 104.6 ps against the limit of
100 ps. Why the global router chose the detour was not read further. And
the ECO passes, which route without the adjustment, left three violations
at the east column's pin edge (signoff/pending, run whole-4). From commit
df88c39 detailed routing and the ECO passes route without the adjustment,
and each then takes the nets that the router's report names, removes their
wires, routes them globally again with the adjustment and runs detailed
routing once more, at most twice (``top_reroute_violations``). Tests on
run whole-4's databases, at 4 threads: detailed routing without the
adjustment from its ``hold_shift.odb`` followed whole-3's course (4,940
violations after the first round, 906 after the second, the same figures
as whole-3), where the test ended unfinished; a reroute of the three violations of
its last ECO database went to 1 violation in its first round (about 15
minutes); its second round, on ``net11696`` and one other net, stood at
16 after its first iteration, where that test ended unfinished. ``net11696`` is a
two-pin net whose pins both lie 0.9 um from the east column's pin edge,
56 um apart, so its route runs along the column whatever the adjustment.
A wider placement keep-out along the pin edges, which would move such
pins off the edge, was not tried.

Run whole-5 (commit df88c39) took the clk_smp branch back to whole-3's
course (check-clock-top: 53.6 ps within clk_smp at SS), but the reroute
mended nothing. Detailed routing ended at 1 violation, the short that
whole-3 left, and the two reroute rounds ended at 1 again; the first ECO
pass's incremental route then mended it. Each ECO pass's route mended
what the pass before it had left and made new conflicts at the east
column's pin edge, and there the reroute rounds went from 3 entries to 3
and 3 (setup pass), from 3 to 6 and 9 (FF electrical pass) and from 3 to
6 and 8 (SS electrical pass). Sign-off read 2 M4 shorts in the end, both
of one net: the output of a buffer that the FF electrical pass put into
a net of 41 AO21x1 loads placed 0.7 to 3 um east of the column. The
cells nearest the edge stand 0.67 um from it, beside the halo of
0.54 um, and nets of such cells run vertically in the halo, which holds
no cell, through the pins' M4 access band. A placement keep-out of about
2 um along every SRAM pin edge would leave the band to the pins' own
wires. As a test, such a keep-out 1.5 um wide, applied by ECO to
whole-5's last routed database (5,077 cells moved, 6,824 nets rerouted),
left 2 M4 spacing entries against the obstruction at the pin edge and no
short between nets (record whole-5, section 9).

After run whole-5 the keep-out moved into the floorplan. The rows beside
every SRAM pin edge are cut back to 2.16 um (40 sites) from the edge,
halo included, over the SRAM's height and its halo (``trim_rows`` in the
top's floorplan script, ``floorplan_pin_edge_keepout``), so that no cell,
and no buffer that a later stage adds, stands there. The tool's
``cut_rows`` reads no placement blockage, so the script splits the rows
itself and keeps each row's whole sites on either side. To leave room for
the cells that stood there, the fenced strips along the partitions' pin
edges narrow from 6.48 to 4.32 um: in whole-5's final database the east
strip held about 170 um2 of cells in 1,670 um2, while the unfenced cells
between it and the SRAM halo, a strip 2.9 um wide, stood at about 62%.
With both changes each side of the spine keeps 3.46 um for the unfenced
cells. The buffers that carry a net across the SRAM columns stand 2.7 um
(was 1.5 um) into the far channel, clear of the keep-out. The reroute
rounds are off (``route_reroute_rounds`` 0), since in whole-5 they mended
nothing and took about 90 minutes.

A rerun of the top with the keep-out, on whole-5's partition (commit
b4f965d, 8 threads, stopped in the ECO passes), showed the next class:
detailed routing left 3 violations, all of ``u_bank0_ram3.rd_out[54]``.
That SRAM output runs 52 um south along the east column to its two loads
at y = 177 um, took the empty band at x = 108.9 um, and turned east on M4
on the track of ``u_bank1_ram3.rd_out[38]``'s pin, which it shorted; the
setup ECO pass left the same net's 2 entries. Two tests on that rerun's
database before detailed routing, 4 threads each: the global-route
adjustment of M3 and M5 along the pin edges (``top_route_adjustments 1``)
in the stage's full global route ended with congestion (GRT-0116, 4
overflowing M6 edges after 30 rounds) and stopped; obstruction strips of
M3 and M5 0.3 um wide along every pin edge routed globally without
overflow and in detail to 0 violations after 9 rounds (5,647 after the
first). So the floorplan's pin-edge strips are M2 at 0.216 um and M3 and
M5 at 0.3 um (``floorplan_pin_edge_layers``). The M3 and M5 strips that
overflowed global routing in the test on whole-2 stood among cells; these
stand inside the empty keep-out band, which leaves 1.86 um of it to
vertical wires.

Run whole-6 (record whole-6), with the keep-out and the strips from the
floorplan on, ended detailed routing at 0 violations after eight rounds,
every ECO pass at 0, and sign-off's routing and LVS checks passed. Its
hold repair before routing inserted 3,687 buffers, against 1,466 in
whole-5 and 1,443 in top-k1 without the strips; the cause was not read.

4 Pins
======

Pins are placed after the power grid, on tracks of their layer that are
clear of supply shapes, spread evenly over their span and at least 2.16 um
from the corners. Side pins on M6 also stay out of the bands under the M8
straps, because the via stacks down to the partitions' M5 straps block M6
there every 2.7 um. The sides are given in the following table.

==========  ======  =====  =====================================================  ===================
Side        Pins    Layer  Ports                                                  Span
==========  ======  =====  =====================================================  ===================
West        385     M6     ant_tvalid, ant_tdata                                  die height
East        134     M6     ctl_*, beam_tvalid, beam_tuser, beam_tdata             die height
North       121     M5     s_axil_*                                               spine
South       46      M5     scan_in, test_mode, scan_en, rst_n, clk_fast,          spine
                           sysref, scan_clk, scan_out
==========  ======  =====  =====================================================  ===================

West and east pins run over the partitions, which leave M6 free. On the
south side clk_fast falls at the middle of the spine, next to the free
slot.

5 Placement of the top's cells
==============================

Three fences steer global placement, one for each group in the following
table. The legalizer then works without them, because it fails its own
fence check on cells that it has placed inside a fence.

==================  ====================================  ==========================================
Fence               Cells                                 Outline
==================  ====================================  ==========================================
west_inputs         input registers and markers, drive    4.32 um strip along the west partitions
                    registers of u_beam0 and u_beam2
east_collector      output collector, drive registers     4.32 um strip along the east partitions
                    of u_beam1 and u_beam3
south_clocks        test clock mux, clock gates, phase    free slot, lowest 8.1 um
                    counter, sysref aligner, the four
                    reset synchronizers of the top level
                    and the release sequence
==================  ====================================  ==========================================

Each partition's run and reset pins are driven by four registers of its
own (``u_beam<b>_drive``), which stand in the strip along its pin edge,
because its clock gates take them at the pins. The AXI4-Lite port's own
two synchronizers (``u_axil_port.u_sync_*``) are left out of the south
fence, so that they are placed with the port near the north pins.

Placed as such, the input registers average x = 66.4 um (the west
partitions end at 65.718 um), the collector x = 116.5 um (the east
partitions start at 119.070 um), and the clock and reset cells
y = 6.5 um. The rows of the spine are 21.9% full after placement and
repair.

6 Clock distribution
====================

The test clock mux and the three clock gates stand at the south end of the
spine, beside the clk_fast pin. The tree builder would move them towards
their sinks, into the middle of the spine, so they are held in place while
it runs. It builds the register trees only: the partition and SRAM clock
pins are taken off their nets first, because the builder gives macros a
tree of their own that it does not balance against the registers.

Each gate then drives two roots beside it, one for its four partition pins
and one for its register tree, so that every gate carries the same load.
A partition trunk runs from its root to one buffer in each side channel,
halfway between the north and south partition pins, and from there to the
two pins. The registers on the root ahead of the gates (phase counter,
sysref aligner, root reset synchronizers and divider clear) get a root of their own
beside the test clock mux, since at the root's early arrival each of their
paths into a gated domain would need some 300 ps of hold delay.

The three partition trunks are built alike, from the same cells at the
same places, and no pin gets a balance buffer of its own, so that the
three clocks reach each partition's pins together at every corner. A
buffer that evens out one pin on placement estimates at SS leaves it apart
once routed, and more so at FF, where wire and cell delays scale
differently (run top-r3, whose two padded east clk_half pins came about
35 ps late at SS; see the record of run top-d1). The specification
promises the partition that its three clocks arrive within 15 ps of one
another, and the partition carries that and the on-chip variation of the
trunks as inter-clock uncertainty.

Each SRAM clock pin hangs on the register tree two levels above its
leaves, at the nearest buffer. One level up, the SRAMs of run top-r6 were
clocked 55 to 100 ps after the registers at SS, and the hold of their
inputs took 2,683 repair buffers (worst -77 ps at FF), which crowded
detailed routing. The SRAMs join before the trees are balanced, because
their load makes the clk_half tree later. An SRAM's clock pin loads about
24 fF, so it is driven by a BUFx12 beside the pin, and where the branch
buffer stands farther than 30 um away, a second BUFx12 beside that buffer
drives the wire. In run whole-2 a BUFx4 beside the pin took 119 ps at SS,
and the wires of up to 120 um from the branch buffer loaded that
buffer's net (``clkbuf_3_4_0_clk_half``, 12 loads, 49 fF), so that the
registers below it were late as well.

Each register tree is then brought to the latest partition pin plus the
partition's own insertion behind its clock pin, the mean of the shortest
and longest tree in the partition's Liberty view, less a lead: 30 ps, and
70 ps for clk_smp. The top's registers then sit just ahead of the
partition's registers,
which helps both the setup paths from the top into the partitions and the
hold paths from the partitions into the top, the two kinds that run top-s1
missed. Balance buffers (BUFx4, about 20 ps each at SS) go between a
register root and its tree, beside the tree's first buffer, so that the
root keeps driving the long wire from the gate. In run top-r4 a BUFx4
beside the gate drove that wire and added 49 ps to the clk_half tree
instead of 20. When a register tree cannot come down to its target, all
three trunks get the same number of BUFx12 buffers behind their roots
(about 15 ps each at SS), which makes the target later by the same
amount. Without them, the clk_half tree of run top-r4 stood 25 ps past its
target, and hold repair took 1,643 buffers instead of 425.

The partitions' run and reset pins are driven by four registers for each
partition, placed in the strip along its pin edge (section 5), because the
partition's clock gates take them at the pins, about 240 ps before the
registers behind the gates.

The trees are balanced on estimates, and in run whole-1 the routed clk_smp
register tree came out 52 ps later than the global-route balance had it,
while the partitions' clk_smp pins came out 32 ps earlier. The top's
clk_smp registers were then the latest of that clock, 519 ps at SS against
the partitions' earliest at 417 ps (102.2 ps of skew across the
hierarchy), and the antenna input registers stood some 95 ps after the
clock's mean arrival in flat timing. The clk_smp tree is therefore led by
40 ps more. clk_half keeps its lead: its earliest and latest sinks were
both the top's (an SRAM clock pin and a register), so moving its tree
changes none of its skew. clk_fast keeps it too, since its earliest sinks
were the top's.

A register far from the tree buffer that drives it gets a chain of BUFx4
buffers of its own along the wire, one for each 30 um of wire beyond the
first (``cts_leaf_reach``). The builder drives the nine sinks of the
clk_fast_gated tree from two buffers on the spine, and in run whole-1 the
four ``rst_fast_n`` copies beside the partition pins, 45 to 90 um away,
had 127 ps of clock slew at TT against 60 ps.

Before those chains, a register-tree net whose loads span more than
150 um (half perimeter) with at least three of them on the far side of
the SRAM spine from its driver gets a BUFx12 at the centroid of those
loads, which then drives them alone (``cts_branch_span``). In run
whole-7 the builder's ``clknet_2_1_0_clk_smp``, a BUFx12 in the west
channel driving one leaf buffer beside it, one at the south end of the
spine and seven along the east channel (169 um), carried 52 fF once
routed, and sign-off read its northern leaves' inputs at up to 0.415 ns
at SS; the latest clk_smp register of that run was behind the worst of
them (check-clock-top, 179.9 ps of skew within clk_smp). The next
longest such net (145 um) met the limit. In test t25 on whole-7's placed
database, with this buffer, no clock-buffer input read over the limit
once routed (142.8 ps at most at SS) and the clk_smp registers of the top
spread over 84.0 ps at SS (record whole-7, section 8). No whole run has
used this buffer yet.

The tree builder's own spread, the chains and the SRAM branches left the
top's sinks of one clock wide apart: in run whole-2, on placement
estimates at SS, clk_half's top sinks ran from 382 to 470 ps and
clk_fast_gated's from 363 to 449 ps, which the routes widened to 104.6
and 101.1 ps of skew across the hierarchy, against 100 ps. The stage
therefore trims the clk_half and clk_fast_gated trees by measurement,
after the balance, around the median arrival of each tree's registers
(``cts_trim_window``, 30 ps either side). A sink later than the window
moves by its node: the head of the single-load chain that it hangs on (a
remote-sink chain or an SRAM branch), or else the buffer that drives its
net. The node is tried on every other net of the tree whose driver stands
within 40 um of it and outside its own subtree, and stays on the net that
brings the sink nearest the median. A net whose sinks are all earlier
than the window gets a BUFx4 ahead of its sinks, up to three times.
clk_smp is left out, since its lead keeps its top registers early on
purpose and its skew met.

Each register root stands beside its gate at the south end of the spine
and drives a wire of 85 to 128 um to the tree's first buffer in the middle
of the registers. That wire's delay moved with the routes: from
``registers_clk_smp`` to ``clkbuf_0_clk_smp`` it took 70 ps on the global
routes of run whole-2 and 100 ps once extracted, and 144 ps on the global
routes of a test from the same inputs, which is much of the drift between
the balance on estimates and the routed trees. A BUFx12 repeater now
splits every such wire longer than 65 um (``cts_root_reach``). Each adds
about 18 ps, so the trees come later by that much, and the trunks take
the same number of pads to follow.

On the clock tree database of run whole-2's inputs (tests x0 and x6 of
this flow from whole-2's stitched database, SS, placement estimates), the
SRAM branches, the repeaters and the trim took clk_half's top sinks from
382 to 470 ps to 408 to 467 ps, and clk_fast_gated's from 363 to 449 ps
to 409 to 466 ps (3 SRAM branches and 2 chains moved, 4 pads, one trunk
pad on each trunk).

Run whole-3 carried these changes. Routed and extracted, ``check-clock-top``
read a skew of 75.0 ps within clk_fast, 72.6 ps within clk_half and
54.0 ps within clk_smp at SS, and 66.2 and 92.0 ps at the crossing flops of
clk_fast with clk_half and clk_smp, against 100 ps (101.1, 104.6, 47.4 and
108.9 ps in run whole-2); insertion rose to 496.6 ps (clk_fast) and
502.4 ps (divided), against 595 and 714 ps.

The placement estimate read the register trees of run top-r1 40 to 60 ps
earlier than extraction did, while the global routes came within 15 ps of
it. The global-route stage therefore balances the register trees again on
the global routes, taking balance buffers out behind a root or adding
them, before its setup repair. With two corners loaded the timer mixes
their latencies on the generated clocks (clk_smp read 22 ps early at SS),
so the clock tree and global-route stages run with the SS corner alone.
Neither balance sees the routed wires, and routing still moves whole
trees by tens of picoseconds against the partition registers. After
detailed routing, the clock ECO stage therefore reads the registers of
both levels flat on the extraction and moves each of the three gated
register trees as a whole, by the same balance buffers behind its root,
until every register of the three clocks falls within 80 ps at SS; where
the lead keeps the span over that, the lead gives way. Hold repair, shift
hold repair, the electrical repairs and the other ECO passes on the
routed database follow, as the implementation flow document gives in
section 1.3. The top's hold repair inserts buffers
alone, while the partition's also takes the kit's delay cells.

The arrivals at SS after the clock tree stage of run top-r3 are given in
the following table, in ps from the clk_fast pin. The targets are 30 ps
under the latest pin plus the view's insertion. That run still padded
single partition pins, and hung the SRAMs one level above the leaves after
the balance.

==============  ================  =================  =================
Clock           Partition pins    Partition (view)   Top registers
==============  ================  =================  =================
clk_fast        261 to 263        157                393 (gated)
clk_half        255 to 281        152                406
clk_smp         256 to 258        177                416
==============  ================  =================  =================

In run top-r3 the SRAM clock pins arrived at 440 to 483 ps, later than the
registers around them. The flow times the registers behind the always-open
clk_fast gate with a clock of its own that starts at the gate's output. It
gives that clock the way from the clk_fast pin to the gate as source
latency (120 ps), measured on the built tree.

7 Power grid
============

The partition has follow-pin rails on M1 and M2 and straps on M5, which
are its supply pins. The top adds rails and straps up to M7 in the spine,
where it has cells, and a mesh on M8 and M9 over the whole die, whose M9
straps are the top's supply pins. Over the partitions M6 and M7 are kept
free of straps, and the M8 mesh reaches each partition strap through a via
stack. The SRAM supply pins run across the macro on M4 and meet the spine's
M5 straps.

The layers are given in the following table (width, spacing between the
VDD and VSS straps, and pitch of each net).

=======  ============  =======  =========  =========  ==================================
Layer    Where         Width    Spacing    Pitch      Connects to
=======  ============  =======  =========  =========  ==================================
M1, M2   spine rows    0.018    -          0.54       each other, M5
M5       spine         0.120    0.072      5.40       M2, M4 SRAM pins, M6
M6       spine         0.288    0.096      5.40       M5, M7
M7       spine         0.544    0.256      10.80      M6, M8
M8       die           0.800    1.200      4.00       M7, M9, partition M5 pins
M9       die           1.600    2.400      8.00       M8; supply pins
=======  ============  =======  =========  =========  ==================================

The via arrays between M6 and M7 use a cut pitch of 0.078 um and those
between M8 and M9 a cut pitch of 0.114 um, since the grid generator's
default arrays are denser than the kit's deck allows. The via stacks onto
the partitions use the 0.078 um pitch too, with at most 4 rows. A
stack's M6 landing takes the height of its array, and M6 may be at most
0.64 um wide across its direction (M6.W.2, 181 markers in run top-s1 with
20 rows). Each landing cuts the M6 tracks that the buses over the
partitions take: with 8 rows (0.6 um, up to run whole-10) 65% of a
partition's M6 tracks ran unbroken across it, with 4 rows (0.29 um) 81%,
for a top drop of 2.24% against 1.87% on whole-10's final database.
Fewer stacks, or 2 rows, broke the top's 2.5% (record t33). The partition current runs along the partition's 0.12 um M5
straps to the nearest stack, so M8 has twice the straps of M9 at half
their width, which halves the longest such run. With M8 at the M9 pitch,
run top-s1 read a VDD drop of 2.62% at the partitions, against 0.94% on
VSS.

8 Bumps and IR drop
===================

8.1 Bumps
---------

The top is fed from an assumed bump array with a 50 um pitch for each
rail. The VSS array has a bump at the die centre and the VDD array is
offset from it by half a pitch in both directions. Each bump is a 16 um
square pad whose M9 straps of its own net take the current at three points
6 um apart. The bump counts are given in the following table.

======  =====  =============  ==================
Net     Bumps  Source points  Straps under a pad
======  =====  =============  ==================
VDD     16     84             2 (1 at the edge)
VSS     15     90             2
======  =====  =============  ==================

The power-grid stage writes these source points in the form of a sign-off
[power] table, for the drop analysis to be fed where the pads are.

8.2 IR-drop split
-----------------

The static drop limit is 3% of the supply for each rail. It is shared out
between the levels as in the following table, since their drops add.

==========  =====  ============  ==================================================
Level       Share  At 0.70 V     Feeds
==========  =====  ============  ==================================================
Top         2.5%   17.5 mV       bumps to the partition supply pins and the spine
Partition   0.5%   3.5 mV        partition supply pins to its cells
==========  =====  ============  ==================================================

Every SRAM counts as active at 3 mW, which puts 33 mW into the spine
(13,814 um2) before its logic, or 2.4 W/mm2. The drop itself has not been
analysed yet.

9 Status
========

The flow has been run from the floorplan to GDS and hand-off views with
the partition's views of run beam-r3 (run top-r3). The results of the
stages of run top-r3 are given in the following table. Timing up to global
routing is on estimated parasitics, and the final figures are sign-off's
on the extracted ones (run top-s2).

=============  ===================================================================
Stage          Result
=============  ===================================================================
Scan           1,175 flops swapped, four chains stitched, 10 synchronizer flops
               left plain
Clock tree     register trees at 393 to 416 ps mean at SS against targets of
               390 to 410 ps
Global route   no overflow (930 s), register trees balanced again to within
               9 ps of their targets
Hold repair    1,867 endpoints at FF, 425 buffers, +15.1 ps on global routes
Detail route   7 violations left after 33 rounds (M2 spacing against the east
               SRAM column's edge), 30 minutes
Sign-off       functional setup met into the partitions, -43.5 ps on a scan hop
               and -47.4 ps at two AXI outputs; functional hold +4.5 ps at FF;
               shift hold -39.7 ps at scan_in[16]; IR drop 1.86% (VDD)
               and 1.38% (VSS); no DRC marker
=============  ===================================================================

The router's last violations are M2 wires of signal nets within 15 nm of
the east edge of the east SRAM column, whose LEF blocks M2 there. The M2
strips along the SRAM pin edges (section 3.4) were added for them.

Run whole-1 took the present flow from a clean checkout to GDS and views.
Its stages are given in the following table, and record whole-1 gives the
details.

=============  ===================================================================
Stage          Result
=============  ===================================================================
Clock tree     partition pins within 9 ps (276 to 285 ps at SS), one BUFx12 on
               each trunk, register trees at 409 to 418 ps against 405 ps,
               SRAM clock pins at 408 to 452 ps
Global route   no overflow (938 s)
Hold repair    1,674 endpoints at FF, 383 buffers, -29.4 ps left (RSZ-0064)
Detail route   every net routed globally again after the repairs, then 2
               violations after 40 rounds (35 minutes)
ECO passes     hold at FF: 227 buffers; slew and setup at SS: 205 buffers,
               60 cells resized; 6 violations left
Sign-off       setup +116.4 ps; functional hold -6.9 ps at FF on antenna
               inputs; shift hold -60.6 ps at scan_in[17]; IR drop 1.17%;
               no DRC marker; 6 M4 violations at the east SRAM column's edge
=============  ===================================================================

The M2 strips moved the last routing conflict at the east SRAM column's
pin edge from M2 to M4, where the pins themselves lie.

The kit ships no layout for fakeram_256x64, so the SRAMs are empty cells in
the GDS and the drop analysis counts them by their Liberty and an assumed
3 mW each.
