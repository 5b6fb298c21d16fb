// ============================================================================
// ulbf_agc_gain.sv -- gain multiply, rounding and saturation
// ============================================================================

module ulbf_agc_gain (
  input  logic               clk_half,
  input  logic signed [26:0] beam_sum_i,
  input  logic signed [26:0] beam_sum_q,
  input  logic               beam_sum_clean,
  input  logic        [11:0] gain,
  output logic signed [15:0] beam_i,
  output logic signed [15:0] beam_q,
  output logic               beam_clean
);

  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;
  logic               sum_clean;
  logic signed [35:0] sum_i_wide;
  logic signed [35:0] sum_q_wide;
  logic signed [35:0] mantissa;
  logic signed [35:0] full_i;
  logic signed [35:0] full_q;
  logic signed [30:0] product_i;
  logic signed [30:0] product_q;
  logic               product_clean;
  logic        [3:0]  exponent;
  logic        [3:0]  shift;
  logic signed [30:0] half_i;
  logic signed [30:0] half_q;
  logic signed [30:0] rounded_i;
  logic signed [30:0] rounded_q;

  // ---------------------------------------------------------------------------
  // Beam sum capture
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_half) begin
    sum_i     <= beam_sum_i;
    sum_q     <= beam_sum_q;
    sum_clean <= beam_sum_clean;
  end

  // ---------------------------------------------------------------------------
  // Gain product
  // ---------------------------------------------------------------------------

  assign sum_i_wide = {{9{sum_i[26]}}, sum_i};
  assign sum_q_wide = {{9{sum_q[26]}}, sum_q};
  assign mantissa   = {28'd1, gain[7:0]};

  assign full_i = sum_i_wide * mantissa;
  assign full_q = sum_q_wide * mantissa;

  // The product stays below 2^34 in magnitude, and the shift is at least 4,
  // so bits 35 and 3 to 0 are never used.
  always_ff @(posedge clk_half) begin
    product_i     <= 31'(full_i >>> 4);
    product_q     <= 31'(full_q >>> 4);
    product_clean <= sum_clean;
    exponent      <= gain[11:8];
  end

  // ---------------------------------------------------------------------------
  // Rounding and saturation
  // ---------------------------------------------------------------------------

  // Shifting by one bit less first turns the rounding add into an increment:
  // (x + 2^(s-1)) >>> s equals ((x >>> (s-1)) + 1) >>> 1.
  assign shift     = 4'd15 - exponent;
  assign half_i    = product_i >>> shift;
  assign half_q    = product_q >>> shift;
  assign rounded_i = (half_i + 31'sd1) >>> 1;
  assign rounded_q = (half_q + 31'sd1) >>> 1;

  always_ff @(posedge clk_half) begin
    beam_i     <= saturate(rounded_i);
    beam_q     <= saturate(rounded_q);
    beam_clean <= product_clean;
  end

  function automatic logic signed [15:0] saturate(input logic signed [30:0] value);
    if (value > 31'sd32767) begin
      return 16'sh7fff;
    end else if (value < -31'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
