// ============================================================================
// reset_xcheck_tb.sv -- four-state check of the top's outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  // ==========================================================================
  // Timeline
  // ==========================================================================

  localparam real PERIOD        = 0.813802;
  localparam int  RESET_EDGES   = 24;
  localparam int  SYSREF_BASE   = 64;
  localparam int  SYSREF_PERIOD = 128;
  localparam int  SYSREF_HIGH   = 4;
  localparam int  TRAFFIC_EDGE  = 256;
  localparam int  WATCHDOG      = 40000;

  localparam real ANT_DELAY     = 1.300;
  localparam real AXI_DELAY     = 0.730;

  localparam logic [15:0] A_ID         = 16'h0000;
  localparam logic [15:0] A_CONTROL    = 16'h0004;
  localparam logic [15:0] A_STATUS     = 16'h0008;
  localparam logic [15:0] A_AGC_CONFIG = 16'h000C;
  localparam logic [15:0] A_SYMBOL     = 16'h0010;
  localparam logic [15:0] A_AGC_GAIN   = 16'h0020;
  localparam logic [15:0] A_SCHEDULE   = 16'h1000;
  localparam logic [15:0] A_CODEBOOK   = 16'h8000;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_fast = 0;
  logic         sysref = 0;
  logic         scan_clk = 0;
  logic         rst_n;
  logic         ant_tvalid = 0;
  logic [383:0] ant_tdata = '0;
  logic         beam_tvalid;
  logic         beam_tuser;
  logic [127:0] beam_tdata;
  logic         ctl_symbol = 0;
  logic         ctl_frame = 0;
  logic         ctl_guard = 0;
  logic         ctl_uplink = 0;
  logic         s_axil_aresetn;
  logic         s_axil_awvalid = 0;
  logic         s_axil_awready;
  logic [15:0]  s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_wvalid = 0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '1;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 0;
  logic         s_axil_arready;
  logic [15:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  ulbf_top dut (.*);

  // ==========================================================================
  // Clocks and sysref
  // ==========================================================================

  // Edge n of clk_fast is its n-th rising edge. sysref is set half a low
  // phase ahead of the edge that samples it, so the divided edges fall on
  // edges that are multiples of 4.
  int fast_edge = 0;

  initial begin
    forever begin
      #(PERIOD / 4);
      sysref = (fast_edge + 1 >= SYSREF_BASE)
               && ((fast_edge + 1 - SYSREF_BASE) % SYSREF_PERIOD < SYSREF_HIGH);
      #(PERIOD / 4);
      clk_fast = 1;
      fast_edge = fast_edge + 1;
      #(PERIOD / 2);
      clk_fast = 0;
    end
  end

  initial begin
    forever #5.0 scan_clk = ~scan_clk;
  end

  task automatic wait_edge(int edge_index);
    while (fast_edge < edge_index) begin
      @(posedge clk_fast);
    end
  endtask

  task automatic next_slot();
    @(posedge clk_fast);
    while (fast_edge % 4 != 0) begin
      @(posedge clk_fast);
    end
    #(ANT_DELAY);
  endtask

  task automatic next_half();
    @(posedge clk_fast);
    while (fast_edge % 2 != 0) begin
      @(posedge clk_fast);
    end
    #(AXI_DELAY);
  endtask

  // ==========================================================================
  // Unknown checks
  // ==========================================================================

  int  errors = 0;
  bit  checking = 0;
  int  reads = 0;
  int  beam_samples = 0;

  wire [10:0] handshake_outputs = {
    beam_tvalid, beam_tuser,
    s_axil_awready, s_axil_wready, s_axil_bvalid,
    s_axil_arready, s_axil_rvalid,
    scan_out[19:16]
  };
  wire [15:0] partition_scan_outputs = scan_out[15:0];
  wire [3:0]  response_outputs = {s_axil_bresp, s_axil_rresp};

  // Valids, readies, tuser and scan_out are gated with the reset levels,
  // so they are checked from two cycles after the resets are asserted.
  // bresp and rresp are registers of the AXI4-Lite port, which are cleared
  // only once clk_half runs, so they are checked from 8 clk_fast cycles
  // after the release (the minimum length of rst_n). Every sample is taken
  // at a falling clk_fast edge, and the first ten misses are printed.
  bit check_responses = 0;

  // A reduction XOR is unknown when any bit is. It stands in for
  // $isunknown, which Icarus gets wrong on some concatenations.
  function automatic bit unknown(logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(negedge clk_fast) begin
    if (beam_tvalid === 1'b1) begin
      beam_samples++;
    end
    if (checking && (unknown({handshake_outputs, partition_scan_outputs})
                     || (check_responses && unknown(response_outputs)))) begin
      errors++;
      if (errors <= 10) begin
        $display("XCHECK FAIL unknown at %0.3f ns (clk_fast edge %0d): beam_tvalid %b beam_tuser %b awready %b wready %b bvalid %b arready %b rvalid %b bresp %b rresp %b scan_out %b",
                 $realtime, fast_edge, beam_tvalid, beam_tuser, s_axil_awready, s_axil_wready,
                 s_axil_bvalid, s_axil_arready, s_axil_rvalid, s_axil_bresp, s_axil_rresp, scan_out);
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite host
  // ==========================================================================

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    int cycles;
    next_half();
    s_axil_awvalid = 1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1;
    s_axil_wdata   = data;
    s_axil_bready  = 1;
    cycles = 0;
    do begin
      @(negedge clk_fast);
      cycles++;
    end while (!(s_axil_awready === 1 && s_axil_wready === 1 && fast_edge % 2 == 1) && cycles < 400);
    next_half();
    s_axil_awvalid = 0;
    s_axil_wvalid  = 0;
    do begin
      @(negedge clk_fast);
      cycles++;
    end while (!(s_axil_bvalid === 1 && fast_edge % 2 == 1) && cycles < 400);
    if (cycles >= 400) begin
      errors++;
      $display("XCHECK FAIL write to %h got no response", address);
    end else if (s_axil_bresp !== 2'b00) begin
      errors++;
      $display("XCHECK FAIL write to %h answered %b", address, s_axil_bresp);
    end
    next_half();
    s_axil_bready = 0;
  endtask

  task automatic axi_read(logic [15:0] address, string name);
    int cycles;
    next_half();
    s_axil_arvalid = 1;
    s_axil_araddr  = address;
    s_axil_rready  = 1;
    cycles = 0;
    do begin
      @(negedge clk_fast);
      cycles++;
    end while (!(s_axil_arready === 1 && fast_edge % 2 == 1) && cycles < 400);
    next_half();
    s_axil_arvalid = 0;
    do begin
      @(negedge clk_fast);
      cycles++;
    end while (!(s_axil_rvalid === 1 && fast_edge % 2 == 1) && cycles < 400);
    if (cycles >= 400) begin
      errors++;
      $display("XCHECK FAIL read of %s got no response", name);
    end else if (unknown(s_axil_rdata) || s_axil_rresp !== 2'b00) begin
      errors++;
      $display("XCHECK FAIL read of %s returned %h, response %b", name, s_axil_rdata, s_axil_rresp);
    end else begin
      reads++;
      $display("read %-12s %h", name, s_axil_rdata);
    end
    next_half();
    s_axil_rready = 0;
  endtask

  task automatic write_word(logic [15:0] address, logic [63:0] word);
    axi_write(address, word[31:0]);
    axi_write(address + 16'd4, word[63:32]);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic send_slots(int count, bit uplink, bit first);
    for (int i = 0; i < count; i++) begin
      next_slot();
      ant_tvalid = 1;
      for (int w = 0; w < 12; w++) begin
        ant_tdata[32 * w +: 32] = $urandom;
      end
      ctl_uplink = uplink;
      ctl_symbol = first && i == 0;
    end
    next_slot();
    ant_tvalid = 0;
    ctl_uplink = 0;
    ctl_symbol = 0;
  endtask

  task automatic guard_strobe();
    next_slot();
    ctl_guard = 1;
    next_slot();
    ctl_guard = 0;
  endtask

  initial begin : stimulus
    // Power-on: both resets low
    #0.001;
    rst_n = 0;
    s_axil_aresetn = 0;
    wait_edge(2);
    checking = 1;
    wait_edge(RESET_EDGES);
    #(PERIOD / 3);
    rst_n = 1;
    s_axil_aresetn = 1;
    wait_edge(fast_edge + 8);
    check_responses = 1;

    // Codebook, schedule and swap
    wait_edge(TRAFFIC_EDGE);
    axi_write(A_CONTROL, 32'h0000_0040);
    write_word(A_SCHEDULE + 16'd8, 64'h30_00_20_00_50_00_40_00);
    for (int w = 0; w < 5; w++) begin
      write_word(A_CODEBOOK + 16'h4000 + 16'(8 * w), {$urandom, $urandom});
    end
    axi_write(A_CONTROL, 32'h0000_0041);

    // Guard, window and uplink
    guard_strobe();
    send_slots(23, 0, 0);
    send_slots(48, 1, 1);
    repeat (40) next_slot();

    // Registers
    axi_read(A_ID, "ID");
    axi_read(A_CONTROL, "CONTROL");
    axi_read(A_STATUS, "STATUS");
    axi_read(A_AGC_CONFIG, "AGC_CONFIG");
    axi_read(A_SYMBOL, "SYMBOL");
    for (int b = 0; b < 4; b++) begin
      axi_read(A_AGC_GAIN + 16'(4 * b), $sformatf("AGC_GAIN(%0d)", b));
    end
    repeat (4) next_slot();

    if (errors == 0 && reads == 9 && beam_samples > 0) begin
      $display("XCHECK PASS %0d clk_fast edges, %0d register reads, beam_tvalid high at %0d samples",
               fast_edge, reads, beam_samples);
    end else begin
      $display("XCHECK FAIL %0d unknown samples or failed accesses, beam_tvalid high at %0d samples",
               errors, beam_samples);
    end
    $finish;
  end

  initial begin : watchdog
    wait_edge(WATCHDOG);
    $display("XCHECK FAIL watchdog at clk_fast edge %0d", fast_edge);
    $finish;
  end

endmodule
