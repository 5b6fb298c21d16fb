// ============================================================================
// ulbf_agc_loop.sv -- loop filter and gain integrator
// ============================================================================

module ulbf_agc_loop (
  input  logic               clk_half,
  input  logic               rst_half_n,
  input  logic               slot_edge,
  input  logic               slot_active,
  input  logic               slot_start,
  input  logic        [7:0]  ramp_preset,
  input  logic signed [8:0]  error,
  input  logic        [2:0]  cfg_agc_shift,
  output logic        [11:0] gain
);

  logic               active;
  logic               start;
  logic               filter_active;
  logic               filter_start;
  logic signed [12:0] filter;
  logic signed [13:0] filter_target;
  logic signed [13:0] filter_error;
  logic signed [12:0] filter_delta;
  logic signed [12:0] filter_next;
  logic signed [13:0] filter_wide;
  logic signed [12:0] filter_shifted;
  logic signed [13:0] filter_shifted_wide;
  logic signed [13:0] gain_wide;
  logic signed [13:0] gain_sum;

  // ---------------------------------------------------------------------------
  // Slot markers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      active <= 1'b0;
      start  <= 1'b0;
    end else begin
      active <= slot_active;
      start  <= slot_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Loop filter
  // ---------------------------------------------------------------------------

  assign filter_target = {error[8], error, 4'b0000};
  assign filter_wide   = {filter[12], filter};
  assign filter_error  = filter_target - filter_wide;
  assign filter_delta  = 13'(filter_error >>> 1);
  assign filter_next   = filter + filter_delta;

  // The filter updates on slot edges and the integrator half a slot later.
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      filter        <= 13'sd0;
      filter_active <= 1'b0;
      filter_start  <= 1'b0;
    end else if (slot_edge) begin
      if (active && !start) begin
        filter <= filter_next;
      end else begin
        filter <= 13'sd0;
      end
      filter_active <= active;
      filter_start  <= start;
    end
  end

  // ---------------------------------------------------------------------------
  // Integrator
  // ---------------------------------------------------------------------------

  assign filter_shifted      = filter >>> cfg_agc_shift;
  assign filter_shifted_wide = {filter_shifted[12], filter_shifted};
  assign gain_wide           = {2'b00, gain};
  assign gain_sum            = gain_wide + filter_shifted_wide;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      gain <= 12'd0;
    end else if (!slot_edge) begin
      // The preset is read from the interpolator, where it changes only at a
      // ramp start. Ramps start at least 16 slots apart, so it still holds the
      // value of this start.
      if (filter_start) begin
        gain <= {ramp_preset, 4'b0};
      end else if (filter_active) begin
        if (gain_sum < 14'sd0) begin
          gain <= 12'd0;
        end else if (gain_sum > 14'sd4095) begin
          gain <= 12'd4095;
        end else begin
          gain <= gain_sum[11:0];
        end
      end
    end
  end

endmodule
