// ============================================================================
// ulbf_sram_256x64.sv -- 256 x 64 single-port SRAM
// ============================================================================

// rd_out is valid only in the cycle after a read. The macro's model drives
// it unknown in a cycle without ce_in, so no user may hold it longer.
module ulbf_sram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
