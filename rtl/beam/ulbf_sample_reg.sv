// ============================================================================
// ulbf_sample_reg.sv -- sample register and its second stage
// ============================================================================

module ulbf_sample_reg (
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic         smp_guard,
  input  logic         smp_uplink,
  input  logic [383:0] smp_data,
  output logic         slot_guard,
  output logic [383:0] slot_data,
  output logic         slot_first,
  output logic         slot_uplink_valid,
  output logic         slot_uplink_first
);

  logic         capture_valid;
  logic         capture_first;
  logic         capture_uplink;
  logic [383:0] capture_data;

  // ---------------------------------------------------------------------------
  // Pin register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      capture_valid  <= 1'b0;
      capture_first  <= 1'b0;
      capture_uplink <= 1'b0;
      slot_guard     <= 1'b0;
    end else begin
      capture_valid  <= smp_valid;
      capture_first  <= smp_first;
      capture_uplink <= smp_uplink;
      slot_guard     <= smp_guard;
    end
  end

  always_ff @(posedge clk_smp) begin
    capture_data <= smp_data;
  end

  // ---------------------------------------------------------------------------
  // Second register
  // ---------------------------------------------------------------------------

  // slot_guard leaves from the pin register, one slot ahead of slot_data, so
  // the interpolator can set a slot's weights before the multipliers read it.
  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      slot_first        <= 1'b0;
      slot_uplink_valid <= 1'b0;
      slot_uplink_first <= 1'b0;
    end else begin
      slot_first        <= capture_first;
      slot_uplink_valid <= capture_valid & capture_uplink;
      slot_uplink_first <= capture_valid & capture_uplink & capture_first;
    end
  end

  always_ff @(posedge clk_smp) begin
    slot_data <= capture_data;
  end

endmodule
