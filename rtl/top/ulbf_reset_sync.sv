// ============================================================================
// ulbf_reset_sync.sv -- two-stage reset synchronizer
// ============================================================================

// Asserts asynchronously and releases on the second clock edge. The stages
// are kit flops with asynchronous set and reset, the only ones in the
// design. The cell has only QN, so the first stage is reset (QN high) and
// the second is set (QN low), which gives an active-low output without an
// inverter.
module ulbf_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1_in_reset;

  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_rst_n),
    .SETN   (1'b1),
    .QN     (stage1_in_reset)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_in_reset),
    .RESETN (1'b1),
    .SETN   (async_rst_n),
    .QN     (sync_rst_n)
  );

endmodule
