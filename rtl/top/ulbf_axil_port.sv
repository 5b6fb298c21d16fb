// ============================================================================
// ulbf_axil_port.sv -- AXI4-Lite slave port
// ============================================================================

module ulbf_axil_port (
  input  logic        clk_half,
  input  logic        rst_n,
  input  logic        s_axil_aresetn,
  input  logic        running,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [15:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        write_request,
  output logic [15:0] write_address,
  output logic [31:0] write_data,
  input  logic        write_done,
  input  logic [1:0]  write_response,
  output logic        read_request,
  output logic [15:0] read_address,
  input  logic        read_done,
  input  logic [1:0]  read_response,
  input  logic [31:0] read_data
);

  localparam logic [1:0] SLVERR = 2'b10;

  logic port_rst_n;
  logic design_rst_n_async;
  logic design_rst_n;
  logic output_enable;
  logic accept_enable;
  logic write_ready;
  logic write_accept;
  logic write_pending;
  logic write_aborted;
  logic write_finish;
  logic bvalid_reg;
  logic read_ready;
  logic read_accept;
  logic read_pending;
  logic read_aborted;
  logic read_finish;
  logic rvalid_reg;

  // --------------------------------------------------------------------------
  // Port resets
  // --------------------------------------------------------------------------

  // The port has its own synchronizers of both resets, placed with it at the
  // north pins. Only these gate the outputs, so no path from the reset
  // sequence at the south end reaches a host pin.
  ulbf_reset_sync u_sync_port_rst (
    .clk         (clk_half),
    .async_rst_n (s_axil_aresetn),
    .sync_rst_n  (port_rst_n)
  );

  ulbf_reset_sync u_sync_design_rst (
    .clk         (clk_half),
    .async_rst_n (rst_n),
    .sync_rst_n  (design_rst_n_async)
  );

  // The design reset passes one register before it gates the readies, so
  // that the host and the accept logic see them fall at the same edge. The
  // register is a first stage for the assertion.
  always_ff @(posedge clk_half) begin
    design_rst_n <= design_rst_n_async;
  end

  // --------------------------------------------------------------------------
  // Handshake gating
  // --------------------------------------------------------------------------

  // running also holds the clk_half domain reset of the release sequence,
  // which is released only after design_rst_n. It enters the readies through
  // their next state only. An access accepted at the edge after running fell
  // is marked aborted like any other that is not yet performed.
  assign accept_enable = port_rst_n & running;
  assign output_enable = port_rst_n & design_rst_n;

  // A response already offered stays offered through a design reset, so the
  // valids follow the port reset only.
  assign s_axil_awready = write_ready & output_enable;
  assign s_axil_wready  = write_ready & output_enable;
  assign s_axil_arready = read_ready & output_enable;
  assign s_axil_bvalid  = bvalid_reg & port_rst_n;
  assign s_axil_rvalid  = rvalid_reg & port_rst_n;

  // The accepts take the readies without the port reset, which reaches the
  // outputs at once, so that the address and data registers never see its
  // assertion inside a cycle. The port state that it clears wins at its
  // first edge.
  assign write_accept = s_axil_awvalid & s_axil_wvalid & write_ready & design_rst_n;
  assign read_accept  = s_axil_arvalid & read_ready & design_rst_n;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // An access accepted but not performed when the design reset comes is
  // marked aborted, and answered SLVERR once the design runs again.
  assign write_request = write_pending & ~write_aborted;
  assign write_finish  = write_pending & running & (write_aborted | write_done);

  always_ff @(posedge clk_half) begin
    if (!port_rst_n) begin
      write_ready <= 1'b0;
      write_pending <= 1'b0;
      write_aborted <= 1'b0;
      bvalid_reg <= 1'b0;
      s_axil_bresp <= 2'b00;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & accept_enable & ~write_ready & ~write_pending & ~bvalid_reg;

      if (write_accept) begin
        write_pending <= 1'b1;
        write_aborted <= 1'b0;
      end else if (write_finish) begin
        write_pending <= 1'b0;
        write_aborted <= 1'b0;
      end else if (write_pending && !running) begin
        write_aborted <= 1'b1;
      end

      if (write_finish) begin
        bvalid_reg <= 1'b1;
        s_axil_bresp <= write_aborted ? SLVERR : write_response;
      end else if (s_axil_bready) begin
        bvalid_reg <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (write_accept) begin
      write_address <= s_axil_awaddr;
      write_data <= s_axil_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  // A read waits while a write is pending, so a write and a read accepted
  // together are performed in that order.
  assign read_request = read_pending & ~read_aborted & ~write_pending;
  assign read_finish  = read_pending & running & (read_aborted | read_done);

  always_ff @(posedge clk_half) begin
    if (!port_rst_n) begin
      read_ready <= 1'b0;
      read_pending <= 1'b0;
      read_aborted <= 1'b0;
      rvalid_reg <= 1'b0;
      s_axil_rresp <= 2'b00;
      s_axil_rdata <= 32'd0;
    end else begin
      read_ready <= s_axil_arvalid & accept_enable & ~read_ready & ~read_pending & ~rvalid_reg;

      if (read_accept) begin
        read_pending <= 1'b1;
        read_aborted <= 1'b0;
      end else if (read_finish) begin
        read_pending <= 1'b0;
        read_aborted <= 1'b0;
      end else if (read_pending && !running) begin
        read_aborted <= 1'b1;
      end

      if (read_finish) begin
        rvalid_reg <= 1'b1;
        s_axil_rresp <= read_aborted ? SLVERR : read_response;
        s_axil_rdata <= read_aborted ? 32'd0 : read_data;
      end else if (s_axil_rready) begin
        rvalid_reg <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (read_accept) begin
      read_address <= s_axil_araddr;
    end
  end

endmodule
