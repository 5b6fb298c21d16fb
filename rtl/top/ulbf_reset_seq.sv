// ============================================================================
// ulbf_reset_seq.sv -- domain reset release after alignment
// ============================================================================

module ulbf_reset_seq (
  input  logic       clk_fast,
  input  logic       clk_half,
  input  logic       clk_smp,
  input  logic       root_rst_n,
  input  logic       half_rst_n_async,
  input  logic       smp_rst_n_async,
  input  logic       aligned,
  input  logic [1:0] phase,
  output logic       release_domains,
  output logic       rst_half_n,
  output logic       rst_smp_n,
  output logic       half_running,
  output logic       smp_running
);

  logic [2:0] smp_edge_count;
  logic       smp_edge_next;

  // --------------------------------------------------------------------------
  // Release count
  // --------------------------------------------------------------------------

  // After alignment the counter never holds, so a count of 2 before an
  // edge means that the edge after it is a clk_smp edge. The release level
  // rises one clk_fast cycle ahead of the 8th clk_smp edge, so that all
  // three domain registers take it at that same edge.
  assign smp_edge_next = phase[1] & ~phase[0];

  always_ff @(posedge clk_fast) begin
    if (!root_rst_n || !aligned) begin
      smp_edge_count <= 3'd0;
      release_domains <= 1'b0;
    end else if (smp_edge_next) begin
      if (smp_edge_count == 3'd7) begin
        release_domains <= 1'b1;
      end else begin
        smp_edge_count <= smp_edge_count + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_half) begin
    rst_half_n <= release_domains;
  end

  always_ff @(posedge clk_smp) begin
    rst_smp_n <= release_domains;
  end

  // Port gating levels. The asynchronous halves come from their own
  // domain's synchronizers of rst_n, so they take the ports low at once
  // even while the divider is cleared and the divided clocks stand still.
  // Both halves are registers of the port's own clock, which keeps the
  // gating off the root clock's timing paths.
  assign half_running = rst_half_n & half_rst_n_async;
  assign smp_running  = rst_smp_n & smp_rst_n_async;

endmodule
