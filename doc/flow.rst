.. ===========================================================================
.. flow.rst -- implementation flow and partition floorplan
.. ===========================================================================

==============================================
Harmotome-ULBF implementation flow
==============================================

1 Flow
======

The flow is a sequence of Yosys and OpenROAD Tcl scripts, one for each
stage, driven by make. Every OpenROAD stage reads the checkpoint that the
stage before it wrote and writes its own, so a stage can be rerun alone.
Stages shared by both levels lie in ``flow/common``. Those that follow one
level's floorplan lie in ``flow/ulbf_beam`` and ``flow/ulbf_top``, next to
that level's ``settings.tcl``, which holds every setting of the flow by
stage.

The stages of the beam partition are listed in the following table. Each
writes into ``build/ulbf_beam``.

=============  ==============================  ===================  ===============================================
Stage          Script                          Writes               Work
=============  ==============================  ===================  ===============================================
synth          flow/common/synth.tcl           synth.v              Yosys: elaboration, generic synthesis, flops,
                                                                    ABC mapping, ties
floorplan      flow/ulbf_beam/floorplan.tcl    floorplan.odb        core and die from the cell area, rows, tracks
pins           flow/ulbf_beam/pins.tcl         pins.odb             signal pins on the east edge
pdn            flow/ulbf_beam/pdn.tcl          pdn.odb              rails, M5 straps, supply pins
taps           flow/common/taps.tcl            taps.odb             well taps and row end caps
scan           flow/common/scan.tcl            scan.odb             flops swapped for SDFH scan flops
global_place   flow/common/global_place.tcl    global_place.odb     timing- and routability-driven placement
resized        flow/common/resize.tcl          resized.odb          port buffers, electrical and setup repair
placed         flow/common/detail_place.tcl    placed.odb           legalization and the placement reports
stitched       flow/common/scan_chains.tcl     stitched.odb,        scan chains by location, lockup latches
                                               scan_chains.txt
cts            flow/common/cts.tcl             cts.odb              clock trees, balance between the clocks,
                                                                    setup and hold repair
global_route   flow/common/global_route.tcl    global_route.odb     global routing, repair on its parasitics
detail_route   flow/common/detail_route.tcl    detail_route.odb     detailed routing, antenna check
final          flow/common/final.tcl           final.odb, .def,     filler cells, final database and netlist,
                                               .v, .spef            extraction
gds            flow/common/gds.tcl             final.gds            KLayout stream of final.def
=============  ==============================  ===================  ===============================================

A stage reruns when the content of one of its inputs changes: its script,
the shared procedures, the settings, the constraints, the checkpoint before
it, the RTL (for synthesis) or the tool versions. ``scripts/content_stamp``
keeps a SHA-256 of them in ``build/ulbf_beam/stamps`` and rewrites the
stamp only when it changes, so a touched file reruns nothing. Logs go to
``logs/``, reports and stage times to ``reports/``. OpenROAD runs with 8
threads (``THREADS``).

The make targets are given in the following table.

===========================  =========================================================================
Target                       Result
===========================  =========================================================================
``make beam-place``          every stage through detailed placement
``make beam-views``          every stage through the hand-off views of section 3.5
``make beam-<stage>``        one stage and the stages before it that are out of date (stitch, cts,
                             global-route, detail-route, final and gds after placement)
``make beam-shift-report``   shift-mode timing of the final database (section 3.5)
``make ci-beam``             global placement, then the CI checks of section 5.1
``make beam-check``          the floorplan and scan checks of section 5.2 on the placed design
``make test-beam-check``     the floorplan check on each bad case in ``tests/cases``, which must fail
``make beam-early``          sign-off's early checks on the placed design
===========================  =========================================================================

The common stages read their settings from the level's ``settings.tcl``
by name. The ones that each level must define are listed in the following
table.

=====================  =======================================================================
Stage                  Settings
=====================  =======================================================================
synth                  synth_parameters, synth_generic_options, synth_vts, synth_abc_script,
                       synth_register_arrays
every OpenROAD stage   sdc_func, flow_corners, route_signal_layers, route_clock_layers,
                       report_path_count
taps                   tap_distance
global_place           place_density, place_padding
resized                repair_setup_margin, repair_max_utilization, case_analysis_ports
stitched               scan_chain_count, scan_lockup_cell, scan_band_height,
                       scan_sync_first_stages
cts                    timing_corners, cts_root_buffer, cts_buffers, cts_balance_cell,
                       cts_balance_tolerance, repair_hold_margin
global_route           route_adjustment
detail_route           route_end_iteration
ci_check               sdc_shift
=====================  =======================================================================

1.1 Synthesis
-------------

The RTL list is the design description's (``designs/ulbf_beam.json``).
It is read by ``read_slang`` and synthesized flat. Multipliers are Booth
encoded and adders take a Kogge-Stone carry tree. ABC maps with its
``&nf`` mapper on the SS Liberty of LVT cells alone. Its default script
for Liberty targets was not used, because its area rewriting turned the
25-bit accumulators into carry chains (nine MAJ cells in series), which
missed clk_fast by 217 ps at global placement. Yosys's own ABC pass and the full-adder cell map are skipped for
the same reason. Flops keep the names of the RTL register bits (split nets,
then cells renamed after their outputs). ``read_slang`` gives unpacked
register arrays as memories, and synthesis widened the interpolator's
three arrays into two words of 16 elements, whose flops took names such as
``accumulator[1][200]`` that match no RTL element (sign-off's rtl check
found 53 registers different). The arrays that ``synth_register_arrays``
names (``u_interp.*``) are therefore mapped to registers ahead of synthesis,
one word per element, so that every flop is named ``accumulator[c][b]``.
Flops are mapped to DFFHQN, with
DFFHQx4 excluded because it has no scan twin. Clock gates are instantiated
in the RTL and kept. LVT is the primary threshold, and the setup repair may
swap cells to SLVT or RVT.

1.2 Scan
--------

``flow/common/scan.tcl`` rebuilds every DFFHQNx1 to x3 as the SDFH flop of the same drive and
threshold under the same name. SE is connected to ``scan_en``. Until the
chains are stitched, SI takes the flop's own QN, which is the load that the
stitched chain will place there. The stage fails if any register is left
without a scan twin.

1.3 Top
-------

The top has stages of its own in ``flow/ulbf_top``, driven by
``flow/ulbf_top/top.mk`` and ``views.mk``, with its checkpoints in
``build/ulbf_top``. It is synthesized with the partitions and the SRAMs as
black boxes and placed with the partition's abstract and Liberty views.
Its floorplan, power grid and placement are described in the top floorplan
document. The stages are listed in the following table, with the corners
that each one loads.

===============  ==========================  ==========  ==================================================
Stage            Script                      Corners     Work
===============  ==========================  ==========  ==================================================
synth            synth.tcl                   SS          Yosys, the partitions' drive registers kept apart
floorplan        floorplan.tcl               SS          die, SRAM columns, M2 blockage along the SRAM
                                                         pin edges, M4 blockage with gaps
pdn              pdn.tcl                     none        rails and straps to M7 in the spine, M8 and M9
                                                         mesh, via stacks onto the partitions
pins             pins.tcl                    none        ports by side
taps             taps.tcl                    none        well taps and row end caps
scan             scan.tcl                    none        SDFH swap, synchronizers left plain
global_place     global_place.tcl            SS          placement with three fences
resized          resize.tcl                  SS          port buffers, one buffer for each crossing of the
                                                         SRAM columns, electrical and setup repair
placed           detail_place.tcl            SS          legalization
stitched         scan_chains.tcl             SS, FF      chains by location, fastest clock first
cts              cts.tcl                     SS          register trees, partition trunks, SRAM clock
                                                         pins, balance, electrical and setup repair
global_route     global_route.tcl            SS          global routing, register trees balanced again,
                                                         electrical repair and setup repair (15 ps margin),
                                                         a second, full global route
hold             hold.tcl                    FF          functional hold repair with buffers alone
                                                         (25 ps margin)
hold_shift       hold_shift.tcl              SS          shift-mode hold repair with the shift
                                                         constraints (15 ps margin)
detail_route     detail_route.tcl            SS          electrical repair after hold, then detailed
                                                         routing (40 rounds); reroute rounds of the
                                                         nets that violations name set to none
routed           extract.tcl                 SS, FF      extraction of the routed database into
                                                         ``routed.spef``
eco_clock        eco_clock.tcl               SS, FF      the top's register trees moved as a whole
                                                         against the partition registers, read flat
                                                         on the extraction, by balance buffers behind
                                                         their roots, in rounds of incremental
                                                         routing and extraction
clocked          extract.tcl                 SS, FF      extraction of the ``eco_clock`` database into
                                                         ``clocked.spef``
eco_hold         eco.tcl                     FF          hold repair (20 ps margin), then incremental
                                                         detailed routing
eco_shift_ss     eco.tcl                     SS          shift-mode hold repair (8 ps margin), then
                                                         incremental detailed routing
eco_shift        eco.tcl                     FF          the same at FF
eco              eco.tcl                     SS          slew, capacitance and setup repair (5 ps
                                                         margin), then incremental detailed routing
eco_routed       extract.tcl                 SS, FF      extraction of the ``eco`` database into
                                                         ``eco.spef``
eco_electrical   eco.tcl                     FF          slew split and slew and capacitance repair
                                                         on ``eco.spef``, then incremental detailed
                                                         routing
eco_routed2      extract.tcl                 SS, FF      extraction of the ``eco_electrical`` database
                                                         into ``eco2.spef``
eco_electrical2  eco.tcl                     SS          slew split, slew, capacitance and setup
                                                         repair on ``eco2.spef``
eco_routed3      extract.tcl                 SS, FF      extraction of the ``eco_electrical2``
                                                         database into ``eco3.spef``
eco_electrical3  eco.tcl                     SS          the same on ``eco3.spef``: the misses that
                                                         the second pass's own routes leave
eco_routed4      extract.tcl                 SS, FF      extraction of the ``eco_electrical3``
                                                         database into ``eco4.spef``
eco_hold_final   eco.tcl                     FF          hold repair (20 ps margin) on ``eco4.spef``,
                                                         then incremental detailed routing
eco_pins         eco_pins.tcl                none        each top pin that the last pass's router
                                                         report pairs with a supply net moves one
                                                         track away from it, its net routed again
final            final.tcl                   SS, FF      fill, final database, DEF and netlist, then
                                                         extraction into ``final.spef``
gds              stream_gds.py               none        KLayout stream with the partition's GDS, the
                                                         SRAMs as empty cells
views            views.mk                    SS, TT, FF  hand-off views, one Liberty view a corner
===============  ==========================  ==========  ==================================================

The clock ECO (``eco_clock``) places the top's register trees against
the partition registers on the routed design. The clock-tree stage
balances the trees on placement estimates and the global-route stage on
the global routes; neither sees the routed wires, which move a tree as a
whole by tens of picoseconds. The stage writes the top's netlist, and
OpenSTA reads it with the top's extraction and with the partition's
hand-off netlist and extraction for each of its four copies, one corner a
session (``clock_arrivals.tcl``), as the project's clock check reads the
final design. For each gated register tree of the top (clk_fast_gated,
clk_half with the SRAM clock pins, and clk_smp) it takes the earliest and
the latest sink, and for the partitions the earliest and the latest
register of any of the three clocks. It then chooses, for the three trees
together, how many BUFx4 balance buffers to take out behind each root or
to put in (at most four), each counted at the mean delay of the trees'
balance buffers on the extraction and at least 20 ps, so that every
register of the three clocks, the top's and the partitions', falls within
80 ps at SS (``eco_clock_span``) with the fewest changes, or, where no
choice does, within the smallest span. A design that meets the span is
left as it is. The changes are routed incrementally as in the ECO passes
(``eco_route.tcl``), extracted in a session of their own and measured
again, for at most three rounds. The span over all registers bounds both
the skew within each clock and the skew between the crossing registers
of clk_fast and either divided clock, each limited to 100 ps; the 10 ps
kept at each end are for the repair passes that follow and for the fast
corner, which the stage reads once, for its report
(``reports/eco_clock.txt``). The registers ahead of the clock gates are
left, as the skew limits do not count them. A move can take back the lead
that the balance gives the top's registers over the partition's (the
Harmotome-ULBF top floorplan, clock trees); the hold and setup passes that
follow repair the paths that it changes.

Balance and setup repair see SS alone and hold repair FF alone, because
with both corners loaded the timer mixes their latencies on the generated
clocks. In shift mode every clock gate is held open, and OpenSTA passes no
edge through an ICG whose enable is held at 1, so the flow gives each gate
a clock of its own at its output, with the way from the pin to the gate as
source latency (``top_clock_open_gates``, ``top_flow_clock_latency``), as
it does for the always-open clk_fast gate in functional mode. The timer
mixes those latencies between corners too, so shift hold is repaired one
corner a session as well. Up to run whole-1 the shift repairs had no such
clocks: every register behind a gate was unclocked in them, the repair
before routing found one endpoint, and sign-off read shift hold at
-60.6 ps at SS from ``scan_in[17]``. On the routed database of that run
the shift pass at SS now reads that path at -95.8 ps (its reference
register, the mean over the registers that scan_clk reaches in the flow,
is the mean over the ungated ones, some 35 ps earlier than sign-off's),
and 28 buffers repair it. The eight ECO passes run on the clock ECO's database,
each in a session of its own, and read ``clocked.spef`` in place of the
global-route estimate wherever a net kept its route. A net that a pass
changes loses its wires, and detailed routing then runs incrementally for
at most 15 rounds. The passes also take up the violations that the first
detailed routing left. Detailed routing and every pass can then take the nets
that the router's report still names, remove their wires, route them
globally again with the SRAM pin-edge adjustment and run detailed routing
once more (``top_reroute_violations``, ``route_reroute_rounds``; the
floorplan notes, section 3.4, give the reason). In run whole-5, at two
rounds, they took about 90 minutes and mended no violation; in the two
electrical passes they added some. The rounds are now set to none, and
the floorplan's keep-out along the SRAM pin edges takes their place.
The full global route of the detailed-routing stage, and the incremental
route of each ECO pass, may end with at most 10 congestion entries
(``-allow_congestion``), which detailed routing then takes up; more stop
the stage. In run whole-6 that full route ended after 30 rounds with 3
overflowing M6 edges over u_beam0, where antenna inputs and sample nets
cross the partition (capacity 3, usage 4), and stopped the run; the
stage's own incremental route and the global-route stage had ended
without overflow. The functional hold pass repairs with a margin of
20 ps: in run whole-6, at 12 ps, the passes after it took the worst
partition-to-top hold path (u_beam1's outputs into
``u_collector.tdata_reg[59]_reg`` at FF) down to +4.2 ps on the views,
and flat timing read that path 5.3 ps worse, at -1.1 ps. The top's clock
nets are routed on M6 and M7 alone (``route_clock_layers``): on M4 to M7
a clk_smp branch of the rerun top-k1 took the long way round the south
end of the spine (record top-k1, section 5). In run whole-7, on M6 and
M7, that branch, which spans the spine over 169 um, failed the slew limit
and clocked the latest clk_smp register, and the east clk_half trunk
branch took a longer route that brought clk_half to u_beam1 about 60 ps
late; the branch is now buffered in the clock-tree stage (Harmotome-ULBF
top floorplan, clock trees), and in test t25 with that buffer the trunk
routed like the others (record whole-7, section 8). The
incremental router can stop with DRT-1231, a
pin without an access point, on an instance that the pass left alone (the
hold pass of run whole-2, in its third round, at
``u_collector.tdata_reg[26]_reg/SI``). The pass then takes the wires of
every net on that instance out too and routes again, at most four times,
and repeats each error line so recovered after ``RECOVERED:``, which the
stage runner (``scripts/run_stage``) then does not count; any other error
line still fails the stage. The last pass repeats the electrical and setup
repair on an extraction of the third pass's routes: the third pass
estimates the nets that it changes, and in run whole-1, which had no
fourth pass, it left 127 slew and 14 capacitance misses, each on a net
that it had buffered beside a weak driver whose routed wire to the
partition pins carried up to 117 fF.

The two electrical passes run at FF and then at SS. ASAP7's input pin
capacitances are about 20% higher at FF than at SS (AO21x1 A1: 0.649
against 0.535 fF), so a net of many loads has its worst slew at FF: run
whole-3, whose passes both ran at SS, left 23 pins over the limit at FF
against 8 at SS. Setup is repaired in the SS pass alone. Ahead of the
repair, each pass buffers every net that has a standard-cell input over
the limit less the margin on the extraction (``eco_split_slew_nets``): one
buffer drives all the net's loads, at their centroid, or half way from
the driver when there is one load. Where the driver stands farther than
``eco_split_reach`` (30 um, Manhattan) from that point, further buffers
stand evenly on the way, so that no piece of wire is longer: in run
whole-6 the SS pass split a weight bit half way on its 92 um to u_beam2's
pin, and its INVx1 driver then drove 44 um at 0.331 ns at SS, which
sign-off failed. On whole-6's database before that pass, the chained
split put 2 to 5 buffers on each long weight-bus net (test t24, record
whole-7). A position that falls inside a macro (an SRAM or a partition)
moves back along the line to the driver, to ``eco_split_clearance``
(3 um) outside the macro's side that faces it: in run whole-8 the SS
pass split a one-load net half way across the SRAM spine, legalization
put the buffer beside the load, 40 um from its AO221x1 driver, and
sign-off read 0.357 ns at SS there. A third electrical pass at SS
(``eco_electrical3``) repairs what the second pass's own routes leave,
on their extraction. The repair itself finds such misses
but buffers along its own Steiner estimate of the net, which reads them
as met: in whole-3 its second pass found 25 and changed 3 cells, and every
miss that sign-off read was on a net driven by one of the repair's own
long-wire buffers (BUFx16f or BUFx12f, which cannot be sized up).

The hold stages ``hold``, ``hold_shift``, ``eco_hold`` and
``eco_hold_final`` repair the inputs that are timed from a mean clock
arrival, the antenna
stream in functional mode and every timed input in shift mode, with 40 ps
more hold than the SDC asks (``flow_port_hold_margin``). The SDC takes the
register nearest the mean arrival as its reference, and that register and
its arrival differ between the flow's estimate, sign-off's extraction and
flat timing across the hierarchy, while the capture registers stand up to
the tree's spread away from it. In run whole-1, repaired without that
margin, the antenna inputs missed hold by 6.9 ps at FF at sign-off and by
44.3 ps at SS in flat timing, and ``scan_in[17]`` missed shift hold by
60.6 ps at SS. The SDC reads the margin from ``::flow_port_hold_margin``,
which settings.tcl defines for every session of the flow; the stages that
repair no hold never read the SDC's minimum input delays, and the ECO
passes other than the two functional hold passes, the final stage and the views take the
variable out before they read the SDC, so sign-off, the flat check, the
final reports and the views read it as 0. The two shift passes on the routed database take no such
margin: in shift mode the flow's reference is the mean over the registers
ahead of the gates (the others are clocked by the flow's own clocks), some
35 ps (SS) earlier than sign-off's, which is margin enough. With the
40 ps as well, the FF shift pass of run whole-2 found 391 input endpoints
and inserted 633 buffers, and its routing stood at 2,357 violations after
six rounds (the variable was still in force in the shift passes); that
run was stopped there and resumed with this change.

The top repairs hold with buffers alone, while the partition's repair also
takes the kit's delay cells (section 3.3). At the top the repair with
delay cells put 1,636 cells beside the SRAM inputs, and detailed routing
then converged slowly (9,857 violations after two rounds in run top-r5),
where run top-r3 repaired with 425 buffers and ended at 7.

``make top-<stage>`` runs a stage and those before it that are out of
date, and ``make top-gds top-views`` runs the whole flow.

2 Partition floorplan
=====================

2.1 Core
--------

The core is sized from the synthesized netlist, with every flop counted at
the area of its scan twin. Its area is that cell area over the
specification's starting utilization of 62%. The core is a 2:1 rectangle
with its long edge vertical: the width is rounded up to whole sites
(0.054 um) and the height to whole rows (0.270 um). The die adds a margin
of 1.08 um (20 sites, 4 rows) on every side. Taps come in after the sizing.

The netlist of run rc4 gives the figures in the following table.
``build/ulbf_beam/reports/floorplan.txt`` gives them for each run.

=================================  ======================
Figure                             Value
=================================  ======================
Synthesized cells                  35,110
Synthesized cell area              4,753 um2
Cell area with scan flops          5,091 um2
Core (1,187 sites by 475 rows)     64.10 x 128.25 um
Die                                66.26 x 130.41 um
Starting utilization               61.93%
=================================  ======================

The specification's first estimate of 49 x 99 um assumed 0.11 um2 a cell
and 25,000 cells. The netlist has 40% more cells, at 0.14 um2 a cell.

2.2 Pins
--------

All 547 signal pins lie on the east edge on M4, which faces the top's spine
when the partition is placed R0 west of it. A mirrored copy (MY) east of the
spine has its pins facing west, in the same order from north to south.
The pins follow the data flow in the groups listed in the following table,
from north to south.

=====  ====================  ======================================================  ======
Order  Group                 Ports                                                   Pins
=====  ====================  ======================================================  ======
1      Samples               smp_valid, smp_first, smp_guard, smp_uplink, smp_data   388
2      Weight bus            wt_valid, wt_word, wt_preset, wt_data                   76
3      Settings              cfg_guard_log2, cfg_agc_target, cfg_agc_shift           15
4      Clocks and resets     rst_smp_n, run, clk_smp, clk_fast, clk_half,            7
                             rst_fast_n, rst_half_n
5      Test                  test_mode, scan_en, scan_in, scan_out                   10
6      Status                stat_overflow, stat_agc_gain                            17
7      Beam out              out_valid, out_first, out_data                          34
=====  ====================  ======================================================  ======

The clock pins sit near the middle of the edge, which keeps the partition's
tree short. Pins are placed on M4 tracks (0.048 um) at the widest whole
number of tracks that fits the edge less 2.16 um at each corner, up to 4
tracks, with 8 tracks more between groups. On the current die this is 4
tracks (0.192 um), and the pins span 107.1 um of the 128.5 um edge. A port
that belongs to no group stops the stage.

2.3 Power grid
--------------

VDD and VSS run as follow-pin rails on M1 and M2 (0.018 um) along every
row, and as vertical straps on M5 (0.120 um wide, 0.072 um apart, a pair
every 5.4 um). The straps are the partition's supply pins. Nothing is
drawn above M5, so the top can cross the partition on M6 and reach the
straps through its own via stacks.

2.4 Taps
--------

TAPCELL_ASAP7_75t_L is placed as the end cap of every row and as a well
tap every 25 um in a checkerboard, so every cell is within the kit's 30 um
of a tap along both wells.

3 Placement, clock tree and routing
===================================

3.1 Placement and repair
------------------------

Global placement is timing- and routability-driven at a target density of
0.70, with one site of padding on each side of a cell. The repair stage
buffers every port but the clocks (``insert_buffer`` for test_mode and
scan_en, which ``buffer_ports`` skips under case analysis), separates the tie cells,
repairs slew, capacitance and fanout, and then repairs setup at the SS
corner. Clock wires are estimated on M5, where the tree will be routed,
instead of the kit's averaged clock wire. Detailed placement legalizes,
flips cells to shorten wires, and checks the placement.

3.2 Scan chains
---------------

``flow/common/scan_chains.tcl`` stitches the scan flops of the placed
design into four chains by location, from ``scan_in[k]`` to
``scan_out[k]``. A flop's clock domain is the clock gate at the root of its
clock net. Each domain is walked in bands 4.32 um (16 rows) tall, west to
east in one band and back in the next. The domains follow one another from
the one whose flops lie furthest north, and every second domain is walked
from the south, so the step from one domain to the next stays short. The
walk is then cut into four chains whose lengths differ by at most one flop.

A lockup latch (DLLx1, open while its clock is low) is placed wherever a
chain passes from one domain to the next. It is clocked by the launching
flop's clock, so the next domain captures its data half a cycle later
whatever the skew between the trees. A chain that would end on the first
stage of a synchronizer (an instance that matches
``scan_sync_first_stages``) exchanges that flop for an earlier one of the
same domain. The partition has no synchronizer, so the rule changes
nothing here.

Each chain starts at a BUFx4 port buffer next to its ``scan_in`` pin. The
RTL drives ``scan_out`` low through a buffer and a tie cell. The tie is
removed, and the buffer becomes a BUFx4 next to the last flop of its chain,
so that the wire to the pin does not load that flop's functional paths.
SDFH has only QN, so every flop inverts the shifted data and a lockup latch
does not. ``build/ulbf_beam/scan_chains.txt`` lists every chain in shift
order, with each instance, its cell and its clock, for the scan shift
simulation.

The chains of the current netlist are given in the following table.

=====  ======  ===============================  ==============
Chain  Flops   Clocks in shift order            Lockup latches
=====  ======  ===============================  ==============
0      1,095   clk_fast                         0
1      1,095   clk_fast, clk_smp, clk_half      2
2      1,095   clk_half                         0
3      1,094   clk_half                         0
=====  ======  ===============================  ==============

The constraints needed no change for the chains. The functional mode holds
``scan_en`` at 0 and times ``scan_in`` and ``scan_out`` against clk_fast
(section 4.2), and the shift mode times every port against scan_clk.

3.2.1 Scan at the top
~~~~~~~~~~~~~~~~~~~~~

The top's own registers take scan in two stages of the top's flow, with
their settings in ``flow/ulbf_top/scan_settings.tcl``.
``flow/ulbf_top/scan.tcl`` swaps the flops of ``taps.odb`` for SDFH flops
as in section 1.2 and writes ``scan.odb``, which global placement reads.
``flow/ulbf_top/scan_chains.tcl`` stitches the chains in ``placed.odb`` and
writes ``stitched.odb``, which the clock tree stage reads, and
``scan_chains.txt``. The top's four chains run from ``scan_in[16]`` to
``scan_in[19]``. Bits 0 to 15 carry the partitions' chains, partition b's
chain k on bit 4b+k, and the stage fails unless each of these bits reaches
exactly one partition scan input through buffers.

The 12 flops of the six reset synchronizers (``u_stage1`` and
``u_stage2`` of the four ``u_sync_*`` of the top level and of
``u_axil_port.u_sync_design_rst`` and ``u_axil_port.u_sync_port_rst``,
DFFASRHQNx1) stay plain and outside every chain.
They have an asynchronous set and reset, and ASAP7 has no scan flop with
either. A scan multiplexer in front of them would also put logic between
the two stages of a synchronizer. Any other register without a scan twin
stops the swap.

The chains are stitched as in the partition, with the differences listed
here. A domain is named by the cell at the root of its clock: the test
clock mux (clk_root, which clocks the phase counter, the sysref aligner and
the divider clear)
or one of the three clock gates. A flop whose clock comes from anything
else stops the stage. The top's flops stand in tall strips along the
partitions' pin edges and in the spine's logic channels, so each domain is
walked in columns 6.48 um wide, south to north in one and back in the next.
The domains follow one another from the fastest clock to the slowest
(clk_root, clk_fast, clk_half, clk_smp), and every second domain is walked
from the east, so that every lockup latch launches on the faster clock's
falling edge. Functional mode times the hop from the latch into the next
flop's SI pin as well, and in run top-r3, whose domains followed one
another from the west, a clk_smp latch ahead of a root-clock flop missed
setup there by 43.5 ps. The sysref sample register, the synchronizers'
first stages and the register stages behind the reset synchronizers may not
end a chain. A hop of more than 20 um between two
flops gets a BUFx2 beside the launching flop, because the hop shares that
flop's QN net with its functional loads.

The stage then releases ``scan_en`` and ``scan_in`` from their case
analysis for one round of ``repair_design``. Held at 0 they are constants,
whose nets repair leaves unbuffered. ``scan_en`` reaches every scan enable
of the top (1,175 in run top-r3) and the four partitions, and a chain can
start 200 um from its ``scan_in`` buffer, because the walk is cut into
chains wherever the lengths fall.

Every line of ``scan_chains.txt`` holds a chain, an index, a kind, a cell,
a clock and an instance. The chain is the scan port bit. The kinds are
given in the following table.

==========  ========================  =========================================
Kind        Index                     Line
==========  ========================  =========================================
flop        position from scan_in     a scan flop of the top's own chain
lockup      none                      a lockup latch ahead of the next flop
partition   the partition's chain     the partition instance behind the bit
excluded    none                      a register outside every chain (no chain)
==========  ========================  =========================================

The top's chains of a test run are given in the following table. The run
took a copy of the flow in ``build/top_scan`` through the clock tree, with
the partition's views of its first routed run, and still ordered the
domains by location.

=====  ======  ===============================  ==============
Chain  Flops   Clocks in shift order            Lockup latches
=====  ======  ===============================  ==============
16     294     clk_smp                          0
17     294     clk_smp, clk_half                1
18     294     clk_half                         0
19     293     clk_half, clk_root, clk_fast     2
=====  ======  ===============================  ==============

The worst setup slack at SS with ideal clocks and estimated parasitics is
given in the following table. The first stitch of that run had no hop
buffers and walked its columns from the north. Its hop of 85 um from
``rst_fast_n_reg``, then the one register that drove the ``rst_fast_n``
pins of all four partitions, loaded that flop's paths to those pins, the
worst paths of clk_half and clk_smp. The final stitch placed 22 hop
buffers.

==================  =========  =========  =========
Database            clk_fast   clk_half   clk_smp
==================  =========  =========  =========
placed              104.9 ps   163.6 ps   110.4 ps
stitched, first     104.9 ps   55.2 ps    2.0 ps
stitched, final     104.9 ps   162.8 ps   109.6 ps
==================  =========  =========  =========

After the clock tree of the final stitch, setup at SS was at least 0.2 ps
(clk_smp) and hold at FF at least 9.9 ps (clk_half), with estimated
parasitics. The stitched database was not routed.

The functional constraints of the top hold ``scan_in`` at 0 and give every
``scan_out`` bit an output delay of 300 ps (0 ps for hold) against
clk_fast at the mean register arrival, the budget that the partition gives
its own scan ports. clk_fast has an edge wherever a divided clock has one,
so a chain that ends on any domain is timed at its tightest edge pair. The
shift mode's constraints time every port against scan_clk and needed no
change. The functional repairs hold ``scan_en`` at 0 and so never see
shift hold, which the hold_shift stage repairs with the shift constraints
(section 1.3). Releasing ``scan_en`` in the functional hold repair instead
took the buffers past their limit (RSZ-0060).

3.3 Clock tree
--------------

Each clock passes the partition's clock gate (ICGx2) and then a tree that
TritonCTS builds from the gate's output, with a BUFx12 root and BUFx8 and
BUFx12 buffers in LVT. The trees are built without non-default rules,
because the rules of the root nets stop ``repair_timing`` afterwards
(ODB-0445), and without the builder's dummy loads, which are RVT inverters.

The top brings the three clocks to the partition pins within 15 ps of one
another (specification, section 5.5), so the three trees must reach their
registers together. The tree builder balances each clock on its own. The
stage therefore measures the mean arrival of each clock at its registers at
SS, and puts BUFx4 buffers between the gate and the root of every tree that
arrives early by more than 25 ps (or by more than half the delay of one
buffer). The tolerance is that wide because the placement estimate
misjudges the trees against extraction. The tree builder places each clock
gate at the centre of its registers, so each clock pin reaches its gate
over a long wire (50 to 90 um) that the estimate does not predict well. In
two routed runs a clk_smp tree estimated 23 ps early, and padded by one
buffer, came out 15 and 28 ps late after extraction. Unpadded, it came out
1 to 5 ps late.

The functional SDC is then read again with ``clock_tree_built`` set, so the
port budgets count from the mean arrival of the built trees. Slew,
capacitance and fanout are repaired, then setup at no margin and hold with
a margin of 18 ps, with the SS and FF corners both loaded. The hold margin
covers the loss from estimated to extracted parasitics and the 4 to 6 ps by
which hold inside a partition reads worse in flat timing. A margin of 12 ps
left one crossing into clk_fast at -0.4 ps at FF in run beam-r4. The
crossings between the partition's clocks also carry the 35 ps of
inter-clock uncertainty that the specification gives the top's clock
arrival (section 5.5). Hold repair takes the kit's delay cells (HB1xp67 to
HB4xp67), which the flow otherwise leaves out with the other xp cells,
through ``flow_repair_hold`` in ``flow/common/openroad.tcl``. With BUFx2
alone, the repair of 1,004 endpoints took 2,252 buffers and global routing
then overflowed (190 edges, M4 and M2), while the delay cells needed 16.

The repairs run with ``scan_en`` released from its case analysis, for two
reasons. Held at 0, its net to the 4,380 scan flops and lockup latches is a
constant, which ``repair_design`` leaves unbuffered (the first routed runs
had one BUFx4 driving it, with a slew of 80 ns at the scan enables).
OpenSTA also passes no clock edge through a gate whose test enable is held
at 1, so the shift mode's own constraints leave every register untimed in
OpenROAD. Released, ``scan_en`` gets its buffer tree, and each path from a
QN to the next scan input is timed with the functional clocks. Hold checks
compare one edge with itself, so they are those of the shift mode, less
the skew between the trees, which the lockup latches cover. The global
route stage repairs in the same way.

3.4 Routing
-----------

Global routing uses M2 to M5 for signals and M4 and M5 for clocks, with a
quarter of every layer's capacity held back. The stage then repairs slew,
setup and hold again on the global routes' parasitics, legalizes and routes
the changed nets incrementally. Detailed routing runs up to 64 iterations,
and the stage fails on any violation that it leaves. ``check_antennas``
runs on the routed wires as well. ASAP7's technology LEF has no antenna
rules, so it finds nothing here.

3.5 Final database and views
----------------------------

The final stage fills every gap in the rows with filler cells of the
neighbouring threshold, writes ``final.odb``, ``final.def`` and the netlist
``final.v`` (without fill and taps), and only then extracts parasitics with
OpenRCX and the kit's rules into ``final.spef``. Extraction drops the
router's patches from the database, which is why it comes last. The
timing reports of the stage read that SPEF at SS and FF.

``scripts/stream_gds.py`` streams ``final.def`` to ``final.gds`` with
KLayout, with the layer map of the kit's technology file and the layouts of
the kit's cells. The technology file names its LEF relative to the DEF's
folder, and a LEF that is not found costs the GDS its vias with only a
warning, so the script passes every LEF by absolute path and fails if the
result has no via cells or an empty cell. Pins are written on datatype 251,
as in the kit's cells.

``make beam-views`` writes the hand-off views into
``build/ulbf_beam/views``. They are listed in the following table.

==========================  =================================================================
File                        Content
==========================  =================================================================
ulbf_beam.lef               abstract from ``write_abstract_lef``, every used layer blocked
                            whole, so the top crosses the partition from M6 up
ulbf_beam.gds               copy of ``final.gds``
ulbf_beam.v                 copy of ``final.v``
ulbf_beam_SS.lib, _TT.lib,  timing model from ``write_timing_model``, one OpenROAD session a
_FF.lib                     corner, from the functional SDC without ``set_driving_cell``
ulbf_beam_SS.spef, _TT,     copies of ``final.spef``, since ASAP7 has one set of extraction
_FF                         rules
ulbf_beam.func.sdc,         copies of the partition's constraints
ulbf_beam.shift.sdc
==========================  =================================================================

Each timing view has its own session because, with several corners
loaded, every view gets the slow corner's clock-to-output, which hides hold
misses at the top. The views leave out the driving cell of the SDC, which
``write_timing_model`` would otherwise count into every arc.

The model writer gives the view's input pins no slew limit, and OpenSTA
applies no library default to them, so neither the top's electrical
repair nor sign-off reads the transition at a partition input. On the
extraction of run whole-3's routed top, 140 partition inputs read over
0.32 ns at SS, up to 1.89 ns (``u_beam0/smp_data[287]``, on a sample-bus
wire that the repair had buffered towards its standard-cell loads alone),
while sign-off counted 8 slew misses, all at standard-cell pins. A test
wrote the kit's limit (0.32 ns) into every input pin of run whole-4's
partition views and ran the top from whole-4's global placement through
global routing (4 threads; whole-4 ran 8). The resize stage found 357
slew misses against whole-4's 338 and inserted 1,046 buffers against 988;
global routing ended without overflow; its repair found 363 slew misses
against 208 and inserted 680 buffers against 317, and on the global-route
estimate 86 pins were still over the limit afterwards, 55 of them
partition inputs (worst 1.06 ns), against 45 partition inputs over it
(worst 0.50 ns) in whole-4. The repair, which buffers along its own
estimate of each net, does not take these misses down, so the views were
left without the limit; the transitions at the partition inputs stay
open and are listed in the README. Test t29 (record t29) later took the
limit through the whole top, with a 30% slew margin for the repairs on
global routes and the ECO passes' slew split at partition inputs: no
partition input was over in sign-off's reading at SS or FF, but the
top's west clock trunks were routed longer and sign-off failed one hold
endpoint by 4.4 ps at FF, so the change was not adopted either.

``make beam-shift-report`` times the final database in the shift mode,
with the clock gates' test enable released for the reason given in
section 3.3. Its port paths count from the clock pins, because the port
budgets are set while no register is reached, so their hold slack reads
about one insertion delay too low. The report therefore also gives the
paths from register to register, which are the chains. Sign-off times the
shift mode in full.

3.6 Results
-----------

The stages of run beam-r1 gave the figures in the following tables. Run
beam-r3, whose netlist differs in the interpolator's register names and
144 fewer cells, ended at +15.9 ps of setup at SS and +9.0 ps of hold at
FF in the flow's final report, and its record gives its stages. Setup and hold are the worst slack of any path captured by the
clock, at SS with OCV and at FF. Up to the global route they rest on
estimated parasitics, and in the final database on the extracted ones. The
clocks are ideal until the tree is built.

=============  ========  ===============================  ===============================
Stage          Time (s)  Setup SS (fast, half, smp) ps    Hold FF (fast, half, smp) ps
=============  ========  ===============================  ===============================
placed         12        -1.8, 317.2, 268.2               not reported
stitched       22        -11.0, 304.9, 188.6              13.5, 4.4, 2.2
cts            80        -0.3, 77.6, 21.6                 11.9, 12.0, 12.1
global_route   120       -0.9, 63.1, 11.9                 12.3, 12.0, 12.1
detail_route   939       not reported                     not reported
final          53        11.7, 93.2, 43.4                 10.5, 9.6, 11.6
=============  ========  ===============================  ===============================

Hold at SS is at least 24.7 ps in the final database, and no setup or hold
path fails at either corner. Global routing ends without overflow (M2 46%,
M3 44%, M4 12%, M5 6% of capacity used), detailed routing without a
violation and the antenna check without a finding. The clock trees of the
final database are given in the following table, with the arrival at the
registers measured from the clock pin. The spread runs from the earliest
arrival at the early derate to the latest at the late derate.

========  =========  =====================  =====================  =======  =================
Clock     Registers  SS mean, spread (ps)   FF mean, spread (ps)   Buffers  Buffers on a path
========  =========  =====================  =====================  =======  =================
clk_fast  1,232      168.3, 37.8            100.7, 23.5            167      4
clk_half  2,317      165.8, 35.9            97.4, 21.1             313      4
clk_smp   832        169.0, 40.5            99.8, 25.6             72       4
========  =========  =====================  =====================  =======  =================

The means of the three clocks lie within 3.2 ps of one another at SS and
3.3 ps at FF. The worst skew between two registers that share a path,
derates and reconvergence included, is 27.0 ps at SS and 16.9 ps at FF
(clk_fast). The cells and utilization are given in the following table.
The cell counts leave out taps and fill. Utilization counts cells and taps
over the core, before fill.

=============  =========  ========  =========  ===========
Stage          Registers  Buffers   Cells      Utilization
=============  =========  ========  =========  ===========
placed         4,379      1,292     35,978     64.0%
cts            4,381      3,559     38,243     67.2%
global_route   4,381      3,672     38,356     67.3%
final          4,381      3,672     38,356     67.3%
=============  =========  ========  =========  ===========

Most of the growth is hold buffers (1,613 after the tree and 17 after
global routing), the clock trees (552 buffers) and the scan enable tree (68
buffers). The two registers added by the chains are the lockup latches,
which are the partition's only latches. Of all cells, 95.1% are LVT, 4.5%
RVT and 0.4% SLVT.

Sign-off's timing, layout and deck checks were run on this database
(``signoff run signoff/ulbf_beam.toml --only
timing,placement,grid,routing,antenna,drc,lvs``) and passed, the antenna
check being not applicable to ASAP7. Its figures agree with the tables:
setup slack 11.7 ps and hold slack 9.6 ps in both modes, clock skew 29.1
ps and clock-pin slew 22.0 ps. The function, logic, power and IR checks
were not run on it, nor was the scan shift simulation.

4 Constraints
=============

4.1 Clocks
----------

The constraints are ``constraints/ulbf_beam.func.sdc`` and
``constraints/ulbf_beam.shift.sdc``, in ps and fF. The clocks are listed in
the following table.

=========  ================================  ===========  ===========  ==================  ===========
Mode       Clock                             Period       High         Setup uncertainty   Hold
=========  ================================  ===========  ===========  ==================  ===========
func       clk_fast (port clk_fast)          813.802      406.901      24                  10
func       clk_half (port clk_half)          1,627.604    406.901      49                  10
func       clk_smp (port clk_smp)            3,255.208    406.901      98                  10
shift      scan_clk (ports clk_fast,         10,000       5,000        100                 10
           clk_half and clk_smp)
=========  ================================  ===========  ===========  ==================  ===========

The functional clocks have aligned rising edges and are timed together at
their tightest edge pair. In shift all three clock pins carry the top's
scan_clk, so one clock is defined on the three ports. Both modes derate
cells and nets by 5% early and late, drive every input with
BUFx4_ASAP7_75t_L and load every output with 5 fF. The functional mode
holds test_mode and scan_en at 0 and the shift mode at 1.

The divided clocks have the top's waveforms. Each of the top's gates
passes a single clk_fast pulse, so clk_half and clk_smp are high for half
a clk_fast period, as the top's generated clocks give them (edges 1, 2
and 5, and 1, 2 and 9, of clk_fast). In shift the gates pass scan_clk
whole, and its 50% duty cycle is the top's as well. The only cells of the
partition that use a falling clock edge are the two lockup latches of
chain 1, which open while their clock is low. ``scan_lockup_0`` is on
clk_fast, whose waveform was always the top's. ``scan_lockup_1`` is on
clk_smp, and functional mode times the latch's input against its opening
edge and the hop from the latch into the SI pin of
``u_interp.accumulator[6][2]_reg`` on clk_half. No flop is clocked on a
falling edge, and the three partition clock gates check their enables
against the rising edge. The pulse-width checks of every clock pin use
both edges.

Up to release 1.0 the divided clocks were defined with a 50% duty cycle,
so these three checks were timed against a clk_smp fall 1,220.7 ps later
than the top's. Run whole-10's final partition was timed at SS and FF
with its ``final.spef`` in both modes, with the old and the new
functional constraints (``runs/tests/beam-clock-waveforms.tcl``, one
corner a session). Only those three endpoints moved, as given in the
following table in ps, and every other endpoint of either mode kept its
slack.

===============================================  =====  ===========  ===========  ===========  ===========
Check                                            Side   SS, 50%      SS, top's    FF, 50%      FF, top's
===============================================  =====  ===========  ===========  ===========  ===========
``scan_lockup_1/D`` from ``slot_data[0]_reg``    setup  1,338.2      117.5        1,435.9      215.2
``u_interp.accumulator[6][2]_reg/SI``            setup  1,196.3      789.4        1,370.3      963.4
``u_interp.accumulator[6][2]_reg/SI``            hold   185.8        592.7        63.9         470.8
===============================================  =====  ===========  ===========  ===========  ===========

The worst figures of the partition did not change: functional setup
+14.8 ps and hold +18.1 ps at SS, setup +176.7 ps and hold +12.5 ps at FF,
and register to register in shift setup +4,552.7 ps and hold +43.4 ps at
SS, +4,726.7 ps and +16.5 ps at FF. The worst pulse-width check stayed on
clk_fast's low phase (353.4 ps of slack at SS, 382.9 ps at FF). The
partition's timing views, written by ``flow/common/timing_view.tcl`` from
whole-10's database with either constraint file at SS and FF, differ only
in the clock-tree fall delays of clk_half and clk_smp, by at most
0.0002 ps. Sign-off's timing group (``signoff run signoff/ulbf_beam.toml
--only timing``) on whole-10's partition with the new constraints passed
all 8 checks with whole-10's figures, setup +14.8 ps and hold +9.3 ps
over both modes and corners.

4.2 Port budgets
----------------

Every input is launched by a top register and every output is captured by
one, and the budgets count from the mean clock arrival at the registers.
The top's part of a path is estimated with the figures of the SS corner:
64 ps from clock to output of an SDFHx1 flop, 33 ps of setup, and about
1.05 ps/um along a wire on M4 or M5 with a BUFx4 every 50 um (48 ps a
stage and 5 ps of wire). The distances follow from the top's floorplan: a
partition is about 130 um tall and the spine about 80 um wide.

The budgets are given in the following table. Each is the input or output
delay of the SDC, against the port's own clock. It is rounded up from the
estimate with room for detours and the top's own skew, and the partition
keeps the rest of the period less the setup uncertainty.

==================  ==========================  ========  ===============================================  ========  ========  ==============
Interface           Ports                       Clock     Top path                                         Top (ps)  Budget    Partition (ps)
==================  ==========================  ========  ===============================================  ========  ========  ==============
Enable, resets      run, rst_fast_n,            own       register near the pin edge, within 50 um         116       300 in    490 (a)
                    rst_half_n, rst_smp_n
Samples             smp_*                       clk_smp   one register to four partitions, up to 212 um    287       600 in    2,557
Weights, settings   wt_*, cfg_*                 clk_half  spine register, up to 170 um                     243       400 in    1,179
Status              stat_*                      clk_half  up to 170 um to a register, and its setup        212       400 out   1,179
Beam out            out_*                       clk_smp   across the spine to the collector, 80 um, setup  117       600 out   2,557
Scan, func          scan_in, scan_out           clk_fast  as the resets                                    116       300       490
All, shift          all                         scan_clk  top scan port 2,000 ps and 264 um                2,277     2,500     7,400
==================  ==========================  ========  ===============================================  ========  ========  ==============

(a) run and the three resets meet at the enable of the partition's clock
gates, which every clk_fast edge samples. Their share is therefore taken
from one clk_fast period, whatever the port's own clock.

Minimum delays are 0 on every port, which leaves hold at the port
registers to the partition.

5 Checks
========

5.1 CI
------

``make ci-beam`` runs the flow through global placement and then
``flow/common/ci_check.tcl`` in each mode. It fails on any of the
following:

- an SDC query that matches nothing (the flow reads every SDC this way),
- any report of ``check_setup``, unconstrained endpoints included (in the
  functional mode),
- a macro that is unplaced, outside the die or overlapping another,
- a copy of the placement that cannot be legalized, fails
  ``check_placement`` or leaves the core,
- a supply pin that is not on a supply net of its kind, or a supply grid
  that ``check_power_grid`` rejects.

In shift the clock gates' test enable is held at 1, and OpenSTA then passes
no rising edge through them, so the shift mode is checked for its
constraints alone. The floorplan check of section 5.2 then runs on the
legalized copy.

5.2 Floorplan and scan targets
------------------------------

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the targets in the following table. It prints PASS or FAIL for
each item and fails if any item fails.

=====================  ========================================================================
Item                   Target
=====================  ========================================================================
settings               62% starting utilization, 2:1 aspect, pins on the east edge at or
                       below M5, straps on M5, routing layers up to M5, corner keep-outs of
                       at least 2 um
outline                core height over width within 1% of 2.0, equal die margins
starting_utilization   scan-flop cell area over the core within 62% +- 1 point
placed_utilization     cells and taps over the core at most 70% after repair
core_keepout           no cell in the die margin
layers_to_M5           no pin, wire or strap above M5
pin_edge               every signal pin on the east edge, on M4, outside the corner keep-outs
pin_order              pin groups in data-flow order from north to south
supply_pins_on_M5      VDD and VSS pins on M5 only
scan_ports             test_mode, scan_en, scan_in[3:0] and scan_out[3:0] present
scan_flops             every register an SDFH flop, SE driven from scan_en through buffers,
                       SI connected
=====================  ========================================================================

The starting utilization comes within half a point of 62% from the rounding
to whole sites and rows, so a margin of one point catches a changed target
or a core edited by hand. The placed ceiling of 70% leaves room for the
clock tree and hold buffers on five routing layers.

``tests/cases/beam_floorplan_pin_moved.tcl`` moves out_valid to the north
edge of a copy of the placed design. ``make test-beam-check`` runs the
check on it, which must fail, and it fails on pin_edge and pin_order.
