// ============================================================================
// ulbf_agc.sv -- per-beam automatic gain control
// ============================================================================

module ulbf_agc (
  input  logic               clk_half,
  input  logic               rst_half_n,
  input  logic               slot_edge,
  input  logic signed [26:0] beam_sum_i,
  input  logic signed [26:0] beam_sum_q,
  input  logic               beam_sum_clean,
  input  logic               slot_active,
  input  logic               slot_start,
  input  logic        [7:0]  ramp_preset,
  input  logic        [7:0]  cfg_agc_target,
  input  logic        [2:0]  cfg_agc_shift,
  output logic signed [15:0] beam_i,
  output logic signed [15:0] beam_q,
  output logic               beam_clean,
  output logic        [11:0] gain
);

  logic signed [8:0] error;

  ulbf_agc_gain u_gain (
    .clk_half       (clk_half),
    .beam_sum_i     (beam_sum_i),
    .beam_sum_q     (beam_sum_q),
    .beam_sum_clean (beam_sum_clean),
    .gain           (gain),
    .beam_i         (beam_i),
    .beam_q         (beam_q),
    .beam_clean     (beam_clean)
  );

  ulbf_agc_detector u_detector (
    .clk_half       (clk_half),
    .beam_i         (beam_i),
    .beam_q         (beam_q),
    .cfg_agc_target (cfg_agc_target),
    .error          (error)
  );

  ulbf_agc_loop u_loop (
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .slot_edge     (slot_edge),
    .slot_active   (slot_active),
    .slot_start    (slot_start),
    .ramp_preset   (ramp_preset),
    .error         (error),
    .cfg_agc_shift (cfg_agc_shift),
    .gain          (gain)
  );

endmodule
