.. ===========================================================================
.. integration.rst -- integration notes for the chip team
.. ===========================================================================

=====================================
Harmotome-ULBF integration notes
=====================================

1 Design
========

Harmotome-ULBF is handed to chip integration as one hardened block,
``ulbf_top``, which contains four placements of the hardened beam partition
``ulbf_beam`` and 11 fakeram_256x64 SRAMs. The hand-off holds GDS and
netlists of both levels, the abstract and timing views of both levels, the
constraints of the functional and shift modes, and the crossing report.
Both levels are signed off in release 1.0; the items open outside
sign-off are given in section 11.

The figures in these notes name the run that gave them. Run whole-10
built the release commit from a clean checkout (record whole-10); its
databases equal, byte for byte, those of run whole-9 (record whole-9),
which built the same design and flow files in a copy of run whole-8's
folder, and its figures equal whole-9's. The clock-pin arrivals,
insertion and skew, IR drop and power below were read on whole-9 and
hold for whole-10. Figures that name earlier runs (beam-r3, the partition that the
first routed top, top-r3, was built on; top-s2, the sign-off run on
top-r3; record top-d1, which read top-r3 again) explain a rule or a change
by what those runs showed, and were not measured again on the release.
The run records hold the details.

2 Clocks
========

2.1 Clock pins
--------------

The clock pins are listed in the following table. All of them enter the
south end of the top's spine on M5, with clk_fast at its middle.

==========  ===========  ===========================================
Pin         Frequency    Use
==========  ===========  ===========================================
clk_fast    1,228.8 MHz  root of every functional clock (813.802 ps)
scan_clk    100 MHz      scan shift only (10 ns)
sysref      see 3        phase reference, sampled by clk_fast
==========  ===========  ===========================================

2.2 Functional clocks
---------------------

clk_fast passes one test clock mux next to its pin, which selects scan_clk
while test_mode is 1. Three identical ICGx2 clock gates follow it. The
clk_fast gate is always open, the clk_half gate passes every second edge
and the clk_smp gate every fourth, so the divided clocks are formed at the
top and nowhere else. The SDC defines clk_half and clk_smp at the gate
outputs as generated clocks of clk_fast.

Note that a divided clock is high for one half clk_fast period only
(406.9 ps), since each gate passes a single clk_fast pulse. The gate
enables come from a 2-bit phase counter, decoded so that every clk_smp
edge is also a clk_half edge. The counter is aligned to sysref (section 3),
so clk_smp edges fall on clk_fast edges R+8+4i, where R is the clk_fast
edge that first samples sysref high. The top bench run ``test=divider``
released rst_n at 20 random offsets and saw one latency and one divider
phase each time (run top-s2, and on RTL and both levels' final netlists
in runs whole-9 and whole-10).

The test clock mux is a plain AND-OR cell (AO22x2), not a glitch-free
mux. test_mode must therefore change only while clk_fast and scan_clk are
both held low, and the design must be reset afterwards.

2.3 Arrival at the partition clock pins
---------------------------------------

The top brings clk_fast, clk_half and clk_smp to the clock pins of each
partition within 15 ps of one another at SS and at FF (specification,
section 5.5). The three branches from the gates to the pins are built
alike and carry no balance buffers, so that this holds at every corner.
Past their common point each branch also varies by the 5% on-chip derate,
which adds up to 20 ps between two branches. The partition is closed with
that 35 ps as inter-clock uncertainty on every crossing between its three
clocks, in addition to the capture clock's own setup uncertainty and the
10 ps of hold uncertainty.

The arrivals at the partition clock pins on sign-off's extraction of run
whole-9's top, read by OpenSTA one corner a session with the flow's clock
at the always-open clk_fast gate given the gate's delay (as the flow's own
stages give it), are listed in the following table, in ps. The spread is
that of the three clocks at one partition's pins. The partition insertion
is the latest register arrival behind the pin, from ``check-clock-beam``
on the same run, at SS.

========  ===========================  ===========================  ==========
Pin       SS: clk_fast / half / smp    FF: clk_fast / half / smp    Spread,
                                                                    SS / FF
========  ===========================  ===========================  ==========
u_beam0   270.0 / 272.4 / 269.4        170.3 / 172.1 / 169.7        3.0 / 2.4
u_beam1   272.9 / 266.2 / 276.4        171.6 / 166.6 / 176.9        10.2 / 10.3
u_beam2   271.0 / 264.4 / 270.2        171.2 / 164.4 / 170.4        6.6 / 6.8
u_beam3   264.0 / 261.3 / 257.2        162.9 / 161.8 / 158.3        6.8 / 4.6
========  ===========================  ===========================  ==========

Every partition receives its three clocks within 10.3 ps of one another,
inside the 15 ps promised. Partition insertion at SS (whole-9): clk_fast
190.3, clk_half 185.8, clk_smp 188.0 ps.

2.4 Insertion and skew
----------------------

The specification limits insertion from the clk_fast pin to 595 ps for
clk_fast and 714 ps for the divided clocks, skew within a clock to 100 ps,
and skew between clk_fast and a divided clock at crossing registers to
100 ps. The figures of ``check-clock-top`` on the layout of run rc6,
which is the one handed over, are given in the following table, in ps;
every one is within its limit.

======  ========================  ===================  ==================
Corner  Insertion (fast, half,    Skew within a clock  Skew at crossings
        smp)                      (worst)              (half, smp)
======  ========================  ===================  ==================
SS      493.1, 507.1, 510.5       79.2 (clk_smp)       58.8, 62.2
FF      307.0, 312.5, 320.4       59.4 (clk_smp)       39.6, 47.5
======  ========================  ===================  ==================

The top's register trees are placed against the partition registers on
the routed design: after detailed routing, the flow's clock ECO stage
reads every register of both levels flat on the extraction and moves the
top's three gated register trees as a whole until all of them fall within
80 ps at SS (implementation flow, section 1.3). In rc6 it took one
balance buffer into the clk_smp tree and two out of the clk_fast_gated
tree, and the span of all registers at SS from 134.1 to 78.9 ps.

The check runs one corner a session: with both corners loaded the timer
gave the divided clocks the slow corner's latency up to their gates, which
read 109.5 and 112.0 ps at the crossings at FF on run top-r3 where one
corner a session read 60.4 and 61.6 ps (record top-d1).

3 Sysref
========

sysref comes from the RU clock generator and is synchronous to clk_fast.
It is sampled on the root clk_fast branch ahead of the clock gates. Its
timing is given in the following table.

=========================  ============================================================
Item                       Rule
=========================  ============================================================
Window                     changes from 0 to 350 ps after the mean clk_fast arrival at
                           the top's registers
High time                  at least one clk_fast cycle
Period                     a multiple of 4 clk_fast cycles
First rising edge after    aligns the phase counter (clk_smp edges at R+8+4i)
rst_n is released
Later rising edges         compared with the counter; a mismatch sets STATUS.SYSREF_ERR
=========================  ============================================================

The mean clk_fast arrival was 407.2 ps at SS, 298.6 ps at TT and
235.1 ps at FF in run top-s2. The sampling register's own clock arrived
earlier (378 ps at SS, early arrival, run top-s2), and sign-off times the
path at that register with its own arrival. The counter is aligned by holding its count, so a divided cycle is only ever
lengthened. The design stays in reset until the first sysref edge after
rst_n is released (section 5), so sysref must run whenever rst_n is
released.

4 Port budgets
==============

4.1 Top
-------

Every input is captured by a register at the pin, and every output leaves
from a register. The beam stream outputs then pass one AND gate with the
clk_smp domain's registered reset level, and the AXI4-Lite valid and ready
outputs one AND gate with the levels of the port's own reset synchronizers (section 5).
A port on a divided clock is timed against that clock. The budgets of
``constraints/ulbf_top.func.sdc`` are given in the following table, in ps.
Every minimum delay is 0.

================  ==============================================  ======  ========  =====  ======
Interface         Ports                                           Side    Clock     Input  Output
================  ==============================================  ======  ========  =====  ======
Antenna stream    ant_tvalid, ant_tdata[383:0]                    west    clk_smp   1,300
Strobes           ctl_symbol, ctl_frame, ctl_guard, ctl_uplink    east    clk_smp   1,140
Beam stream       beam_tvalid, beam_tuser, beam_tdata[127:0]      east    clk_smp           1,630
Host              s_axil_* but s_axil_aresetn                     north   clk_half  730    730
Phase reference   sysref                                          south   clk_fast  350
Scan chain ends   scan_out[19:0] (functional mode)                south   clk_fast          300
Resets            rst_n, s_axil_aresetn                           south,  none      see 5
                                                                  north
================  ==============================================  ======  ========  =====  ======

Each budget counts from the mean arrival of its clock at the top's port
registers. These arrivals are given in the following table, in ps, from
sign-off's clock check of run top-s2.

==========  =====  =====  =====
Clock       SS     TT     FF
==========  =====  =====  =====
clk_fast    407.2  298.6  235.1
clk_half    420.9  321.4  265.2
clk_smp     437.2  332.1  272.6
==========  =====  =====  =====

Every input is driven by a BUFx4_ASAP7_75t_L in LVT. Every output is
loaded with 5 fF, and the beam stream with 10 fF. In run top-s2 the host
outputs missed their budget by up to 47.4 ps at SS (s_axil_wready and one
other output), on paths from the clk_half reset register at the south end.
The port's own synchronizers at the north end have replaced that register
at these outputs since.

In functional mode test_mode, scan_en and scan_in[19:0] must be held at 0,
as the constraints assume. scan_out carries the state of the last flop of
each chain and is timed as an output.

4.2 Partition
-------------

The partition abstract and its views are handed off with the top. The
budgets of ``constraints/ulbf_beam.func.sdc`` are given in the following
table, in ps. They count from the mean arrival of the port's clock at the
partition's own registers, which was 174.8 ps (clk_fast), 170.4 ps
(clk_half) and 195.4 ps (clk_smp) at SS in the sign-off run of beam-r3.

=====================  ======================================  ========  ======  ======
Group                  Ports                                   Clock     Input   Output
=====================  ======================================  ========  ======  ======
Clock enable, resets   run, rst_fast_n, rst_half_n, rst_smp_n  own       300
Samples                smp_*                                   clk_smp   600
Weight bus, settings   wt_*, cfg_*                             clk_half  400
Status                 stat_*                                  clk_half          400
Beam out               out_*                                   clk_smp           600
Scan, functional mode  scan_in, scan_out                       clk_fast  300     300
All, shift mode        every port                              scan_clk  2,500   2,500
=====================  ======================================  ========  ======  ======

run and the three resets meet at the enable of the partition's clock
gates, which every clk_fast edge samples, so their budget is taken from
one clk_fast period whatever the port's own clock.

The partition's functional constraints give clk_half and clk_smp the
top's waveforms, high for 406.901 ps. Those of release 1.0 defined them
with a 50% duty cycle, which timed the three checks of the clk_smp lockup
latch against a clk_smp fall 1,220.7 ps later than the top's. Besides
the pulse-width checks of the clock pins, no other check of the partition
depends on that edge (flow notes, section 4.1).

5 Resets
========

rst_n resets the design and s_axil_aresetn the AXI4-Lite port alone. Both
are asynchronous and active low, and reach only the six two-stage reset
synchronizers of the top, which the crossing report lists. Their 12 flops
(DFFASRHQNx1) are the only asynchronous flops of the design. Where a
synchronizer's level serves logic that the reset does not clear, it passes
one register of the same clock first, so that this logic sees the assertion
at a clock edge. The synchronizers are given in the following table.

=============================  ==============  ==============  =========  ========================================
Instance                       Reset           Clock           Place      Drives
=============================  ==============  ==============  =========  ========================================
u_sync_root_rst                rst_n           clk_fast, root  south end  sysref aligner, release sequence,
                                                                          divider clear (through a register)
u_sync_root_port_rst           s_axil_aresetn  clk_fast, root  south end  divider clear (through a register)
u_sync_half_rst                rst_n           clk_half        south end  clk_half running level (host accepts,
                                                                          register file) and divider clear,
                                                                          through a register
u_sync_smp_rst                 rst_n           clk_smp         south end  beam stream gating level and divider
                                                                          clear, through a register
u_axil_port.u_sync_design_rst  rst_n           clk_half        north end  AXI4-Lite readies, through a register
u_axil_port.u_sync_port_rst    s_axil_aresetn  clk_half        north end  AXI4-Lite port state and outputs
=============================  ==============  ==============  =========  ========================================

The minimum lengths are those of the specification, section 6, given in
the following table.

===============  ===================  ===========================================
Reset            Minimum length       Clears
===============  ===================  ===========================================
rst_n            8 clk_fast cycles    its synchronizers; the top stretches the
                                      rest
s_axil_aresetn   4 clk_half cycles    its synchronizers and the port state
===============  ===================  ===========================================

clk_fast must run while either reset is asserted, because every register
but the synchronizers has a synchronous reset. The phase counter runs on
through rst_n and is cleared only while both resets are low, as at
power-on: 12 clk_fast cycles after the top's clk_half and clk_smp gating
registers hold the reset, at most 17 cycles after both resets fall
(specification, section 5.2). After rst_n is released the top waits for the first sysref edge,
aligns the counter, and releases every domain of the top and of the
partitions at the 8th clk_smp edge after the alignment. The release
therefore moves with rst_n by whole sysref periods, while the divider
phase and the latency do not move.

Each partition's run and reset pins are driven by four registers of its
own (``u_beam<b>_drive``), placed in the strip along its pin edge, because
the partition's clock gates take them at the pins. They take the same next
state as the top's own rst_half_n, rst_smp_n and run registers, so every
copy holds the same value in every cycle. The top has no rst_fast_n
register of its own.

No port accepts or offers a transfer while the logic behind it is in
reset. After rst_n falls, beam_tvalid is low from the first clk_smp edge
and s_axil_awready, s_axil_wready and s_axil_arready from the first
clk_half edge, each from the second edge of its clock when rst_n falls
within the setup window of the first. While s_axil_aresetn is asserted the readies are low
at once. An AXI4-Lite access that was accepted before rst_n is still
answered (interface specification, section 3).

The constraints bound the way from rst_n and s_axil_aresetn to their
synchronizers to 813.802 ps, so that every synchronizer sees a release
within one clk_fast cycle of the others. Sign-off reported at least
581.1 ps of recovery slack at the five synchronizers of that time at SS
(run top-s2).

6 Strobes and sample timeline
=============================

The strobes are registered with the antenna samples on clk_smp. Every
clk_smp cycle carries one sample slot, and slots are processed in order at
a fixed latency whether valid or not. The strobes are listed in the
following table.

==========  ===========  ===================================================================
Strobe      Form         Meaning
==========  ===========  ===================================================================
ctl_symbol  one cycle    with the first sample of each symbol; advances the symbol index
ctl_frame   one cycle    with ctl_symbol, sets the symbol index to 0; ignored alone
ctl_guard   one cycle    8 clk_smp cycles ahead of the first guard-window slot; starts the
                         weight loads
ctl_uplink  level        high with the uplink slots
==========  ===========  ===================================================================

The events that follow a ctl_guard captured at clk_smp edge 0 (slot a)
are given in the following table (specification, sections 5.4 and 7.1).
Edges h count clk_half edges from the same edge, and u is the clk_smp edge
that captures the last uplink slot. For the time-out, edge 0 is that of
the last ctl_guard captured.

============================================  ===========================================
Event                                         Time
============================================  ===========================================
run rises, partition clocks on                clk_smp edge 1
Schedule SRAM read                            h = 2
Word w of beam b captured by its partition    h = 6 + b + w (w = 0 to 4, b = 0 to 3)
First guard-window slot, ramp starts          slot a+8
Ramp of 2^GUARD_LOG2 slots ends               slot a+8+2^GUARD_LOG2-1, GUARD_LOG2 clamped
                                              to 4 to 8
First uplink slot                             slot a+8+W for a guard window of W slots
Last interpolator and AGC step                7th slot after the last uplink slot
run falls                                     clk_smp edge u+9
run falls without an uplink (time-out)        clk_smp edge 512, when no uplink slot is
                                              captured at edges 9 to 511
Last step after a time-out                    slot a+510
============================================  ===========================================

The interpolator and the AGC step every slot from slot a+1 through their
last step, and hold their state while run is low. When run rises again
they take one step on the sample that the partition's sample register
still holds, before the first new slot reaches them, so a ramp that was
stopped resumes one step further on.

The following rules bind the strobe source:

- A ctl_guard less than 8 clk_smp cycles after the previous one loads no
  vector and sets STATUS.GUARD_OVERRUN, although its ramp request still
  counts.
- A ctl_guard captured at the edge before the one at which run would fall
  raises run at that edge, so the guard wins over the fall. One captured at
  that edge raises run again at the next edge, as after any fall.
- An uplink that no ctl_guard precedes does not raise run and gives no
  beam samples.
- The first uplink slot takes the target weights exactly when the guard
  window is exactly 2^GUARD_LOG2 slots long.
- CONTROL and AGC_CONFIG take effect in the partitions when run is next
  low.

A beam sample leaves as valid only for an uplink slot, and beam_tuser
marks the first sample of a symbol. The latency from the edge that
captures an antenna sample to the edge at which the next block captures
its beam sample is 8 clk_smp cycles, within the specification's 10, and
was the same in every top bench run of run top-s2.

7 Scan
======

Scan is mux-D with SDFH flops, in two modes. In functional mode test_mode
and scan_en are 0. In shift mode both are 1, the test clock mux selects
scan_clk ahead of the clock gates, and the test enables of the top's and
the partitions' gates pass every edge, so one clock of 10 ns drives every
register. The shift constraints time every port against scan_clk with
2,000 ps at the top and 2,500 ps at the partition pins. No capture mode is
constrained.

The 20 chains run from scan_in[k] to scan_out[k]. Bits 0 to 15 carry the
partitions' chains, chain c of u_beamb on bit 4b+c, through buffers only.
Bits 16 to 19 are the top's own. The flow orders the top's flops by clock
domain from the fastest clock to the slowest (clk_fast root, gated
clk_fast, clk_half, clk_smp), so that every lockup latch launches on the
faster clock. Run top-r3 still ordered them by location, which put a
clk_smp latch ahead of a root flop (section 11). The chains of run top-r3
are given in the following table.

=====  =====================  =======  ===========================================  =============
Bits   Chain                  Flops    Clock domains in shift order                 Lockup
                                                                                    latches
=====  =====================  =======  ===========================================  =============
4b     partition chain 0      1,095    clk_fast                                     0
4b+1   partition chain 1      1,095    clk_fast, clk_smp, clk_half                  2
4b+2   partition chain 2      1,095    clk_half                                     0
4b+3   partition chain 3      1,094    clk_half                                     0
16     top chain              294      clk_smp                                      0
17     top chain              294      clk_smp, clk_fast root, clk_half             2
18     top chain              294      clk_half                                     0
19     top chain              293      clk_half, clk_fast                           1
=====  =====================  =======  ===========================================  =============

A lockup latch (DLLx1, open while its clock is low) is clocked by the
launching flop's clock and stands wherever a chain changes clock domain.
Every SDFH flop inverts, so scan_out of a chain of n flops shows the bit
applied n-1 shifts earlier, inverted when n is odd. The 12 flops of the
six reset synchronizers (DFFASRHQNx1) have no scan twin and stay outside
every chain. No chain ends on the first stage of a synchronizer, on the
sysref sample register or on a register stage behind a synchronizer of the
resets. The chain order is written to
``build/ulbf_top/scan_chains.txt`` and ``build/ulbf_beam/scan_chains.txt``.

``check-scan-top`` shifted patterns through all 20 chains of the final
netlists of both levels and compared 490,321 bits with none wrong (run
top-r3). Shift hold at ``scan_in[16]`` missed by 39.7 ps at SS and 28.9 ps
at FF (run top-s2), before the flow had a stage of its own for shift-mode
hold repair.

8 Power
=======

The supply pins of both levels are listed in the following table.

=========  ========  ========  ==============================================
Level      Nets      Layers    Shapes
=========  ========  ========  ==============================================
ulbf_beam  VDD, VSS  M5        vertical straps 0.120 um wide, a VDD and VSS
                               pair every 5.4 um
ulbf_top   VDD, VSS  M9, M8    M9 straps 1.6 um wide at an 8.0 um pitch of
                               each net, and the M8 straps (0.8 um, 4.0 um
                               pitch) under them
=========  ========  ========  ==============================================

The partition has follow-pin rails on M1 and M2 and straps on M5. The top
adds rails and straps up to M7 in the spine, and a mesh on M8 and M9 over
the whole die, which reaches every partition M5 strap through a via stack.
The SRAMs' supply pins run on M4 and meet the spine's M5 straps. The
grid was analysed with an assumed bump array of one bump per rail every
50 um, each a 16 um pad, with 16 VDD and 15 VSS bumps (top floorplan
document, section 8).

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add. The shares and the results are given in the following
table.

=========  =====  ==============  ==============  ==============
Level      Share  VDD             VSS             Run
=========  =====  ==============  ==============  ==============
ulbf_top   2.5%   1.87%           1.39%           whole-9 sign-off
ulbf_beam  0.5%   0.297%          0.257%          whole-9 sign-off
=========  =====  ==============  ==============  ==============

The power of the workload bench run at TT was 19.84 mW for one partition
and 136.06 mW for the top with its partitions (whole-9 sign-off), with
every SRAM counted active at 3 mW.

9 Layers
========

The routing layers of both levels are given in the following table.

=========  ==============  ==========================  ====================================
Level      Signals         Pins                        Left free above
=========  ==============  ==========================  ====================================
ulbf_beam  M1 to M5        M4, east edge; supply M5    M6 to M9
ulbf_top   M1 to M7        M5 north and south, M6      none; the abstract blocks M1 to M9
                           west and east; supply M8
                           and M9
=========  ==============  ==========================  ====================================

The partition abstract blocks M1 to M5 over its core, so the top crosses
the partitions from M6 upwards. The antenna and beam buses of the
top run over the partitions on M6, and the top keeps M6 and M7 free of
straps there. The top's abstract blocks every layer over its outline.

10 Hand-off views
=================

``make beam-views`` writes the partition's views into
``build/ulbf_beam/views`` and ``make top-gds top-views`` the top's into
``build/ulbf_top/views``, each after the flow stages that they need. The
views are given in the following table.

======================  ================================================================
View                    How it is made
======================  ================================================================
NAME.lef                ``write_abstract_lef`` on the final database; the partition's
                        blocks every used layer whole, the top's uses
                        ``-bloat_occupied_layers``
NAME.gds                copy of ``final.gds``, streamed from ``final.def`` by KLayout
                        with the kit's cell layouts; the top's holds the partition's
                        GDS, and the SRAMs as empty cells
NAME.v                  copy of the final netlist, without fill and taps
NAME_SS.lib, _TT, _FF   ``write_timing_model`` in one OpenROAD session a corner, on the
                        extracted parasitics; the partition's with its functional
                        constraints without the port drivers, the top's with the model
                        constraints of section 10.1
NAME_SS.spef, _TT, _FF  copies of one ``final.spef``, since ASAP7 has one set of
                        extraction rules
NAME.func.sdc,          copies of the level's constraints
NAME.shift.sdc
======================  ================================================================

Note that the constraints source the sign-off command's ``sdc.tcl`` for
``at_mean_arrival``, which sets each port budget against the mean clock
arrival of the loaded layout. A tool that reads the SDC needs that file
or an equivalent procedure.

10.1 Top timing model
---------------------

The top's Liberty views are written with constraints that
``flow/ulbf_top/model_sdc.tcl`` derives from the functional SDC. The model
writer (OpenROAD 26Q2, OpenSTA 3.1.0) gives arcs only against clocks whose
source is a port. The model constraints therefore drop clk_half and
clk_smp, and clk_fast reaches their registers through the same gates. They
also drop the port budgets, the port drivers and the derates, so the model
is nominal. Every functional port (every output, and every input with a
load that the mode does not hold) then carries an arc against clk_fast,
which the view stage checks after writing: 652 of 652 ports at SS, TT and
FF on the routed top of run top-r3.

The model of run top-r3 was compared with the full netlist and its SPEF.
The results are given in the following table.

=========================  ====================================================================
Arcs                       Against the netlist with SPEF
=========================  ====================================================================
Input setup and hold       equal at SS and FF, without on-chip variation
Output maximum delay       within 1.4 ps, except the beam stream, 8 to 15 ps early
Input setup and hold with  15 to 46 ps optimistic, because the writer never applies the 5%
on-chip variation          derate to these arcs
Output minimum delay       optimistic by up to about 650 ps (s_axil_awready at SS), because
                           each output carries one delay, that of its latest path, which is
                           used for hold too
=========================  ====================================================================

Every arc counts from clk_fast. At chip level each port is constrained
against clk_fast as given in the following table, with propagated clocks
and 10 ps of hold uncertainty. clk_smp captures on every fourth clk_fast
edge, aligned to sysref (section 2.2), and clk_half on every second.

=======================================  ===============  ============================  ===========
Ports                                    Clock            Against clk_fast              Setup
                                                                                        uncertainty
=======================================  ===============  ============================  ===========
ant_*, ctl_*                             captured on      multicycle setup 4, hold 3    98 ps
                                         clk_smp
beam_*                                   launched on      multicycle setup 4, hold 3    98 ps
                                         clk_smp
s_axil_* but s_axil_aresetn              clk_half         multicycle setup 2, hold 1    49 ps
sysref, scan_out (functional mode)       clk_fast         single cycle                  24 ps
rst_n, s_axil_aresetn                    asynchronous     setup arc only
scan_clk, test_mode, scan_en, scan_in,   none             no arc
s_axil_awprot, s_axil_arprot,
s_axil_wstrb
=======================================  ===============  ============================  ===========

The clk_fast clock tree values of the model cover the top's registers and
the partition clock pins only. Hold at every output, and on-chip variation
at every port, must be signed off with the SDC, the netlist and the SPEF.

11 Estimates and open items
===========================

The following figures and views are estimates:

- fakeram_256x64 has one Liberty view, of the typical corner, which is
  read at SS, TT and FF alike. The constraints of both top modes derate
  its cell delays by 10% either way (0.90 early, 1.10 late) in place of
  corner data. Every timing figure of the top that passes an SRAM, the
  top's Liberty views and the flat timing of the hierarchy therefore rest
  on that model.
- The kit ships no layout for fakeram_256x64, so the 11 SRAMs stand as
  empty cells in the top's GDS. Sign-off's DRC and LVS of the top passed
  with them empty (run top-s2), and a layout of the SRAM must be merged
  into these cells before the GDS is complete.
- The IR drop and the power count every SRAM as active at 3 mW, and the
  IR drop assumes the bump array of section 8.
- The top's Liberty views are nominal models with the limits given in
  section 10.1.
- The partition's Liberty views are timing models of its extracted
  layout. The flat timing check of the hierarchy reads its netlist
  instead. In run top-r3 the two disagreed by up to about 100 ps on the
  paths from the top's run and reset registers into the partition clock
  gates, which the views time at the partition pins and the flat check at
  the gates themselves (record top-d1).

In run rc6 (commit 1383427) both levels give SIGNOFF PASS, with the
die-area goals of the mended RTL. The partition's timing views carry the
kit's input transition limit, each partition scan output drives its port
from a buffer beside the pin, read flat no pin of either level is over
the kit's limit at SS, TT or FF (check-flat-slew), and the clock
insertion and skew across the hierarchy are within their limits at SS
and FF (section 2.4). The design is not signed off: two of the project's
own checks of the top fail, and stand open outside sign-off:

- Five clock trunk nets run 9% to 66% of their length off M6 and M7
  (check-trunk-routes).
- The antenna input nets are routed 1.44 times their distance in the
  median and up to 2.87 times, and the beam stream nets up to 2.33 times
  (check-bus-routes). Sign-off reads their transitions under the limit.

An integrator who reroutes the top, or builds a chip around the
partition, should keep the slew limit on the partition's input pins and
read the partition's outputs flat.

The crossing report gives every clock-domain crossing of both levels with
its scheme, what times it, its worst slack in the flat timing check and
sign-off's crossing verdict at each level.
