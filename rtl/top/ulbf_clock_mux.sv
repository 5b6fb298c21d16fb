// ============================================================================
// ulbf_clock_mux.sv -- test clock mux at the clock pin
// ============================================================================

// The kit has no clock mux cell, so the mux is one AO22 with an inverted
// select. test_mode changes only between modes, so the mux needs no glitch
// protection.
module ulbf_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_select,
  output logic clk_out
);

  logic functional_select;

  INVx2_ASAP7_75t_L u_select_inv (
    .A (test_select),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (test_clk),
    .B2 (test_select),
    .Y  (clk_out)
  );

endmodule
