.. ===========================================================================
.. top-k1.rst -- the top rerun with the SRAM pin-edge keep-out
.. ===========================================================================

=====================================================
top-k1: the top with the SRAM pin-edge keep-out
=====================================================

1 Run
=====

A partial rerun of the top at commit b4f965d (rows cut back to 2.16 um
from every SRAM pin edge, fenced strips 4.32 um wide, crossing buffers
2.7 um into the far channel, no reroute rounds), in a copy of run
whole-5's build folder, so that the partition, its views and the top's
synthesis were whole-5's and every top stage from the floorplan on ran
again (``make top-hold-shift``, then ``make top-final``), 8 threads. It
was stopped in the FF electrical ECO pass once the tests of section 4 had
given their answer. It is not a run of record: no sign-off ran on it.

2 Placement, clock tree and global routing
==========================================

The floorplan cut back 1,735 rows. Global placement put 403 cells in the
west fence, 138 in the east one and 23 in the south one, as in whole-5.
Global routing ended without overflow; the hold repair at FF inserted
1,443 buffers (whole-5: 1,466), the shift repair 63 (15).

Setup on global routes, from ``global_route_timing.txt`` (SS, ps): clk_fast
+122.4 (whole-5 +114.0), clk_half +231.3 (+262.5), clk_smp +250.5
(+225.2). The latest clk_smp register read 578.4 ps at SS against 537.9 in
whole-5.

3 Routing
=========

Detailed routing went from 5,443 violations after its first round to 3
from the seventh round on, and its report ended with 4 entries, all of
``u_bank0_ram3.rd_out[54]``: that SRAM output runs 52 um south along the
east column to its two loads (an OR2 and an AND2 at x = 111.4 to 111.6 um,
y = 176 to 177 um), took the empty keep-out band at x = 108.9 um, and
turned east on M4 on the track of ``u_bank1_ram3.rd_out[38]``'s pin, with
which it shorts (x = 108.889 to 108.995 um, y = 182.64 um); the other
entries are its spacing to the SRAM and to the M4 pin-edge strip. The ECO
passes left 2 (hold pass), 2 (SS shift pass), 42 (FF shift pass, at the
north end of the west fence, x = 67.7 to 71.3 um, y = 253 to 254.6 um)
and 2 (setup pass, the same SRAM output net again).

The hold pass at FF found 135 endpoints and inserted 473 buffers (whole-5:
57 and 16). Its worst path ends at ``u_beam3_drive.rst_smp_n_reg`` at
-115.5 ps on the detailed routes, with 145.0 ps in the stage of
``clkbuf_leaf_46_clk_smp``: the net ``clknet_2_1_0_clk_smp``, from its
driver at (72.3, 85.3) um in the west channel to nine leaf buffers in
both channels, runs south along the west column on M5 to y = 2.3 um,
crosses on M6 and M4 at the south end and runs north again on M5 at
x = 116.9 um. In whole-5 the same net crossed the spine on M6 at
y = 86.1 um. Counted in 6 um bands, the nets that cross the spine on M6
are 5 to 32 a band in this rerun and 4 to 33 in whole-5, so the crossing
was not full; why the router took the detour was not found.

4 Tests on this rerun's database
================================

Two tests of the detailed-routing stage on copies of this rerun's
``hold_shift.odb``, 4 threads each, side by side (script and the changes
in ``runs/tests/top-k1-strips.tcl``):

====  =======================================================  =============================================
Test  Change                                                   Result
====  =======================================================  =============================================
A     the SRAM pin-edge adjustment of M3 and M5 (80% over      the full global route ended with congestion
      1 um) for every net in the full global route             after 30 rounds (4 overflowing M6 edges,
                                                               GRT-0116) and the stage stopped
B     obstruction strips of M3 and M5, 0.3 um wide, along      global routing without overflow; detailed
      every SRAM pin edge                                      routing 5,647, 975, 709, 38, 13, 13, 1, 1, 0
                                                               violations in its first nine rounds (2,331 s
                                                               for the stage)
====  =======================================================  =============================================

Test B's strips went into the floorplan at commit 9e8bbae.

5 Clock routing layers
======================

A third test, on this rerun's ``cts.odb`` (4 threads): the top's stages from
global routing to detailed routing (``global_route.tcl``, ``hold.tcl``,
``hold_shift.tcl``, then the detailed-routing stage with test B's strips)
with the clock nets routed on M6 and M7 alone (``route_clock_layers``
M6-M7 in a copy of the settings) in place of M4 to M7. Global routing
ended without overflow (1,048 s), and detailed routing with 0 violations
after seven rounds (5,498, 957, 751, 66, 9, 9, 0). The extraction of the
routed database, read by the flow's own report with both corners loaded
(``routed_timing.txt``, which mixes their clock latencies), against this
rerun with M4 to M7 and run whole-5:

==========================================  ==========  ==========  ==========
Figure (ps)                                 top-k1      test        whole-5
==========================================  ==========  ==========  ==========
latest clk_smp register at SS (global       578.4       517.2       537.9
route estimate)
latest clk_smp register at FF (routed)      573.7       457.5       448.3
worst clk_smp hold at FF (routed)           -99.7       -32.3       -33.6
worst clk_fast setup at SS (routed)         +91.3       +58.6       +120.3
==========================================  ==========  ==========  ==========

With the clock nets kept off M4 and M5, which run at about 60% on M3 and
M5 in the channels, the clk_smp branch no longer detours and the routed
tree reads like whole-5's. The change has not been put in the flow: it
moves every clock route, and no whole run with it has been made.
