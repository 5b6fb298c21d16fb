// ============================================================================
// ulbf_reset_seq.sv -- domain reset release after alignment
// ============================================================================

module ulbf_reset_seq (
  input  logic       clk_root,
  input  logic       clk_fast,
  input  logic       clk_half,
  input  logic       clk_smp,
  input  logic       root_rst_n,
  input  logic       root_port_rst_n,
  input  logic       half_rst_n_async,
  input  logic       smp_rst_n_async,
  input  logic       aligned,
  input  logic [1:0] phase,
  output logic       divider_clear,
  output logic       release_domains,
  output logic       rst_half_n,
  output logic       rst_smp_n,
  output logic       half_running,
  output logic       smp_running
);

  logic [2:0]  smp_edge_count;
  logic        smp_edge_next;
  logic        divider_rst_n;
  logic        half_rst_n_sync;
  logic        smp_rst_n_sync;
  logic [11:0] clear_delay;
  logic        clear_enable;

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

  // --------------------------------------------------------------------------
  // Port gating levels
  // --------------------------------------------------------------------------

  // The synchronizers of rst_n assert asynchronously, so their levels pass
  // one register of the port's own clock before they gate a port or an
  // SRAM. These are first stages for the assertion.
  always_ff @(posedge clk_half) begin
    half_rst_n_sync <= half_rst_n_async;
  end

  always_ff @(posedge clk_smp) begin
    smp_rst_n_sync <= smp_rst_n_async;
  end

  assign half_running = rst_half_n & half_rst_n_sync;
  assign smp_running  = rst_smp_n & smp_rst_n_sync;

  // --------------------------------------------------------------------------
  // Divider clear
  // --------------------------------------------------------------------------

  // The clear stops clk_half and clk_smp. It waits until the divided
  // registers that gate the ports and the SRAM enables (half_rst_n_sync and
  // smp_rst_n_sync) hold the reset, which they take at an edge of their own
  // clock, and then 12 clk_fast cycles more with both resets low. The delay
  // line restarts from empty at each edge at which a reset is high or one
  // of the two registers does not hold the reset. The clear itself also
  // takes the two registers, so that no power-up state of the delay line
  // stops the divided clocks while one of them is open.
  assign clear_enable = ~divider_rst_n & ~half_rst_n_sync & ~smp_rst_n_sync;

  always_ff @(posedge clk_root) begin
    divider_rst_n <= root_rst_n | root_port_rst_n;
  end

  always_ff @(posedge clk_root) begin
    clear_delay <= {clear_delay[10:0], 1'b1} & {12{clear_enable}};
  end

  assign divider_clear = &clear_delay & clear_enable;

endmodule
