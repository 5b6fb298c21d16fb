// ============================================================================
// clock_gating_tb.sv -- gated clock edges of the top in four states
// ============================================================================

`timescale 1ns/1ps

module clock_gating_tb;

  // ==========================================================================
  // Timeline
  // ==========================================================================

  localparam real PERIOD             = 0.813802;
  localparam real ANT_DELAY          = 1.300;
  localparam real AXI_DELAY          = 0.730;
  localparam real EDGE_WINDOW        = 0.001;

  localparam int  CLEAR_EDGE         = 18;
  localparam int  PORT_RELEASE_EDGE  = 24;
  localparam int  COUNT_FIRST_EDGE   = 32;
  localparam int  COUNT_LAST_EDGE    = 64;
  localparam int  READ_EDGE          = 40;
  localparam int  RESET_RELEASE_EDGE = 96;
  localparam int  SYSREF_BASE        = 128;
  localparam int  SYSREF_PERIOD      = 128;
  localparam int  SYSREF_HIGH        = 4;
  localparam int  READ_LIMIT         = 600;
  localparam int  WATCHDOG           = 8000;

  localparam int  SYMBOL_SLOTS       = 32;
  localparam int  GUARD_LEAD         = 8;
  localparam int  RUN_TAIL           = 9;
  localparam int  BURSTS             = 2;
  localparam int  REPORT_LIMIT       = 10;

  localparam logic [15:0] A_ID       = 16'h0000;
  localparam logic [31:0] ID_VALUE   = 32'h554C4246;

  localparam int  NONE               = 0;
  localparam int  DOWNLINK           = 1;
  localparam int  BURST              = 2;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_fast = 0;
  logic         sysref = 0;
  logic         scan_clk = 0;
  logic         rst_n = 0;
  logic         ant_tvalid = 0;
  logic [383:0] ant_tdata = '0;
  logic         beam_tvalid;
  logic         beam_tuser;
  logic [127:0] beam_tdata;
  logic         ctl_symbol = 0;
  logic         ctl_frame = 0;
  logic         ctl_guard = 0;
  logic         ctl_uplink = 0;
  logic         s_axil_aresetn = 0;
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

  // Edge n of clk_fast is its n-th rising edge. The edge count and time are
  // updated in the same step as the edge, ahead of every process that the
  // edge wakes. sysref is set half a low phase ahead of the edge that
  // samples it, so the divided edges fall on edges that are multiples of 4.
  int  fast_edge = 0;
  real fast_rise_time = -1.0;
  real fast_fall_time = 0.0;

  initial begin
    forever begin
      #(PERIOD / 4);
      sysref = (fast_edge + 1 >= SYSREF_BASE)
               && ((fast_edge + 1 - SYSREF_BASE) % SYSREF_PERIOD < SYSREF_HIGH);
      #(PERIOD / 4);
      clk_fast = 1;
      fast_edge = fast_edge + 1;
      fast_rise_time = $realtime;
      #(PERIOD / 2);
      clk_fast = 0;
      fast_fall_time = $realtime;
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

  // Returns the slot boundary, the clk_fast edge that captures the previous
  // slot. ANT_DELAY is longer than a clk_fast cycle, so fast_edge has moved
  // on by one when the task returns.
  task automatic next_slot(output int boundary);
    @(posedge clk_fast);
    while (fast_edge % 4 != 0) begin
      @(posedge clk_fast);
    end
    boundary = fast_edge;
    #(ANT_DELAY);
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================

  int errors = 0;
  int reported = 0;

  // Misses of single edges and samples are printed up to REPORT_LIMIT.
  // Summary misses are always printed.
  task automatic miss(string message);
    errors++;
    $display("GATING FAIL %s", message);
  endtask

  task automatic miss_event(string message);
    errors++;
    reported++;
    if (reported <= REPORT_LIMIT) begin
      $display("GATING FAIL %s", message);
    end
  endtask

  // A reduction XOR is unknown when any bit is. It stands in for
  // $isunknown, which Icarus gets wrong on some concatenations.
  function automatic bit unknown(logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // ==========================================================================
  // Gated clocks
  // ==========================================================================

  // Index 0 to 2 are the top's gates, 3 + 3b + c the gates of u_beam<b>
  // (c = 0 clk_fast, 1 clk_half, 2 clk_smp).
  localparam int CLOCKS = 15;

  wire [CLOCKS-1:0] gated_clock = {
    dut.u_beam3.u_clocks.gclk_smp, dut.u_beam3.u_clocks.gclk_half, dut.u_beam3.u_clocks.gclk_fast,
    dut.u_beam2.u_clocks.gclk_smp, dut.u_beam2.u_clocks.gclk_half, dut.u_beam2.u_clocks.gclk_fast,
    dut.u_beam1.u_clocks.gclk_smp, dut.u_beam1.u_clocks.gclk_half, dut.u_beam1.u_clocks.gclk_fast,
    dut.u_beam0.u_clocks.gclk_smp, dut.u_beam0.u_clocks.gclk_half, dut.u_beam0.u_clocks.gclk_fast,
    dut.clk_smp, dut.clk_half, dut.clk_fast_gated
  };

  function automatic string clock_name(int index);
    string names [3];
    names = '{"fast", "half", "smp"};
    if (index < 3) begin
      return $sformatf("top clk_%s", names[index]);
    end
    return $sformatf("u_beam%0d gclk_%s", (index - 3) / 3, names[(index - 3) % 3]);
  endfunction

  int window = NONE;
  int edges_total [CLOCKS];
  int edges_downlink [CLOCKS];
  int edges_burst [CLOCKS];

  initial begin
    for (int index = 0; index < CLOCKS; index++) begin
      edges_total[index] = 0;
      edges_downlink[index] = 0;
      edges_burst[index] = 0;
    end
  end

  // A rising edge that lags the last clk_fast pin edge is a clock inverted
  // or delayed at a gate. Zero-delay simulation puts a correct edge in the
  // same time step, so the window only absorbs rounding. Falling edges are
  // held to the falling pin edge, which catches a clipped pulse.
  task automatic clock_rose(int index, logic level);
    real lag;
    lag = $realtime - fast_rise_time;
    if (lag > EDGE_WINDOW) begin
      miss_event($sformatf("%s rose %0.3f ns after clk_fast edge %0d (at %0.3f ns)",
                           clock_name(index), lag, fast_edge, $realtime));
    end
    if (level === 1'b1) begin
      edges_total[index]++;
      if (window == DOWNLINK) begin
        edges_downlink[index]++;
      end else if (window == BURST) begin
        edges_burst[index]++;
      end
    end
  endtask

  task automatic clock_fell(int index);
    real lag;
    lag = $realtime - fast_fall_time;
    if (lag > EDGE_WINDOW) begin
      miss_event($sformatf("%s fell %0.3f ns after the clk_fast fall (at %0.3f ns)",
                           clock_name(index), lag, $realtime));
    end
  endtask

  for (genvar index = 0; index < CLOCKS; index++) begin : g_clock
    always @(posedge gated_clock[index]) begin
      clock_rose(index, gated_clock[index]);
    end

    always @(negedge gated_clock[index]) begin
      clock_fell(index);
    end
  end

  always @(negedge clk_fast) begin
    if (window != NONE && unknown(gated_clock)) begin
      miss_event($sformatf("gated clocks %b unknown at clk_fast edge %0d", gated_clock, fast_edge));
    end
  end

  // ==========================================================================
  // Divided edges and beam samples
  // ==========================================================================

  // The slot driver assumes clk_smp edges on multiples of 4, which the
  // sysref timing gives. Beam samples are taken as the next block takes
  // them, at the clk_smp edge.
  int beam_downlink = 0;
  int beam_burst = 0;

  always @(posedge dut.clk_smp) begin
    if (window != NONE) begin
      if (fast_edge % 4 != 0) begin
        miss_event($sformatf("clk_smp rose at clk_fast edge %0d, not a multiple of 4", fast_edge));
      end
      if (beam_tvalid !== 1'b0 && beam_tvalid !== 1'b1) begin
        miss_event($sformatf("beam_tvalid %b at clk_fast edge %0d", beam_tvalid, fast_edge));
      end else if (beam_tvalid && window == DOWNLINK) begin
        beam_downlink++;
      end else if (beam_tvalid && window == BURST) begin
        beam_burst++;
      end
    end
  end

  // ==========================================================================
  // Power-on
  // ==========================================================================

  // From CLEAR_EDGE until rst_n is released the phase counter and the gate
  // enables must be known, and the host port must accept nothing.
  bit power_on = 0;

  always @(negedge clk_fast) begin
    if (power_on) begin
      if (unknown({dut.u_clock_gen.phase, dut.u_clock_gen.half_enable, dut.u_clock_gen.smp_enable})) begin
        miss_event($sformatf("power-on: phase counter %b, clk_half gate enable %b, clk_smp gate enable %b at clk_fast edge %0d",
                             dut.u_clock_gen.phase, dut.u_clock_gen.half_enable,
                             dut.u_clock_gen.smp_enable, fast_edge));
      end
      if (s_axil_arready !== 1'b0) begin
        miss_event($sformatf("power-on: s_axil_arready %b while rst_n is low, clk_fast edge %0d",
                             s_axil_arready, fast_edge));
      end
    end
  end

  // With rst_n low the divided clocks run, and the partition gates pass
  // every edge because the partition resets are asserted.
  int power_on_edges [CLOCKS];

  task automatic power_on_sequence();
    int edges;
    int expected;
    string counts;

    wait_edge(CLEAR_EDGE);
    @(negedge clk_fast);
    power_on = 1;

    wait_edge(PORT_RELEASE_EDGE);
    #(PERIOD / 3);
    s_axil_aresetn = 1;

    wait_edge(COUNT_FIRST_EDGE);
    @(negedge clk_fast);
    for (int index = 0; index < CLOCKS; index++) begin
      power_on_edges[index] = edges_total[index];
    end

    wait_edge(READ_EDGE);
    #(AXI_DELAY);
    s_axil_arvalid = 1;
    s_axil_araddr = A_ID;
    s_axil_rready = 1;

    wait_edge(COUNT_LAST_EDGE);
    @(negedge clk_fast);
    counts = "";
    for (int index = 0; index < CLOCKS; index++) begin
      edges = edges_total[index] - power_on_edges[index];
      expected = (COUNT_LAST_EDGE - COUNT_FIRST_EDGE) >> (index % 3);
      counts = {counts, $sformatf("%s%0d", index % 3 == 0 ? " " : "/", edges)};
      if (edges != expected) begin
        miss($sformatf("power-on: %s rose %0d times in %0d clk_fast edges with rst_n low, expected %0d",
                       clock_name(index), edges, COUNT_LAST_EDGE - COUNT_FIRST_EDGE, expected));
      end
    end
    $display("power-on: rising edges in clk_fast edges %0d to %0d, top and u_beam0 to u_beam3 fast/half/smp:%s",
             COUNT_FIRST_EDGE + 1, COUNT_LAST_EDGE, counts);
    $display("power-on: host port reset level %b at clk_fast edge %0d", dut.u_axil_port.port_rst_n, fast_edge);
    if (dut.u_axil_port.port_rst_n !== 1'b1) begin
      miss($sformatf("power-on: the host port reset level is %b with s_axil_aresetn released",
                     dut.u_axil_port.port_rst_n));
    end

    wait_edge(RESET_RELEASE_EDGE);
    @(negedge clk_fast);
    power_on = 0;
    #(PERIOD / 3);
    rst_n = 1;
  endtask

  // The read of ID was requested with rst_n low. It is taken once the
  // domains leave reset after the first sysref.
  task automatic finish_read();
    int cycles;
    cycles = 0;
    while (s_axil_arready !== 1'b1 && cycles < READ_LIMIT) begin
      @(negedge clk_fast);
      cycles++;
    end
    if (cycles >= READ_LIMIT) begin
      miss($sformatf("read of ID not accepted by clk_fast edge %0d", fast_edge));
      return;
    end
    @(posedge dut.clk_half);
    #(AXI_DELAY);
    s_axil_arvalid = 0;

    while (s_axil_rvalid !== 1'b1 && cycles < READ_LIMIT) begin
      @(negedge clk_fast);
      cycles++;
    end
    if (cycles >= READ_LIMIT) begin
      miss($sformatf("read of ID got no response by clk_fast edge %0d", fast_edge));
      return;
    end
    if (s_axil_rdata !== ID_VALUE || s_axil_rresp !== 2'b00) begin
      miss($sformatf("read of ID returned %h, response %b", s_axil_rdata, s_axil_rresp));
    end else begin
      $display("power-on: read of ID returned %h at clk_fast edge %0d", s_axil_rdata, fast_edge);
    end
    @(posedge dut.clk_half);
    #(AXI_DELAY);
    s_axil_rready = 0;
  endtask

  // ==========================================================================
  // Downlink and bursts
  // ==========================================================================

  int symbol_slot = 0;

  task automatic drive_slot(output int boundary, input bit guard, input bit uplink, input bit first);
    next_slot(boundary);
    ant_tvalid = 1;
    for (int w = 0; w < 12; w++) begin
      ant_tdata[32 * w +: 32] = $urandom;
    end
    ctl_guard = guard;
    ctl_uplink = uplink;
    ctl_symbol = uplink ? first : (symbol_slot % SYMBOL_SLOTS == 0);
    symbol_slot = first ? 1 : symbol_slot + 1;
  endtask

  // run is low and every reset released when a downlink starts
  task automatic downlink(int slots);
    int boundary;
    window = DOWNLINK;
    if (dut.beam_run !== 4'b0000 || dut.beam_rst_fast_n !== 4'b1111
        || dut.beam_rst_half_n !== 4'b1111 || dut.beam_rst_smp_n !== 4'b1111) begin
      miss($sformatf("downlink starts with run %b and resets %b %b %b at clk_fast edge %0d",
                     dut.beam_run, dut.beam_rst_fast_n, dut.beam_rst_half_n, dut.beam_rst_smp_n,
                     fast_edge));
    end
    for (int slot = 0; slot < slots; slot++) begin
      drive_slot(boundary, 0, 0, 0);
    end
  endtask

  // The top captures ctl_guard at clk_smp edge g and run rises at g+1, so
  // the partition gates pass clk_smp edges from g+2. run falls at the 9th
  // edge after the last uplink capture u, which the gates still pass. That
  // gives u-g+8 clk_smp edges, twice as many clk_half and four times as
  // many clk_fast edges. Counting starts with the slot that carries
  // ctl_guard and ends at edge u+9, so an extra edge at either end is seen.
  int burst_guard [BURSTS];
  int burst_uplink [BURSTS];
  int burst_smp [BURSTS];
  int burst_beam [BURSTS];
  int burst_edges [BURSTS][CLOCKS];

  task automatic burst(int number, int guard_slots, int uplink_slots);
    int boundary;
    int guard_edge;
    int last_edge;

    drive_slot(boundary, 1, 0, 0);
    window = BURST;
    beam_burst = 0;
    for (int index = 0; index < CLOCKS; index++) begin
      edges_burst[index] = 0;
    end
    guard_edge = boundary + 4;

    for (int slot = 1; slot < GUARD_LEAD + guard_slots; slot++) begin
      drive_slot(boundary, 0, 0, 0);
    end
    for (int slot = 0; slot < uplink_slots; slot++) begin
      drive_slot(boundary, 0, 1, slot == 0);
    end
    last_edge = boundary + 4;
    do begin
      drive_slot(boundary, 0, 0, 0);
    end while (boundary < last_edge + 4 * RUN_TAIL);

    burst_guard[number] = guard_slots;
    burst_uplink[number] = uplink_slots;
    burst_smp[number] = (last_edge - guard_edge) / 4 + 8;
    burst_beam[number] = beam_burst;
    for (int index = 0; index < CLOCKS; index++) begin
      burst_edges[number][index] = edges_burst[index];
    end
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic verdict();
    int expected;
    string counts;

    for (int number = 0; number < BURSTS; number++) begin
      for (int beam = 0; beam < 4; beam++) begin
        counts = "";
        for (int clock = 0; clock < 3; clock++) begin
          expected = burst_smp[number] << (2 - clock);
          counts = {counts, $sformatf(" %0d/%0d", burst_edges[number][3 + 3 * beam + clock], expected)};
          if (burst_edges[number][3 + 3 * beam + clock] != expected) begin
            miss($sformatf("burst %0d %s: %0d edges, expected %0d", number + 1,
                           clock_name(3 + 3 * beam + clock), burst_edges[number][3 + 3 * beam + clock], expected));
          end
        end
        $display("burst %0d (guard %0d, uplink %0d) u_beam%0d fast/half/smp edges:%s",
                 number + 1, burst_guard[number], burst_uplink[number], beam, counts);
      end
      $display("burst %0d beam_tvalid high at %0d slots", number + 1, burst_beam[number]);
      if (burst_beam[number] != burst_uplink[number]) begin
        miss($sformatf("burst %0d: beam_tvalid high at %0d slots, expected %0d", number + 1,
                       burst_beam[number], burst_uplink[number]));
      end
    end

    for (int beam = 0; beam < 4; beam++) begin
      $display("downlink u_beam%0d fast/half/smp edges: %0d %0d %0d", beam,
               edges_downlink[3 + 3 * beam], edges_downlink[4 + 3 * beam], edges_downlink[5 + 3 * beam]);
      for (int clock = 0; clock < 3; clock++) begin
        if (edges_downlink[3 + 3 * beam + clock] != 0) begin
          miss($sformatf("%s: %0d edges in downlink, expected 0",
                         clock_name(3 + 3 * beam + clock), edges_downlink[3 + 3 * beam + clock]));
        end
      end
    end
    $display("downlink top clk_fast/clk_half/clk_smp edges: %0d %0d %0d, beam_tvalid high at %0d slots",
             edges_downlink[0], edges_downlink[1], edges_downlink[2], beam_downlink);
    if (beam_downlink != 0) begin
      miss($sformatf("beam_tvalid high at %0d downlink slots", beam_downlink));
    end

    if (errors == 0) begin
      $display("GATING PASS %0d clk_fast edges, %0d bursts, no gated edge in downlink, every gated edge on a clk_fast edge",
               fast_edge, BURSTS);
    end else begin
      $display("GATING FAIL %0d misses", errors);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : stimulus
    int boundary;

    power_on_sequence();
    finish_read();
    repeat (4) next_slot(boundary);

    downlink(96);
    burst(0, 16, 64);
    downlink(64);
    burst(1, 256, 32);
    downlink(64);
    window = NONE;

    verdict();
    $finish;
  end

  initial begin : watchdog
    wait_edge(WATCHDOG);
    $display("GATING FAIL watchdog at clk_fast edge %0d", fast_edge);
    $finish;
  end

endmodule
