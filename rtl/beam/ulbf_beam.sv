// ============================================================================
// ulbf_beam.sv -- beam partition: one beam with its AGC
// ============================================================================

module ulbf_beam #(
  parameter int WEIGHT_STAGES = 1
) (
  input  logic         clk_fast,
  input  logic         clk_half,
  input  logic         clk_smp,
  input  logic         rst_fast_n,
  input  logic         rst_half_n,
  input  logic         rst_smp_n,
  input  logic         run,
  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic         smp_guard,
  input  logic         smp_uplink,
  input  logic [383:0] smp_data,
  input  logic         wt_valid,
  input  logic [2:0]   wt_word,
  input  logic [63:0]  wt_data,
  input  logic [7:0]   wt_preset,
  input  logic [3:0]   cfg_guard_log2,
  input  logic [7:0]   cfg_agc_target,
  input  logic [2:0]   cfg_agc_shift,
  output logic [15:0]  stat_agc_gain,
  output logic         stat_overflow,
  output logic         out_valid,
  output logic         out_first,
  output logic [31:0]  out_data,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  logic gclk_fast;
  logic gclk_half;
  logic gclk_smp;

  logic [3:0] fast_phase;
  logic       slot_edge;

  logic         slot_guard;
  logic [383:0] slot_data;
  logic         slot_first;
  logic         slot_uplink_valid;
  logic         slot_uplink_first;

  logic         load_valid;
  logic [319:0] load_vector;
  logic [7:0]   load_preset;
  logic         head_valid;
  logic [319:0] head_vector;
  logic [7:0]   head_preset;
  logic         pop;
  logic [319:0] weights;
  logic         ramp_start;
  logic [7:0]   ramp_preset;

  logic signed [26:0] beam_sum_i;
  logic signed [26:0] beam_sum_q;
  logic               beam_sum_clean;

  logic               late_uplink_valid;
  logic               late_uplink_first;
  logic               agc_active;
  logic               agc_start;
  logic signed [15:0] beam_i;
  logic signed [15:0] beam_q;
  logic               beam_clean;
  logic        [11:0] gain;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  ulbf_beam_clocks u_clocks (
    .clk_fast   (clk_fast),
    .clk_half   (clk_half),
    .clk_smp    (clk_smp),
    .rst_fast_n (rst_fast_n),
    .rst_half_n (rst_half_n),
    .rst_smp_n  (rst_smp_n),
    .run        (run),
    .test_mode  (test_mode),
    .gclk_fast  (gclk_fast),
    .gclk_half  (gclk_half),
    .gclk_smp   (gclk_smp)
  );

  ulbf_phase_track u_phase (
    .clk_fast   (gclk_fast),
    .clk_half   (gclk_half),
    .clk_smp    (gclk_smp),
    .rst_half_n (rst_half_n),
    .rst_smp_n  (rst_smp_n),
    .fast_phase (fast_phase),
    .slot_edge  (slot_edge)
  );

  // ---------------------------------------------------------------------------
  // Samples
  // ---------------------------------------------------------------------------

  ulbf_sample_reg u_sample (
    .clk_smp           (gclk_smp),
    .rst_smp_n         (rst_smp_n),
    .smp_valid         (smp_valid),
    .smp_first         (smp_first),
    .smp_guard         (smp_guard),
    .smp_uplink        (smp_uplink),
    .smp_data          (smp_data),
    .slot_guard        (slot_guard),
    .slot_data         (slot_data),
    .slot_first        (slot_first),
    .slot_uplink_valid (slot_uplink_valid),
    .slot_uplink_first (slot_uplink_first)
  );

  // ---------------------------------------------------------------------------
  // Weights
  // ---------------------------------------------------------------------------

  ulbf_weight_bus u_weight_bus (
    .clk_half    (gclk_half),
    .rst_half_n  (rst_half_n),
    .slot_edge   (slot_edge),
    .wt_valid    (wt_valid),
    .wt_word     (wt_word),
    .wt_data     (wt_data),
    .wt_preset   (wt_preset),
    .load_valid  (load_valid),
    .load_vector (load_vector),
    .load_preset (load_preset)
  );

  ulbf_stage_buffer #(
    .WEIGHT_STAGES (WEIGHT_STAGES)
  ) u_stage_buffer (
    .clk_half    (gclk_half),
    .rst_half_n  (rst_half_n),
    .slot_edge   (slot_edge),
    .pop         (pop),
    .load_valid  (load_valid),
    .load_vector (load_vector),
    .load_preset (load_preset),
    .head_valid  (head_valid),
    .head_vector (head_vector),
    .head_preset (head_preset),
    .overflow    (stat_overflow)
  );

  ulbf_interp u_interp (
    .clk_half       (gclk_half),
    .rst_half_n     (rst_half_n),
    .slot_edge      (slot_edge),
    .slot_guard     (slot_guard),
    .cfg_guard_log2 (cfg_guard_log2),
    .head_valid     (head_valid),
    .head_vector    (head_vector),
    .head_preset    (head_preset),
    .pop            (pop),
    .weights        (weights),
    .ramp_start     (ramp_start),
    .ramp_preset    (ramp_preset)
  );

  // ---------------------------------------------------------------------------
  // Beam sum
  // ---------------------------------------------------------------------------

  ulbf_mac_array u_mac (
    .clk_fast       (gclk_fast),
    .rst_fast_n     (rst_fast_n),
    .fast_phase     (fast_phase),
    .slot_data      (slot_data),
    .weights        (weights),
    .beam_sum_i     (beam_sum_i),
    .beam_sum_q     (beam_sum_q),
    .beam_sum_clean (beam_sum_clean)
  );

  // ---------------------------------------------------------------------------
  // Gain control and output
  // ---------------------------------------------------------------------------

  ulbf_marker_pipe u_markers (
    .clk_smp           (gclk_smp),
    .rst_smp_n         (rst_smp_n),
    .slot_first        (slot_first),
    .slot_uplink_valid (slot_uplink_valid),
    .slot_uplink_first (slot_uplink_first),
    .ramp_start        (ramp_start),
    .late_uplink_valid (late_uplink_valid),
    .late_uplink_first (late_uplink_first),
    .agc_active        (agc_active),
    .agc_start         (agc_start)
  );

  ulbf_agc u_agc (
    .clk_half       (gclk_half),
    .rst_half_n     (rst_half_n),
    .slot_edge      (slot_edge),
    .beam_sum_i     (beam_sum_i),
    .beam_sum_q     (beam_sum_q),
    .beam_sum_clean (beam_sum_clean),
    .slot_active    (agc_active),
    .slot_start     (agc_start),
    .ramp_preset    (ramp_preset),
    .cfg_agc_target (cfg_agc_target),
    .cfg_agc_shift  (cfg_agc_shift),
    .beam_i         (beam_i),
    .beam_q         (beam_q),
    .beam_clean     (beam_clean),
    .gain           (gain)
  );

  ulbf_out_reg u_out (
    .clk_half          (gclk_half),
    .clk_smp           (gclk_smp),
    .rst_fast_n        (rst_fast_n),
    .rst_half_n        (rst_half_n),
    .rst_smp_n         (rst_smp_n),
    .late_uplink_valid (late_uplink_valid),
    .late_uplink_first (late_uplink_first),
    .beam_i            (beam_i),
    .beam_q            (beam_q),
    .beam_clean        (beam_clean),
    .out_valid         (out_valid),
    .out_first         (out_first),
    .out_data          (out_data)
  );

  assign stat_agc_gain = {4'b0, gain};

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after synthesis, which reconnects these outputs.
  assign scan_out = 4'b0;

endmodule
