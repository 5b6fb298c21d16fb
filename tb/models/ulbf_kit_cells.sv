// ============================================================================
// ulbf_kit_cells.sv -- behavioural models of kit cells used in the RTL
// ============================================================================

// Only the project's own simulations read this file. Sign-off takes the
// cells' function from their Liberty instead.

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
