.. ===========================================================================
.. checks.rst -- the project's own sign-off checks
.. ===========================================================================

==============================================
Harmotome-ULBF project checks
==============================================

1 Checks
========

The sign-off command judges function, timing by level, layout and power.
Eleven checks of the project's own cover what it does not measure: the
reset behaviour of the RTL in four-state simulation, the gated clocks of
the RTL through downlink and uplink, the paths by which a reset assertion
reaches the top's logic, the top's reset from given power-up states, the
scan chains of the final
netlists, the clock tree across the hierarchy, the figures of the layout
that the specification sets, timing and transitions of the flattened
hierarchy, the routes of the top's clock trunks, and the routes of its
antenna and beam buses. Each check is a script in ``scripts/checks`` with
make targets in ``flow/checks.mk``, and writes into ``build/checks``.

The checks are listed in the following table.

===========================================  =============================  =======================================
Targets                                      Script                         Reads
===========================================  =============================  =======================================
``check-reset-x``                            reset_xcheck.sh (Icarus)       RTL of the top, kit cell models
``check-gating``                             clock_gating.sh (Icarus)       RTL of the top, kit cell models
``check-reset-paths``                        reset_paths.py (Yosys)         RTL of the top, kit Liberty
``check-power-up``                           power_up.sh (Icarus)           RTL of the top, kit cell models
``check-scan-beam``, ``check-scan-top``      scan_shift.py (Icarus)         final.v, scan_chains.txt, kit Liberty
``check-clock-beam``, ``check-clock-top``    clock_tree.tcl (sta)           final.v, final.spef, SDC of the level
``check-layout-beam``, ``check-layout-top``  layout_figures.tcl (OpenROAD)  scan.odb, final.odb, the top's database
``check-flat``                               flat_timing.tcl (sta)          both levels' final.v and final.spef
``check-flat-slew``                          flat_slew.tcl (sta)            both levels' final.v and final.spef
``check-trunk-routes``                       trunk_routes.py (OpenROAD)     the top's final.odb
``check-bus-routes``                         bus_routes.py (OpenROAD)       the top's final.odb
===========================================  =============================  =======================================

``make -k checks`` runs all of them, ``make checks-beam`` and
``make checks-top`` those of one level, and ``make test-checks`` every
check on its bad input (section 7).

Every check ends with a line ``PASS name level`` or ``FAIL name ...``.
``scripts/checks/run_check`` runs it under a time limit of one hour and
passes it only on exit status 0 with that PASS line, so a missing tool,
file or report section, a crash or a time-out fails it. A level that has
not yet been routed therefore fails its checks with a message that names
the missing file.

2 Four-state reset simulation
=============================

``scripts/checks/reset_xcheck_tb.sv`` drives the top's RTL in Icarus from
power-on. Both resets are asserted at the start with every input at a
known level, and released after 24 clk_fast cycles. sysref rises at
clk_fast edge 64 and every 128 edges after it. From edge 256 the host
writes CONTROL, schedule entry 1 and vector 0 of codebook bank 1, and
requests the bank swap. One ``ctl_guard`` is then followed by 23 slots of
random samples outside the uplink, which hold the guard window, 48 uplink
slots of random samples, 40 idle slots and nine register reads.

The kit cells of the RTL take their models from
``tb/models/ulbf_kit_cells.sv``. The SRAMs use
``scripts/checks/fakeram_256x64.sv``, which replaces the word on a write,
because the kit's model ORs the new data into the old word.

The outputs are sampled at every falling clk_fast edge. The checked
groups are given in the following table.

========================================  =====================================================
Outputs                                   Checked for unknown (X or Z) values
========================================  =====================================================
beam_tvalid, beam_tuser, s_axil_awready,  from two clk_fast cycles after the resets are
s_axil_wready, s_axil_bvalid,             asserted to the end of the run
s_axil_arready, s_axil_rvalid, scan_out
s_axil_bresp, s_axil_rresp                from 8 clk_fast cycles after the resets are released
s_axil_rdata of ID, CONTROL, STATUS,      every bit of each read, which must be answered OKAY
AGC_CONFIG, SYMBOL, AGC_GAIN(0) to (3)
========================================  =====================================================

The response codes are registers of the AXI4-Lite port. They are cleared
by its synchronous reset, which acts only once the divider runs after
power-on, so they are unknown while both resets are held. The check also
requires that beam_tvalid was high at least once, so that the traffic
reached the output.

Icarus's ``$isunknown`` reported unknown values on concatenations whose
bits were all known, so the testbench tests a reduction XOR against
``1'bx`` instead.

3 Scan shift simulation
=======================

``scripts/checks/scan_shift.py`` shifts patterns through every chain of a
level's final netlist in Icarus, with test_mode and scan_en at 1 and the
scan clock on every clock port. The chain order is read from the
``scan_chains.txt`` that the flow writes beside the netlist.

The cell models are derived at run time. Yosys reads the kit's Liberty
files of the TT corner and writes the function, flop and latch groups of
the cells that the netlist uses as Verilog. The clock gates, whose
Liberty gives only a state table, get a latch-based model in the script.
A cell type without a model fails the check.

The simulation keeps only the scan cone of the netlist: every cell in the
fan-in of an SI, SE, clock or lockup latch pin or of scan_out. The logic
that feeds only D pins is left out, because no D pin reaches a flop while
SE is 1. This cut the run of the partition from 15 minutes to about 3.

Every SDFH flop inverts, so flop k of a chain (counted from scan_in)
holds the bit applied k cycles earlier, inverted when k is even, and
scan_out of a chain of n flops shows the bit applied n-1 cycles earlier,
inverted when n is odd. A lockup latch adds neither a cycle nor an
inversion. Two comparisons are made:

- scan_out of every chain at every cycle once the chain is full,
- the state of every listed flop after each load, compared with its
  position in the chain list.

The loads give flop k the bits of k+1, one bit per load, followed by a
random load and a random flush. With 12 loads for chains of up to 1,095
flops every position holds its own code, so two flops in the wrong order
are found as well as a broken chain.

At the top the simulation runs through all 20 chains at once, from the
top's ports. The top's netlist and the partition's are read together, and
each partition instance takes the partition's chain order under its own
name. The top's ``scan_chains.txt`` names the partition chain behind every
bit from 0 to 15 and the registers that no chain holds, and the check fails
unless the chains use every scan port once and every listed instance is in
the netlists. SRAMs are simulated only where the scan cone reaches them.

The partition's chain list must be the one written with its netlist. A
shift through all 20 chains took 26 to 30 minutes in vvp, so every tool
run of the check has a limit of 50 minutes.

``check-scan-top`` reads ``build/ulbf_top`` and the partition's final
netlist and chain list by default. The make variables ``SCAN_TOP_BUILD``,
``SCAN_TOP_NETLIST``, ``SCAN_BEAM_NETLIST`` and ``SCAN_BEAM_CHAINS`` name
others, for example a netlist written from the top's clock tree database.
``test-check-scan`` reads the same files, so the top's bad input can be
run on such a netlist until the routed top has chains.

4 Clock insertion and skew
==========================

``scripts/checks/clock_tree.tcl`` reads a level's final netlist and its
extracted parasitics in sta, with the functional SDC of the level and
propagated clocks, at SS and FF, each corner in an sta session of its own.
With both corners loaded in one session, the timer gave the divided clocks
the slow corner's latency up to their gates at FF too, which put the top's
clk_smp registers of run top-r3 50 ps late at FF and its crossing skew at
112.0 ps instead of 61.6 ps (record top-d1). The files are taken from
``build/ulbf_top`` and ``build/ulbf_beam`` unless the make variables
``CHECK_TOP_BUILD`` and ``CHECK_BEAM_BUILD`` name other folders.

At the top the partition's netlist is read once and its parasitics are
annotated on each of u_beam0 to u_beam3 with ``read_spef -path``. In the
installed OpenSTA, ``read_spef -corner`` without ``-name`` starts a new set
of parasitics for the corner and drops the set before it. Reading the
copies that way left only u_beam3 annotated, and 126,419 drivers without
parasitics. Each corner's set is therefore started by the top's file, and
the four copies are added to it with ``-name`` set to the corner. The
drivers without parasitics are then listed for each corner, and the check
fails on every one of them except an input port that connects to no pin
and a cell output that drives no pin, which have no wire to extract. The
routed top of run top-r3 has 14 such drivers, among them the ten unused
AXI inputs (s_axil_arprot[2:0], s_axil_awprot[2:0] and s_axil_wstrb[3:0]),
and the partition of run beam-r3 one placement buffer that drives nothing.

A tie cell holds the enable of the top's clk_fast gate at 1. OpenSTA then
keeps only the gate's arc conditioned on that enable, which the kit's
Liberty gives for the falling edge alone, so no rising edge passes the
gate. The check sets a rising case value on every gate enable that is held
at 1. The condition is then unknown and the unconditioned arc stays in
place, as at the divided gates. Every register must see a rising edge of
one of the three clocks at both corners, or the check fails.

The figures are measured on the late arrival of the rising clock edge at
every register clock pin, from the clock's pin at the level. SRAM clock
pins count with the registers. Lockup latches open on the other phase and
are left out. At the top the flops ahead of the clock gates (phase
counter, sysref aligner, root reset synchronizers and divider clear) are left out as
well. They are found by following the clock from the clk_fast pin through
every cell up to the clock gates, which gives 30 flops on the routed top
of run rc4.
Four of them (``phase[0]_reg``, ``phase[1]_reg``, ``aligned_reg`` and
``sysref_error_reg``) carry no block name in the netlist, so an earlier
match on instance names had counted them.

The figures are defined in the following table.

=========================  ==================================================================
Figure                     Definition
=========================  ==================================================================
Insertion                  latest arrival at a register of the clock
Skew within a clock        latest less earliest arrival over the clock's registers
Skew at crossings          largest difference between a clk_fast register and a register of
                           the divided clock, over the registers on either side of a timed
                           path between the two clocks
=========================  ==================================================================

The registers on either side are taken from the timed paths between the
two clocks, with up to 64 launching registers for each capturing one. The
skew at crossings is taken over all of them, not only over the pairs that
a path joins, so it is an upper bound.

The specification's limits hold from the top's pins. The partition alone
is held to its share of them: 250 ps of insertion from its pins, and half
of the 100 ps skew within a clock. The top brings the three clocks to the
partition pins within 15 ps of one another (specification, section 5.5),
which the partition's constraints carry as inter-clock uncertainty. The
limits are given in the following table.

==================  ===========  ===========  ==========  =========
Level               clk_fast     clk_half,    Skew        Skew at
                    insertion    clk_smp      within      crossings
==================  ===========  ===========  ==========  =========
ulbf_top (pins)     595 ps       714 ps       100 ps      100 ps
ulbf_beam (pins)    250 ps       250 ps       50 ps       100 ps
==================  ===========  ===========  ==========  =========

5 Layout figures
================

``scripts/checks/layout_figures.tcl`` reads the databases in OpenROAD.
Taps, fill and decaps carry no logic and are not counted as cells. The
figures are given in the following table.

=========================  ================================================  =================
Figure                     Measured on                                       Limit
=========================  ================================================  =================
Starting utilization       cell area of the scan netlist (scan.odb) before   62% +- 1 point
                           placement, over the core
Final utilization          cells and taps of final.odb over the core          reported only
SLVT share, partition      SLVT cells over all cells of final.odb            at most 32%
SLVT share, hierarchy      the top's cells and four copies of the            at most 32%
                           partition's, from both final databases
Plain channel width        gap between the facing edges of two macros        at most 10 um
                           with no macro between them
=========================  ================================================  =================

A channel is a logic channel when either facing edge carries its macro's
signal pins, and a plain channel otherwise. Only plain channels are held
to the limit. The channels are read from the top's final database, or
from its latest placed database before that, since macros do not move
after the floorplan.

6 Flat timing
=============

``scripts/checks/flat_timing.tcl`` reads the top's final netlist and the
partition's, links the top, and annotates the top's parasitics and the
partition's on each of u_beam0 to u_beam3. The files, the annotation rule
and the held clk_fast gate are treated as in section 4. The check reports
the worst setup and hold slack for each ordered pair of clk_fast, clk_half
and clk_smp, each with itself included, at SS and FF, each corner in a
session of its own as in section 4. For every pair and side that fails it
lists the worst 20 paths (``CHECK_PATHS``), each with its slack, the clock
network delay at its launch and capture registers, and its class: inside a
partition, top to partition, partition to top, between partitions or in
the top alone.

The netlists, constraints and parasitics are read by
``scripts/checks/flat_design.tcl``, which the check sources, so that other
checks of the flattened hierarchy read it the same way.

A pair fails on a negative slack, or when paths join registers of the two
clocks but none of them is timed, as under a false path or clock groups.
A pair that no path joins is reported as such. The check also fails on an
unconstrained endpoint other than a held gate enable, because a register
that sees no clock edge drops out of every pair without leaving one
untimed. Without the rising case value on the held gate, the routed top
had 9,359 unconstrained endpoints, 9,352 of them data pins of registers
in the partition copies.

``make check-flat-beam`` runs the same script on the partition alone; it
is part of ``make checks`` (``checks-beam``) from the commit after run
whole-3, in which it was run by hand.

7 Bad inputs
============

Every check is shown to fail on a bad input kept in ``tests/cases/checks``.
``make test-checks`` runs each one and passes only when the check fails
with the finding that the input was made for. The inputs are listed in the
following table.

===================================  =======================  ===========================================
Input                                Target                   Finding
===================================  =======================  ===========================================
reset_xcheck_overflow_unreset.patch  test-check-reset-x       STATUS.OVERFLOW reads X: the stage
                                                              buffer's overflow flag has no reset
reset_xcheck_rvalid_unreset.patch    test-check-reset-x       s_axil_rvalid is X after reset: the
                                                              AXI4-Lite port's rvalid register has no
                                                              reset
scan_shift_swap.edit                 test-check-scan          flops 100 and 700 of chain 2 exchanged
                                                              in the netlist: both hold wrong bits
scan_shift_cut.edit                  test-check-scan          SI of flop 500 of chain 1 cut: scan_out of
                                                              chain 1 is unknown
scan_shift_top_swap.edit             test-check-scan          flops 40 and 240 of the top's chain 17
                                                              exchanged: both hold wrong bits
clock_tree_slow_fast_tree.sed        test-check-clock         every clk_fast tree buffer made a BUFx2 in
                                                              RVT: skew at the crossings over 100 ps
layout_beam_slvt.tcl                 test-check-layout        40% of the partition's cells in SLVT
layout_beam_core.tcl                 test-check-layout        core 5% shorter: starting utilization
                                                              over 63%
layout_top_channel.tcl               test-check-layout        schedule SRAM moved 12 um south: a plain
                                                              channel of 12.4 um
flat_timing_false_path.sdc           test-check-flat          false path from clk_smp to clk_fast: the
                                                              pair is untimed
flat_timing_drop_net.sed             test-check-flat          one net removed from a copy of the
                                                              partition's parasitics: its driver has
                                                              none at either corner
clock_leaf_cut.sdc                   test-check-clock,        timing through one clk_fast leaf buffer of
                                     test-check-flat          the partition disabled: 11 registers see
                                                              no clock edge and 14 endpoints are
                                                              unconstrained, while every pair passes
whole-10 final files                 test-check-flat-slew     read flat at SS, 75 pins inside the
                                                              partitions and 6 at the top over the limit
whole-10 final files                 test-check-trunk-routes  six trunk side branches off M6 and M7, the
                                                              west clk_smp one with 128.9 of its 135.2 um
                                                              on M5
trunk_routes_unknown_buffer.tcl      test-check-trunk-routes  the west clk_smp side buffer renamed: a
                                                              trunk sink that the check cannot classify
trunk_routes_no_wire.tcl             test-check-trunk-routes  the wire of the east clk_half side branch
                                                              removed: a trunk net without wire
whole-10 final files                 test-check-bus-routes    antenna nets routed 1.56 times their
                                                              distance in the median and up to 4.23
power_up_early_clear.patch           test-check-power-up      the divider clear before its mend: from
                                                              the delay-line power-up value
                                                              0b000111111111 the divided clocks stop
                                                              after clk_fast edge 3, before any clk_smp
                                                              edge, and the beam stream shows the
                                                              collector's power-up registers
reset_paths_case.sv                  test-check-reset-paths   the top in a wrapper that adds a
                                                              synchronizer of rst_n gating a top output,
                                                              an SRAM's enables, a clock gate enable and
                                                              a register enable, and rst_n in a
                                                              register's data: each is listed, while a
                                                              counter with a folded synchronous reset
                                                              and a two-register synchronizer are not
===================================  =======================  ===========================================

The bad netlists and databases are edited copies in ``build/checks``. The
cases of the clock and flat timing checks run on the partition alone,
which takes under a minute against about three for the whole hierarchy.

The checks added after release 1.0 keep its final files, from run
whole-10, as their bad input. They are not held in the checkout, and
``RELEASE_BUILD`` names a copy of that run's ``ulbf_top`` and ``ulbf_beam``
folders (``build/release-1.0`` by default). Where the copy is missing,
the checks fail on the missing files and the targets fail for want of
their findings. The two trunk cases in the table above edit a copy of
the top's final database in ``build/ulbf_top`` instead, as the layout
cases do.

8 Results
=========

The table below gives the results of the first runs of the checks: the
partition's on the routed partition of run whole-1, the top's on the
routed top of run top-r3, each with the final database, netlist and
parasitics that its flow wrote (check-clock-top and check-flat were run
again on top-r3 once they read one corner a session, record top-d1). Every
whole run since has run every check inside ``make signoff`` and its record
gives their figures. In runs rc6 and rc7 every check of the partition
passes, and at the top every check passes but check-trunk-routes and
check-bus-routes (records rc6, section 5, and rc7, section 3).

The first results by check are given in the following table.

=====================  ======================================================  ==========
Check                  Result                                                  Verdict
=====================  ======================================================  ==========
check-reset-x          no unknown output after reset (whole-1's RTL)           PASS
check-gating           no gated edge in downlink, every gated edge on a        PASS
                       clk_fast edge, host port running at power-on
check-scan-beam        4 chains (1,095 flops each, 2 lockup latches),          PASS
                       14,235 cycles, 105,124 bits compared
check-clock-beam       see the next table                                      PASS
check-layout-beam      starting utilization 61.94%, final 69.44%, SLVT 0.23%   PASS
                       (93 of 39,984 cells)
check-flat-beam        partition alone, every pair timed and met, worst setup  PASS
                       14.8 ps and hold 12.5 ps, crossings with 35 ps of
                       inter-clock uncertainty
check-scan-top         top-r3: 20 chains through both levels' final netlists,  PASS
                       490,321 bits compared, none wrong
check-clock-top        top-r3: insertion and skew within each clock and at     PASS
                       the crossings pass at SS and FF
check-layout-top       top-r3: plain channels 0.384 um at most, SLVT 0.40% of  PASS
                       all cells (665 of 164,950, four partitions counted)
check-flat             top-r3: every pair timed, 7 of 18 pairs fail on slack   FAIL
=====================  ======================================================  ==========

The clock figures of the partition of run whole-1, from its clock pins,
are given in the following table.

======  ========  ==============  ==============  ==========
Corner  Clock     Insertion (ps)  Earliest (ps)   Skew (ps)
======  ========  ==============  ==============  ==========
SS      clk_fast  190.3           175.6           14.7
SS      clk_half  185.8           174.0           11.7
SS      clk_smp   188.0           170.3           17.7
FF      clk_fast  115.7           104.5           11.2
FF      clk_half  109.2           100.9           8.3
FF      clk_smp   111.0           100.1           10.9
======  ========  ==============  ==============  ==========

The skew at the partition's crossings is 15.9 ps (clk_fast and clk_half)
and 18.6 ps (clk_fast and clk_smp) at SS, and 12.6 ps and 14.1 ps at FF.

The clock figures of the routed top of run top-r3, from its clk_fast pin,
are given in the following table, one corner a session.

======  ========  ==============  ==============  ==========  =======
Corner  Clock     Insertion (ps)  Earliest (ps)   Skew (ps)   Verdict
======  ========  ==============  ==============  ==========  =======
SS      clk_fast  454.2           430.8           23.4        PASS
SS      clk_half  495.9           410.5           85.4        PASS
SS      clk_smp   497.0           442.5           54.5        PASS
FF      clk_fast  293.3           250.3           43.0        PASS
FF      clk_half  311.7           251.4           60.2        PASS
FF      clk_smp   317.7           266.4           51.3        PASS
======  ========  ==============  ==============  ==========  =======

The skew at the crossings of top-r3 is 49.4 ps (clk_fast and clk_half)
and 58.5 ps (clk_fast and clk_smp) at SS, and 60.4 ps and 61.6 ps at FF,
against 100 ps. With both corners in one session the FF figures had read
109.5 and 112.0 ps.

The flat timing of top-r3, one corner a session, is given in the
following table as the worst slack in ps of each ordered pair. Every pair
is timed, and only the held clk_fast gate enable is unconstrained. Record
top-d1 classes the failing paths and gives their causes.

==========  ==========  ==========  =========  ==========  =========
From        To          SS setup    SS hold    FF setup    FF hold
==========  ==========  ==========  =========  ==========  =========
clk_fast    clk_fast    9.3         34.9       139.6       11.4
clk_fast    clk_half    36.6        -3.0       220.4       -2.9
clk_fast    clk_smp     -4.3        114.0      197.7       15.9
clk_half    clk_fast    -102.3      9.0        182.2       -16.7
clk_half    clk_half    -21.7       34.0       284.1       9.7
clk_half    clk_smp     639.5       -2.5       974.8       -17.9
clk_smp     clk_fast    -43.5       41.6       76.9        3.1
clk_smp     clk_half    761.7       -5.8       997.5       -11.5
clk_smp     clk_smp     224.5       20.3       270.4       3.8
==========  ==========  ==========  =========  ==========  =========

9 Clock gating simulation
=========================

``scripts/checks/clock_gating_tb.sv`` drives the top's RTL in Icarus with
the cell and SRAM models of section 2 and watches 15 gated clocks: the
outputs of the top's three clock gates and of the three gates in
``u_clocks`` of each partition. ``make check-gating`` runs it through
``scripts/checks/clock_gating.sh`` in about 5 s.

Both resets are low from time 0, with every input at a known level.
``s_axil_aresetn`` is released after 24 clk_fast cycles, while ``rst_n``
stays low until edge 96 and no sysref comes before edge 128. A read of ID
is requested at edge 40 and held until it is taken. sysref then rises at
edge 128 and every 128 edges after it, so every clk_smp edge is a clk_fast
edge whose index is a multiple of 4. After the read and four idle slots,
every slot carries valid random samples, with ``ctl_symbol`` every 32
downlink slots and on the first uplink slot. The slots are 96 of downlink,
a guard window of 16 and 64 uplink slots, 64 of downlink, a guard window
of 256 and 32 uplink slots, and 64 of downlink. Each ``ctl_guard`` leads
its window by 8 slots and is followed by an uplink. The SRAMs are not written, so the beam data
are unknown and only valids and clocks are checked.

The expected counts follow from the specification (section 5.4). The top
captures ``ctl_guard`` at clk_smp edge g and run rises at edge g+1. The
partition gates latch run while their clock is low, so they pass clk_smp
edges g+2 to u+9, where u captures the last uplink slot and run falls
after edge u+9. A window of G guard slots and U uplink slots thus gives
N = G + U + 15 clk_smp edges, 2N clk_half edges and 4N clk_fast edges.
The count runs from the slot that carries ``ctl_guard`` through edge u+9,
so an edge too many at either end is counted there or in the downlink.
The divider is cleared 12 clk_fast cycles after both resets are low and
the top's clk_half and clk_smp gating registers hold the reset, at most 17
cycles after both resets fall (specification, section 5.2), so the phase
counter is judged from edge 18.

The measurements are given in the following table.

=============================  ====================================  ========================================
Measured                       When                                  Required
=============================  ====================================  ========================================
Phase counter, gate enables    falling clk_fast edges from edge 18   known
                               until rst_n is released
s_axil_arready                 the same                              low
Edges of each gated clock      clk_fast edges 33 to 64, rst_n low    32, 16 and 8 (clk_fast, clk_half,
                                                                     clk_smp) at the top and in each
                                                                     partition
Host port reset level          edge 64                               released
Read of ID                     after the domains leave reset         0x554C4246, OKAY
run, partition resets          start of each downlink                run low, resets released
Partition gated edges          downlink                              none
Partition gated edges          each guard window and uplink          4N, 2N and N (380, 190, 95 and 1,212,
                                                                     606, 303)
beam_tvalid                    clk_smp edges of each burst           U slots, none in the downlink
Edge lag                       every edge of the 15 gated clocks     at most 1 ps behind the last clk_fast
                                                                     pin edge of the same direction
Gated clocks                   falling clk_fast edges from the       known
                               first downlink
clk_smp edges                  from the first downlink               on clk_fast edges that are multiples
                                                                     of 4
=============================  ====================================  ========================================

The check prints ``PASS clock_gating`` only when every row holds. Misses
of single edges and samples are printed up to ten, and the summary misses
all.

The simulation has no cell delays, so a correct gated edge falls in the
same time step as the clk_fast pin edge. The lag therefore finds a clock
inverted at a gate or a clipped pulse, but no delay or skew, which the
clock tree check measures on the layout. Only the gate outputs are
watched, so the check does not show that every partition register hangs
on them. It runs the normal sequence alone. An uplink without a guard, a
guard in the edge at which run falls, a guard without an uplink, a reset
during a downlink and shift mode are not run. Because the interface holds
``s_axil_arready`` low while either reset is asserted, the read is taken
only after ``rst_n`` is released. With ``rst_n`` low the check shows the
divider running and the host port's own reset released, but no access.
That reset level is read inside the port (``u_axil_port.port_rst_n``). In
Icarus a rise to X counts as a clock edge, so the port's synchronizer is
released even by an unknown clk_half, and that row alone would miss an
unknown divider. The testbench also reads ``u_clock_gen.phase``,
``half_enable``, ``smp_enable``, ``run`` and the three domain resets by
name, so a renamed signal fails the build and the check.

The bad inputs are listed in the following table. Each is a patch that
``clock_gating.sh`` applies to a copy of the RTL in ``build/checks``, and
``make test-check-gating`` passes only when the check fails with the
finding.

===========================  ===========================================  ===========================================
Input                        Change                                       Finding
===========================  ===========================================  ===========================================
gating_held_on.patch         ``~rst_smp_n`` replaced by 1 in the          u_beam0 gclk_smp has edges in the downlink
                             partition's gate enable
gating_inverted_clock.patch  clock inverted at pin CLK of                 u_beam0 gclk_fast rises 0.407 ns after a
                             ``u_beam0.u_clocks.u_gate_fast.u_icg``,      clk_fast edge
                             through a parameter set by defparam
divider_clear.patch          the divider clear of ``ulbf_reset_seq``      the phase counter is unknown during
                             held at 0                                    power-on
===========================  ===========================================  ===========================================

The three changes are mutants that survive sign-off's mutant run at the
top, because its bench compares port values in a zero-delay simulation. A
held-on gate changes nothing at the ports, an inverted gate clock is not
seen without cell delays, and without the power-on clear the counter only
starts from an unknown value. This check fails on each of them. It is
not part of sign-off's mutant run, which was not repeated for it.

The results on the RTL of this checkout are given in the following table.

======================  ============================================================  =======
Run                     Figures                                                       Verdict
======================  ============================================================  =======
check-gating            32, 16 and 8 edges with rst_n low at the top and in every     PASS
                        partition, and ID read at edge 170. 380, 190 and 95 edges in
                        every partition through the first burst, 1,212, 606 and 303
                        through the second, and none in 224 downlink slots.
                        beam_tvalid high at 64 and 32 slots.
test-check-gating       each bad input fails with its finding                         PASS
======================  ============================================================  =======

10 Transitions across the hierarchy
===================================

``scripts/checks/flat_slew.tcl`` reads the whole hierarchy flat, as the
flat timing check does (section 6), at SS, TT and FF, each corner in a
session of its own. Every pin of the top's cells and of the cells in each
partition copy whose Liberty pin carries a transition limit is held to
it. The kit gives 320 ps on every cell pin and as its library default, and
the SRAM library a default of 227 ps. The SDCs set no limit of their own.
The check fails when a pin is over its limit at any corner, and lists the
ten worst pins inside the partitions and at the top (``CHECK_PINS``). It
also fails when no pin carries a limit, when a line of the timer's report
cannot be read, or when the timer's count of pins over their limit
differs from the lines read.

Sign-off judges each level alone, the top with the partition's timing
views. Both levels of release 1.0 passed it (record whole-10, section 1),
and yet, read flat, pins of both levels are over the limit at every
corner. The results on the final files of run whole-10 are given in the following
table, with the time of each corner's session on 3 threads.

======  ========  ===================  =================  ========
Corner  Pins      Inside the           At the top         Session
        over      partitions (worst)   (worst)            time
======  ========  ===================  =================  ========
SS      81        75 (1,750.5 ps)      6 (434.6 ps)       54 s
TT      46        41 (1,734.9 ps)      5 (408.5 ps)       58 s
FF      43        40 (1,728.8 ps)      3 (396.2 ps)       55 s
======  ========  ===================  =================  ========

The worst pin inside is ``u_beam0/hold4310/A`` at every corner. At SS
every pin over inside the partitions is the input of a hold or input
buffer on the net of a partition input port. At the top the worst is
``wire1005/A``, one of the buffers that the partitions' scan outputs
drive over about 200 um of top wire. Record whole-10, section 6, and
record t32 give their causes. ``make check-flat-slew`` took 163 s for
the three corners, and ``make test-check-flat-slew`` reads SS alone.

11 Clock trunk routes
=====================

``scripts/checks/trunk_routes.py`` reads the top's final database in
OpenROAD's Python and judges the routes of the trunks that carry each
gated clock from its gate to the partitions' clock pins (clk_fast,
clk_half and clk_smp of u_beam0 to u_beam3). The clock tree stage builds
each trunk from a root buffer beside the gate (``trunk_<gate net>``),
through any trunk pads (``trunk_pad``), to one buffer in each side channel
(``trunk_<gate net>_west`` and ``_east``). That buffer drives the two
partition pins of its side, or a buffer beside each of them
(``trunk_<gate net>_pin``). The check starts at every root and follows
the nets down to the pins. It fails on a sink that is neither one of
these buffers nor a partition pin of the trunk's own clock, on a net
without wire, and unless each of the 12 partition clock pins is reached
exactly once.

The figures of each trunk net are defined in the following table.

==============  ===========================================================  ===========
Figure          Definition                                                   Limit
==============  ===========================================================  ===========
Distance        rectilinear minimum spanning tree of the net's pins, the
                Manhattan distance for two pins
Ratio           routed length over the distance, or over 10 um where the     at most 1.2
                distance is shorter
Off M6/M7       share of the routed length on layers other than M6 and M7    at most 5%
==============  ===========================================================  ===========

The routed length is the length of the wire segments, vias left out. The
stub from a buffer beside a partition clock pin to the pin, and any net
whose pins lie within 10 um of one another, must come down to the pins'
layers. They are listed with their figures and judged on the ratio alone.
The check prints every trunk net with its figures and the lengths off
M6 and M7 by layer.

On the final database of run whole-10 the check fails on the six side
branches, all on their layers, as given in the following table. The
three nets from the trunk pads to the side buffers (128.3 to 133.7 um)
pass with 0.5 to 0.7% off M6 and M7, and the three nets from a root to
its pad (0.5 to 1.5 um) are local.

==============  =========  ========  =====  =========  ==============================
Side branch     Distance   Routed    Ratio  Off M6/M7  Longest off M6/M7
                (um)       (um)
==============  =========  ========  =====  =========  ==============================
clk_fast west   136.1      133.6     0.98   100.0%     M5 128.9 um
clk_fast east   133.5      139.0     1.04   59.4%      M5 70.8 um
clk_half west   136.0      139.4     1.02   77.2%      M5 77.9 um, M3 22.4 um
clk_half east   133.5      146.7     1.10   5.8%       M5 5.0 um
clk_smp west    136.1      135.2     0.99   100.0%     M5 128.9 um
clk_smp east    133.5      142.3     1.07   52.9%      M5 36.5 um, M3 28.0 um
==============  =========  ========  =====  =========  ==============================

The check was also run on the final databases of tests t31 and t32, which
have a buffer beside each partition clock pin (21 and 24 trunk nets).
Both fail: t31 on the east clk_smp branch (12.5% off M6 and M7, 18.1 um on
M5), t32 on the west clk_fast and clk_smp branches (43.4% and 49.4% off)
and on the length of the east clk_smp branch (157.6 um for 130.0 um,
ratio 1.21). Every pin stub there is 2.0 to 3.4 um long. A run takes about
2 s.

12 Antenna and beam bus routes
==============================

``scripts/checks/bus_routes.py`` reads the top's final database and
compares the routed length of every antenna input net (ports ``ant_*``)
and every beam stream output net (ports ``beam_*``) with the distance that
it spans. The distance runs from the port pin to the net's cell pins
along their rectilinear minimum spanning tree. In release 1.0 each
antenna net has one load and each beam net one driver, so this is the
Manhattan distance from the pin to its load, or from the driver to the
pin. The ratio is the routed length over that distance, or over 10 um
where the distance is shorter, so that a buffer placed at its pin is not
judged on the few microns of its own wire. A group passes when its median
ratio is at most 1.2 and no net is over 2.0.

The check prints the median, the 90th percentile (the ratio at sorted
rank 0.9 n, counted from zero) and the largest ratio of each group, the number of nets over 2.0,
and the five worst nets. It fails on a port of a group that has the
wrong direction, a net without cell pin or wire, an unplaced pin, and a
group without ports.

The results on the final database of run whole-10 are given in the
following table.

=======  ====  ======  ===============  =======  ========  ======
Group    Nets  Median  90th percentile  Largest  Over 2.0  Result
=======  ====  ======  ===============  =======  ========  ======
Antenna  385   1.56    2.31             4.23     74        FAIL
Beam     130   2.00    2.96             3.74     65        FAIL
=======  ====  ======  ===============  =======  ========  ======

The worst antenna net is ``ant_tdata[269]``, routed in 282.9 um for
66.9 um, and the worst beam net ``beam_tdata[85]``, 247.3 um for 66.2 um.
Every distance lies between 66.1 and 70.5 um, so the 10 um floor does not
apply there. Record t31, sections 4 and 5, follows the antenna nets'
detours. On the final database of test t32 the check reads a median of
1.52 and a largest ratio of 4.10 for the antenna nets, and 2.01 and 4.14
for the beam nets. A run takes about 1 s.

13 Reset assertion paths
========================

``scripts/checks/reset_paths.py`` reads the top's RTL, as design.json
lists it, in Yosys (read_slang), with the partition and the SRAM macro as
black boxes and the kit cells from the LVT Liberty files of the SS corner.
The design is flattened and mapped to generic gates and flops. No pass
that merges cells runs, so every register of the RTL stays a cell of its
own and its synchronous reset stays in its data logic. The check judges
the assertion of ``rst_n`` and ``s_axil_aresetn``. Their release is judged
by sign-off's crossing check.

The synchronizers are the registers whose asynchronous set or reset is
driven from either reset port. From the output of each, and from each
port, the check follows every path through combinational logic to the
first register, clock gate, SRAM pin, partition pin or top output. The
endpoints are judged as given in the following table.

==================================================  ========
Endpoint                                            Judged
==================================================  ========
Asynchronous set or reset pin                       allowed
Data pin of a register whose output drives only     allowed
the data pin of a plain register on the same clock
Any pin of a register that the reset alone          allowed
clears, from a synchronizer
AXI4-Lite output, from a synchronizer of            allowed
``s_axil_aresetn``
Any other register pin, any clock gate, SRAM or     listed
partition pin, any other top output
==================================================  ========

AXI4 lets a slave take its valids low at once when ARESETn is asserted,
and a host that asserts ``s_axil_aresetn`` takes no handshake until it
releases it, so the port's outputs may follow that reset at once
(interface specification, section 3.2). Partition pins are listed because
the partition's clock gates take run and its resets at the pins
(specification, section 5.4).

The registers that a reset alone clears are found by a three-valued run
of the flat netlist. That reset port is held low and the other one high,
while every other input, every black-box output and every register starts
unknown. Every register takes a step at a time, with no clock gating
modelled, until none changes. A register that then holds a known value is
cleared by that reset. A synchronous reset is thus found whether it is
written as a reset pin or folded into the data logic. With ``opt_dff`` or
``opt -full`` added before the mapping, which extract enables and resets
and merge 23 registers, the check lists the same endpoints, under other
pin names.

A register that the reset clears can still take an arbitrary value at the
edge at which the assertion arrives, and drives it for one cycle before
its reset acts. The check does not judge that cycle, nor the settling
time that any first stage needs.

The check prints the synchronizer flops, the number of registers that
each reset clears, and every allowed endpoint and listed path with its
source, kind, endpoint and the named nets along the way. The bits of one
bus share a line. It fails on any listed path. It also fails when Yosys
is missing or fails, on a cell type that it cannot class (a kit cell that
is neither combinational nor one of the flops, latches and clock gates
that it knows), on a combinational loop, when the top has no ``rst_n`` or
``s_axil_aresetn``, and when no register is reset from either port. A run
takes about 2 s, and CI runs the check and its bad input.

On the current RTL the check finds 12 synchronizer flops, ``rst_n`` alone
clears 488 of the 1,240 registers and ``s_axil_aresetn`` alone 74, and it
lists no path. On the RTL of commit debcef1, before the register stages
behind the synchronizers, it listed 56 paths from 6 synchronizer outputs,
among them ``half_running`` into the SRAM enables, ``design_rst_n`` in the
readies, ``smp_running`` in the beam stream and ``divider_clear`` in the
clock gate enables.

14 Reset from given power-up states
===================================

``scripts/checks/power_up_tb.sv`` drives the top's RTL in Icarus from a
given power-up state, one trial a simulation. At time 0, before the first
clk_fast edge, the bench gives these registers their power-up values: the
divider clear's delay line and its reset register, the clk_half and
clk_smp gating registers (``half_rst_n_sync``, ``smp_rst_n_sync``) and
domain resets of ``ulbf_reset_seq``, the release level, the phase
counter, the sysref aligner's hold count, and the beam stream's
registers in ``ulbf_collector``. Every other register starts unknown.
``rst_n`` and ``s_axil_aresetn`` fall from unknown to low at time 0, are
held together for 8 to 30 clk_fast cycles, and are released together or
one six cycles before the other. No sysref comes, so the domains stay in
reset to the end of the trial, 64 cycles after the first release.

Trials 0 to 7 are listed in the bench. Trials 0 to 2 hold the delay-line
values 0b000111111111, 0b010111111111 and 0b011011111111 with the gating,
domain-reset and stream registers out of reset and a phase count of 0.
The others hold a full line, a line that fills in one cycle, and one
gating register already in reset. Trials 8 to 47 draw every value from
the trial number. In half of them the delay line has a run of 6 to 12
ones at its low end. ``POWER_UP_TRIALS`` sets the number of trials.

The measurements are given in the following table.

==================================  ============================================  =================================
Measured                            When                                          Required
==================================  ============================================  =================================
beam_tvalid, beam_tuser,            every falling clk_fast edge from the first    0
beam_tdata                          clk_smp edge or divider clear to the end,
                                    through the restart
half_running; ce_in and we_in of    every falling clk_fast edge from the first    0; no SRAM with both high
the 11 SRAMs                        clk_half edge or divider clear to the end
divider_clear                       every falling clk_fast edge, and once         known
                                    before the first edge
First divider clear                 trials in which a gating register powers up   12 edges or more after both
                                    out of reset                                  gating registers hold the reset
clk_smp edges                       after the first release                       at least one
==================================  ============================================  =================================

The check prints one line a trial with its state and the edges at which
clk_smp first rose, both gating registers first held the reset and the
divider was first cleared. It prints ``PASS power_up`` only when every
trial prints its pass line. A trial that ends without a result, a build
warning or a time-out fails the check. A run takes about 8 s, and CI runs
the check and its bad input.

The clear's distance from the gating registers is not judged where both
power up holding the reset. The delay line's own power-up state is then
all that counts the cycles, so the clear can come early. Ten of the 48
trials draw such a state, and in two of them (trials 35 and 38, with the
delay line's reset register also powered up low) the mended RTL clears
the divider after edge 1 and edge 2. The ports and SRAM enables are
closed from time 0 in that case.
Only the named registers are given power-up values, and the unknown start
of the others is judged only through the outputs and pins in the table.

On the mended RTL all 48 trials pass. On the RTL before the mend (the bad
input) 36 of 48 miss. In trial 0 the delay line fills after edge 3 and
the divided clocks stop before any clk_smp edge, and beam_tvalid and
beam_tuser are 1 with beam_tdata 0xbae3e728254e7c4c4f8df52b6331b0b5
through the reset. In other trials the clear came 0 to 10 edges after
the gating registers took the reset, or ``half_running`` stayed 1 with
the clocks stopped.
