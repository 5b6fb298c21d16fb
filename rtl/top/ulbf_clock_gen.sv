// ============================================================================
// ulbf_clock_gen.sv -- test clock mux, phase counter and clock gates
// ============================================================================

module ulbf_clock_gen (
  input  logic       clk_fast,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       clear,
  input  logic       hold,
  output logic       clk_root,
  output logic       clk_fast_gated,
  output logic       clk_half,
  output logic       clk_smp,
  output logic [1:0] phase
);

  logic half_enable;
  logic smp_enable;

  // --------------------------------------------------------------------------
  // Test clock mux
  // --------------------------------------------------------------------------

  ulbf_clock_mux u_clock_mux (
    .functional_clk (clk_fast),
    .test_clk       (scan_clk),
    .test_select    (test_mode),
    .clk_out        (clk_root)
  );

  // --------------------------------------------------------------------------
  // Phase counter
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_root) begin
    if (clear) begin
      phase <= 2'd0;
    end else if (!hold) begin
      phase <= phase + 2'd1;
    end
  end

  // The count before an edge decides whether the gates pass it: clk_half
  // at counts 1 and 3, clk_smp at 3, so every clk_smp edge is a clk_half
  // edge. A held count passes nothing, so a divided cycle can only grow.
  assign half_enable = phase[0] & ~hold & ~clear;
  assign smp_enable  = phase[0] & phase[1] & ~hold & ~clear;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // The clk_fast gate is always open. It is there so that all three
  // branches pass the same cells.
  ulbf_clock_gate u_gate_fast (
    .clk         (clk_root),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (clk_fast_gated)
  );

  ulbf_clock_gate u_gate_half (
    .clk         (clk_root),
    .enable      (half_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_half)
  );

  ulbf_clock_gate u_gate_smp (
    .clk         (clk_root),
    .enable      (smp_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_smp)
  );

endmodule
