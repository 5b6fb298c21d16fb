// ============================================================================
// ulbf_cmul.sv -- two-stage complex multiplier, 12 x 10 bits
// ============================================================================

module ulbf_cmul (
  input  logic               clk,
  input  logic        [23:0] sample,
  input  logic        [19:0] weight,
  output logic signed [22:0] product_i,
  output logic signed [22:0] product_q,
  output logic signed [11:0] correction_i,
  output logic signed [11:0] correction_q
);

  logic signed [15:0] ii_low;
  logic signed [15:0] ii_high;
  logic signed [15:0] qq_low;
  logic signed [15:0] qq_high;
  logic signed [15:0] iq_low;
  logic signed [15:0] iq_high;
  logic signed [15:0] qi_low;
  logic signed [15:0] qi_high;
  logic signed [11:0] sign_i;
  logic signed [11:0] sign_q;

  logic signed [11:0] weight_i_wide;
  logic signed [11:0] weight_q_wide;
  logic signed [11:0] sign_i_next;
  logic signed [11:0] sign_q_next;

  logic signed [22:0] ii_low_wide;
  logic signed [22:0] ii_high_wide;
  logic signed [22:0] qq_low_wide;
  logic signed [22:0] qq_high_wide;
  logic signed [22:0] iq_low_wide;
  logic signed [22:0] iq_high_wide;
  logic signed [22:0] qi_low_wide;
  logic signed [22:0] qi_high_wide;

  // ---------------------------------------------------------------------------
  // Stage 1: partial products
  // ---------------------------------------------------------------------------

  // Both 6-bit halves of the sample are taken as unsigned, so every partial
  // product is 10 x 6 bits with six positive rows. The sample sign bit then
  // weighs -2^12 times the weight, and that term is added separately.
  always_ff @(posedge clk) begin
    ii_low  <= half_product(sample[5:0], weight[9:0]);
    ii_high <= half_product(sample[11:6], weight[9:0]);
    qq_low  <= half_product(sample[17:12], weight[19:10]);
    qq_high <= half_product(sample[23:18], weight[19:10]);
    iq_low  <= half_product(sample[5:0], weight[19:10]);
    iq_high <= half_product(sample[11:6], weight[19:10]);
    qi_low  <= half_product(sample[17:12], weight[9:0]);
    qi_high <= half_product(sample[23:18], weight[9:0]);
  end

  // The rows are written out rather than left to a multiplier map, so that
  // they reduce in a carry-save tree ahead of one parallel-prefix adder.
  function automatic logic signed [15:0] half_product(
    input logic [5:0] half,
    input logic [9:0] factor
  );
    logic signed [15:0] factor_wide;
    factor_wide = {{6{factor[9]}}, factor};
    return (factor_wide & {16{half[0]}})
         + ((factor_wide << 1) & {16{half[1]}})
         + ((factor_wide << 2) & {16{half[2]}})
         + ((factor_wide << 3) & {16{half[3]}})
         + ((factor_wide << 4) & {16{half[4]}})
         + ((factor_wide << 5) & {16{half[5]}});
  endfunction

  // ---------------------------------------------------------------------------
  // Sign correction
  // ---------------------------------------------------------------------------

  // In units of 2^12: -sI*wI + sQ*wQ for I and -sI*wQ - sQ*wI for Q, with
  // sI and sQ the sample sign bits
  assign weight_i_wide = {{2{weight[9]}}, weight[9:0]};
  assign weight_q_wide = {{2{weight[19]}}, weight[19:10]};
  assign sign_i_next   = (weight_q_wide & {12{sample[23]}}) - (weight_i_wide & {12{sample[11]}});
  assign sign_q_next   = -(weight_q_wide & {12{sample[11]}}) - (weight_i_wide & {12{sample[23]}});

  always_ff @(posedge clk) begin
    sign_i <= sign_i_next;
    sign_q <= sign_q_next;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: complex product
  // ---------------------------------------------------------------------------

  assign ii_low_wide  = {{7{ii_low[15]}}, ii_low};
  assign ii_high_wide = {{1{ii_high[15]}}, ii_high, 6'b0};
  assign qq_low_wide  = {{7{qq_low[15]}}, qq_low};
  assign qq_high_wide = {{1{qq_high[15]}}, qq_high, 6'b0};
  assign iq_low_wide  = {{7{iq_low[15]}}, iq_low};
  assign iq_high_wide = {{1{iq_high[15]}}, iq_high, 6'b0};
  assign qi_low_wide  = {{7{qi_low[15]}}, qi_low};
  assign qi_high_wide = {{1{qi_high[15]}}, qi_high, 6'b0};

  always_ff @(posedge clk) begin
    product_i    <= ii_high_wide + ii_low_wide - qq_high_wide - qq_low_wide;
    product_q    <= iq_high_wide + iq_low_wide + qi_high_wide + qi_low_wide;
    correction_i <= sign_i;
    correction_q <= sign_q;
  end

endmodule
