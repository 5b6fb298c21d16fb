// ============================================================================
// ulbf_input_reg.sv -- antenna input register and sample markers
// ============================================================================

module ulbf_input_reg (
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic         ant_tvalid,
  input  logic [383:0] ant_tdata,
  input  logic         ctl_symbol,
  input  logic         ctl_frame,
  input  logic         ctl_guard,
  input  logic         ctl_uplink,
  output logic         smp_valid,
  output logic         smp_first,
  output logic         smp_guard,
  output logic         smp_uplink,
  output logic [383:0] smp_data,
  output logic         frame_strobe,
  output logic         guard_strobe,
  output logic         guard_busy
);

  logic [6:0] guard_delay;

  // --------------------------------------------------------------------------
  // Port capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_smp) begin
    smp_data <= ant_tdata;
  end

  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
      smp_uplink <= 1'b0;
      frame_strobe <= 1'b0;
      guard_strobe <= 1'b0;
    end else begin
      smp_valid <= ant_tvalid;
      smp_first <= ctl_symbol;
      smp_uplink <= ctl_uplink;
      frame_strobe <= ctl_frame;
      guard_strobe <= ctl_guard;
    end
  end

  // --------------------------------------------------------------------------
  // Guard marker
  // --------------------------------------------------------------------------

  // ctl_guard leads the first guard-window slot by 8 cycles. The captured
  // strobe passes 7 more registers, so smp_guard is loaded with the slot
  // that opens the window.
  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      guard_delay <= 7'd0;
      smp_guard <= 1'b0;
    end else begin
      guard_delay <= {guard_delay[5:0], guard_strobe};
      smp_guard <= guard_delay[6];
    end
  end

  assign guard_busy = guard_strobe | (|guard_delay) | smp_guard;

endmodule
