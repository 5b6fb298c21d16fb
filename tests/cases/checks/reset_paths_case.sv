// ============================================================================
// reset_paths_case.sv -- top with added reset assertion paths
// ============================================================================

module reset_paths_case (
  input  logic         clk_fast,
  input  logic         sysref,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         ant_tvalid,
  input  logic [383:0] ant_tdata,
  output logic         beam_tvalid,
  output logic         beam_tuser,
  output logic [127:0] beam_tdata,
  input  logic         ctl_symbol,
  input  logic         ctl_frame,
  input  logic         ctl_guard,
  input  logic         ctl_uplink,
  input  logic         s_axil_aresetn,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [15:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [15:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  output logic         case_valid,
  output logic [63:0]  case_read,
  output logic         case_clock,
  output logic         case_level
);

  logic        case_rst_n;
  logic        case_valid_reg;
  logic        case_request;
  logic [7:0]  case_count;
  logic [7:0]  case_hold;
  logic        case_direct;
  logic        case_stage1;
  logic        case_stage2;

  ulbf_top u_top (.*);

  // --------------------------------------------------------------------------
  // Added synchronizer
  // --------------------------------------------------------------------------

  ulbf_reset_sync u_case_sync (
    .clk         (clk_fast),
    .async_rst_n (rst_n),
    .sync_rst_n  (case_rst_n)
  );

  always_ff @(posedge clk_fast) begin
    case_valid_reg <= ant_tvalid;
    case_request <= ctl_guard;
  end

  // --------------------------------------------------------------------------
  // Paths that the check must list
  // --------------------------------------------------------------------------

  // Top output
  assign case_valid = case_valid_reg & case_rst_n;

  // SRAM enables
  ulbf_sram_256x64 u_case_ram (
    .clk     (clk_fast),
    .ce_in   (case_request & case_rst_n),
    .we_in   (case_request & case_rst_n),
    .addr_in (ant_tdata[7:0]),
    .wd_in   (ant_tdata[71:8]),
    .rd_out  (case_read)
  );

  // Enable of a register without reset
  always_ff @(posedge clk_fast) begin
    if (case_request && case_rst_n) begin
      case_hold <= ant_tdata[79:72];
    end
  end

  // Clock gate enable
  ulbf_clock_gate u_case_gate (
    .clk         (clk_fast),
    .enable      (case_request & case_rst_n),
    .test_enable (test_mode),
    .gated_clk   (case_clock)
  );

  // The port itself in the data logic of a register that it clears
  always_ff @(posedge clk_fast) begin
    case_direct <= rst_n & ant_tvalid;
  end

  // --------------------------------------------------------------------------
  // Paths that the check must allow
  // --------------------------------------------------------------------------

  // Synchronous reset folded into the data logic
  always_ff @(posedge clk_fast) begin
    if (!case_rst_n) begin
      case_count <= 8'd0;
    end else begin
      case_count <= case_count + case_hold;
    end
  end

  // Plain two-register synchronizer of a level that the reset leaves open
  always_ff @(posedge clk_fast) begin
    case_stage1 <= case_rst_n | ctl_uplink;
    case_stage2 <= case_stage1;
  end

  assign case_level = case_stage2 ^ case_direct ^ case_count[7];

endmodule
