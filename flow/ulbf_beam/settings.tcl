# ============================================================================
# settings.tcl -- ulbf_beam flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_parameters       {}
set synth_generic_options  {-booth -extra-map +/choices/kogge-stone.v}
set synth_vts              {LVT}
set synth_abc_script       {+strash;&get,-n;&st;&dch;&nf;&put;topo}
# Memories mapped to registers before synthesis (selection patterns)
set synth_register_arrays  {*/u_interp.*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set floorplan_utilization  0.62
set floorplan_aspect       2.0
set floorplan_margin       1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Interfaces from north to south along the east edge
set pin_groups {
  samples         {smp_valid smp_first smp_guard smp_uplink smp_data*}
  weight_bus      {wt_valid wt_word* wt_preset* wt_data*}
  settings        {cfg_guard_log2* cfg_agc_target* cfg_agc_shift*}
  clocks_resets   {rst_smp_n run clk_smp clk_fast clk_half rst_fast_n rst_half_n}
  test            {test_mode scan_en scan_in* scan_out*}
  status          {stat_overflow stat_agc_gain*}
  beam_out        {out_valid out_first out_data*}
}
set pin_edge               east
set pin_layer              M4
set pin_length             0.240
set pin_max_pitch_tracks   4
set pin_group_gap_tracks   8
set pin_corner_keepout     2.16

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_rail_width         0.018
set pdn_strap_layer        M5
set pdn_strap_width        0.120
set pdn_strap_spacing      0.072
set pdn_strap_pitch        5.400
set pdn_strap_offset       0.300

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_distance           25

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set route_signal_layers    M2-M5
set route_clock_layers     M4-M5
set place_density          0.70
set place_padding          1
set repair_setup_margin    0
set repair_max_utilization 75
set case_analysis_ports    {test_mode scan_en}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_chain_count       4
set scan_lockup_cell       DLLx1_ASAP7_75t_L
set scan_band_height       4.32
set scan_sync_first_stages {*u_stage1}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_root_buffer        BUFx12_ASAP7_75t_L
set cts_buffers            {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_balance_cell       BUFx4_ASAP7_75t_L
# Hold margin on estimated and global-route parasitics. One crossing
# into clk_fast lost 12.4 ps of it to routing and extraction in run
# beam-r4 (-0.4 ps at FF with a margin of 12).
set repair_hold_margin     18

# The placement estimate of a tree's mean arrival came out up to 28 ps off
# the extracted one in the routed runs, so a smaller difference between the
# trees is not padded.
set cts_balance_tolerance  25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment       0.25
set route_end_iteration    64

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set sdc_func               constraints/ulbf_beam.func.sdc
set sdc_shift              constraints/ulbf_beam.shift.sdc
set flow_corners           {SS}
set timing_corners         {SS FF}
set report_path_count      10
