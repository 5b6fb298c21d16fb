// ============================================================================
// ulbf_mac_array.sv -- shared complex multiply-accumulate array
// ============================================================================

module ulbf_mac_array (
  input  logic                clk_fast,
  input  logic                rst_fast_n,
  input  logic        [3:0]   fast_phase,
  input  logic        [383:0] slot_data,
  input  logic        [319:0] weights,
  output logic signed [26:0]  beam_sum_i,
  output logic signed [26:0]  beam_sum_q,
  output logic                beam_sum_clean
);

  localparam int MULTIPLIERS = 4;

  logic        [23:0] select_sample [MULTIPLIERS];
  logic        [19:0] select_weight [MULTIPLIERS];
  logic        [23:0] operand_sample [MULTIPLIERS];
  logic        [19:0] operand_weight [MULTIPLIERS];
  logic signed [22:0] product_i [MULTIPLIERS];
  logic signed [22:0] product_q [MULTIPLIERS];
  logic signed [11:0] correction_i [MULTIPLIERS];
  logic signed [11:0] correction_q [MULTIPLIERS];
  logic signed [26:0] correction_i_wide [MULTIPLIERS];
  logic signed [26:0] correction_q_wide [MULTIPLIERS];
  logic signed [26:0] product_i_wide [MULTIPLIERS];
  logic signed [26:0] product_q_wide [MULTIPLIERS];
  logic        [26:0] sum_i;
  logic        [26:0] sum_q;
  logic        [26:0] carry_i;
  logic        [26:0] carry_q;
  logic        [26:0] kept_sum_i;
  logic        [26:0] kept_sum_q;
  logic        [26:0] kept_carry_i;
  logic        [26:0] kept_carry_q;
  logic        [26:0] sum_i_next;
  logic        [26:0] sum_q_next;
  logic        [26:0] carry_i_next;
  logic        [26:0] carry_q_next;

  logic operand_first;
  logic operand_last;
  logic stage1_first;
  logic stage1_last;
  logic product_first;
  logic product_last;
  logic accumulator_done;

  logic [2:0] released_edges;

  // ---------------------------------------------------------------------------
  // Antenna selection
  // ---------------------------------------------------------------------------

  // Multiplier m takes antenna 4m+p in phase p. Both operands cross from a
  // divided clock here, so only this one-hot AND-OR lies on those paths.
  always_comb begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      select_sample[m] = '0;
      select_weight[m] = '0;
      for (int p = 0; p < 4; p++) begin
        select_sample[m] = select_sample[m] | (slot_data[24*(4*m+p) +: 24] & {24{fast_phase[p]}});
        select_weight[m] = select_weight[m] | (weights[20*(4*m+p) +: 20] & {20{fast_phase[p]}});
      end
    end
  end

  always_ff @(posedge clk_fast) begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      operand_sample[m] <= select_sample[m];
      operand_weight[m] <= select_weight[m];
    end
  end

  // ---------------------------------------------------------------------------
  // Phase tags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_fast) begin
    if (!rst_fast_n) begin
      operand_first    <= 1'b0;
      operand_last     <= 1'b0;
      stage1_first     <= 1'b0;
      stage1_last      <= 1'b0;
      product_first    <= 1'b0;
      product_last     <= 1'b0;
      accumulator_done <= 1'b0;
    end else begin
      operand_first    <= fast_phase[0];
      operand_last     <= fast_phase[3];
      stage1_first     <= operand_first;
      stage1_last      <= operand_last;
      product_first    <= stage1_first;
      product_last     <= stage1_last;
      accumulator_done <= product_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Multipliers
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    ulbf_cmul u_cmul (
      .clk          (clk_fast),
      .sample       (operand_sample[m]),
      .weight       (operand_weight[m]),
      .product_i    (product_i[m]),
      .product_q    (product_q[m]),
      .correction_i (correction_i[m]),
      .correction_q (correction_q[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Accumulation over phases and multipliers
  // ---------------------------------------------------------------------------

  // The accumulator is kept in carry-save form. Each phase adds its four
  // products and their sign corrections through five levels of full adders
  // and no carry chain, and the one carry-propagate add is left to the beam
  // sum stage. Carries out of bit 26 are dropped, which is exact because the
  // true sum fits in 27 bits.
  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_product
    assign product_i_wide[m]    = {{4{product_i[m][22]}}, product_i[m]};
    assign product_q_wide[m]    = {{4{product_q[m][22]}}, product_q[m]};
    assign correction_i_wide[m] = {{3{correction_i[m][11]}}, correction_i[m], 12'b0};
    assign correction_q_wide[m] = {{3{correction_q[m][11]}}, correction_q[m], 12'b0};
  end

  assign kept_sum_i   = sum_i & {27{~product_first}};
  assign kept_sum_q   = sum_q & {27{~product_first}};
  assign kept_carry_i = carry_i & {27{~product_first}};
  assign kept_carry_q = carry_q & {27{~product_first}};

  assign {carry_i_next, sum_i_next} = compress(kept_sum_i, kept_carry_i,
                                               product_i_wide[0], product_i_wide[1], product_i_wide[2], product_i_wide[3],
                                               correction_i_wide[0], correction_i_wide[1], correction_i_wide[2], correction_i_wide[3]);
  assign {carry_q_next, sum_q_next} = compress(kept_sum_q, kept_carry_q,
                                               product_q_wide[0], product_q_wide[1], product_q_wide[2], product_q_wide[3],
                                               correction_q_wide[0], correction_q_wide[1], correction_q_wide[2], correction_q_wide[3]);

  always_ff @(posedge clk_fast) begin
    sum_i   <= sum_i_next;
    sum_q   <= sum_q_next;
    carry_i <= carry_i_next;
    carry_q <= carry_q_next;
  end

  // Ten operands to two, returned as {carry, sum}
  function automatic logic [53:0] compress(
    input logic [26:0] sum,
    input logic [26:0] carry,
    input logic [26:0] product_0,
    input logic [26:0] product_1,
    input logic [26:0] product_2,
    input logic [26:0] product_3,
    input logic [26:0] correction_0,
    input logic [26:0] correction_1,
    input logic [26:0] correction_2,
    input logic [26:0] correction_3
  );
    logic [53:0] level_1a;
    logic [53:0] level_1b;
    logic [53:0] level_1c;
    logic [53:0] level_2a;
    logic [53:0] level_2b;
    logic [53:0] level_3;
    logic [53:0] level_4;
    level_1a = full_add(sum, carry, product_0);
    level_1b = full_add(product_1, product_2, product_3);
    level_1c = full_add(correction_0, correction_1, correction_2);
    level_2a = full_add(level_1a[26:0], level_1a[53:27], level_1b[26:0]);
    level_2b = full_add(level_1b[53:27], level_1c[26:0], level_1c[53:27]);
    level_3  = full_add(level_2a[26:0], level_2a[53:27], level_2b[26:0]);
    level_4  = full_add(level_3[26:0], level_3[53:27], level_2b[53:27]);
    return full_add(level_4[26:0], level_4[53:27], correction_3);
  endfunction

  // One row of full adders, returned as {carry, sum}
  function automatic logic [53:0] full_add(
    input logic [26:0] a,
    input logic [26:0] b,
    input logic [26:0] c
  );
    logic [25:0] majority;
    majority = (a[25:0] & b[25:0]) | (a[25:0] & c[25:0]) | (b[25:0] & c[25:0]);
    return {majority, 1'b0, a ^ b ^ c};
  endfunction

  // ---------------------------------------------------------------------------
  // Beam sum
  // ---------------------------------------------------------------------------

  // The accumulator is complete for one clk_fast cycle only.
  always_ff @(posedge clk_fast) begin
    if (accumulator_done) begin
      beam_sum_i <= sum_i + carry_i;
      beam_sum_q <= sum_q + carry_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Clean sum flag
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_fast) begin
    if (!rst_fast_n) begin
      released_edges <= 3'd0;
    end else if (released_edges != 3'd7) begin
      released_edges <= released_edges + 3'd1;
    end
  end

  // A sum is clean when rst_fast_n was high at all eight edges from its first
  // selection to its capture. The flag follows the phase ring, not the reset
  // phase tags, and has no reset, so a reset that begins after the capture
  // leaves a complete sum clean.
  always_ff @(posedge clk_fast) begin
    if (fast_phase[3]) begin
      beam_sum_clean <= rst_fast_n & (released_edges == 3'd7);
    end
  end

endmodule
