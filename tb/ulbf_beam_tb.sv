// ============================================================================
// ulbf_beam_tb.sv -- self-checking testbench of the beam partition
// ============================================================================

`timescale 1ns/1ps

module ulbf_beam_tb;

  localparam int MAX_LINES    = 4096;
  localparam int STIM_BITS    = 564;
  localparam int EXPECT_BITS  = 64;
  localparam int REPORT_LIMIT = 20;

  localparam logic [563:0] STIM_END = 564'd1 << 559;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real period_ns = 0.813802;

  logic clk_fast = 1'b0;
  logic clk_half = 1'b0;
  logic clk_smp  = 1'b0;

  int unsigned phase_count = 0;

  // Every clk_smp and clk_half edge is made in the same time step as a
  // clk_fast rising edge, so the three clocks never drift apart.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_fast = 1'b1;
      clk_half = (phase_count % 2) == 0;
      if (phase_count == 0) begin
        clk_smp = 1'b1;
      end else if (phase_count == 2) begin
        clk_smp = 1'b0;
      end
      phase_count = (phase_count + 1) % 4;
      #(period_ns / 2.0);
      clk_fast = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         rst_fast_n = 1'b0;
  logic         rst_half_n = 1'b0;
  logic         rst_smp_n  = 1'b0;
  logic         run        = 1'b0;
  logic         smp_valid  = 1'b0;
  logic         smp_first  = 1'b0;
  logic         smp_guard  = 1'b0;
  logic         smp_uplink = 1'b0;
  logic [383:0] smp_data   = '0;
  logic         wt_valid   = 1'b0;
  logic [2:0]   wt_word    = '0;
  logic [63:0]  wt_data    = '0;
  logic [7:0]   wt_preset  = '0;
  logic [3:0]   cfg_guard_log2 = 4'd4;
  logic [7:0]   cfg_agc_target = 8'd192;
  logic [2:0]   cfg_agc_shift  = 3'd4;

  logic [15:0]  stat_agc_gain;
  logic         stat_overflow;
  logic         out_valid;
  logic         out_first;
  logic [31:0]  out_data;
  logic [3:0]   scan_out;

  ulbf_beam dut (
    .clk_fast       (clk_fast),
    .clk_half       (clk_half),
    .clk_smp        (clk_smp),
    .rst_fast_n     (rst_fast_n),
    .rst_half_n     (rst_half_n),
    .rst_smp_n      (rst_smp_n),
    .run            (run),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_guard      (smp_guard),
    .smp_uplink     (smp_uplink),
    .smp_data       (smp_data),
    .wt_valid       (wt_valid),
    .wt_word        (wt_word),
    .wt_data        (wt_data),
    .wt_preset      (wt_preset),
    .cfg_guard_log2 (cfg_guard_log2),
    .cfg_agc_target (cfg_agc_target),
    .cfg_agc_shift  (cfg_agc_shift),
    .stat_agc_gain  (stat_agc_gain),
    .stat_overflow  (stat_overflow),
    .out_valid      (out_valid),
    .out_first      (out_first),
    .out_data       (out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [STIM_BITS-1:0]   stim     [MAX_LINES];
  logic [EXPECT_BITS-1:0] expected [MAX_LINES];

  string case_name;
  int    line_count;
  int    fast_reset_lag = 0;
  int    fast_delay;
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH %s", message);
    end
  endtask

  // The calling process is parked after $finish, because the simulator
  // carries on to the end of the time step.
  task automatic abort(input string message);
    $display("BENCH FAIL %s", message);
    $finish;
    wait (1'b0);
  endtask

  task automatic drive_bus(input logic [75:0] word);
    wt_valid  = word[0];
    wt_word   = word[3:1];
    wt_data   = word[67:4];
    wt_preset = word[75:68];
  endtask

  task automatic drive_fast_reset(input logic level, input int delay);
    fork
      begin
        #(delay * period_ns);
        rst_fast_n = level;
      end
    join_none
  endtask

  task automatic drive_line(input logic [STIM_BITS-1:0] line);
    smp_data       = line[383:0];
    smp_valid      = line[384];
    smp_first      = line[385];
    smp_guard      = line[386];
    smp_uplink     = line[387];
    run            = line[388];
    fast_delay     = fast_reset_lag + int'(line[561:560]);
    if (fast_delay > 3) begin
      abort("+fast_reset_lag= and the case together delay rst_fast_n by more than 3 clk_fast cycles");
    end
    if (fast_delay == 0) begin
      rst_fast_n = line[389];
    end else begin
      drive_fast_reset(line[389], fast_delay);
    end
    rst_half_n     = line[390];
    rst_smp_n      = line[391];
    cfg_guard_log2 = line[547:544];
    cfg_agc_target = line[555:548];
    cfg_agc_shift  = line[558:556];
    drive_bus(line[467:392]);
  endtask

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------

  int first_uplink_line = -1;
  int first_output_line = -1;
  int uplink_slots_in   = 0;
  int uplink_slots_out  = 0;

  function automatic logic clocked(input logic [STIM_BITS-1:0] line);
    return line[388] || !(line[389] && line[390] && line[391]);
  endfunction

  // --------------------------------------------------------------------------
  // Beam port gate
  // --------------------------------------------------------------------------

  // rst_smp_n and rst_half_n close the port at once. rst_fast_n closes it
  // through a clk_half register, which only sees the edges that the
  // partition's clock gate passes.
  logic fast_released = 1'b0;

  always @(posedge clk_half) begin
    if (run || !rst_fast_n || !rst_half_n || !rst_smp_n) begin
      fast_released <= rst_fast_n;
    end
  end

  function automatic logic port_open();
    return rst_smp_n && rst_half_n && fast_released;
  endfunction

  task automatic check_closed(input int line, input string when);
    if (!port_open() && (out_valid !== 1'b0 || out_first !== 1'b0 || out_data !== '0)) begin
      fail($sformatf("line %0d: beam port open %s (out valid/first/data %0b/%0b/%08h, resets fast/half/smp %0b/%0b/%0b)",
                     line, when, out_valid, out_first, out_data, rst_fast_n, rst_half_n, rst_smp_n));
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks after each clk_smp edge
  // --------------------------------------------------------------------------

  task automatic check_line(input int line);
    logic [EXPECT_BITS-1:0] want;
    want = expected[line];

    if (want[34]) begin
      if (out_valid !== want[32] || out_first !== want[33] || out_data !== want[31:0]) begin
        fail($sformatf("line %0d: out valid/first/data expected %0b/%0b/%08h, got %0b/%0b/%08h",
                       line, want[32], want[33], want[31:0], out_valid, out_first, out_data));
      end
    end
    if (want[35] && out_valid !== 1'b0) begin
      fail($sformatf("line %0d: out_valid high in clk_smp reset", line));
    end
    check_closed(line, "after the clk_smp edge");
    if (want[36]) begin
      if (stat_agc_gain !== want[63:48] || stat_overflow !== want[37]) begin
        fail($sformatf("line %0d: stat gain/overflow expected %04h/%0b, got %04h/%0b",
                       line, want[63:48], want[37], stat_agc_gain, stat_overflow));
      end
    end

    if (out_valid === 1'b1) begin
      uplink_slots_out++;
      if (first_output_line < 0) begin
        first_output_line = line;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      abort("no +case= given");
    end

    // rst_fast_n can lag the lines by 1 to 3 clk_fast periods, so that the
    // clk_fast domain leaves reset in another phase of the slot. A case line
    // can delay it by itself (bits 561:560), and the two delays add.
    void'($value$plusargs("fast_reset_lag=%d", fast_reset_lag));
    if (fast_reset_lag < 0 || fast_reset_lag > 3) begin
      abort("+fast_reset_lag= must be 0 to 3");
    end

    // Lines that the files leave out keep all ones, which no case line holds
    foreach (stim[i]) begin
      stim[i] = '1;
    end
    foreach (expected[i]) begin
      expected[i] = '1;
    end
    $readmemh({"tests/cases/", case_name, "/stim.hex"}, stim);
    $readmemh({"tests/cases/", case_name, "/expect.hex"}, expected);

    line_count = -1;
    for (int i = 0; i < MAX_LINES; i++) begin
      if (stim[i] == STIM_END) begin
        line_count = i;
        break;
      end
      if (stim[i][559]) begin
        break;
      end
    end
    if (line_count <= 0) begin
      abort({case_name, ": stimulus missing, unreadable or without its end line"});
    end
    for (int i = 0; i < line_count; i++) begin
      if (expected[i][47:38] != '0) begin
        abort($sformatf("%s: expected line %0d missing or unreadable", case_name, i));
      end
    end
    if (expected[line_count] != '1) begin
      abort({case_name, ": more expected lines than stimulus lines"});
    end

    drive_line(stim[0]);
    for (int line = 0; line < line_count; line++) begin
      @(posedge clk_smp);
      #(period_ns / 4.0);
      check_line(line);
      if (line + 1 < line_count) begin
        drive_line(stim[line + 1]);

        // The next block captures these values at the coming edge. The port
        // must close with rst_smp_n or rst_half_n, before any edge.
        #(period_ns / 8.0);
        if (!rst_smp_n && out_valid !== 1'b0) begin
          fail($sformatf("line %0d: out_valid high in the first cycle of clk_smp reset", line + 1));
        end
        check_closed(line + 1, "in the first cycle of the line");
        if (port_open() && expected[line][34]) begin
          if (out_valid !== expected[line][32] || out_first !== expected[line][33]
              || out_data !== expected[line][31:0]) begin
            fail($sformatf("line %0d: outputs changed with the inputs of line %0d", line, line + 1));
          end
        end

        if (stim[line + 1][384] && stim[line + 1][387] && clocked(stim[line + 1])) begin
          uplink_slots_in++;
          if (first_uplink_line < 0) begin
            first_uplink_line = line + 1;
          end
        end
      end else begin
        drive_bus('0);
      end
      @(posedge clk_half);
      #(period_ns / 4.0);
      if (line + 1 < line_count) begin
        drive_bus(stim[line + 1][543:468]);
      end else begin
        drive_bus('0);
      end

      // what the next block captures at the coming clk_smp edge
      #(period_ns * 1.5);
      if (line + 1 < line_count) begin
        check_closed(line + 1, "before the clk_smp edge");
      end
    end

    $display("FIGURE cycles %0d", line_count);
    if (first_uplink_line >= 0 && first_output_line >= 0) begin
      $display("FIGURE partition_latency_smp_cycles %0d", first_output_line - first_uplink_line);
    end
    if (uplink_slots_in > 0) begin
      $display("FIGURE uplink_throughput_pct %0d", (100 * uplink_slots_out) / uplink_slots_in);
    end
    if (errors == 0) begin
      $display("%s: %0d slots checked", case_name, line_count);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d mismatches in %0d slots", case_name, errors, line_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin
    #(period_ns * 4.0 * (MAX_LINES + 256));
    abort("watchdog expired");
  end

endmodule
