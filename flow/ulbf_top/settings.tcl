# ============================================================================
# settings.tcl -- ulbf_top flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Corners and constraints
# ----------------------------------------------------------------------------

set flow_corners           {SS}
set sdc_func               constraints/ulbf_top.func.sdc
set sdc_shift              constraints/ulbf_top.shift.sdc

# Setup and hold uncertainty of the flow's own clocks behind open gates, by
# the clock at the pins
# Delay of a clock gate from CLK to GCLK (ps) by corner, for the flow's
# clocks at gates held open where no gate has an SDC clock to measure it
# from (shift mode): an ICGx2 driving its two root buffers, as sign-off
# read it in run whole-1 (18.1 ps at SS in shift mode, 10.3 ps at FF in
# functional mode)
set flow_open_gate_delay {SS 18.1 TT 13.0 FF 10.3}

set flow_clock_uncertainty {
  clk_fast  {24 10}
  scan_clk  {100 10}
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Spine: SRAM columns and the logic channels that their pin edges face
set floorplan_partition_gap   0.0
set floorplan_sram_gap        0.384
set floorplan_sram_end        0.960
set floorplan_channel_min     9.936
set floorplan_channel_util    0.50
set floorplan_cell_growth     1.8
set floorplan_macro_grid_x    0.054
set floorplan_macro_grid_y    0.192
set floorplan_halo_x          0.540
set floorplan_halo_y          0.540
set floorplan_pin_edge_strip  0.216
# M4 blockage along the pin edges, open at each connected pin by the
# pin's height and this much either side (um). The blockage counts as wide
# metal, which the kit spaces 0.072 um from any wire: with 0.024 um (one
# minimum spacing) a test route of the top stood at 3,277 M4 spacing
# violations after six rounds, and with 0.072 um at 24 after eight.
set floorplan_pin_access_layer M4
set floorplan_pin_edge_gap   0.072
# Layers blocked along the whole pin edge, and the width of each strip (um).
# In run whole-2 every short left at the SRAM edge was a net that ran along
# the edge on M3 or M5 (net6713, its trunk at x = 108.945 um, 0.105 um from
# the edge) and dropped a via onto M4 inside a gap, on the track that a
# pin's own wire took in. Strips of M3 and M5 as well were tested on run
# whole-2's database before detailed routing: at 0.216 um, global routing
# kept 5 overflowing edges after 30 rounds (over the west partitions' east
# edge); at 0.144 um it routed globally clean, but detailed routing then
# left 10 violations instead of 2, eight of them M4 shorts of the same kind
# just outside the strips, at both columns (x = 75.0 to 75.2 um and 109.0
# to 109.2 um). So M2 alone was blocked up to run whole-5. With the cell
# keep-out below, the band beside the pin edge holds no cell, and nets that
# run along the column took it: in a rerun of the top with the keep-out
# (whole-5's partition, commit b4f965d) detailed routing left 3 violations,
# all of u_bank0_ram3.rd_out[54], which ran 52 um south along the column
# at x = 108.9 um to its loads and turned east on M4 on the track of
# u_bank1_ram3.rd_out[38]'s pin. M3 and M5 strips 0.3 um wide, added to
# that rerun's database before detailed routing, routed globally without
# overflow and in detail to 0 violations after 9 rounds, so the strips are
# back, inside the empty band.
set floorplan_pin_edge_layers {M2 0.216 M3 0.300 M5 0.300}
# Cell keep-out beside every SRAM pin edge (um from the edge, the halo
# included): the rows there are cut back, so no cell stands in it. In runs
# whole-2 to whole-5 every violation that routing left at the SRAM columns
# was a net with loads placed between the halo and the fence, 0.6 to 3 um
# from the pin edge, whose vertical wire ran in the halo through the pins'
# M4 access band (whole-5: net11569, 41 AO21x1 loads at x = 109.5 to
# 112 um, two M4 shorts at x = 108.96 um). A 1.5 um keep-out applied by ECO
# to whole-5's last database left no short (runs/tests/whole-5-keepout.tcl);
# 2.16 um (40 sites) keeps the loads' wires a further 0.66 um off the band.
set floorplan_pin_edge_keepout 2.16

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal   M6
set pin_layer_vertical     M5
set pin_corner_keepout     2.16

# Ports by side. The host port takes the spine's north edge, the clock and
# test pins its south edge.
set pin_sides {
  west   {ant_tvalid ant_tdata*}
  east   {ctl_* beam_tvalid beam_tuser beam_tdata*}
  north  {s_axil_*}
  south  {scan_in* test_mode scan_en rst_n clk_fast sysref scan_clk scan_out*}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_rail_width         0.018
set pdn_m5_width           0.120
set pdn_m5_spacing         0.072
set pdn_m5_pitch           5.400
set pdn_m5_offset          0.300
set pdn_m6_width           0.288
set pdn_m6_spacing         0.096
set pdn_m6_pitch           5.400
set pdn_m6_offset          0.513
set pdn_m7_width           0.544
set pdn_m7_spacing         0.256
set pdn_m7_pitch           10.800
set pdn_m7_offset          2.000
# M8 feeds each partition strap through a via stack at every crossing, and
# the partition current runs along its thin M5 straps to the nearest stack,
# so M8 has twice the straps of M9 at half their width (VDD drop 2.62% at
# u_beam0 with an 8 um pitch, run top-s1).
set pdn_m8_width           0.800
set pdn_m8_spacing         1.200
set pdn_m8_pitch           4.000
set pdn_m8_offset          1.000
set pdn_mesh_width         1.600
set pdn_mesh_spacing       2.400
set pdn_mesh_pitch         8.000
set pdn_mesh_offset        1.000
set pdn_m6_m7_cut_pitch    0.078
set pdn_m8_m9_cut_pitch    0.114
# Each stack's M6 landing is as tall as its via array, and cuts the M6
# tracks that the buses over the partitions take. With 8 rows of cuts
# (0.6 um) 65% of u_beam0's M6 tracks ran unbroken across it and the
# antenna nets' global routes were 1.90 times their distance in the
# median; with 4 rows (0.29 um), 81% and 1.72 (whole-10's clock-tree
# database). Sign-off's drop on whole-10's final database with the
# partition grid rebuilt: 1.87% with 8 rows, 2.24% with 4 and 2.85% with
# 2; keeping the stacks of every other M8 strap pair instead gave 2.95%.
set pdn_partition_via_rows 4

# Assumed bump array: 50 um pitch for each rail, 16 um pads
set bump_pitch             50.0
set bump_pad               16.0
set bump_point_step        6.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_distance           25

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# Fences for global placement: the input registers along the west
# partitions' pin edges, the collector along the east ones, and the clock
# gates, test clock mux, sysref aligner and reset synchronizers in the free
# SRAM slot at the south end, next to the clock pins. Each partition's run
# and reset registers stand in the strip along its pin edge, since its clock
# gates take them at the pins.
set place_fences {
  west_inputs     {smp_*_reg u_input_reg.* u_beam0_drive.* u_beam2_drive.*}
  east_collector  {u_collector.* u_beam1_drive.* u_beam3_drive.*}
  south_clocks    {u_clock_gen.* u_sysref_align.* u_sync_* u_reset_seq.*}
}
# The fenced strips were 6.48 um wide up to run whole-5, where the east
# strip held about 170 um2 of cells over 1,670 um2 and the unfenced cells
# between it and the SRAM halo (2.9 um wide) stood at about 62% (whole-5's
# final database, cell area by 1 um column). With the SRAM keep-out the
# strips are 4.32 um wide, which leaves 3.46 um for the unfenced cells on
# each side of the spine.
set place_strip_width      4.320
set place_south_height     8.100

# Buffers that carry a net across the SRAM columns stand this far into the
# far channel, clear of the SRAM keep-out.
set sram_master            fakeram_256x64
set crossing_inset         2.700

set route_signal_layers    M2-M7
# Clock nets on M6 and M7 alone. On M4 to M7 a clk_smp branch
# (clknet_2_1_0_clk_smp) took the long way round the south end of the
# spine on M4 and M5 in the rerun top-k1, and run whole-6 failed
# check-clock-top on clk_smp skew (126.1 ps at SS). Run whole-7, on M6 and
# M7, still failed on that branch, which spans the spine (169 um): its
# leaf-buffer inputs reached 0.415 ns at SS and its latest register
# 570.4 ps. That branch now gets a buffer in the clock-tree stage
# (cts_branch_span). In whole-7 the east clk_half trunk branch also took a
# longer route (44 fF against 31 fF) and brought clk_half to u_beam1 about
# 60 ps late at FF; in test t25 (whole-7's placed database, this setting
# and the branch buffer, through detailed routing) it did not (clk_half at
# the four partition pins 163.2 to 172.3 ps at FF), so that route depends
# on the rest of the routing; its cause was not read. Test t26, the same
# on M4 to M7, was stopped in detailed routing (record whole-7, section 8).
set route_clock_layers     M6-M7
# In run whole-6 the full global route before detailed routing ended after
# 30 rounds with 3 overflowing M6 edges over u_beam0 (x = 52.4 to 54.2 um, y
# = 162.5 um; capacity 3, usage 4: the antenna inputs ant_tdata[101] and
# [141] and the sample nets smp_data[275] and [325], which cross the
# partition), and GRT-0116 stopped the run, where the stage's incremental
# route and the global-route stage had ended without overflow. M6 over a
# partition carries only straight crossings, with no pin to reach, and the
# detailed router works on the real tracks. So a full global route after
# repair may end with at most route_allowed_overflow congestion entries,
# which detailed routing takes up and sign-off's routing check judges; more
# stop the stage as before.
set route_allowed_overflow 10
set place_density          0.60
set place_padding          1
set repair_setup_margin    0
# Repair's utilization counts the macros, which cover most of the core.
set repair_max_utilization 95

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set timing_corners         {SS FF}

# With two corners loaded, the timer mixes their latencies on the generated
# clocks (clk_smp read 22 ps early at SS on the routed top of run top-r1).
# Balance and setup repair therefore run with the slow corner alone, and
# hold repair with the fast one alone.
set setup_corners          {SS}
set hold_corners           {FF}

# Register tree roots: the clock at each gate net, and the partition clock
# pin that its registers are balanced to
set cts_primary_clock      clk_fast
set cts_branch_pins {
  clk_fast_gated  clk_fast
  clk_half        clk_half
  clk_smp         clk_smp
  clk_fast        clk_fast
}
set cts_root_buffer        BUFx12_ASAP7_75t_L
set cts_buffers            {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_held_cells         {u_clock_gen.*}
# Further options of the tree builder
set cts_tree_options       {}

# SRAM clock pins join the register tree this many levels above its leaves
set cts_sram_levels        2
# Buffers of an SRAM's clock branch: one beside its pin, and one beside the
# branch buffer that it joins when that stands farther than cts_leaf_reach
set cts_sram_buffer        BUFx12_ASAP7_75t_L

# Partition pins: a trunk buffer beside each gate, one in each side
# channel and one beside each partition clock pin, this far in from the
# partition edge
set cts_trunk_buffer       BUFx12_ASAP7_75t_L
# Longest piece of wire (um, Manhattan) from a register root beside its
# gate to the tree's first buffer; longer wires get BUFx12 repeaters
set cts_root_reach         65.0
set trunk_inset            3.000

# Delay that one trunk buffer adds at SS (ps), when all three trunks wait
# for the top's register trees
set cts_trunk_pad_step     15

# Balance buffers and the delay that one of them adds at SS (ps)
set cts_balance_cell       BUFx4_ASAP7_75t_L
set cts_balance_step       20
set cts_balance_limit      200

# The top's registers are clocked this far ahead of the partition registers
# (ps), by clock. Run top-s1 missed setup from the top into the partitions
# and hold from the partitions into the top, and an earlier top clock helps
# both. The trees are balanced on estimates: in run whole-1 the routed
# clk_smp register tree came out 52 ps later than the global-route balance
# had it, while the partition clk_smp pins came out 32 ps earlier, so the
# top's clk_smp registers were the latest of that clock (519 ps at SS
# against the partitions' earliest at 417 ps, 102.2 ps of skew), and the
# antenna input registers stood some 95 ps after the clock's mean arrival
# in flat timing. clk_smp is led by 40 ps more. clk_half is not: its
# earliest and latest sinks are both the top's (an SRAM and a register),
# so moving its tree changes none of its skew; and clk_fast's earliest
# sinks are the top's, so leading them would widen its skew.
set cts_register_lead      {clk_smp 70 default 30}

# Clock sinks farther than this (um, Manhattan) from the tree buffer that
# drives them get a chain of buffers of their own, one for each such length
# of wire beyond the first. The four
# rst_fast_n copies of run whole-1 stand beside the partition pins, 45 to
# 90 um from the two buffers of the clk_fast_gated tree, and their clock
# slew was 127 ps at TT against 60 ps.
set cts_leaf_reach         30.0
set cts_leaf_buffer        BUFx4_ASAP7_75t_L

# Register-tree nets whose loads span more than this (um, half perimeter)
# and stand on both sides of the SRAM spine get a buffer of this kind for
# the loads on the far side (cts.tcl). In run whole-7 the one such net
# over 150 um (169 um) failed sign-off's slew limit at SS once routed, and
# the next, at 145 um, met it.
set cts_branch_span        150.0
set cts_branch_buffer      BUFx12_ASAP7_75t_L
set cts_branch_far_loads   3

# Skew trim (cts.tcl): the clocks trimmed, the window around the median
# arrival of a tree's registers (ps at SS on placement estimates), how far
# a moved buffer's new driver may stand (um, Manhattan), and the rounds of
# pads. clk_smp is trimmed too since runs rc1 and rc2, whose clk_smp skew
# at sign-off was 112.3 and 110.4 ps (rst_smp_n_reg late); on run b0's
# placement its sinks spread 360.4..465.7 ps untrimmed and 360.4..436.1 ps
# trimmed. The trim keeps the tree's median, so the clock's lead stands.
set cts_trim_clocks        {clk_fast_gated clk_half clk_smp}
set cts_trim_window        30
set cts_trim_reach         40.0
set cts_trim_rounds        3

# Hold margin at FF before detailed routing: routing and extraction took
# 20 to 25 ps of hold from the partition outputs in run top-r1.
set repair_hold_margin     25

# Hold margin (ps) that the flow's hold repairs add at the inputs timed
# from a mean clock arrival (the antenna stream in functional mode, every
# timed input in shift mode). The reference register that the SDC takes
# is not the same in the flow's estimate, at sign-off and in flat timing,
# and the capture registers stand up to the tree's spread from it: in run
# whole-1 the antenna inputs missed hold by 6.9 ps at FF at sign-off and
# by 44.3 ps at SS in flat timing, and scan_in[17] missed shift hold by
# 60.6 ps at SS, after repairs without this margin. The SDC reads the
# value from ::flow_port_hold_margin, which only the hold repairs set;
# sign-off and the views read the SDC with none.
set flow_port_hold_margin  40

# Shift hold is repaired one corner a session, like functional hold. In
# shift mode every clock gate is held open, so the flow gives each gate a
# clock of its own (top_clock_open_gates), whose latency the timer mixes
# between corners as it does for the SDC's generated clocks. Runs up to
# whole-1 repaired shift mode without those clocks, so every register
# behind a gate was unclocked in the repair and only sign-off saw its
# hold: run whole-1 missed shift hold by 60.6 ps at SS at scan_in[17].
# The stage before detailed routing repairs at SS, where that miss was;
# the ECO passes repair at SS and then at FF.
set shift_hold_corners     {SS}
set eco_shift_corners      {SS FF}
set repair_shift_hold_margin 15

# Repair on global routes: setup margin for the rest of the way to
# extraction, and slew and capacitance margins (%) for the long spine nets
# that extraction read over the Liberty limit in run top-s1. On run
# whole-9's detail_route.odb, the input slews that its extraction read over
# the ECO passes' threshold (0.288 ns, 235 standard-cell inputs) stood at
# 1.24 times their global-route estimate in the median and 1.40 times at
# the 90th percentile, and 145 of them had been estimated under the repair's
# target at a 20% margin; the partition inputs, which gain a limit in the
# views after whole-9, read 438 over that threshold there. At a 30% margin
# the median input lands at 0.28 ns once extracted, under the threshold,
# so that the ECO passes, whose incremental routes detoured such nets up to
# 490 um in whole-9, have fewer nets to take up.
set repair_route_setup_margin 15
set repair_slew_margin     30
set repair_cap_margin      10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity held back from the global router for the detailed one. M6 over
# the SRAM columns carries only straight crossings, with no pins to reach,
# so it keeps almost all of its tracks.
set route_adjustments {
  M2  0.30
  M3  0.25
  M4  0.20
  M5  0.15
  M6  0.05
  M7  0.05
}
# Along every SRAM pin edge the global router keeps this share of M3 and M5
# back over a strip this wide (um), so that nets which pass along the
# column run their vertical wires clear of the pins. In runs whole-2 and
# whole-3 every violation that detailed routing left was of one kind: a
# write-data net shared by two SRAMs of the east column (wd_in, behind a
# long-wire buffer) or such a wire net ran vertically at x = 108.945 um,
# 0.1 um from the pin edge, and dropped a via onto M4 on the track on which
# a neighbouring pin's wire came in (2 and 1 left after 40 rounds). With
# this adjustment a test route of whole-2's database before detailed
# routing reached no violation in 8 rounds (12 minutes on 6 threads).
# Only the rerouting of the nets that the router's report names applies
# it (top_reroute_violations, setup.tcl): applied in every global route
# (commit bbb6280), a partial rerun of whole-3's top took 4,021 hold
# buffers before routing against 1,466 (why the estimates moved that far
# was not traced); applied to every net for detailed routing (run whole-4),
# it lengthened a clk_smp branch by 70 ps at SS.
set route_pin_edge_layers      {M3 M5}
set route_pin_edge_width       1.0
set route_pin_edge_adjustment  0.8
set route_congestion_iterations 30
# Run top-r2 stood at 15 to 20 router violations from the 12th round to the
# 49th, at 3 minutes a round, so the router stops after 40.
set route_end_iteration    40

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Margins for the last repairs on the routed database, which the repair
# reads on global-route estimates
# Hold: in run whole-2 the worst flat hold path (u_beam3 outputs into the
# output collector at FF) read 4.9 ps worse in flat timing than on the
# partition's view, and the passes after the hold pass took the view's
# slack from the 8 ps margin down to 3.6 ps, so flat timing missed by
# 1.3 ps; 12 ps was set to cover both. The shift passes keep 8 ps, which
# sign-off's shift hold met in run whole-2.
# In run whole-6 the passes after the hold pass took that slack from the
# 12 ps margin down to +4.2 ps on the views (u_beam1's outputs into
# u_collector.tdata_reg[59]_reg at FF), and flat timing read the path
# 5.3 ps worse, at -1.1 ps: 20 ps covers the 13.1 ps that were needed.
set eco_hold_margin        20
set eco_shift_hold_margin  8
set eco_setup_margin       5
set eco_slew_margin        10
# The electrical passes run at FF first, then at SS: ASAP7's input pin
# capacitances are about 20% higher at FF than at SS (AO21x1 A1: 0.649
# against 0.535 fF), so nets of many loads have their worst slew at FF. In
# run whole-3, whose electrical passes ran at SS alone, sign-off read 23
# pins over the limit at FF against 8 at SS.
set eco_electrical_corners {FF SS}
# Buffer that eco_split_slew_nets (eco.tcl) inserts in front of the loads
# of a net whose extracted slew stays over the limit
set eco_split_buffer       BUFx12f_ASAP7_75t_R
# Longest piece of wire (um, Manhattan) that the split leaves between the
# net's driver and its first buffer, and between buffers (eco.tcl). In run
# whole-6 the driver of a weight bit, an INVx1, drove 44 um to the split
# buffer at 0.331 ns at SS.
set eco_split_reach        30.0
set eco_cap_margin         5

# The ECO passes reroute only what they touched. A test pass on the routed
# top of run top-r3 fixed its new nets in the first rounds and then spent
# 1.5 minutes a round on the seven violations left by the first routing.
set eco_route_end_iteration 15
# Rounds of rerouting, with the SRAM pin-edge adjustment, the nets that
# the router's report names after detailed routing and after each ECO pass
# (top_reroute_violations, setup.tcl). None: in run whole-5 the rounds took
# 1 to 1 violation after detailed routing, 3 to 6 to 9 and 3 to 6 to 8 in
# the electrical passes, at about 11 minutes a round, and mended nothing.
set route_reroute_rounds   0

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_corner          SS
set report_path_count      10

# Inputs under case analysis in functional mode, which buffer_ports skips
set mode_ports             {test_mode scan_en scan_in*}
