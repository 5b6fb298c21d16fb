// ============================================================================
// ulbf_top_tb.sv -- self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module ulbf_top_tb;

  // ==========================================================================
  // Timeline and sizes
  // ==========================================================================

  // sysref rises at clk_fast edge SYSREF_BASE + j * SYSREF_PERIOD, so every
  // clk_smp edge is a clk_fast edge whose index is a multiple of 4
  localparam int  SYSREF_BASE   = 64;
  localparam int  SYSREF_PERIOD = 128;
  localparam int  SYSREF_HIGH   = 4;

  localparam int  FRAME         = 64;
  localparam int  FRAME_BASE    = SYSREF_BASE / 4;
  localparam int  UPLINK_POS    = 24;
  localparam int  UPLINK_LEN    = 32;
  localparam int  SPARE_ENTRY   = 200;

  localparam int  LATENCY       = 8;
  localparam int  TIMEOUT_LAST  = 511;
  localparam int  LAG           = 40;
  localparam int  LOG           = 8192;
  localparam int  MAX_STIM      = 32768;
  localparam int  MAX_HOST      = 8192;
  localparam int  AXI_TIMEOUT   = 400;

  localparam real ANT_DELAY     = 1.300;
  localparam real CTL_DELAY     = 1.140;
  localparam real AXI_DELAY     = 0.730;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam int MODE_MODEL     = 0;
  localparam int MODE_NONE      = 1;

  localparam int RESET_DESIGN   = 0;
  localparam int RESET_HOST     = 1;
  localparam int RESET_BOTH     = 2;

  localparam logic [15:0] A_ID         = 16'h0000;
  localparam logic [15:0] A_CONTROL    = 16'h0004;
  localparam logic [15:0] A_STATUS     = 16'h0008;
  localparam logic [15:0] A_AGC_CONFIG = 16'h000C;
  localparam logic [15:0] A_SYMBOL     = 16'h0010;
  localparam logic [15:0] A_AGC_GAIN   = 16'h0020;
  localparam logic [15:0] A_WDATA_LOW  = 16'h0040;
  localparam logic [15:0] A_SCHEDULE   = 16'h1000;
  localparam logic [15:0] A_CODEBOOK   = 16'h8000;

  localparam logic [31:0] ID_VALUE     = 32'h554C4246;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_fast;
  logic         sysref;
  logic         scan_clk;
  logic         rst_n;
  logic         ant_tvalid;
  logic [383:0] ant_tdata;
  logic         beam_tvalid;
  logic         beam_tuser;
  logic [127:0] beam_tdata;
  logic         ctl_symbol;
  logic         ctl_frame;
  logic         ctl_guard;
  logic         ctl_uplink;
  logic         s_axil_aresetn;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [15:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [15:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         test_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  ulbf_top dut (
    .clk_fast       (clk_fast),
    .sysref         (sysref),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .ant_tvalid     (ant_tvalid),
    .ant_tdata      (ant_tdata),
    .beam_tvalid    (beam_tvalid),
    .beam_tuser     (beam_tuser),
    .beam_tdata     (beam_tdata),
    .ctl_symbol     (ctl_symbol),
    .ctl_frame      (ctl_frame),
    .ctl_guard      (ctl_guard),
    .ctl_uplink     (ctl_uplink),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================

  string  test_name;
  string  case_list;
  int     seed;
  int     errors = 0;
  int     mismatches = 0;
  bit     finished = 0;

  bit stop_now = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == 30)
      stop_now = 1;
  endfunction

  // a broken design can fail every access, so the run stops at 30 errors
  initial begin : error_limit
    stop_now = 0;
    wait (stop_now);
    $display("stopped after 30 errors");
    finish_run();
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d beam stream mismatches", errors, mismatches);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // ==========================================================================
  // clk_fast, sysref and the computed divided edges
  // ==========================================================================

  real     period_ns;
  int      period_ps;
  int      high_ps;
  int      low_ps;
  longint  fast_edge = 0;
  realtime rise_time;
  int      sysref_shift = 0;
  longint  sysref_shift_pulse = -1;

  event    smp_edge;
  event    half_edge;
  event    smp_sample;
  event    half_sample;

  function automatic bit sysref_level(longint edge_index);
    longint offset;
    longint pulse;
    longint position;
    int     shift;
    offset = edge_index - SYSREF_BASE;
    if (offset < 0)
      return 0;
    pulse    = offset / SYSREF_PERIOD;
    position = offset % SYSREF_PERIOD;
    shift    = (pulse == sysref_shift_pulse) ? sysref_shift : 0;
    return position >= shift && position < shift + SYSREF_HIGH;
  endfunction

  function automatic longint next_sysref_edge(longint edge_index);
    longint offset;
    offset = edge_index - SYSREF_BASE;
    if (offset < 0)
      return SYSREF_BASE;
    return SYSREF_BASE + (offset / SYSREF_PERIOD + 1) * SYSREF_PERIOD;
  endfunction

  initial begin : clock
    period_ns          = 0.813802;
    sysref_shift       = 0;
    sysref_shift_pulse = -1;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    clk_fast  = 0;
    sysref    = 0;
    fast_edge = 0;
    rise_time = 0;
    forever begin
      #((low_ps / 2) * 0.001);
      sysref = sysref_level(fast_edge + 1);
      #((low_ps - low_ps / 2) * 0.001);
      clk_fast  = 1;
      fast_edge = fast_edge + 1;
      rise_time = $realtime;
      if (fast_edge % 2 == 0)
        -> half_edge;
      if (fast_edge % 4 == 0)
        -> smp_edge;
      #(high_ps * 0.001);
      clk_fast = 0;
      if ((fast_edge + 1) % 2 == 0)
        -> half_sample;
      if ((fast_edge + 1) % 4 == 0)
        -> smp_sample;
    end
  end

  // scan_clk runs at its own rate and is not selected in functional mode
  initial begin : scan_clock
    scan_clk = 0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  task automatic wait_fast_edge(longint edge_index);
    while (fast_edge < edge_index)
      @(posedge clk_fast);
  endtask

  task automatic wait_slots(int count);
    repeat (count) @(smp_edge);
  endtask

  // wait for a time inside clk_fast cycle edge..edge+1, away from both edges
  task automatic wait_inside_cycle(longint edge_index);
    wait_fast_edge(edge_index);
    #(($urandom_range(100, 900) * period_ps / 1000) * 0.001);
  endtask

  // ==========================================================================
  // Slot stream
  // ==========================================================================

  typedef struct packed {
    logic         frame;
    logic         symbol;
    logic         guard;
    logic         uplink;
    logic         valid;
    logic [383:0] data;
  } slot_t;

  slot_t        slot_queue [$];
  slot_t        planned [longint];
  bit           frame_mode = 0;
  bit           strobe_hold = 0;
  bit           design_reset_window = 1;
  bit           model_off = 0;
  int           amplitude;

  slot_t        log_slot   [LOG];
  bit           log_rst    [LOG];
  int           log_mode   [LOG];
  bit           log_load   [LOG];
  logic [63:0]  log_entry  [LOG];
  bit           log_bank   [LOG];
  logic [3:0]   log_glog2  [LOG];
  logic [7:0]   log_target [LOG];
  logic [2:0]   log_shift  [LOG];
  int           compare_mode;
  bit           compare_hold = 0;

  function automatic logic [383:0] random_samples(int limit);
    logic [383:0] data;
    for (int n = 0; n < 32; n++)
      data[12*n +: 12] = 12'($urandom_range(0, 2 * limit) - limit);
    return data;
  endfunction

  function automatic longint frame_position(longint capture);
    longint position;
    position = (capture - FRAME_BASE) % FRAME;
    if (position < 0)
      position += FRAME;
    return position;
  endfunction

  function automatic longint frame_number(longint capture);
    return (capture - FRAME_BASE - frame_position(capture)) / FRAME;
  endfunction

  // ctl_frame comes with every fourth symbol only. The symbol index then
  // runs from 0 to 3, and a design reset usually finds it above 0.
  function automatic slot_t frame_slot(longint capture);
    slot_t  s;
    longint position;
    s        = '0;
    position = frame_position(capture);
    s.guard  = position == 0;
    s.uplink = position >= UPLINK_POS && position < UPLINK_POS + UPLINK_LEN;
    s.symbol = position == UPLINK_POS;
    s.frame  = position == UPLINK_POS && (frame_number(capture) & 3) == 0;
    s.valid  = 1'b1;
    s.data   = random_samples(amplitude);
    return s;
  endfunction

  function automatic slot_t next_slot(longint capture);
    slot_t s;
    s = '0;
    if (planned.exists(capture)) begin
      s = planned[capture];
      planned.delete(capture);
    end else if (slot_queue.size() > 0) begin
      s = slot_queue.pop_front();
    end else if (frame_mode) begin
      s = frame_slot(capture);
    end
    if (strobe_hold) begin
      s.guard  = 0;
      s.symbol = 0;
      s.frame  = 0;
    end
    return s;
  endfunction

  initial begin : stream
    longint capture;
    slot_t  s;
    ant_tvalid = 0;
    ant_tdata  = '0;
    ctl_symbol = 0;
    ctl_frame  = 0;
    ctl_guard  = 0;
    ctl_uplink = 0;
    forever begin
      @(smp_edge);
      capture = fast_edge / 4 + 1;
      s = next_slot(capture);
      log_capture(capture, s);
      #(CTL_DELAY);
      ctl_guard  = s.guard;
      ctl_symbol = s.symbol;
      ctl_frame  = s.frame;
      ctl_uplink = s.uplink;
      #(ANT_DELAY - CTL_DELAY);
      ant_tvalid = s.valid;
      ant_tdata  = s.data;
    end
  end

  // ==========================================================================
  // Host-visible state as the bench expects it
  // ==========================================================================

  logic [63:0]  sched_mem   [256];
  bit           sched_known [256];
  logic [63:0]  cb_mem      [2][256][5];
  bit           cb_known    [2][256][5];
  logic [31:0]  sh_wdata_low;
  logic [3:0]   sh_glog2;
  logic [7:0]   sh_target;
  logic [2:0]   sh_shift;
  bit           sh_swap_pending;
  bit           sh_active_bank;
  bit           sh_sysref_err;
  bit           sh_overrun;
  logic [7:0]   sh_symbol;
  longint       sh_last_guard;

  function automatic void shadow_design_reset();
    sh_wdata_low    = '0;
    sh_glog2        = 4'd4;
    sh_target       = 8'd192;
    sh_shift        = 3'd4;
    sh_swap_pending = 0;
    sh_active_bank  = 0;
    sh_sysref_err   = 0;
    sh_overrun      = 0;
    sh_symbol       = 0;
    sh_last_guard   = -1000;
  endfunction

  // sequencer as seen at the capture of each slot
  function automatic void log_capture(longint capture, slot_t s);
    int    index;
    int    entry;
    index                  = int'(capture % LOG);
    log_slot[index]        = s;
    log_rst[index]         = design_reset_window;
    if (compare_hold && !design_reset_window && s.guard)
      compare_hold = 0;
    log_mode[index]        = compare_hold ? MODE_NONE : compare_mode;
    log_load[index]        = 0;
    log_entry[index]       = '0;
    log_bank[index]        = 0;
    log_glog2[index]       = sh_glog2;
    log_target[index]      = sh_target;
    log_shift[index]       = sh_shift;
    if (design_reset_window)
      return;
    if (s.symbol)
      sh_symbol = s.frame ? 8'd0 : sh_symbol + 8'd1;
    if (s.guard) begin
      if (capture - sh_last_guard < 8) begin
        sh_overrun = 1;
      end else begin
        if (sh_swap_pending) begin
          sh_active_bank  = !sh_active_bank;
          sh_swap_pending = 0;
        end
        entry            = (int'(sh_symbol) + 1) % 256;
        log_load[index]  = 1;
        log_entry[index] = sched_mem[entry];
        log_bank[index]  = sh_active_bank;
        if (!sched_known[entry] && !model_off)
          fail($sformatf("bench: schedule entry %0d fetched before it was written", entry));
      end
      sh_last_guard = capture;
    end
  endfunction

  function automatic bit is_sram(logic [15:0] address);
    return address[15] || address[15:11] == 5'b00010;
  endfunction

  // response that the register and memory map give
  function automatic logic [1:0] map_response(logic [15:0] address, bit write);
    if (address[1:0] != 0)
      return DECERR;
    if (address[15]) begin
      if (address[5:3] > 4)
        return DECERR;
      if (address[14] == sh_active_bank && (!write || address[2]))
        return SLVERR;
      return OKAY;
    end
    if (address[15:11] == 5'b00010)
      return OKAY;
    case (address)
      A_ID, A_CONTROL, A_STATUS, A_AGC_CONFIG, A_SYMBOL, A_WDATA_LOW,
      A_AGC_GAIN, A_AGC_GAIN + 4, A_AGC_GAIN + 8, A_AGC_GAIN + 12:
        return OKAY;
      default:
        return DECERR;
    endcase
  endfunction

  function automatic void shadow_write(logic [15:0] address, logic [31:0] data);
    int entry;
    int bank;
    int vector;
    int word;
    if (address[15]) begin
      bank   = address[14];
      vector = address[13:6];
      word   = address[5:3];
      if (!address[2]) begin
        sh_wdata_low = data;
      end else if (bank != sh_active_bank) begin
        cb_mem[bank][vector][word]   = {data, sh_wdata_low};
        cb_known[bank][vector][word] = 1;
      end
      return;
    end
    if (address[15:11] == 5'b00010) begin
      entry = address[10:3];
      if (!address[2]) begin
        sh_wdata_low = data;
      end else begin
        sched_mem[entry]   = {data, sh_wdata_low};
        sched_known[entry] = 1;
      end
      return;
    end
    case (address)
      A_CONTROL: begin
        sh_glog2 = data[7:4];
        if (data[0])
          sh_swap_pending = 1;
      end
      A_STATUS: begin
        if (data[2])
          sh_sysref_err = 0;
        if (data[3])
          sh_overrun = 0;
      end
      A_AGC_CONFIG: begin
        sh_target = data[7:0];
        sh_shift  = data[10:8];
      end
      A_WDATA_LOW:
        sh_wdata_low = data;
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Reference model, slot by slot
  // ==========================================================================

  int          weight_stages;
  int          m_acc      [4][32];
  int          m_step     [4][32];
  int          m_target   [4][32];
  bit          m_running  [4];
  int          m_ramp_i   [4];
  int          m_ramp_n   [4];
  int          m_due      [4];
  logic [319:0] m_fifo_vec    [4][4];
  logic [7:0]  m_fifo_preset  [4][4];
  int          m_fifo_n   [4];
  bit          m_overflow [4];
  int          m_gain     [4];
  int          m_filter   [4];
  int          m_history  [4][3];
  int          m_index    [4];
  bit          m_pend     [4];
  longint      m_pend_slot[4];
  logic [319:0] m_pend_vec    [4];
  logic [7:0]  m_pend_preset  [4];
  bit          m_run;
  bit          m_seen_uplink;
  int          m_drain;
  longint      m_guard_slot;
  logic [7:0]  m_guard_pipe;
  logic [3:0]  m_cfg_glog2;
  logic [7:0]  m_cfg_target;
  logic [2:0]  m_cfg_shift;

  function automatic int sext(logic [31:0] value, int width);
    int v;
    v = int'(value) << (32 - width);
    return v >>> (32 - width);
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic void model_reset();
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 32; c++) begin
        m_acc[b][c]    = 0;
        m_step[b][c]   = 0;
        m_target[b][c] = 0;
      end
      m_running[b]  = 0;
      m_ramp_i[b]   = 0;
      m_ramp_n[b]   = 16;
      m_due[b]      = 0;
      m_fifo_n[b]   = 0;
      m_overflow[b] = 0;
      m_gain[b]     = 0;
      m_filter[b]   = 0;
      for (int h = 0; h < 3; h++)
        m_history[b][h] = 0;
      m_index[b]    = 255;
      m_pend[b]     = 0;
    end
    m_run         = 0;
    m_seen_uplink = 0;
    m_drain       = 0;
    m_guard_slot  = 0;
    m_guard_pipe  = '0;
    m_cfg_glog2   = 4'd4;
    m_cfg_target  = 8'd192;
    m_cfg_shift   = 3'd4;
  endfunction

  function automatic int detector_level(longint power);
    int leading;
    int fraction;
    if (power == 0)
      return 0;
    leading = 31;
    while (((power >> leading) & 1) == 0)
      leading--;
    if (leading >= 3)
      fraction = int'((power >> (leading - 3)) & 7);
    else
      fraction = int'((power << (3 - leading)) & 7);
    return 8 * leading + fraction;
  endfunction

  // expected {beam_tuser, beam_tvalid, beam_tdata} of slot k
  function automatic logic [129:0] model_slot(longint k);
    int           index;
    slot_t        s;
    bit           marker;
    bit           processed;
    bit           started;
    int           preset;
    int           steps;
    int           target;
    logic [319:0] vector;
    longint       sum_i;
    longint       sum_q;
    int           sample_i;
    int           sample_q;
    int           weight_i;
    int           weight_q;
    int           gain;
    int           shift;
    int           y_i;
    int           y_q;
    int           level;
    int           error;
    bit           active;
    logic [129:0] result;

    index  = int'(k % LOG);
    s      = log_slot[index];
    result = '0;
    if (log_rst[index]) begin
      model_reset();
      return result;
    end

    // top markers and loads
    marker       = m_guard_pipe[7];
    m_guard_pipe = {m_guard_pipe[6:0], s.guard};
    if (log_load[index]) begin
      for (int b = 0; b < 4; b++) begin
        vector = '0;
        for (int w = 0; w < 5; w++) begin
          vector[64*w +: 64] = cb_mem[log_bank[index]][log_entry[index][16*b +: 8]][w];
          if (!cb_known[log_bank[index]][log_entry[index][16*b +: 8]][w] && !model_off)
            fail($sformatf("bench: codebook bank %0d vector %0d loaded before it was written",
                           log_bank[index], log_entry[index][16*b +: 8]));
        end
        m_pend[b]        = 1;
        m_pend_slot[b]   = k + (b < 2 ? 4 : 5);
        m_pend_vec[b]    = vector;
        m_pend_preset[b] = log_entry[index][16*b+8 +: 8];
      end
    end

    // partition clocks and configuration shadow
    if (!m_run) begin
      m_cfg_glog2  = log_glog2[index];
      m_cfg_target = log_target[index];
      m_cfg_shift  = log_shift[index];
    end
    processed = m_run;

    if (processed) begin
      for (int b = 0; b < 4; b++) begin
        // interpolator step
        if (marker && m_due[b] < 7)
          m_due[b]++;
        started = 0;
        preset  = 0;
        if (!m_running[b] && m_due[b] != 0) begin
          m_due[b]--;
          if (m_fifo_n[b] > 0) begin
            vector = m_fifo_vec[b][0];
            preset = m_fifo_preset[b][0];
            for (int e = 0; e < 3; e++) begin
              m_fifo_vec[b][e]    = m_fifo_vec[b][e+1];
              m_fifo_preset[b][e] = m_fifo_preset[b][e+1];
            end
            m_fifo_n[b]--;
            steps = 1 << (m_cfg_glog2 < 4 ? 4 : (m_cfg_glog2 > 8 ? 8 : m_cfg_glog2));
            for (int c = 0; c < 32; c++) begin
              target         = sext(32'(vector[10*c +: 10]), 10) * 256;
              m_target[b][c] = target;
              m_step[b][c]   = (target - m_acc[b][c]) / steps;
            end
            m_running[b] = 1;
            m_ramp_i[b]  = 0;
            m_ramp_n[b]  = steps;
            started      = 1;
          end
        end
        if (m_running[b]) begin
          if (m_ramp_i[b] == m_ramp_n[b] - 1) begin
            for (int c = 0; c < 32; c++)
              m_acc[b][c] = m_target[b][c];
            m_running[b] = 0;
          end else begin
            for (int c = 0; c < 32; c++)
              m_acc[b][c] += m_step[b][c];
          end
          m_ramp_i[b]++;
        end
        if (m_pend[b] && m_pend_slot[b] == k) begin
          m_pend[b] = 0;
          if (m_fifo_n[b] >= weight_stages) begin
            m_overflow[b] = 1;
          end else begin
            m_fifo_vec[b][m_fifo_n[b]]    = m_pend_vec[b];
            m_fifo_preset[b][m_fifo_n[b]] = m_pend_preset[b];
            m_fifo_n[b]++;
          end
        end

        // beam sum
        sum_i = 0;
        sum_q = 0;
        for (int n = 0; n < 16; n++) begin
          sample_i = sext(32'(s.data[24*n +: 12]), 12);
          sample_q = sext(32'(s.data[24*n+12 +: 12]), 12);
          weight_i = m_acc[b][2*n] >>> 8;
          weight_q = m_acc[b][2*n+1] >>> 8;
          sum_i += longint'(sample_i) * weight_i - longint'(sample_q) * weight_q;
          sum_q += longint'(sample_i) * weight_q + longint'(sample_q) * weight_i;
        end

        // gain
        gain  = m_history[b][2];
        shift = 20 - (gain >> 8);
        y_i   = sat16((sum_i * (256 + (gain & 255)) + (longint'(1) << (shift - 1))) >>> shift);
        y_q   = sat16((sum_q * (256 + (gain & 255)) + (longint'(1) << (shift - 1))) >>> shift);

        // detector, loop filter and integrator
        level = detector_level(longint'(y_i) * y_i + longint'(y_q) * y_q);
        error = int'(m_cfg_target) - level;
        if (s.symbol)
          m_index[b] = 0;
        else if (m_index[b] < 255)
          m_index[b]++;
        active = s.valid && s.uplink && m_index[b] < 176;
        if (started) begin
          m_gain[b]   = preset << 4;
          m_filter[b] = 0;
        end else if (active) begin
          m_filter[b] = m_filter[b] + (((error << 4) - m_filter[b]) >>> 1);
          m_gain[b]   = m_gain[b] + (m_filter[b] >>> m_cfg_shift);
          if (m_gain[b] < 0)
            m_gain[b] = 0;
          if (m_gain[b] > 4095)
            m_gain[b] = 4095;
        end else begin
          m_filter[b] = 0;
        end
        if (k >= debug_from && k <= debug_to)
          $display("model slot %0d beam %0d: marker %b started %b running %b ramp %0d due %0d fifo %0d gain %0d filter %0d index %0d level %0d y %0d %0d",
                   k, b, marker, started, m_running[b], m_ramp_i[b], m_due[b], m_fifo_n[b], m_gain[b], m_filter[b], m_index[b], level, y_i, y_q);
        m_history[b][2] = m_history[b][1];
        m_history[b][1] = m_history[b][0];
        m_history[b][0] = m_gain[b];

        if (s.valid && s.uplink)
          result[32*b +: 32] = {16'(y_q), 16'(y_i)};
      end
      result[128] = s.valid && s.uplink;
      result[129] = s.valid && s.uplink && s.symbol;
    end

    // Partition clock enable. The partitions step through the 7th slot
    // after the last uplink slot, or through slot g+510 when no uplink slot
    // comes from g+9 to g+511 after the last guard at g, and take one more
    // step on the held sample when run rises again. The model takes that
    // step at once, through slot u+8 or g+511, which gives the same ramps.
    if (s.guard) begin
      if (!m_run)
        note_run_start(k + 1);
      m_run         = 1;
      m_seen_uplink = 0;
      m_drain       = 0;
      m_guard_slot  = k;
    end else if (m_run && s.uplink && k >= m_guard_slot + 9) begin
      m_seen_uplink = 1;
      m_drain       = 0;
    end else if (m_run && m_seen_uplink) begin
      m_drain++;
      if (m_drain == 8) begin
        m_run         = 0;
        m_seen_uplink = 0;
        note_run_stop(k);
      end
    end else if (m_run && k == m_guard_slot + TIMEOUT_LAST) begin
      m_run = 0;
      note_run_stop(k);
    end
    return result;
  endfunction

  // ramp state where run falls, and the first slot stepped after it rises
  longint run_stop_slot;
  longint run_start_slot;
  int     run_stops;
  bit     stop_running [4];
  int     stop_step    [4];
  int     stop_length  [4];

  function automatic void note_run_stop(longint k);
    run_stop_slot = k;
    run_stops++;
    for (int b = 0; b < 4; b++) begin
      stop_running[b] = m_running[b];
      stop_step[b]    = m_ramp_i[b];
      stop_length[b]  = m_ramp_n[b];
    end
    if (verbose)
      $display("model: run falls after slot %0d, beam 0 ramp %s at step %0d of %0d",
               k, m_running[0] ? "running" : "idle", m_ramp_i[0], m_ramp_n[0]);
  endfunction

  function automatic void note_run_start(longint k);
    run_start_slot = k;
    if (verbose)
      $display("model: run rises, first slot stepped %0d", k);
  endfunction

  // ==========================================================================
  // Beam stream monitor and checker
  // ==========================================================================

  logic [129:0] out_ring [LOG];
  bit           out_skip [LOG];
  longint       first_slot = 0;
  bit           beam_quiet_on = 0;
  longint       beam_quiet_from;
  longint       quiet_end_slot;
  bit           expect_valid_previous;
  int           latency_seen;
  int           latency_count;
  bit           latency_differs;
  longint       uplink_in;
  longint       beam_out;
  longint       checked_slots;

  function automatic void measure_latency(longint k);
    longint j;
    for (j = k - 3; j <= k + 3; j++) begin
      if (out_ring[int'(j % LOG)][128] && !out_ring[int'((j - 1) % LOG)][128]) begin
        if (latency_count == 0)
          latency_seen = LATENCY + int'(j - k);
        else if (latency_seen != LATENCY + int'(j - k))
          latency_differs = 1;
        latency_count++;
        return;
      end
    end
    latency_differs = 1;
  endfunction

  function automatic void check_slot(longint k);
    logic [129:0] expected;
    logic [129:0] got;
    int           index;
    index    = int'(k % LOG);
    expected = model_slot(k);
    if (model_off || log_mode[index] != MODE_MODEL || out_skip[index])
      return;
    got = out_ring[index];
    checked_slots++;
    if (expected[128] && !expect_valid_previous)
      measure_latency(k);
    expect_valid_previous = expected[128];
    if (log_slot[index].valid && log_slot[index].uplink && expected[128])
      uplink_in++;
    if (got[128])
      beam_out++;
    if (got !== expected) begin
      mismatches++;
      if (mismatches <= 8)
        fail($sformatf("beam stream, slot %0d: expected tuser %b tvalid %b tdata %h, got tuser %b tvalid %b tdata %h",
                       k, expected[129], expected[128], expected[127:0], got[129], got[128], got[127:0]));
    end
  endfunction

  initial begin : beam_monitor
    longint next_edge;
    longint j;
    forever begin
      @(smp_sample);
      next_edge = (fast_edge + 1) / 4;
      j         = next_edge - LATENCY;
      out_ring[int'(j % LOG)] = {beam_tuser, beam_tvalid, beam_tdata};
      out_skip[int'(j % LOG)] = 0;
      // The stream keeps its slot up to the first clk_smp edge after rst_n
      // falls, so only the power-on cycles ahead of the window are skipped.
      if (beam_quiet_on) begin
        if (4 * (next_edge - 1) < beam_quiet_from) begin
          if (4 * (next_edge - 1) < monitor_start_edge)
            out_skip[int'(j % LOG)] = 1;
        end else if (j < quiet_end_slot) begin
          out_skip[int'(j % LOG)] = 1;
          if (beam_tvalid !== 1'b0)
            fail($sformatf("beam_tvalid high in reset, slot %0d", j));
          else if ({beam_tuser, beam_tdata} !== '0)
            fail($sformatf("beam_tuser or beam_tdata not zero with beam_tvalid low in reset, slot %0d: tuser %b tdata %h",
                           j, beam_tuser, beam_tdata));
        end else begin
          beam_quiet_on = 0;
        end
      end
      if (j - LAG >= first_slot)
        check_slot(j - LAG);
    end
  end

  // ==========================================================================
  // Divider phase at the ports
  // ==========================================================================

  bit      phase_check_on = 0;
  realtime async_reset_time;
  int      beam_changes;
  int      beam_phase_errors;

  // Only s_axil_aresetn takes outputs low between edges, and only those of
  // the host port.
  function automatic void port_change(int divide, string name);
    if (!phase_check_on || (divide == 2 && $realtime == async_reset_time))
      return;
    if ($realtime != rise_time)
      fail($sformatf("%s changed between clk_fast edges", name));
    else if (fast_edge % divide != 0) begin
      fail($sformatf("%s changed on clk_fast edge %0d, phase %0d against sysref",
                     name, fast_edge, fast_edge % 4));
      if (divide == 4)
        beam_phase_errors++;
    end else if (divide == 4)
      beam_changes++;
  endfunction

  always @(beam_tvalid or beam_tuser or beam_tdata)
    port_change(4, "beam stream");

  always @(s_axil_awready or s_axil_wready or s_axil_arready or s_axil_bvalid or s_axil_bresp or
           s_axil_rvalid or s_axil_rdata or s_axil_rresp)
    port_change(2, "AXI4-Lite port");

  // ==========================================================================
  // AXI4-Lite monitor
  // ==========================================================================

  bit     monitors_on = 0;
  longint monitor_start_edge = 0;
  bit     axi_quiet_on = 0;
  longint axi_quiet_from;
  bit     axi_quiet_port;
  bit     axi_quiet_design;
  int     w_outstanding = 0;
  int     r_outstanding = 0;
  bit     b_previous_wait = 0;
  bit     r_previous_wait = 0;
  logic [1:0]  b_previous_resp;
  logic [1:0]  r_previous_resp;
  logic [31:0] r_previous_data;
  int     host_reset_count = 0;
  int     b_previous_resets;
  int     r_previous_resets;

  // The cycle after E+1, from which an access aborted by rst_n is answered,
  // counted by its first clk_fast edge. A sysref edge within two clk_fast
  // cycles of the release may be missed, which moves E by one sysref period.
  function automatic bit answer_cycle(longint cycle_start);
    if (rst_n !== 1'b1)
      return 0;
    return cycle_start == next_sysref_edge(rst_release_edge) + 38 ||
           cycle_start == next_sysref_edge(rst_release_edge + 2) + 38;
  endfunction

  // A response rises in a reset window only after rst_n alone: at F for an
  // access performed there, or SLVERR with data 0 from the cycle after E+1.
  function automatic bit quiet_answer(longint cycle_start, logic [1:0] response, logic [31:0] data);
    if (axi_quiet_port || !axi_quiet_design)
      return 0;
    if (cycle_start == axi_quiet_from)
      return 1;
    return answer_cycle(cycle_start) && response == SLVERR && data == '0;
  endfunction

  // readies from the cycle after E+1 and after k+2 at the earliest
  function automatic bit quiet_ready(longint cycle_start);
    if (axi_quiet_design &&
        (rst_n !== 1'b1 || cycle_start < next_sysref_edge(rst_release_edge) + 38))
      return 0;
    if (axi_quiet_port &&
        (s_axil_aresetn !== 1'b1 || cycle_start < (rst_release_edge / 2 + 1) * 2 + 4))
      return 0;
    return 1;
  endfunction

  initial begin : axi_monitor
    longint cycle_start;
    forever begin
      @(half_sample);
      cycle_start = fast_edge - 1;
      if (!monitors_on || cycle_start < monitor_start_edge)
        continue;
      if (s_axil_awready !== s_axil_wready)
        fail("awready and wready differ");
      if ((s_axil_awready || s_axil_wready) && !(s_axil_awvalid && s_axil_wvalid))
        fail("awready or wready high without both awvalid and wvalid");
      if (s_axil_arready && !s_axil_arvalid)
        fail("arready high without arvalid");
      // reset window, ended by the first ready
      if (axi_quiet_on && cycle_start >= axi_quiet_from) begin
        if (s_axil_bvalid && (axi_quiet_port || !b_previous_wait) &&
            !quiet_answer(cycle_start, s_axil_bresp, '0))
          fail($sformatf("bvalid high in reset, clk_half cycle after edge %0d, bresp %0d",
                         cycle_start / 2, s_axil_bresp));
        if (s_axil_rvalid && (axi_quiet_port || !r_previous_wait) &&
            !quiet_answer(cycle_start, s_axil_rresp, s_axil_rdata))
          fail($sformatf("rvalid high in reset, clk_half cycle after edge %0d, rresp %0d rdata %h",
                         cycle_start / 2, s_axil_rresp, s_axil_rdata));
        if (s_axil_awready || s_axil_wready || s_axil_arready) begin
          if (!quiet_ready(cycle_start))
            fail($sformatf("ready high in reset, clk_half cycle after edge %0d", cycle_start / 2));
          axi_quiet_on = 0;
        end
      end
      if (b_previous_wait && host_reset_count == b_previous_resets &&
          (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_previous_resp))
        fail("write response withdrawn or changed before its handshake");
      if (r_previous_wait && host_reset_count == r_previous_resets &&
          (s_axil_rvalid !== 1'b1 || s_axil_rresp !== r_previous_resp || s_axil_rdata !== r_previous_data))
        fail("read response withdrawn or changed before its handshake");
      if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready)
        w_outstanding++;
      if (s_axil_arvalid && s_axil_arready)
        r_outstanding++;
      if (s_axil_bvalid && w_outstanding == 0)
        fail("bvalid without an accepted write");
      if (s_axil_rvalid && r_outstanding == 0)
        fail("rvalid without an accepted read");
      if (s_axil_bvalid && s_axil_bready)
        w_outstanding--;
      if (s_axil_rvalid && s_axil_rready)
        r_outstanding--;
      b_previous_wait   = s_axil_bvalid && !s_axil_bready;
      b_previous_resp   = s_axil_bresp;
      b_previous_resets = host_reset_count;
      r_previous_wait   = s_axil_rvalid && !s_axil_rready;
      r_previous_resp   = s_axil_rresp;
      r_previous_data   = s_axil_rdata;
      r_previous_resets = host_reset_count;
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit     host_abandon = 0;
  longint last_accept_edge;
  longint write_accept_edge;
  longint read_accept_edge;
  longint last_response_edge;
  int     response_wait = 0;

  task automatic axi_drive_idle();
    s_axil_awvalid = 0;
    s_axil_wvalid  = 0;
    s_axil_arvalid = 0;
    s_axil_bready  = 0;
    s_axil_rready  = 0;
  endtask

  // one access; done stays 0 when a host reset abandons it
  task automatic axi_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [1:0] response, output logic [31:0] read_data,
                            output bit done, input bit release_hook = 0);
    int  count;
    int  held;
    bit  accepted;
    response  = 2'bxx;
    read_data = 'x;
    done      = 0;
    accepted  = 0;
    held      = 0;
    @(half_edge);
    #(AXI_DELAY);
    if (host_abandon)
      return;
    if (write) begin
      s_axil_awvalid = 1;
      s_axil_awaddr  = address;
      s_axil_awprot  = 3'($urandom);
      s_axil_wvalid  = 1;
      s_axil_wdata   = data;
      s_axil_wstrb   = 4'($urandom);
    end else begin
      s_axil_arvalid = 1;
      s_axil_araddr  = address;
      s_axil_arprot  = 3'($urandom);
    end
    count = 0;
    forever begin
      @(half_sample);
      if (host_abandon)
        return;
      count++;
      if (count > AXI_TIMEOUT) begin
        fail($sformatf("AXI4-Lite %s at %h timed out", write ? "write" : "read", address));
        axi_drive_idle();
        return;
      end
      if (!accepted) begin
        if (write ? (s_axil_awready && s_axil_wready) : s_axil_arready) begin
          accepted         = 1;
          last_accept_edge = fast_edge + 1;
          if (write)
            write_accept_edge = last_accept_edge;
          else
            read_accept_edge = last_accept_edge;
          if (release_hook)
            reset_released(last_accept_edge);
          @(half_edge);
          #(AXI_DELAY);
          if (host_abandon)
            return;
          if (write) begin
            s_axil_awvalid = 0;
            s_axil_wvalid  = 0;
            s_axil_awaddr  = 16'($urandom);
            s_axil_wdata   = $urandom;
            if (response_wait == 0)
              s_axil_bready = 1;
          end else begin
            s_axil_arvalid = 0;
            s_axil_araddr  = 16'($urandom);
            if (response_wait == 0)
              s_axil_rready = 1;
          end
        end
      end else if (write ? s_axil_bvalid : s_axil_rvalid) begin
        if (held < response_wait) begin
          held++;
          if (held == response_wait) begin
            @(half_edge);
            #(AXI_DELAY);
            if (host_abandon)
              return;
            if (write)
              s_axil_bready = 1;
            else
              s_axil_rready = 1;
          end
        end else if (write ? s_axil_bready : s_axil_rready) begin
          response           = write ? s_axil_bresp : s_axil_rresp;
          read_data          = s_axil_rdata;
          last_response_edge = fast_edge + 1;
          done               = 1;
          @(half_edge);
          #(AXI_DELAY);
          if (!host_abandon) begin
            if (write)
              s_axil_bready = 0;
            else
              s_axil_rready = 0;
          end
          return;
        end
      end
    end
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    logic [31:0] unused;
    bit          done;
    axi_access(1, address, data, response, unused, done);
    if (done && response == OKAY)
      shadow_write(address, data);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit done;
    axi_access(0, address, '0, response, data, done);
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    logic [1:0] expected;
    expected = map_response(address, 1);
    axi_write(address, data, response);
    if (response !== expected)
      fail($sformatf("write %h to %h: response %0d, expected %0d", data, address, response, expected));
  endtask

  function automatic logic [31:0] register_value(logic [15:0] address, logic [31:0] mask_out);
    logic [31:0] value;
    logic [63:0] word;
    value = '0;
    if (address[15]) begin
      word  = cb_mem[address[14]][address[13:6]][address[5:3]];
      value = address[2] ? word[63:32] : word[31:0];
    end else if (address[15:11] == 5'b00010) begin
      word  = sched_mem[address[10:3]];
      value = address[2] ? word[63:32] : word[31:0];
    end else begin
      case (address)
        A_ID:         value = ID_VALUE;
        A_CONTROL:    value = {24'd0, sh_glog2, 4'd0};
        A_STATUS:     value = {20'd0, m_overflow[3], m_overflow[2], m_overflow[1], m_overflow[0], 4'd0,
                               sh_overrun, sh_sysref_err, sh_swap_pending, sh_active_bank};
        A_AGC_CONFIG: value = {21'd0, sh_shift, sh_target};
        A_SYMBOL:     value = {24'd0, sh_symbol};
        A_WDATA_LOW:  value = sh_wdata_low;
        A_AGC_GAIN, A_AGC_GAIN + 4, A_AGC_GAIN + 8, A_AGC_GAIN + 12:
                      value = 32'(m_gain[address[3:2]]);
        default:      value = '0;
      endcase
    end
    return value & ~mask_out;
  endfunction

  // read and compare with the bench's view, ignoring the bits in mask_out
  task automatic read_expect(logic [15:0] address, logic [31:0] mask_out = '0);
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  expected_response;
    logic [31:0] expected;
    expected_response = map_response(address, 0);
    axi_read(address, data, response);
    expected = expected_response == OKAY ? register_value(address, mask_out) : '0;
    if (response !== expected_response)
      fail($sformatf("read %h: response %0d, expected %0d", address, response, expected_response));
    else if ((data & ~mask_out) !== expected)
      fail($sformatf("read %h: got %h, expected %h", address, data & ~mask_out, expected));
  endtask

  function automatic logic [15:0] codebook_address(int bank, int vector, int word, int half);
    return A_CODEBOOK + 16'(bank * 16'h4000 + vector * 16'h40 + word * 8 + half * 4);
  endfunction

  function automatic logic [15:0] schedule_address(int entry, int half);
    return A_SCHEDULE + 16'(entry * 8 + half * 4);
  endfunction

  task automatic write_word(logic [15:0] address, logic [63:0] word);
    write_expect(address, word[31:0]);
    write_expect(address + 4, word[63:32]);
  endtask

  function automatic logic [319:0] random_vector(int limit);
    logic [319:0] vector;
    for (int c = 0; c < 32; c++)
      vector[10*c +: 10] = 10'($urandom_range(0, 2 * limit) - limit);
    return vector;
  endfunction

  task automatic write_vector(int bank, int vector, logic [319:0] value);
    for (int w = 0; w < 5; w++)
      write_word(codebook_address(bank, vector, w, 0), value[64*w +: 64]);
  endtask

  function automatic logic [63:0] schedule_entry(int vectors [4], int presets [4]);
    logic [63:0] entry;
    for (int b = 0; b < 4; b++)
      entry[16*b +: 16] = {8'(presets[b]), 8'(vectors[b])};
    return entry;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit     divider_mode = 0;
  longint release_offset;
  bit     release_offset_known;
  longint rst_release_edge;
  longint reset_fall_edge;
  longint trial_accept_edge;

  // Assert at the present time, hold for the minimum length, release. The
  // pulse is shorter than the 12 clk_fast cycles that clear the divider, so
  // the divided clocks run on through it.
  task automatic reset_pulse(int kind);
    longint edge_now;
    edge_now        = fast_edge;
    reset_fall_edge = (edge_now / 2 + 1) * 2;
    if (kind != RESET_HOST) begin
      rst_n               = 0;
      design_reset_window = 1;
      compare_hold        = 1;
      strobe_hold         = !divider_mode;
      beam_quiet_on       = 1;
      beam_quiet_from     = (edge_now / 4 + 1) * 4;
      quiet_end_slot      = 64'h7FFF_FFFF_FFFF_FFFF;
      if (!pm_on)
        shadow_design_reset();
    end
    if (kind != RESET_DESIGN) begin
      async_reset_time = $realtime;
      s_axil_aresetn   = 0;
      host_abandon     = 1;
      host_reset_count++;
      axi_drive_idle();
      w_outstanding    = 0;
      r_outstanding    = 0;
    end

    // rst_n alone closes the host port at F, s_axil_aresetn at once
    axi_quiet_on     = 1;
    axi_quiet_port   = kind != RESET_DESIGN;
    axi_quiet_design = kind != RESET_HOST;
    axi_quiet_from   = kind == RESET_DESIGN ? reset_fall_edge : edge_now / 2 * 2;

    // at power-on nothing is judged until the divider runs aligned
    if (!monitors_on) begin
      beam_quiet_from = next_sysref_edge(edge_now + 9) + 12;
      axi_quiet_from  = beam_quiet_from;
      monitor_start_edge = beam_quiet_from;
      monitors_on     = 1;
    end
    #((8 * period_ps) * 0.001);
    rst_release_edge = fast_edge;
    rst_n            = 1;
    s_axil_aresetn   = 1;
    host_abandon     = 0;
  endtask

  // first access after a reset, and the release that it shows
  // access: 0 read, 1 write, -1 chosen by the trial number
  task automatic access_after_reset(int kind, int trial, int access);
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] address;
    bit          done;
    if (kind == RESET_DESIGN) begin
      // the host is not in reset, so its access waits at the port
      wait (rst_n == 0);
    end else begin
      wait (s_axil_aresetn == 0);
      wait (rst_n == 1 && s_axil_aresetn == 1);
    end
    value = {21'd0, 3'($urandom_range(2, 6)), 8'($urandom_range(150, 220))};
    if (access < 0)
      access = (trial % 4 == 3 && kind != RESET_HOST) ? 1 : 0;
    case (trial % 3)
      0:       address = A_AGC_CONFIG;
      1:       address = A_CONTROL;
      default: address = A_ID;
    endcase
    if (access == 1)
      address = A_AGC_CONFIG;
    release_kind = kind;
    axi_access(access == 1, address, value, response, data, done, 1);
    if (!done) begin
      fail("first access after reset not completed");
      return;
    end
    axi_quiet_on = 0;
    if (access == 1) begin
      if (response !== OKAY)
        fail($sformatf("first write after reset answered %0d", response));
      else
        shadow_write(address, value);
    end else if (response !== OKAY || data !== register_value(address, '0)) begin
      fail($sformatf("first read after reset of %h: response %0d data %h, expected %h",
                     address, response, data, register_value(address, '0)));
    end

  endtask

  int release_kind;

  function automatic void reset_released(longint accept_edge);
    longint sysref_after;
    longint offset;
    trial_accept_edge = accept_edge;
    if (release_kind == RESET_HOST) begin
      if (trial_accept_edge > rst_release_edge + 24)
        fail($sformatf("first access after s_axil_aresetn accepted %0d clk_fast edges after release",
                       trial_accept_edge - rst_release_edge));
      return;
    end

    // design reset: every domain sees 8 aligned clk_smp edges in reset
    // (R+8 to R+36), so the port accepts at R+40 at the earliest
    sysref_after = next_sysref_edge(rst_release_edge);
    if (trial_accept_edge < sysref_after + 40)
      fail($sformatf("access accepted at clk_fast edge %0d, %0d edges after the first sysref after rst_n, before 8 clk_smp edges of reset",
                     trial_accept_edge, trial_accept_edge - sysref_after));
    offset = (trial_accept_edge - SYSREF_BASE) % SYSREF_PERIOD;
    if (!release_offset_known) begin
      release_offset       = offset;
      release_offset_known = 1;
      $display("reset sequence: first access accepted %0d clk_fast edges after a sysref edge", offset);
    end else if (offset != release_offset) begin
      fail($sformatf("reset release moved: access accepted %0d clk_fast edges after sysref, earlier %0d",
                     offset, release_offset));
    end
    quiet_end_slot      = trial_accept_edge / 4 - 1;
    design_reset_window = 0;
    strobe_hold         = 0;
    phase_check_on      = 1;
  endfunction

  bit verbose;
  longint debug_from;
  longint debug_to;

  task automatic reset_and_access(int kind, int trial, int access = -1);
    if (verbose)
      $display("%0.3f ns: reset %0d, trial %0d, clk_fast edge %0d, slot %0d, frame position %0d",
               $realtime, kind, trial, fast_edge, fast_edge / 4, frame_position(fast_edge / 4));
    fork
      reset_pulse(kind);
      access_after_reset(kind, trial, access);
    join
  endtask

  task automatic power_on();
    rst_n          = 0;
    s_axil_aresetn = 0;
    axi_drive_idle();
    s_axil_awaddr  = '0;
    s_axil_awprot  = '0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_araddr  = '0;
    s_axil_arprot  = '0;
    test_mode      = 0;
    scan_en        = 0;
    scan_in        = '0;
    wait_inside_cycle(12);
    monitors_on = 0;
    reset_and_access(RESET_BOTH, 0);
    wait_slots(4);
  endtask

  // ==========================================================================
  // Common set-up: known vectors in both banks and a schedule
  // ==========================================================================

  int     presets  [4];
  int     vectors  [4];

  task automatic plan_guard(longint capture);
    slot_t s;
    s       = '0;
    s.guard = 1;
    s.data  = random_samples(amplitude);
    planned[capture] = s;
  endtask

  function automatic longint slot_now();
    return fast_edge / 4 + 1;
  endfunction

  task automatic wait_capture(longint capture);
    while (fast_edge < 4 * capture)
      @(smp_edge);
  endtask

  // bank 1 written and made active by a guard, then bank 0 written
  task automatic setup_codebooks(int vector_limit);
    logic [63:0] entry;
    longint      capture;
    int          entry_presets [4];
    for (int b = 0; b < 4; b++) begin
      vectors[b] = 4 * b + 1;
      presets[b] = $urandom_range(30, 44);
    end
    presets[3] = $urandom_range(0, 1) ? 8'd232 : 8'd4;
    entry_presets = presets;
    for (int e = 0; e <= 4; e++) begin
      for (int b = 0; b < 3; b++)
        entry_presets[b] = presets[b] + 3 * e;
      entry = schedule_entry(vectors, entry_presets);
      write_word(schedule_address(e, 0), entry);
    end
    for (int b = 0; b < 4; b++)
      write_vector(1, vectors[b], random_vector(vector_limit));
    write_vector(1, 250, random_vector(vector_limit));
    write_expect(A_CONTROL, 32'h41);
    capture = slot_now() + 4;
    plan_guard(capture);
    wait_capture(capture + 2);
    for (int b = 0; b < 4; b++)
      write_vector(0, vectors[b], random_vector(vector_limit));
    write_vector(0, 250, random_vector(vector_limit));
  endtask

  // ==========================================================================
  // Tests: host port and register map
  // ==========================================================================

  task automatic test_host();
    logic [1:0]   response;
    logic [1:0]   response_read;
    logic [31:0]  data;
    logic [31:0]  value;
    logic [31:0]  write_data;
    logic [15:0]  address;
    logic [63:0]  word;
    logic [319:0] vector;
    longint       capture;
    longint       accept_write;
    longint       accept_read;
    bit           done_write;
    bit           done_read;
    logic [15:0]  decode_errors [$];

    power_on();

    // reset values
    read_expect(A_ID);
    read_expect(A_CONTROL);
    read_expect(A_STATUS);
    read_expect(A_AGC_CONFIG);
    read_expect(A_SYMBOL);
    for (int b = 0; b < 4; b++)
      read_expect(A_AGC_GAIN + 16'(4 * b));
    if (register_value(A_CONTROL, 0) != 32'h40 || register_value(A_AGC_CONFIG, 0) != 32'h4C0)
      fail("bench: reset values");

    // read-write fields and ignored bits
    write_expect(A_CONTROL, 32'hFFFF_FF5E);
    read_expect(A_CONTROL);
    write_expect(A_AGC_CONFIG, 32'hFFFF_F9A7);
    read_expect(A_AGC_CONFIG);
    write_expect(A_ID, 32'h0123_4567);
    read_expect(A_ID);
    write_expect(A_SYMBOL, 32'hFFFF_FFFF);
    read_expect(A_SYMBOL);
    write_expect(A_AGC_GAIN + 4, 32'hFFFF_FFFF);
    read_expect(A_AGC_GAIN + 4);
    write_expect(A_STATUS, 32'hFFFF_FFFF);
    read_expect(A_STATUS);
    write_expect(A_WDATA_LOW, 32'hA5C3_0F96);
    read_expect(A_WDATA_LOW);
    write_expect(A_CONTROL, 32'h40);
    write_expect(A_AGC_CONFIG, 32'h4C0);

    // unlisted addresses
    decode_errors = '{16'h0014, 16'h0018, 16'h001C, 16'h0030, 16'h0044, 16'h0080, 16'h0100,
                      16'h0800, 16'h0FFC, 16'h1800, 16'h2000, 16'h4000, 16'h7FFC};
    foreach (decode_errors[i]) begin
      read_expect(decode_errors[i]);
      write_expect(decode_errors[i], $urandom);
    end
    for (int w = 5; w < 8; w++) begin
      read_expect(codebook_address(1, 7, w, 0));
      read_expect(codebook_address(0, 9, w, 1));
      write_expect(codebook_address(1, 7, w, 1), $urandom);
    end

    // schedule memory
    for (int e = 0; e < 8; e++) begin
      word = {$urandom, $urandom};
      write_word(schedule_address(e == 7 ? 255 : e, 0), word);
    end
    for (int e = 0; e < 8; e++) begin
      read_expect(schedule_address(e == 7 ? 255 : e, 0));
      read_expect(schedule_address(e == 7 ? 255 : e, 1));
    end
    read_expect(A_WDATA_LOW);

    // inactive bank written, active bank refused
    for (int v = 0; v < 4; v++)
      write_vector(1, 4 * v + 1, random_vector(511));
    for (int w = 0; w < 5; w++) begin
      read_expect(codebook_address(1, 5, w, 0));
      read_expect(codebook_address(1, 5, w, 1));
    end
    read_expect(codebook_address(0, 5, 2, 0));
    read_expect(codebook_address(0, 5, 2, 1));
    write_expect(codebook_address(0, 5, 2, 0), $urandom);
    write_expect(codebook_address(0, 5, 2, 1), $urandom);

    // bank swap at the next guard
    for (int b = 0; b < 4; b++) begin
      vectors[b] = 4 * b + 1;
      presets[b] = 16 * b + 7;
    end
    write_word(schedule_address(1, 0), schedule_entry(vectors, presets));
    write_expect(A_CONTROL, 32'h41);
    read_expect(A_CONTROL);
    read_expect(A_STATUS);

    // CONTROL.SWAP reads 0 while the request is pending, so writing back
    // what was read after the swap requests no second one
    axi_read(A_CONTROL, value, response);
    if (response !== OKAY || value[0] !== 1'b0)
      fail($sformatf("CONTROL read %h (response %0d) with a swap pending, SWAP must read 0", value, response));
    capture = slot_now() + 6;
    plan_guard(capture);
    wait_capture(capture + 40 + LAG);
    read_expect(A_STATUS);
    read_expect(A_CONTROL);
    write_expect(A_CONTROL, (value & 32'hFFFF_FF0F) | 32'h50);
    read_expect(A_STATUS);
    plan_guard(slot_now() + 3);
    wait_slots(20);
    read_expect(A_STATUS, 32'hF00);
    write_expect(A_CONTROL, 32'h40);
    for (int b = 0; b < 4; b++)
      read_expect(A_AGC_GAIN + 16'(4 * b));
    if (m_gain[2] != presets[2] << 4)
      fail("bench: preset not applied in the model");

    // bank 1 is active now
    vector = random_vector(511);
    write_vector(0, 3, vector);
    for (int w = 0; w < 5; w++)
      read_expect(codebook_address(0, 3, w, 1));
    read_expect(codebook_address(1, 9, 0, 0));
    write_expect(codebook_address(1, 9, 0, 0), 32'h1111_1111);
    write_expect(codebook_address(1, 9, 0, 1), 32'h2222_2222);

    // swap back: bank 1 holds what was written before the refused write
    write_expect(A_CONTROL, 32'h41);
    for (int b = 0; b < 4; b++)
      write_vector(0, vectors[b], random_vector(511));
    plan_guard(slot_now() + 3);
    wait_slots(8);
    read_expect(A_STATUS, 32'hF00);
    read_expect(codebook_address(1, 9, 0, 0));
    read_expect(codebook_address(1, 9, 0, 1));
    read_expect(codebook_address(0, 3, 4, 0));

    // write and read of one address in one cycle
    for (int i = 0; i < 3; i++) begin
      case (i)
        0:       address = A_AGC_CONFIG;
        1:       address = A_WDATA_LOW;
        default: address = schedule_address(6, 1);
      endcase
      value = i == 0 ? 32'h0000_03B1 : $urandom;
      fork
        begin
          axi_access(1, address, value, response, write_data, done_write);
          accept_write = write_accept_edge;
        end
        begin
          axi_access(0, address, '0, response_read, data, done_read);
          accept_read = read_accept_edge;
        end
      join
      if (response === OKAY)
        shadow_write(address, value);
      if (!done_write || !done_read || response !== OKAY || response_read !== OKAY)
        fail($sformatf("write and read of %h in one cycle: responses %0d and %0d", address, response, response_read));
      else if (accept_write != accept_read)
        fail($sformatf("write and read of %h offered in one cycle accepted %0d clk_fast edges apart",
                       address, accept_read - accept_write));
      else if (data !== register_value(address, '0))
        fail($sformatf("read of %h in the cycle of its write returned %h, expected the written %h",
                       address, data, register_value(address, '0)));
      wait_slots(2);
    end

    // symbol index
    for (int i = 0; i < 5; i++) begin
      slot_queue.push_back(slot_t'{frame: 0, symbol: 1, guard: 0, uplink: 0, valid: 0, data: '0});
      slot_queue.push_back('0);
    end
    wait_slots(14);
    read_expect(A_SYMBOL);
    slot_queue.push_back(slot_t'{frame: 1, symbol: 1, guard: 0, uplink: 0, valid: 0, data: '0});
    for (int i = 0; i < 259; i++)
      slot_queue.push_back(slot_t'{frame: 0, symbol: 1, guard: 0, uplink: 0, valid: 0, data: '0});
    wait (slot_queue.size() == 0);
    wait_slots(3);
    read_expect(A_SYMBOL);
    wait_slots(LAG + 16);
    read_expect(A_STATUS);
  endtask

  // ==========================================================================
  // Tests: requests that meet
  // ==========================================================================

  bit swap_done;
  bit schedule_done;

  task automatic schedule_request(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY)
      fail("schedule write not answered OKAY");
    schedule_done = 1;
  endtask

  task automatic swap_request();
    logic [1:0]  response;
    logic [31:0] data;
    bit          done;
    axi_access(1, A_CONTROL, {24'd0, sh_glog2, 4'd1}, response, data, done);
    if (!done || response !== OKAY)
      fail("swap request not answered OKAY");
    swap_done = 1;
  endtask

  task automatic test_conflict();
    longint       capture;
    longint       accept_edge;
    longint       response_edge;
    longint       guard_edge;
    logic [1:0]   response;
    logic [31:0]  data;
    logic [31:0]  status;
    bit           expected_bank;
    int           loads;
    int           accepted_loads;
    logic [63:0]  old_entry;
    logic [63:0]  new_entry;
    int           entry_index;

    power_on();
    amplitude = 1200;
    setup_codebooks(400);

    // bank swap against the guard capture, one clk_half cycle at a time
    frame_mode = 1;
    for (int k = -6; k <= 4; k++) begin
      capture = slot_now() + 2;
      while (frame_position(capture) != 0)
        capture++;
      if (capture - slot_now() < 6)
        capture += FRAME;
      guard_edge = 4 * capture;
      if (sh_swap_pending) begin
        wait_capture(capture + 1);
        k--;
        continue;
      end
      expected_bank = sh_active_bank;
      wait_fast_edge(guard_edge + 2 * k - 4);
      swap_done = 0;
      fork
        swap_request();
      join_none
      wait_fast_edge(guard_edge + 2 * k - 2);
      while (!swap_done && fast_edge < guard_edge + 2 * k + 80)
        @(half_edge);
      accept_edge   = last_accept_edge;
      response_edge = last_response_edge;
      wait_fast_edge(guard_edge + 12);
      axi_read(A_STATUS, status, response);
      if (status[0] != expected_bank) begin
        if (accept_edge > guard_edge)
          fail($sformatf("swap written after the guard capture (accepted %0d clk_fast edges after it) took effect at that guard",
                         accept_edge - guard_edge));
        log_bank[int'(capture % LOG)] = status[0];
        sh_active_bank  = status[0];
        sh_swap_pending = 0;
      end else begin
        if (response_edge <= guard_edge)
          fail($sformatf("swap answered %0d clk_fast edges before the guard capture did not take effect there",
                         guard_edge - response_edge));
        sh_swap_pending = 1;
        log_bank[int'(capture % LOG)] = sh_active_bank;
      end
      if (status[1] != sh_swap_pending)
        fail($sformatf("STATUS.SWAP_PENDING %b after the guard, ACTIVE_BANK %b", status[1], status[0]));
      if (verbose)
        $display("swap request accepted %0d and answered %0d clk_fast edges from the guard capture: %s",
                 accept_edge - guard_edge, response_edge - guard_edge,
                 sh_swap_pending ? "next guard" : "this guard");
      wait_capture(capture + FRAME - 4);
    end
    frame_mode = 0;
    wait_slots(FRAME);
    if (sh_swap_pending) begin
      plan_guard(slot_now() + 3);
      wait_slots(30);
    end

    // strobes in one cycle and back-to-back guards
    for (int e = 0; e < 16; e++) begin
      for (int b = 0; b < 4; b++) begin
        vectors[b] = (4 * b + 1 + 2 * e) % 32;
        presets[b] = $urandom_range(28, 48);
      end
      write_word(schedule_address(e, 0), schedule_entry(vectors, presets));
      for (int b = 0; b < 4; b++)
        for (int bank = 0; bank < 2; bank++)
          if (bank != sh_active_bank && !cb_known[bank][vectors[b]][0])
            write_vector(bank, vectors[b], random_vector(400));
    end
    write_expect(A_CONTROL, 32'h41);
    plan_guard(slot_now() + 3);
    wait_slots(30);
    for (int e = 0; e < 16; e++)
      for (int b = 0; b < 4; b++)
        for (int bank = 0; bank < 2; bank++)
          if (bank != sh_active_bank && !cb_known[bank][(4 * b + 1 + 2 * e) % 32][0])
            write_vector(bank, (4 * b + 1 + 2 * e) % 32, random_vector(400));
    write_expect(A_STATUS, 32'h8);
    read_expect(A_STATUS, 32'hF00);

    // host write to the schedule entry that a guard fetches
    for (int k = -4; k <= 6; k++) begin
      entry_index = (int'(sh_symbol) + 1) % 256;
      old_entry   = sched_mem[entry_index];
      for (int b = 0; b < 4; b++) begin
        vectors[b] = (4 * b + 3 + 2 * (k + 4)) % 32;
        presets[b] = $urandom_range(28, 48);
      end
      presets[0] = old_entry[15:8] == 8'd60 ? 8'd61 : 8'd60;
      new_entry  = schedule_entry(vectors, presets);
      write_expect(schedule_address(entry_index, 0), new_entry[31:0]);
      capture = slot_now() + 8;
      planned[capture] = slot_t'{frame: 0, symbol: 0, guard: 1, uplink: 0, valid: 0, data: '0};
      for (int i = 24; i < 40; i++)
        planned[capture + i] = slot_t'{frame: i == 24, symbol: i == 24, guard: 0, uplink: 1, valid: 1,
                                       data: random_samples(amplitude)};
      guard_edge = 4 * capture;
      wait_fast_edge(guard_edge + 2 * k - 4);
      schedule_done = 0;
      fork
        schedule_request(schedule_address(entry_index, 1), new_entry[63:32]);
      join_none
      while (!schedule_done && fast_edge < guard_edge + 2 * k + 80)
        @(half_edge);
      accept_edge   = last_accept_edge;
      response_edge = last_response_edge;
      wait_capture(capture + 14);
      axi_read(A_AGC_GAIN, data, response);
      if (data == {20'd0, new_entry[15:8], 4'd0}) begin
        log_entry[int'(capture % LOG)] = new_entry;
        if (accept_edge >= guard_edge + 6)
          fail($sformatf("schedule write accepted %0d clk_fast edges after the guard capture landed before the fetch",
                         accept_edge - guard_edge));
      end else if (data == {20'd0, old_entry[15:8], 4'd0}) begin
        log_entry[int'(capture % LOG)] = old_entry;
        if (response_edge <= guard_edge)
          fail($sformatf("schedule write answered %0d clk_fast edges before the guard capture was not fetched",
                         guard_edge - response_edge));
      end else begin
        fail($sformatf("gain %h after a fetch that met a schedule write, neither preset", data));
      end
      if (verbose)
        $display("schedule write accepted %0d clk_fast edges from the guard capture: %s entry fetched",
                 accept_edge - guard_edge, log_entry[int'(capture % LOG)] == new_entry ? "new" : "old");
      read_expect(schedule_address(entry_index, 1));
      read_expect(schedule_address(entry_index, 0));
      wait_capture(capture + 48);
    end

    // Schedule writes held for one cycle by the fetch, with every data bit
    // at both levels. No guard fetches SPARE_ENTRY.
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int half = 0; half < 2; half++) begin
        capture = slot_now() + 8;
        plan_guard(capture);
        guard_edge = 4 * capture;
        wait_fast_edge(guard_edge - 4);
        write_expect(schedule_address(SPARE_ENTRY, half), pattern == half ? 32'h0000_0000 : 32'hFFFF_FFFF);
        if (last_accept_edge != guard_edge + 2)
          fail($sformatf("bench: schedule write accepted %0d clk_fast edges from the guard capture, not held by the fetch",
                         last_accept_edge - guard_edge));
        read_expect(A_WDATA_LOW);
        if (half == 1) begin
          read_expect(schedule_address(SPARE_ENTRY, 1));
          read_expect(schedule_address(SPARE_ENTRY, 0));
        end
        wait_capture(capture + 40);
      end
    end

    // guard with symbol and frame, guard with symbol, two guards 8 apart,
    // then an overrun guard 7 after, each followed by uplink slots
    capture = slot_now() + 4;
    planned[capture]      = slot_t'{frame: 1, symbol: 1, guard: 1, uplink: 0, valid: 1, data: random_samples(amplitude)};
    planned[capture + 24] = slot_t'{frame: 0, symbol: 1, guard: 1, uplink: 0, valid: 1, data: random_samples(amplitude)};
    planned[capture + 32] = slot_t'{frame: 0, symbol: 0, guard: 1, uplink: 0, valid: 1, data: random_samples(amplitude)};
    planned[capture + 34] = slot_t'{frame: 0, symbol: 1, guard: 0, uplink: 0, valid: 1, data: random_samples(amplitude)};
    planned[capture + 39] = slot_t'{frame: 0, symbol: 0, guard: 1, uplink: 0, valid: 1, data: random_samples(amplitude)};
    for (int i = 8; i < 24; i++)
      planned[capture + i] = slot_t'{frame: 0, symbol: i == 8, guard: 0, uplink: 1, valid: 1, data: random_samples(amplitude)};
    for (int i = 44; i < 110; i++)
      planned[capture + i] = slot_t'{frame: 0, symbol: i == 44 || i == 90, guard: 0, uplink: 1, valid: i != 60,
                                     data: random_samples(amplitude)};
    wait_capture(capture + 120 + LAG);
    read_expect(A_STATUS, 32'hF00);
    read_expect(A_SYMBOL);
    if (!sh_overrun)
      fail("bench: overrun case missed");
    write_expect(A_STATUS, 32'h4);
    read_expect(A_STATUS, 32'hF00);
    write_expect(A_STATUS, 32'h8);
    read_expect(A_STATUS, 32'hF00);

    // configuration written while the partitions run
    capture = slot_now() + 4;
    planned[capture] = slot_t'{frame: 0, symbol: 0, guard: 1, uplink: 0, valid: 0, data: '0};
    for (int i = 24; i < 140; i++)
      planned[capture + i] = slot_t'{frame: 0, symbol: i == 24, guard: 0, uplink: 1, valid: 1,
                                     data: random_samples(amplitude)};
    wait_capture(capture + 12);
    write_expect(A_CONTROL, 32'h50);
    wait_capture(capture + 40);
    write_expect(A_AGC_CONFIG, {21'd0, 3'd2, 8'd170});
    read_expect(A_AGC_CONFIG);
    read_expect(A_CONTROL);
    wait_capture(capture + 150);
    capture = slot_now() + 4;
    planned[capture] = slot_t'{frame: 0, symbol: 0, guard: 1, uplink: 0, valid: 0, data: '0};
    for (int i = 40; i < 120; i++)
      planned[capture + i] = slot_t'{frame: 0, symbol: i == 40, guard: 0, uplink: 1, valid: 1,
                                     data: random_samples(amplitude)};
    wait_capture(capture + 130);

    // stage buffer depth from the overflow flag, with uplink slots during
    // the 256-slot ramps so that every step is seen
    write_expect(A_CONTROL, 32'h80);
    write_expect(A_AGC_CONFIG, 32'h4C0);
    wait_slots(4);
    capture = slot_now() + 6;
    for (int i = 0; i < 1400; i++)
      planned[capture + i] = slot_t'{frame: i == 1, symbol: i == 1 || i == 700, guard: i < 48 && i % 8 == 0, uplink: i >= 1,
                                     valid: 1, data: random_samples(amplitude)};
    accepted_loads = -1;
    if (verbose)
      $display("stage buffer case from slot %0d", capture);
    for (loads = 1; loads <= 6; loads++) begin
      wait_capture(capture + 8 * (loads - 1) + 7);
      axi_read(A_STATUS, status, response);
      if (status[11:8] != 0 && accepted_loads < 0) begin
        accepted_loads = loads - 2;
        if (accepted_loads >= 1)
          weight_stages = accepted_loads;
      end
    end
    if (accepted_loads < 1 || accepted_loads > 4) begin
      fail($sformatf("stage buffer overflow after %0d loads: depth outside 1 to 4", accepted_loads + 1));
    end else begin
      $display("stage buffer holds %0d vectors (overflow flag at load %0d)", weight_stages, weight_stages + 2);
    end
    wait_capture(capture + 1400 + LAG + 20);
    read_expect(A_STATUS);
    for (int b = 0; b < 4; b++)
      read_expect(A_AGC_GAIN + 16'(4 * b));
  endtask

  // ==========================================================================
  // Tests: resets
  // ==========================================================================

  // wait for the frame after the reset to pass the checker
  task automatic finish_trial();
    longint capture;
    capture = slot_now() + 1;
    while (frame_position(capture) != 0)
      capture++;
    wait_capture(capture + FRAME);
  endtask

  task automatic next_guard_capture(output longint capture);
    capture = slot_now() + 2;
    while (frame_position(capture) != 0)
      capture++;
  endtask

  // An access in flight when the reset is asserted, in the first or the
  // second clk_fast cycle of the clk_half cycle k after it starts. A write is
  // performed at A+1 and an SRAM read at A+2, so with F the first clk_half
  // edge after the assertion, an access accepted at A is performed when that
  // edge is F or earlier. After rst_n alone every other accepted access is
  // answered SLVERR, and one not yet accepted waits for the release. A write
  // is the high half of a word whose low half is written just ahead of it,
  // and the whole word is read back.
  task automatic reset_in_access(int kind, int k, bit late, bit write, int trial);
    logic [15:0]  address;
    logic [31:0]  value;
    logic [31:0]  low;
    logic [31:0]  data;
    logic [31:0]  old_value;
    logic [63:0]  old_word;
    logic [63:0]  word;
    logic [63:0]  expected_word;
    logic [1:0]   response;
    logic [1:0]   expected;
    logic [1:0]   low_response;
    logic [1:0]   high_response;
    bit           done;
    bit           performed;
    longint       start_edge;
    longint       accept_edge;
    longint       perform_edge;
    int           bank;
    bank     = !sh_active_bank;
    response = 2'b00;
    low      = $urandom;
    old_word = '0;
    if (write) begin
      write_expect(codebook_address(bank, 250, 2, 0), low);
      address  = codebook_address(bank, 250, 2, 1);
      old_word = cb_mem[bank][250][2];
    end else begin
      address = schedule_address(2, $urandom_range(0, 1));
    end
    old_value         = register_value(address, '0);
    value             = $urandom;
    write_accept_edge = -1;
    read_accept_edge  = -1;
    wait (fast_edge % 2 == 1);
    start_edge = fast_edge + 1;
    fork
      axi_access(write, address, value, response, data, done);
      begin
        wait_inside_cycle(start_edge + 2 * k + late);
        reset_and_access(kind, trial, !write);
      end
    join

    // outcome from the accept edge and F
    accept_edge  = write ? write_accept_edge : read_accept_edge;
    perform_edge = accept_edge + (write ? 2 : 4);
    performed    = accept_edge >= 0 && (perform_edge <= reset_fall_edge || accept_edge > reset_fall_edge);
    if (verbose)
      $display("%s in flight, reset in clk_fast cycle %0d after it started, %s: %s",
               write ? "write" : "read", 2 * k + late,
               accept_edge < 0 ? "not accepted" : $sformatf("accepted at F%0d", (accept_edge - reset_fall_edge) / 2),
               !done ? "abandoned" : (response === OKAY ? "OKAY" : "SLVERR"));
    if (kind == RESET_DESIGN) begin
      expected = performed ? OKAY : SLVERR;
      if (!done || accept_edge < 0)
        fail($sformatf("%s in flight at rst_n never answered", write ? "write" : "read"));
      else if (accept_edge > reset_fall_edge && accept_edge < next_sysref_edge(rst_release_edge) + 40)
        fail($sformatf("%s accepted %0d clk_fast edges after F, in reset", write ? "write" : "read",
                       accept_edge - reset_fall_edge));
      else if (response !== expected)
        fail($sformatf("%s accepted %0d clk_half edges from F answered %0d, expected %0d", write ? "write" : "read",
                       (accept_edge - reset_fall_edge) / 2, response, expected));
      else if (!write && data !== (performed ? old_value : '0))
        fail($sformatf("read answered %0d with %h, expected %h", response, data, performed ? old_value : '0));
    end else if (done && (response !== OKAY || (!write && data !== old_value))) begin
      fail($sformatf("%s completed ahead of the reset answered %0d with %h", write ? "write" : "read",
                     response, data));
    end

    // The word is whole: the new one where the write was performed, with
    // the low half cleared by rst_n when it waited for the release.
    if (write) begin
      expected_word = old_word;
      if (performed)
        expected_word = {value, (kind == RESET_DESIGN && accept_edge > reset_fall_edge) ? 32'd0 : low};
      if (bank == sh_active_bank) begin
        axi_read(address, data, high_response);
        if (high_response !== SLVERR)
          fail("read of the active bank not refused");
      end else begin
        axi_read(address - 4, word[31:0], low_response);
        axi_read(address, word[63:32], high_response);
        if (low_response !== OKAY || high_response !== OKAY || word !== expected_word)
          fail($sformatf("%s in flight at reset %0d left %h (responses %0d %0d), expected %h (old %h)",
                         performed ? "performed write" : "write not performed", kind, word,
                         low_response, high_response, expected_word, old_word));
      end
      cb_mem[bank][250][2] = expected_word;
    end
  endtask

  task automatic test_reset(int kind);
    longint     capture;
    int         trial;
    logic [1:0] response;
    logic [31:0] data;
    bit          done;
    string       name;
    name = kind == RESET_DESIGN ? "rst_n" : (kind == RESET_HOST ? "s_axil_aresetn" : "both resets");
    power_on();
    amplitude = 1500;
    setup_codebooks(511);
    frame_mode = 1;
    trial      = 1;
    finish_trial();

    // random points in mid-traffic and in a downlink
    for (int i = 0; i < 4; i++) begin
      wait_inside_cycle(fast_edge + $urandom_range(1, 4 * FRAME));
      reset_and_access(kind, trial++);
      finish_trial();
    end
    next_guard_capture(capture);
    wait_inside_cycle(4 * (capture + UPLINK_POS + UPLINK_LEN + 2) + $urandom_range(0, 3));
    reset_and_access(kind, trial++);
    finish_trial();

    // every clk_half cycle of a guard load
    for (int h = 0; h <= 14; h++) begin
      next_guard_capture(capture);
      wait_inside_cycle(4 * capture + 2 * h);
      reset_and_access(kind, trial++);
      finish_trial();
    end

    // every clk_fast cycle of a clk_smp cycle with beam samples leaving
    for (int c = 0; c <= 3; c++) begin
      next_guard_capture(capture);
      wait_inside_cycle(4 * (capture + UPLINK_POS + 12) + c);
      reset_and_access(kind, trial++);
      finish_trial();
    end

    // both halves of every clk_half cycle of an AXI4-Lite access
    for (int k = 0; k <= 5; k++) begin
      for (int late = 0; late <= 1; late++) begin
        next_guard_capture(capture);
        wait_fast_edge(4 * (capture + UPLINK_POS + 4));
        reset_in_access(kind, k, late, k % 2 == 0, trial++);
        finish_trial();
      end
    end

    // an offered response held through rst_n
    if (kind == RESET_DESIGN) begin
      response_wait = 24;
      fork
        axi_access(0, A_ID, '0, response, data, done);
        begin
          wait (s_axil_rvalid == 1);
          wait_inside_cycle(fast_edge + 1);
            reset_and_access(kind, trial++, 1);
        end
      join
      response_wait = 0;
      if (!done || response !== OKAY || data !== ID_VALUE)
        fail("read response offered at rst_n lost or changed");
      finish_trial();
    end
    read_expect(A_AGC_CONFIG);
    read_expect(A_CONTROL);
    $display("%s: %0d resets", name, trial - 1);
  endtask

  // ==========================================================================
  // Tests: divider reset and sysref
  // ==========================================================================

  task automatic test_divider();
    longint release_phase;
    int     changes_before;
    power_on();
    amplitude = 1500;
    setup_codebooks(511);
    divider_mode = 1;
    frame_mode   = 1;
    finish_trial();
    for (int trial = 1; trial <= 20; trial++) begin
      wait_inside_cycle(fast_edge + $urandom_range(1, 2 * SYSREF_PERIOD));
      reset_and_access(RESET_DESIGN, trial);
      release_phase  = (rst_release_edge - SYSREF_BASE) % SYSREF_PERIOD;
      changes_before = beam_changes;
      finish_trial();
      $display("divider trial %2d: rst_n released %3d clk_fast edges after sysref, access %0d edges after sysref, beam stream changes %0d, all on phase 0",
               trial, release_phase, (trial_accept_edge - SYSREF_BASE) % SYSREF_PERIOD,
               beam_changes - changes_before);
      if (beam_changes == changes_before)
        fail("no beam stream activity after the reset");
    end
  endtask

  task automatic test_sysref();
    longint pulse;
    power_on();
    amplitude = 1500;
    setup_codebooks(511);
    frame_mode = 1;
    finish_trial();
    for (int shift = 1; shift <= 3; shift++) begin
      read_expect(A_STATUS);
      pulse              = (fast_edge - SYSREF_BASE) / SYSREF_PERIOD + 2;
      sysref_shift       = shift;
      sysref_shift_pulse = pulse;
      wait_fast_edge(SYSREF_BASE + pulse * SYSREF_PERIOD + 16);
      sh_sysref_err = 1;
      read_expect(A_STATUS);
      wait_fast_edge(SYSREF_BASE + (pulse + 1) * SYSREF_PERIOD + 16);
      read_expect(A_STATUS);
      write_expect(A_STATUS, 32'h0000_0003);
      read_expect(A_STATUS);
      write_expect(A_STATUS, 32'h0000_0004);
      read_expect(A_STATUS);
      finish_trial();
    end
  endtask

  // ==========================================================================
  // Tests: W1C of a STATUS flag at the edge that sets it
  // ==========================================================================

  // STATUS access whose performing edge is perform: its valids are first
  // seen at the clk_half edge perform-4
  task automatic status_access(bit write, longint perform, logic [31:0] data, output logic [31:0] read_data);
    logic [1:0] response;
    bit         done;
    longint     accept;
    if (fast_edge >= perform - 7) begin
      fail($sformatf("bench: STATUS access for clk_fast edge %0d started at edge %0d", perform, fast_edge));
      return;
    end
    wait_fast_edge(perform - 7);
    axi_access(write, A_STATUS, data, response, read_data, done);
    accept = write ? write_accept_edge : read_accept_edge;
    if (!done || response !== OKAY)
      fail($sformatf("STATUS %s for clk_fast edge %0d not answered OKAY", write ? "write" : "read", perform));
    else if (accept != perform - 2)
      fail($sformatf("bench: STATUS %s accepted at clk_fast edge %0d, not %0d",
                     write ? "write" : "read", accept, perform - 2));
  endtask

  // W1C performed at the last clk_half edge at or before the set edge, plus
  // step clk_half edges, then STATUS read 12 clk_half cycles later
  task automatic status_clear_trial(string flag, int bit_index, longint set_edge, int step, string cause);
    logic [31:0] unused;
    logic [31:0] status;
    longint      perform;
    bit          kept;
    perform = set_edge - set_edge % 2 + 2 * step;
    kept    = step <= 0;
    status_access(1, perform, 32'd1 << bit_index, unused);
    if (bit_index == 2)
      sh_sysref_err = kept;
    else
      sh_overrun = kept;

    status_access(0, perform + 24, '0, status);
    if (status[bit_index] !== kept)
      fail($sformatf("%s set at clk_fast edge %0d (%s), W1C performed at edge %0d: STATUS bit %0d reads %0b, expected %0b",
                     flag, set_edge, cause, perform, bit_index, status[bit_index], kept));
    else if (status !== register_value(A_STATUS, '0))
      fail($sformatf("%s trial: STATUS reads %h, expected %h", flag, status, register_value(A_STATUS, '0)));
    if (kept)
      write_expect(A_STATUS, 32'd1 << bit_index);
  endtask

  // A sysref pulse first sampled high 1 to 3 clk_fast cycles off the phase
  // sets SYSREF_ERR at the next edge. A guard strobe 3 slots after a loading
  // one sets GUARD_OVERRUN at h = 1. Each W1C is performed one clk_half edge
  // before, at and one edge after its set.
  task automatic test_status_clear();
    longint pulse;
    longint rise;
    longint capture;
    for (int shift = 1; shift <= 3; shift++) begin
      for (int step = -1; step <= 1; step++) begin
        pulse              = (fast_edge - SYSREF_BASE) / SYSREF_PERIOD + 2;
        rise               = SYSREF_BASE + pulse * SYSREF_PERIOD + shift;
        sysref_shift       = shift;
        sysref_shift_pulse = pulse;
        status_clear_trial("SYSREF_ERR", 2, rise + 1, step,
                           $sformatf("sysref %0d clk_fast cycles off the phase", shift));
      end
    end
    for (int step = -1; step <= 1; step++) begin
      next_guard_capture(capture);
      plan_guard(capture + 3);
      status_clear_trial("GUARD_OVERRUN", 3, 4 * (capture + 3) + 2, step,
                         "guard strobe 3 slots after a loading one");
      finish_trial();
    end
  endtask

  // ==========================================================================
  // Tests: ramps stopped and resumed by run
  // ==========================================================================

  function automatic slot_t uplink_slot(bit symbol);
    slot_t s;
    s        = '0;
    s.symbol = symbol;
    s.uplink = 1;
    s.valid  = 1;
    s.data   = random_samples(amplitude);
    return s;
  endfunction

  task automatic plan_uplink(longint first, int count, int symbol_length = 0);
    for (int i = 0; i < count; i++)
      planned[first + i] = uplink_slot(i == 0 || (symbol_length > 0 && i % symbol_length == 0));
  endtask

  // Three vector sets in bank 1, so that every ramp moves every weight.
  // Entry e holds set (e - 1) mod 3. A guard fetching entry 1 makes bank 1
  // active and ramps to set 0. A short uplink then lets run fall, so the
  // partitions take GUARD_LOG2 = 8.
  task automatic setup_long_ramps();
    longint capture;
    longint flush;
    int     entry_vectors [4];
    int     entry_presets [4];
    for (int e = 1; e <= 5; e++) begin
      for (int b = 0; b < 4; b++) begin
        entry_vectors[b] = 4 * b + 1 + (e - 1) % 3;
        entry_presets[b] = $urandom_range(30, 44);
      end
      write_word(schedule_address(e, 0), schedule_entry(entry_vectors, entry_presets));
    end
    for (int b = 0; b < 4; b++)
      for (int set = 0; set < 3; set++)
        write_vector(1, 4 * b + 1 + set, random_vector(400));
    write_expect(A_CONTROL, 32'h41);
    capture = slot_now() + 4;
    plan_guard(capture);
    wait_capture(capture + 2);

    flush = capture + 30;
    plan_uplink(flush, 8);
    wait_capture(flush + 16);
    write_expect(A_CONTROL, 32'h80);
    wait_slots(4);
  endtask

  // the model runs LAG slots behind the captures
  task automatic wait_model(longint k);
    wait_capture(k + LAG + LATENCY + 2);
  endtask

  task automatic check_stop(string name, longint stop_slot, int steps, int length);
    if (run_stop_slot != stop_slot)
      fail($sformatf("bench: %s: run falls after slot %0d in the model, planned %0d", name, run_stop_slot, stop_slot));
    for (int b = 0; b < 4; b++)
      if (!stop_running[b] || stop_step[b] != steps || stop_length[b] != length)
        fail($sformatf("bench: %s: beam %0d ramp at step %0d of %0d where run falls, planned %0d of %0d",
                       name, b, stop_step[b], stop_length[b], steps, length));
    $display("%s: run falls after slot %0d with every ramp at step %0d of %0d", name, stop_slot, steps, length);
  endtask

  task automatic test_ramp_stop();
    longint g;
    power_on();
    amplitude = 1200;
    setup_long_ramps();

    // Two 256-slot ramps queued. The guard at g+8 comes with a symbol
    // strobe so that it fetches the next entry. The uplink ends at g+299,
    // the partitions step through g+306 and once more on the held sample,
    // which the model counts as g+307, and the second ramp, started at
    // g+264, stops after 44 of its steps.
    g = slot_now() + 8;
    plan_guard(g);
    planned[g + 8] = guard_symbol_slot();
    plan_uplink(g + 24, 276);
    wait_model(g + 307);
    check_stop("ramp_stop", g + 307, 44, 256);

    // a new guard length while stopped must not change the running ramp
    write_expect(A_CONTROL, 32'h40);
    read_expect(A_CONTROL);

    // The ramp resumes at g+401, the slot after the next guard, and ends at
    // g+612. The guard's own 16-slot ramp follows at g+613. Both show on
    // the uplink from g+424.
    plan_guard(g + 400);
    plan_uplink(g + 424, 276, 200);
    wait_model(g + 401);
    if (run_start_slot != g + 401)
      fail($sformatf("bench: ramp_stop: run rises for slot %0d in the model, planned %0d", run_start_slot, g + 401));
    wait_capture(g + 710 + LAG);
    read_expect(A_STATUS);
    for (int b = 0; b < 4; b++)
      read_expect(A_AGC_GAIN + 16'(4 * b));
  endtask

  function automatic slot_t guard_symbol_slot();
    slot_t s;
    s        = '0;
    s.guard  = 1;
    s.symbol = 1;
    return s;
  endfunction

  task automatic test_run_timeout();
    longint g;
    longint h;
    power_on();
    amplitude = 1200;
    setup_long_ramps();

    // Three 256-slot ramps from guards at g, g+8 and g+260, the second and
    // third queued, and no uplink. The last guard times out, so the
    // partitions step through g+770 and once more on the held sample (g+771
    // in the model), and the third ramp, started at g+520, stops with 4 of
    // its steps left.
    g = slot_now() + 8;
    plan_guard(g);
    planned[g + 8]   = guard_symbol_slot();
    planned[g + 260] = guard_symbol_slot();
    wait_model(g + 771);
    check_stop("run_timeout", g + 771, 252, 256);

    // the settings shadow follows the host only while run is low
    write_expect(A_AGC_CONFIG, {21'd0, 3'd3, 8'd184});
    read_expect(A_AGC_CONFIG);

    // The stopped ramp takes its last 4 steps from h+1 and ends at h+4, so
    // the ramp that the guard at h requests starts at h+5. A time-out one
    // slot away moves that start by one slot, which the uplink from h+24
    // shows.
    h = slot_now() + 8;
    planned[h] = guard_symbol_slot();
    plan_uplink(h + 24, 300, 150);
    wait_model(h + 1);
    if (run_start_slot != h + 1)
      fail($sformatf("bench: run_timeout: run rises for slot %0d in the model, planned %0d", run_start_slot, h + 1));
    wait_capture(h + 340 + LAG);
    read_expect(A_STATUS);
    for (int b = 0; b < 4; b++)
      read_expect(A_AGC_GAIN + 16'(4 * b));
  endtask

  // ==========================================================================
  // AXI4-Lite access pipeline, cycle by cycle
  // ==========================================================================

  // The port's registers as the access pipeline states them. The model is
  // stepped at every clk_half edge from the inputs and reset pins seen
  // there, and every output is compared with it in every cycle. It performs
  // the writes on the bench's view of the registers, so the tasks that use
  // it call axi_access alone. No guard strobe comes while it runs, so no
  // access meets the sequencer's schedule read.
  bit          pm_on = 0;
  int          pm_port_count;
  int          pm_design_count;
  bit          pm_design_level;
  bit          pm_design_fall;
  bit          pm_running;
  bit          pm_first_edge;
  longint      pm_release_edge;
  bit          pm_w_ready;
  bit          pm_w_pend;
  bit          pm_w_abort;
  logic [15:0] pm_w_address;
  logic [31:0] pm_w_data;
  bit          pm_b_valid;
  logic [1:0]  pm_b_resp;
  bit          pm_r_ready;
  bit          pm_r_pend;
  bit          pm_r_abort;
  bit          pm_r_macro;
  logic [15:0] pm_r_address;
  logic [31:0] pm_r_word;
  bit          pm_r_valid;
  logic [1:0]  pm_r_resp;
  logic [31:0] pm_r_data;

  // clk_half edges of the last access of each kind (0 write, 1 read)
  longint      pm_seen    [2];
  longint      pm_accept  [2];
  longint      pm_perform [2];
  longint      pm_answer  [2];

  function automatic void pm_clear();
    pm_w_ready = 0;
    pm_w_pend  = 0;
    pm_w_abort = 0;
    pm_b_valid = 0;
    pm_b_resp  = OKAY;
    pm_r_ready = 0;
    pm_r_pend  = 0;
    pm_r_abort = 0;
    pm_r_macro = 0;
    pm_r_valid = 0;
    pm_r_resp  = OKAY;
    pm_r_data  = '0;
  endfunction

  // start at a quiet point, with no access in flight
  function automatic void pm_start();
    pm_clear();
    pm_b_resp       = s_axil_bresp;
    pm_r_resp       = s_axil_rresp;
    pm_r_data       = s_axil_rdata;
    pm_port_count   = 2;
    pm_design_count = 2;
    pm_design_level = 1;
    pm_design_fall  = 0;
    pm_running      = 1;
    pm_first_edge   = 0;
    pm_release_edge = -1;
    pm_on           = 1;
  endfunction

  function automatic void pm_finish_write(longint h);
    if (pm_w_abort) begin
      pm_b_resp = SLVERR;
    end else begin
      pm_b_resp = map_response(pm_w_address, 1);
      if (pm_b_resp == OKAY)
        shadow_write(pm_w_address, pm_w_data);
    end
    pm_w_pend     = 0;
    pm_w_abort    = 0;
    pm_b_valid    = 1;
    pm_perform[0] = h;
  endfunction

  function automatic void pm_finish_read(longint h, logic [1:0] response, logic [31:0] data);
    pm_r_pend     = 0;
    pm_r_abort    = 0;
    pm_r_macro    = 0;
    pm_r_valid    = 1;
    pm_r_resp     = response;
    pm_r_data     = data;
    pm_perform[1] = h;
  endfunction

  function automatic void pm_step(longint h);
    bit          port_level;
    bit          aw_ready;
    bit          ar_ready;
    bit          w_handshake;
    bit          r_handshake;
    bit          b_handshake;
    bit          r_taken;
    bit          w_finished;
    bit          r_finished;
    bit          w_pend_before;
    bit          w_ready_next;
    bit          r_ready_next;
    logic [1:0]  response;

    port_level   = pm_port_count >= 2;
    aw_ready     = pm_w_ready && port_level && pm_design_level;
    ar_ready     = pm_r_ready && port_level && pm_design_level;
    w_handshake  = s_axil_awvalid && s_axil_wvalid && aw_ready;
    r_handshake  = s_axil_arvalid && ar_ready;
    b_handshake  = pm_b_valid && port_level && s_axil_bready;
    r_taken      = pm_r_valid && port_level && s_axil_rready;

    if (!port_level) begin
      // a write whose P is the first edge after the assertion is performed
      if (pm_first_edge && pm_w_pend && !pm_w_abort && pm_running)
        pm_finish_write(h);
      pm_clear();
    end else begin
      // readies for the next cycle
      w_ready_next = s_axil_awvalid && s_axil_wvalid && pm_running && !pm_w_ready && !pm_w_pend && !pm_b_valid;
      r_ready_next = s_axil_arvalid && pm_running && !pm_r_ready && !pm_r_pend && !pm_r_valid;
      if (w_ready_next)
        pm_seen[0] = h;
      if (r_ready_next)
        pm_seen[1] = h;

      // write channel
      w_pend_before = pm_w_pend;
      w_finished    = 0;
      if (w_handshake) begin
        pm_w_pend     = 1;
        pm_w_abort    = 0;
        pm_w_address  = s_axil_awaddr;
        pm_w_data     = s_axil_wdata;
        pm_accept[0]  = h;
      end else if (pm_w_pend && pm_running) begin
        pm_finish_write(h);
        w_finished = 1;
      end else if (pm_w_pend) begin
        pm_w_abort = 1;
      end
      if (!w_finished && b_handshake) begin
        pm_b_valid   = 0;
        pm_answer[0] = h;
      end

      // read channel: a register read or an error takes its data at the
      // start edge, an SRAM read one edge later
      r_finished = 0;
      if (r_handshake) begin
        pm_r_pend    = 1;
        pm_r_abort   = 0;
        pm_r_macro   = 0;
        pm_r_address = s_axil_araddr;
        pm_accept[1] = h;
      end else if (pm_r_pend && pm_running && pm_r_abort) begin
        pm_finish_read(h, SLVERR, '0);
        r_finished = 1;
      end else if (pm_r_pend && pm_running && pm_r_macro) begin
        pm_finish_read(h, OKAY, pm_r_word);
        r_finished = 1;
      end else if (pm_r_pend && pm_running && !w_pend_before) begin
        response = map_response(pm_r_address, 0);
        if (response == OKAY && is_sram(pm_r_address)) begin
          pm_r_macro = 1;
          pm_r_word  = register_value(pm_r_address, '0);
        end else begin
          pm_finish_read(h, response, response == OKAY ? register_value(pm_r_address, '0) : '0);
          r_finished = 1;
        end
      end else if (pm_r_pend && !pm_running) begin
        pm_r_abort = 1;
        pm_r_macro = 0;
      end
      if (!r_finished && r_taken) begin
        pm_r_valid   = 0;
        pm_answer[1] = h;
      end

      pm_w_ready = w_ready_next;
      pm_r_ready = r_ready_next;
    end

    // Synchronizers, the registered level of rst_n and the clk_half domain
    // reset of the release sequence. rst_n reaches the readies, the
    // performing logic and the registers at the same edge F.
    pm_first_edge   = 0;
    pm_design_level = pm_design_count >= 2;
    if (s_axil_aresetn && pm_port_count < 2)
      pm_port_count++;
    if (rst_n && pm_design_count < 2)
      pm_design_count++;
    if (pm_design_fall) begin
      pm_design_fall = 0;
      pm_running     = 0;
      shadow_design_reset();
    end
    if (2 * h == pm_release_edge)
      pm_running = 1;
  endfunction

  task automatic pm_compare(string when);
    bit port_level;
    bit ready_level;
    port_level  = pm_port_count >= 2;
    ready_level = port_level && pm_design_level;
    if (s_axil_awready !== (pm_w_ready && ready_level) ||
        s_axil_wready  !== (pm_w_ready && ready_level) ||
        s_axil_arready !== (pm_r_ready && ready_level) ||
        s_axil_bvalid  !== (pm_b_valid && port_level) ||
        s_axil_rvalid  !== (pm_r_valid && port_level) ||
        s_axil_bresp   !== pm_b_resp ||
        s_axil_rresp   !== pm_r_resp ||
        s_axil_rdata   !== pm_r_data)
      fail($sformatf("AXI4-Lite outputs %s, clk_half cycle after edge %0d: awready %b wready %b arready %b bvalid %b bresp %0d rvalid %b rresp %0d rdata %h, expected %b %b %b %b %0d %b %0d %h",
                     when, fast_edge / 2, s_axil_awready, s_axil_wready, s_axil_arready,
                     s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rresp, s_axil_rdata,
                     pm_w_ready && ready_level, pm_w_ready && ready_level,
                     pm_r_ready && ready_level, pm_b_valid && port_level, pm_b_resp,
                     pm_r_valid && port_level, pm_r_resp, pm_r_data));
  endtask

  always @(half_edge)
    if (pm_on)
      pm_step(fast_edge / 2);

  always @(half_sample)
    if (pm_on)
      pm_compare("");

  // The synchronizers assert at once. The port's own level of rst_n and
  // the clk_half domain reset then take it at the next edge (F), and the
  // domain is released at E, 36 clk_fast edges after the first sysref edge
  // that follows the release of rst_n. Nothing changes at the fall of rst_n.
  always @(negedge s_axil_aresetn) begin
    pm_port_count = 0;
    pm_first_edge = 1;
    if (pm_on) begin
      #0.001;
      pm_compare("as s_axil_aresetn falls");
    end
  end

  always @(negedge rst_n) begin
    pm_design_count = 0;
    pm_design_fall  = 1;
    if (pm_on) begin
      #0.001;
      pm_compare("as rst_n falls");
    end
  end

  always @(posedge rst_n)
    if (pm_on) begin
      if (next_sysref_edge(fast_edge) - fast_edge < 8)
        fail("bench: rst_n released within 8 clk_fast edges of a sysref edge");
      pm_release_edge = next_sysref_edge(fast_edge) + 36;
    end

  // The host keeps its valids high and its readies high, so accesses of one
  // kind follow each other at the stated earliest spacing.
  task automatic pipe_burst(bit write, logic [15:0] address, int count, output int spacing_min, output int spacing_max);
    int     accepted;
    longint last;
    longint now;
    accepted    = 0;
    last        = -1;
    spacing_min = 1000;
    spacing_max = -1;
    @(half_edge);
    #(AXI_DELAY);
    if (write) begin
      s_axil_awvalid = 1;
      s_axil_wvalid  = 1;
      s_axil_awaddr  = address;
      s_axil_wdata   = $urandom;
      s_axil_bready  = 1;
    end else begin
      s_axil_arvalid = 1;
      s_axil_araddr  = address;
      s_axil_rready  = 1;
    end
    while (accepted < count) begin
      @(half_sample);
      if (write ? (s_axil_awready && s_axil_wready) : s_axil_arready) begin
        now = fast_edge / 2 + 1;
        if (last >= 0) begin
          if (now - last < spacing_min)
            spacing_min = int'(now - last);
          if (now - last > spacing_max)
            spacing_max = int'(now - last);
        end
        last = now;
        accepted++;
        @(half_edge);
        #(AXI_DELAY);
        if (write)
          s_axil_wdata = $urandom;
      end
    end
    if (write) begin
      s_axil_awvalid = 0;
      s_axil_wvalid  = 0;
    end else begin
      s_axil_arvalid = 0;
    end
    wait_half_cycles(6);
    s_axil_bready = 0;
    s_axil_rready = 0;
  endtask

  task automatic wait_half_cycles(int count);
    repeat (count) @(half_edge);
  endtask

  task automatic check_timing(string name, int kind, int perform, int answer);
    if (pm_accept[kind] - pm_seen[kind] != 1 || pm_perform[kind] - pm_seen[kind] != perform ||
        pm_answer[kind] - pm_seen[kind] != answer)
      fail($sformatf("%s: accept, perform and answer at n+%0d, n+%0d and n+%0d, expected n+1, n+%0d and n+%0d",
                     name, pm_accept[kind] - pm_seen[kind], pm_perform[kind] - pm_seen[kind],
                     pm_answer[kind] - pm_seen[kind], perform, answer));
  endtask

  // next sysref edge plus 16, so that a reset given within the next 20
  // clk_fast edges is released well ahead of the following sysref edge
  task automatic wait_after_sysref();
    wait_fast_edge(next_sysref_edge(fast_edge) + 16);
    while (fast_edge % 2 != 1)
      @(posedge clk_fast);
  endtask

  // An access of the given type (0 SRAM write, 1 register read, 2 SRAM read)
  // whose valids rise in the cycle before edge n, and a reset asserted
  // inside clk_half cycle n-1+k, in its first or second clk_fast cycle. An
  // access of the other kind is offered from the first cycle after the reset
  // ends. The SRAM write is the high half of a word whose low half is written
  // just ahead of it, and the whole word is read back.
  task automatic pipe_reset_trial(int kind, int access, int k, bit late, int trial);
    logic [15:0] address;
    logic [15:0] after_address;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  after_response;
    bit          done;
    bit          after_done;
    longint      start_edge;
    longint      release_edge;
    longint      k_edge;
    case (access)
      0:       address = schedule_address(20 + trial % 8, 1);
      1:       address = A_ID;
      default: address = schedule_address(20 + trial % 8, (trial / 2) % 2);
    endcase
    after_address = access == 0 ? A_ID : A_AGC_CONFIG;
    value         = $urandom;
    if (access == 0) begin
      axi_access(1, address - 4, $urandom, response, data, done);
      if (!done || response !== OKAY)
        fail($sformatf("low half write to %h not answered OKAY", address - 4));
    end
    wait_after_sysref();
    start_edge = fast_edge + 1;
    fork
      axi_access(access == 0, address, value, response, data, done);
      begin
        wait_inside_cycle(start_edge + 2 * k - 2 + late);
        fork
          reset_pulse(kind);
          begin
            wait (rst_n == 1 && s_axil_aresetn == 1);
            release_edge = fast_edge;
            release_kind = kind;
            axi_access(access != 0, after_address, {21'd0, 3'd3, 8'd180}, after_response, data, after_done, 1);
            if (!after_done || after_response !== OKAY)
              fail($sformatf("first access after reset %0d (trial %0d) not answered OKAY", kind, trial));
            k_edge = release_edge / 2 + 1;
            if (kind == RESET_HOST && last_accept_edge / 2 != k_edge + 3)
              fail($sformatf("first access after s_axil_aresetn accepted at k+%0d, expected k+3",
                             last_accept_edge / 2 - k_edge));
            if (kind != RESET_HOST && last_accept_edge != pm_release_edge + 4)
              fail($sformatf("first access after rst_n accepted at R+%0d clk_half edges, expected R+2",
                             (last_accept_edge - pm_release_edge) / 2));
          end
        join
      end
    join
    if (verbose)
      $display("pipeline trial %0d: reset %0d in clk_fast cycle %0d of access %0d: %s", trial, kind, 2 * k + late, access,
               done ? (response === OKAY ? "OKAY" : "SLVERR") : "not answered");
    wait_half_cycles(4);
    if (access == 0) begin
      pipe_read_back(address - 4);
      pipe_read_back(address);
    end
  endtask

  task automatic pipe_read_back(logic [15:0] address);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    axi_access(0, address, '0, response, data, done);
    if (!done || response !== OKAY)
      fail($sformatf("read back of %h not answered OKAY", address));
  endtask

  task automatic test_axil_pipeline();
    logic [1:0]  response;
    logic [1:0]  response_read;
    logic [31:0] data;
    logic [31:0] data_read;
    bit          done;
    bit          done_read;
    int          spacing_min;
    int          spacing_max;
    int          trial;

    power_on();
    for (int e = 16; e < 32; e++)
      write_word(schedule_address(e, 0), {$urandom, $urandom});
    wait_half_cycles(8);
    pm_start();

    // earliest timings with the readies held high
    axi_access(1, A_AGC_CONFIG, {21'd0, 3'd5, 8'd170}, response, data, done);
    check_timing("register write", 0, 2, 3);
    wait_half_cycles(3);
    axi_access(0, A_AGC_CONFIG, '0, response, data, done);
    check_timing("register read", 1, 2, 3);
    wait_half_cycles(3);
    axi_access(1, schedule_address(17, 1), $urandom, response, data, done);
    check_timing("SRAM write", 0, 2, 3);
    wait_half_cycles(3);
    axi_access(0, schedule_address(17, 0), '0, response, data, done);
    check_timing("SRAM read", 1, 3, 4);
    wait_half_cycles(3);
    axi_access(0, 16'h0030, '0, response, data, done);
    check_timing("read answered DECERR", 1, 2, 3);

    // next accept of the same kind
    pipe_burst(1, A_WDATA_LOW, 6, spacing_min, spacing_max);
    if (spacing_min != 4 || spacing_max != 4)
      fail($sformatf("writes accepted %0d to %0d edges apart, expected 4", spacing_min, spacing_max));
    pipe_burst(0, A_ID, 6, spacing_min, spacing_max);
    if (spacing_min != 4 || spacing_max != 4)
      fail($sformatf("register reads accepted %0d to %0d edges apart, expected 4", spacing_min, spacing_max));
    pipe_burst(0, schedule_address(18, 1), 6, spacing_min, spacing_max);
    if (spacing_min != 5 || spacing_max != 5)
      fail($sformatf("SRAM reads accepted %0d to %0d edges apart, expected 5", spacing_min, spacing_max));

    // a write and a read accepted at one edge: the read starts at A+2
    for (int i = 0; i < 2; i++) begin
      fork
        axi_access(1, i == 0 ? A_WDATA_LOW : schedule_address(19, 1), $urandom, response, data, done);
        axi_access(0, i == 0 ? A_WDATA_LOW : schedule_address(19, 1), '0, response_read, data_read, done_read);
      join
      if (pm_accept[0] != pm_accept[1])
        fail("bench: write and read not accepted at one edge");
      else if (pm_perform[1] - pm_accept[1] != (i == 0 ? 2 : 3))
        fail($sformatf("read accepted with a write performed at A+%0d", pm_perform[1] - pm_accept[1]));
      wait_half_cycles(3);
    end

    // a response held by the host blocks its own kind only
    response_wait = 5;
    fork
      axi_access(1, A_WDATA_LOW, $urandom, response, data, done);
      begin
        wait_half_cycles(1);
        response_wait = 0;
        axi_access(0, A_CONTROL, '0, response_read, data_read, done_read);
        axi_access(0, A_WDATA_LOW, '0, response_read, data_read, done_read);
      end
    join
    response_wait = 0;
    wait_half_cycles(3);

    // awvalid alone raises no ready
    @(half_edge);
    #(AXI_DELAY);
    s_axil_awvalid = 1;
    s_axil_awaddr  = A_WDATA_LOW;
    s_axil_bready  = 1;
    wait_half_cycles(4);
    #(AXI_DELAY);
    s_axil_wvalid = 1;
    s_axil_wdata  = 32'h5A5A_0F0F;
    wait (s_axil_awready == 1);
    @(half_edge);
    #(AXI_DELAY);
    s_axil_awvalid = 0;
    s_axil_wvalid  = 0;
    wait_half_cycles(4);
    s_axil_bready = 0;
    pipe_read_back(A_WDATA_LOW);

    // each reset in both halves of every cycle of an access, and an access
    // right after it
    trial = 0;
    for (int kind = RESET_DESIGN; kind <= RESET_BOTH; kind++)
      for (int access = 0; access < 3; access++)
        for (int k = 0; k <= 6; k++)
          for (int late = 0; late <= 1; late++)
            pipe_reset_trial(kind, access, k, late, trial++);
    pipe_read_back(A_AGC_CONFIG);
    pipe_read_back(A_CONTROL);
    wait_half_cycles(4);
    pm_on = 0;
    $display("axil_pipeline: %0d resets", trial);
  endtask

  // ==========================================================================
  // Model-driven cases
  // ==========================================================================

  logic [47:0]  host_mem   [MAX_HOST];
  logic [391:0] stim_mem   [MAX_STIM];
  logic [131:0] expect_mem [MAX_STIM];
  logic [47:0]  regs_mem   [MAX_HOST];
  int           cases_played;
  longint       case_uplink_in;
  longint       case_beam_out;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic play_case(string name);
    string        folder;
    int           slots;
    longint       start;
    longint       first_valid;
    longint       seen_valid;
    logic [1:0]   response;
    logic [31:0]  data;
    logic [131:0] got;
    int           case_mismatches;
    slot_t        s;

    folder = {"tests/cases/", name, "/"};
    foreach (host_mem[i])
      host_mem[i] = '1;
    foreach (regs_mem[i])
      regs_mem[i] = '1;
    foreach (stim_mem[i])
      stim_mem[i] = '0;
    foreach (expect_mem[i])
      expect_mem[i] = 'x;
    if (!file_exists({folder, "host.hex"}) || !file_exists({folder, "stim.hex"}) ||
        !file_exists({folder, "expect.hex"}) || !file_exists({folder, "regs.hex"})) begin
      fail($sformatf("case %s: missing file in %s", name, folder));
      return;
    end
    $readmemh({folder, "host.hex"}, host_mem);
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "regs.hex"}, regs_mem);
    slots = -1;
    for (int i = 0; i < MAX_STIM; i++)
      if (stim_mem[i][391] === 1'b1) begin
        slots = i;
        break;
      end
    if (slots <= 0) begin
      fail($sformatf("case %s: no end marker in stim.hex", name));
      return;
    end
    if (slots > LOG - 64) begin
      fail($sformatf("case %s: %0d slots, more than the bench holds", name, slots));
      return;
    end
    for (int i = 0; i < slots; i++)
      if ($isunknown(expect_mem[i]) || $isunknown(stim_mem[i])) begin
        fail($sformatf("case %s: stim.hex or expect.hex line %0d unreadable", name, i));
        return;
      end

    model_off = 1;
    power_on();

    // register writes
    for (int i = 0; i < MAX_HOST && host_mem[i] !== 48'hFFFF_FFFF_FFFF; i++) begin
      if ($isunknown(host_mem[i])) begin
        fail($sformatf("case %s: host.hex line %0d unreadable", name, i));
        return;
      end
      axi_write(host_mem[i][47:32], host_mem[i][31:0], response);
      if (response !== OKAY)
        fail($sformatf("case %s: write %h to %h answered %0d", name, host_mem[i][31:0], host_mem[i][47:32], response));
    end

    // slots from the next edge on
    start = slot_now() + 2;
    for (int i = 0; i < slots; i++) begin
      s.data   = stim_mem[i][383:0];
      s.valid  = stim_mem[i][384];
      s.uplink = stim_mem[i][385];
      s.guard  = stim_mem[i][386];
      s.symbol = stim_mem[i][387];
      s.frame  = stim_mem[i][388];
      planned[start + i] = s;
    end
    wait_capture(start + slots + LATENCY + 2);

    case_mismatches = 0;
    first_valid     = -1;
    seen_valid      = -1;
    for (int i = 0; i < slots; i++) begin
      got = {2'b00, out_ring[int'((start + i) % LOG)]};
      if (stim_mem[i][384] && stim_mem[i][385])
        case_uplink_in++;
      if (got[128])
        case_beam_out++;
      if (first_valid < 0 && expect_mem[i][128])
        first_valid = i;
      if (seen_valid < 0 && got[128])
        seen_valid = i;
      if (got !== expect_mem[i]) begin
        case_mismatches++;
        mismatches++;
        if (case_mismatches <= 8)
          fail($sformatf("case %s slot %0d: expected tuser %b tvalid %b tdata %h, got tuser %b tvalid %b tdata %h",
                         name, i, expect_mem[i][129], expect_mem[i][128], expect_mem[i][127:0],
                         got[129], got[128], got[127:0]));
      end
    end
    if (case_mismatches > 8)
      fail($sformatf("case %s: %0d slots differ in all", name, case_mismatches));
    if (first_valid >= 0) begin
      if (seen_valid < 0) begin
        latency_differs = 1;
      end else begin
        if (latency_count == 0)
          latency_seen = LATENCY + int'(seen_valid - first_valid);
        else if (latency_seen != LATENCY + int'(seen_valid - first_valid))
          latency_differs = 1;
        latency_count++;
      end
    end

    // registers
    for (int i = 0; i < MAX_HOST && regs_mem[i] !== 48'hFFFF_FFFF_FFFF; i++) begin
      if ($isunknown(regs_mem[i])) begin
        fail($sformatf("case %s: regs.hex line %0d unreadable", name, i));
        return;
      end
      axi_read(regs_mem[i][47:32], data, response);
      if (response !== OKAY || data !== regs_mem[i][31:0])
        fail($sformatf("case %s: read %h answered %0d with %h, expected %h",
                       name, regs_mem[i][47:32], response, data, regs_mem[i][31:0]));
    end
    $display("case %s: %0d slots, %0d differ", name, slots, case_mismatches);
    cases_played++;
  endtask

  task automatic play_cases();
    string name;
    int    start;
    start = 0;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list[i] == "+" || case_list[i] == ",") begin
        name = case_list.substr(start, i - 1);
        if (name.len() > 0)
          play_case(name);
        start = i + 1;
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    int watchdog_us;
    errors               = 0;
    mismatches           = 0;
    finished             = 0;
    seed                 = 1;
    weight_stages        = 2;
    frame_mode           = 0;
    strobe_hold          = 0;
    design_reset_window  = 1;
    model_off            = 0;
    amplitude            = 1000;
    compare_mode         = MODE_MODEL;
    compare_hold         = 0;
    first_slot           = 0;
    beam_quiet_on        = 0;
    quiet_end_slot       = 0;
    axi_quiet_on         = 0;
    monitors_on          = 0;
    monitor_start_edge   = 0;
    phase_check_on       = 0;
    async_reset_time     = -1;
    host_abandon         = 0;
    response_wait        = 0;
    divider_mode         = 0;
    release_offset_known = 0;
    latency_count        = 0;
    latency_differs      = 0;
    uplink_in            = 0;
    beam_out             = 0;
    checked_slots        = 0;
    cases_played         = 0;
    case_uplink_in       = 0;
    case_beam_out        = 0;
    w_outstanding        = 0;
    r_outstanding        = 0;
    b_previous_wait      = 0;
    r_previous_wait      = 0;
    host_reset_count     = 0;
    run_stops            = 0;
    run_stop_slot        = -1;
    run_start_slot       = -1;
    expect_valid_previous = 0;
    foreach (sched_known[e])
      sched_known[e] = 0;
    foreach (cb_known[c, v, w])
      cb_known[c][v][w] = 0;
    foreach (log_slot[i]) begin
      log_slot[i] = '0;
      log_rst[i]  = 1;
      log_mode[i] = MODE_NONE;
      out_ring[i] = '0;
      out_skip[i] = 1;
    end
    sh_wdata_low = '0;
    shadow_design_reset();
    model_reset();

    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    debug_from = -1;
    debug_to   = -2;
    void'($value$plusargs("debug_from=%d", debug_from));
    void'($value$plusargs("debug_to=%d", debug_to));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("case=%s", case_list))
      case_list = "";
    watchdog_us = 200;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0d us", watchdog_us));
        finish_run();
      end
    join_none

    if (case_list != "") begin
      play_cases();
    end else begin
      case (test_name)
        "host":         test_host();
        "conflict":     test_conflict();
        "reset_design": test_reset(RESET_DESIGN);
        "reset_host":   test_reset(RESET_HOST);
        "reset_both":   test_reset(RESET_BOTH);
        "divider":      test_divider();
        "sysref": begin
          test_sysref();
          test_status_clear();
        end
        "ramp_stop":    test_ramp_stop();
        "run_timeout":  test_run_timeout();
        "axil_pipeline": test_axil_pipeline();
        default:        fail($sformatf("unknown run: +test=%s +case=%s", test_name, case_list));
      endcase
      wait_slots(LAG + LATENCY + 4);
    end

    // figures
    if (case_list != "" && cases_played == 0)
      fail("no case played");
    if (latency_count > 0) begin
      $display("FIGURE latency_smp_cycles %0d", latency_differs ? -1 : latency_seen);
      if (latency_differs)
        fail("latency not equal in every measurement");
      else if (latency_seen != LATENCY)
        fail($sformatf("latency %0d clk_smp cycles, specified %0d", latency_seen, LATENCY));
    end else if (test_name != "host" && test_name != "axil_pipeline") begin
      fail("no latency measured");
    end
    if (test_name == "workload" || case_list == "workload") begin
      if (case_uplink_in + uplink_in == 0)
        fail("no uplink samples in the workload");
      else
        $display("FIGURE uplink_throughput_pct %0d",
                 (100 * (case_beam_out + beam_out)) / (case_uplink_in + uplink_in));
      if (case_beam_out + beam_out != case_uplink_in + uplink_in)
        fail($sformatf("throughput: %0d beam samples for %0d uplink samples",
                       case_beam_out + beam_out, case_uplink_in + uplink_in));
    end
    if (!model_off)
      $display("%0d slots compared with the model", checked_slots);
    finish_run();
  end

endmodule
