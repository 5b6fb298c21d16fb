// ============================================================================
// ulbf_marker_pipe.sv -- slot markers alongside the datapath
// ============================================================================

module ulbf_marker_pipe (
  input  logic       clk_smp,
  input  logic       rst_smp_n,
  input  logic       slot_first,
  input  logic       slot_uplink_valid,
  input  logic       slot_uplink_first,
  input  logic       ramp_start,
  output logic       late_uplink_valid,
  output logic       late_uplink_first,
  output logic       agc_active,
  output logic       agc_start
);

  localparam logic [7:0] ACTIVE_SLOTS = 8'd176;

  logic       uplink_valid [3];
  logic       uplink_first [3];
  logic       start [3];
  logic [7:0] slot_index;
  logic       active [2];

  // ---------------------------------------------------------------------------
  // Slot index in the symbol
  // ---------------------------------------------------------------------------

  // The index rests at 255 from reset until the first symbol marker, so no
  // slot is active before a symbol has started.
  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      slot_index <= 8'd255;
    end else if (slot_first) begin
      slot_index <= 8'd0;
    end else if (slot_index != 8'd255) begin
      slot_index <= slot_index + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------

  // Stage 0 is 8 clk_fast edges after the pin register, so it takes the ramp
  // start of the same slot from the interpolator.
  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      for (int s = 0; s < 3; s++) begin
        uplink_valid[s] <= 1'b0;
        uplink_first[s] <= 1'b0;
        start[s]        <= 1'b0;
      end
      active[0]  <= 1'b0;
      active[1]  <= 1'b0;
      agc_active <= 1'b0;
      agc_start  <= 1'b0;
    end else begin
      uplink_valid[0] <= slot_uplink_valid;
      uplink_first[0] <= slot_uplink_first;
      start[0]        <= ramp_start;
      for (int s = 1; s < 3; s++) begin
        uplink_valid[s] <= uplink_valid[s-1];
        uplink_first[s] <= uplink_first[s-1];
        start[s]        <= start[s-1];
      end
      active[0]  <= uplink_valid[0] & (slot_index < ACTIVE_SLOTS);
      active[1]  <= active[0];
      agc_active <= active[1];
      agc_start  <= start[2];
    end
  end

  assign late_uplink_valid = uplink_valid[2];
  assign late_uplink_first = uplink_first[2];

endmodule
