// ============================================================================
// ulbf_interp.sv -- linear weight ramp, one step per slot
// ============================================================================

module ulbf_interp (
  input  logic         clk_half,
  input  logic         rst_half_n,
  input  logic         slot_edge,
  input  logic         slot_guard,
  input  logic [3:0]   cfg_guard_log2,
  input  logic         head_valid,
  input  logic [319:0] head_vector,
  input  logic [7:0]   head_preset,
  output logic         pop,
  output logic [319:0] weights,
  output logic         ramp_start,
  output logic [7:0]   ramp_preset
);

  localparam int COMPONENTS = 32;

  logic signed [17:0] accumulator [COMPONENTS];
  logic signed [14:0] step_size [COMPONENTS];
  logic               step_carry [COMPONENTS];
  logic        [9:0]  target [COMPONENTS];
  logic signed [18:0] adder_a [COMPONENTS];
  logic signed [18:0] adder_b [COMPONENTS];
  logic               adder_carry [COMPONENTS];
  logic signed [18:0] adder_sum [COMPONENTS];
  logic signed [18:0] distance_shifted [COMPONENTS];
  logic               distance_carry [COMPONENTS];

  logic        guard;
  logic [2:0]  guard_log2;
  logic [18:0] remainder_mask;
  logic [7:0]  ramp_after_start;
  logic [2:0]  due_count;
  logic [2:0]  due_requested;
  logic [7:0]  ramp_left;
  logic        ramp_idle;
  logic        ramp_last;
  logic        start_due;
  logic        start_now;

  // ---------------------------------------------------------------------------
  // Guard marker
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      guard <= 1'b0;
    end else begin
      guard <= slot_guard;
    end
  end

  // ---------------------------------------------------------------------------
  // Ramp length
  // ---------------------------------------------------------------------------

  // guard_log2 holds L - 4, with L clamped to 4 to 8.
  always_comb begin
    if (cfg_guard_log2 < 4'd4) begin
      guard_log2 = 3'd0;
    end else if (cfg_guard_log2 > 4'd8) begin
      guard_log2 = 3'd4;
    end else begin
      guard_log2 = 3'(cfg_guard_log2 - 4'd4);
    end
  end

  assign remainder_mask   = 19'((32'd16 << guard_log2) - 32'd1);
  assign ramp_after_start = 8'((32'd16 << guard_log2) - 32'd1);

  // ---------------------------------------------------------------------------
  // Request and start
  // ---------------------------------------------------------------------------

  always_comb begin
    due_requested = due_count;
    if (guard && due_count != 3'd7) begin
      due_requested = due_count + 3'd1;
    end
  end

  assign ramp_idle = ramp_left == 8'd0;
  assign ramp_last = ramp_left == 8'd1;
  assign start_due = ramp_idle & (due_requested != 3'd0);
  assign start_now = start_due & head_valid;
  assign pop       = start_now;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      due_count  <= 3'd0;
      ramp_left  <= 8'd0;
      ramp_start <= 1'b0;
    end else if (slot_edge) begin
      if (start_due) begin
        due_count <= due_requested - 3'd1;
      end else begin
        due_count <= due_requested;
      end
      // The start slot takes the first step, so N-1 slots remain.
      if (start_now) begin
        ramp_left <= ramp_after_start;
      end else if (!ramp_idle) begin
        ramp_left <= ramp_left - 8'd1;
      end
      ramp_start <= start_now;
    end
  end

  always_ff @(posedge clk_half) begin
    if (slot_edge && start_now) begin
      ramp_preset <= head_preset;
    end
  end

  // ---------------------------------------------------------------------------
  // Shared adder
  // ---------------------------------------------------------------------------

  // Each component has one adder. In the clk_half cycle that ends on a slot
  // edge it forms acc + step. In the cycle before, it forms the distance to
  // the head entry, t << 8 - acc, from which the step of a ramp that starts
  // on the coming slot edge is taken.
  for (genvar c = 0; c < COMPONENTS; c++) begin : g_adder
    assign adder_a[c]     = slot_edge ? {accumulator[c][17], accumulator[c]} : {head_vector[10*c+9], head_vector[10*c +: 10], 8'b0};
    assign adder_b[c]     = slot_edge ? {{4{step_size[c][14]}}, step_size[c]} : ~{accumulator[c][17], accumulator[c]};
    assign adder_carry[c] = slot_edge ? step_carry[c] : 1'b1;
    assign adder_sum[c]   = adder_a[c] + adder_b[c] + {18'b0, adder_carry[c]};
  end

  // ---------------------------------------------------------------------------
  // Step size
  // ---------------------------------------------------------------------------

  // The step rounds toward zero. A negative distance is floored by the shift,
  // and the stored carry adds the missing one on every step.
  for (genvar c = 0; c < COMPONENTS; c++) begin : g_step
    assign distance_shifted[c] = adder_sum[c] >>> ({1'b0, guard_log2} + 4'd4);
    assign distance_carry[c]   = adder_sum[c][18] & ((adder_sum[c] & remainder_mask) != 19'd0);
  end

  // While no ramp runs, the step registers follow the distance, so they hold
  // the right step when a ramp starts. A running ramp keeps its own step.
  always_ff @(posedge clk_half) begin
    for (int c = 0; c < COMPONENTS; c++) begin
      if (!slot_edge && ramp_idle) begin
        step_size[c]  <= distance_shifted[c][14:0];
        step_carry[c] <= distance_carry[c];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_half) begin
    for (int c = 0; c < COMPONENTS; c++) begin
      if (!rst_half_n) begin
        accumulator[c] <= 18'sd0;
      end else if (slot_edge && ramp_last) begin
        accumulator[c] <= {target[c], 8'b0};
      end else if (slot_edge && (start_now || !ramp_idle)) begin
        accumulator[c] <= adder_sum[c][17:0];
      end
    end
  end

  always_ff @(posedge clk_half) begin
    for (int c = 0; c < COMPONENTS; c++) begin
      if (slot_edge && start_now) begin
        target[c] <= head_vector[10*c +: 10];
      end
    end
  end

  for (genvar c = 0; c < COMPONENTS; c++) begin : g_weight
    assign weights[10*c +: 10] = accumulator[c][17:8];
  end

endmodule
