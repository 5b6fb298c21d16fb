// ============================================================================
// ulbf_agc_detector.sv -- log power detector and error
// ============================================================================

module ulbf_agc_detector (
  input  logic               clk_half,
  input  logic signed [15:0] beam_i,
  input  logic signed [15:0] beam_q,
  input  logic        [7:0]  cfg_agc_target,
  output logic signed [8:0]  error
);

  logic signed [31:0] beam_i_wide;
  logic signed [31:0] beam_q_wide;
  logic        [31:0] power;
  logic        [31:0] leading_one;
  logic        [34:0] power_padded;
  logic        [4:0]  octave;
  logic        [2:0]  fraction;
  logic        [7:0]  level;

  // ---------------------------------------------------------------------------
  // Power
  // ---------------------------------------------------------------------------

  assign beam_i_wide = {{16{beam_i[15]}}, beam_i};
  assign beam_q_wide = {{16{beam_q[15]}}, beam_q};

  always_ff @(posedge clk_half) begin
    power <= beam_i_wide * beam_i_wide + beam_q_wide * beam_q_wide;
  end

  // ---------------------------------------------------------------------------
  // Log level
  // ---------------------------------------------------------------------------

  // Each leading-one test reads all higher bits at once, so the decode is a
  // tree and not a chain through 32 bits.
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      leading_one[b] = power[b] & ((power >> (b + 1)) == 32'd0);
    end
  end

  // Zeros below bit 0 pad the fraction of a small power.
  assign power_padded = {power, 3'b000};

  always_comb begin
    octave   = 5'd0;
    fraction = 3'd0;
    for (int b = 0; b < 32; b++) begin
      octave   = octave | (5'(b) & {5{leading_one[b]}});
      fraction = fraction | (power_padded[b +: 3] & {3{leading_one[b]}});
    end
  end

  assign level = {octave, fraction};

  always_ff @(posedge clk_half) begin
    error <= $signed({1'b0, cfg_agc_target}) - $signed({1'b0, level});
  end

endmodule
