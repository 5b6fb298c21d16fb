// ============================================================================
// ulbf_beam_clocks.sv -- partition clock gates
// ============================================================================

module ulbf_beam_clocks (
  input  logic clk_fast,
  input  logic clk_half,
  input  logic clk_smp,
  input  logic rst_fast_n,
  input  logic rst_half_n,
  input  logic rst_smp_n,
  input  logic run,
  input  logic test_mode,
  output logic gclk_fast,
  output logic gclk_half,
  output logic gclk_smp
);

  logic enable;

  // Any reset keeps the trees on, because every reset in the partition is
  // synchronous and must see edges while run is still low.
  assign enable = run | ~rst_fast_n | ~rst_half_n | ~rst_smp_n;

  ulbf_clock_gate u_gate_fast (
    .clk         (clk_fast),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gclk_fast)
  );

  ulbf_clock_gate u_gate_half (
    .clk         (clk_half),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gclk_half)
  );

  ulbf_clock_gate u_gate_smp (
    .clk         (clk_smp),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gclk_smp)
  );

endmodule
