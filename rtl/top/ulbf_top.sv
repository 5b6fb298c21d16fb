// ============================================================================
// ulbf_top.sv -- uplink beamformer top level
// ============================================================================

module ulbf_top (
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   s_axil_awprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   s_axil_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [15:0]  s_axil_araddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   s_axil_arprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  // Clocks and resets
  logic clk_root;
  logic clk_fast_gated;
  logic clk_half;
  logic clk_smp;
  logic [1:0] phase;
  logic divider_clear;
  logic divider_hold;
  logic aligned;
  logic root_rst_n;
  logic root_port_rst_n;
  logic align_rst_n;
  logic rst_half_n;
  logic rst_smp_n;
  logic release_domains;
  logic [3:0] beam_rst_fast_n;
  logic [3:0] beam_rst_half_n;
  logic [3:0] beam_rst_smp_n;
  logic [3:0] beam_run;
  logic half_running;
  logic half_rst_n_async;
  logic smp_rst_n_async;
  logic smp_running;
  logic sysref_error;
  logic sysref_error_clear;

  // Samples and strobes
  logic         smp_valid;
  logic         smp_first;
  logic         smp_guard;
  logic         smp_uplink;
  logic [383:0] smp_data;
  logic         frame_strobe;
  logic         guard_strobe;
  logic         guard_busy;
  logic         run;
  logic         run_next;

  // Host side
  logic        write_request;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic        write_done;
  logic [1:0]  write_response;
  logic        read_request;
  logic [15:0] read_address;
  logic        read_done;
  logic [1:0]  read_response;
  logic [31:0] read_data;
  logic        active_bank;
  logic [3:0]  guard_log2;
  logic [7:0]  agc_target;
  logic [2:0]  agc_shift;
  logic [3:0]  cfg_guard_log2;
  logic [7:0]  cfg_agc_target;
  logic [2:0]  cfg_agc_shift;

  // Sequencer
  logic [7:0]       symbol_index;
  logic             guard_start;
  logic             guard_overrun;
  logic             schedule_read;
  logic [7:0]       schedule_address;
  logic [4:0]       codebook_read;
  logic [4:0][7:0]  codebook_address;

  // SRAM pins
  logic             schedule_ce;
  logic             schedule_we;
  logic [7:0]       schedule_addr;
  logic [63:0]      schedule_rd;
  logic [9:0]       codebook_ce;
  logic [9:0]       codebook_we;
  logic [9:0][7:0]  codebook_addr;
  logic [9:0][63:0] codebook_rd;
  logic [63:0]      sram_wd;

  // Partitions
  logic [3:0]        wt_valid;
  logic [3:0][2:0]   wt_word;
  logic [3:0][63:0]  wt_data;
  logic [3:0][7:0]   wt_preset;
  logic [3:0][15:0]  stat_agc_gain;
  logic [3:0]        stat_overflow;
  logic [3:0]        out_valid;
  logic [3:0]        out_first;
  logic [127:0]      out_data;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  ulbf_clock_gen u_clock_gen (
    .clk_fast       (clk_fast),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clear          (divider_clear),
    .hold           (divider_hold),
    .clk_root       (clk_root),
    .clk_fast_gated (clk_fast_gated),
    .clk_half       (clk_half),
    .clk_smp        (clk_smp),
    .phase          (phase)
  );

  // A sysref at the edge that ends the divider clear is not taken, because
  // the counter still holds its clear count there.
  assign align_rst_n = root_rst_n & ~divider_clear;

  ulbf_sysref_align u_sysref_align (
    .clk_root    (clk_root),
    .rst_n       (align_rst_n),
    .sysref      (sysref),
    .phase       (phase),
    .error_clear (sysref_error_clear),
    .hold        (divider_hold),
    .aligned     (aligned),
    .error       (sysref_error)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  ulbf_reset_sync u_sync_root_rst (
    .clk         (clk_root),
    .async_rst_n (rst_n),
    .sync_rst_n  (root_rst_n)
  );

  ulbf_reset_sync u_sync_root_port_rst (
    .clk         (clk_root),
    .async_rst_n (s_axil_aresetn),
    .sync_rst_n  (root_port_rst_n)
  );

  ulbf_reset_sync u_sync_half_rst (
    .clk         (clk_half),
    .async_rst_n (rst_n),
    .sync_rst_n  (half_rst_n_async)
  );

  ulbf_reset_sync u_sync_smp_rst (
    .clk         (clk_smp),
    .async_rst_n (rst_n),
    .sync_rst_n  (smp_rst_n_async)
  );

  // The divider is cleared only while both resets are low, so clk_half
  // keeps the host port running through rst_n alone.
  ulbf_reset_seq u_reset_seq (
    .clk_root         (clk_root),
    .clk_fast         (clk_fast_gated),
    .clk_half         (clk_half),
    .clk_smp          (clk_smp),
    .root_rst_n       (root_rst_n),
    .root_port_rst_n  (root_port_rst_n),
    .half_rst_n_async (half_rst_n_async),
    .smp_rst_n_async  (smp_rst_n_async),
    .aligned          (aligned),
    .phase            (phase),
    .divider_clear    (divider_clear),
    .release_domains  (release_domains),
    .rst_half_n       (rst_half_n),
    .rst_smp_n        (rst_smp_n),
    .half_running     (half_running),
    .smp_running      (smp_running)
  );

  // ==========================================================================
  // Samples in
  // ==========================================================================

  ulbf_input_reg u_input_reg (
    .clk_smp      (clk_smp),
    .rst_smp_n    (rst_smp_n),
    .ant_tvalid   (ant_tvalid),
    .ant_tdata    (ant_tdata),
    .ctl_symbol   (ctl_symbol),
    .ctl_frame    (ctl_frame),
    .ctl_guard    (ctl_guard),
    .ctl_uplink   (ctl_uplink),
    .smp_valid    (smp_valid),
    .smp_first    (smp_first),
    .smp_guard    (smp_guard),
    .smp_uplink   (smp_uplink),
    .smp_data     (smp_data),
    .frame_strobe (frame_strobe),
    .guard_strobe (guard_strobe),
    .guard_busy   (guard_busy)
  );

  ulbf_run_ctrl u_run_ctrl (
    .clk_smp        (clk_smp),
    .clk_half       (clk_half),
    .rst_smp_n      (rst_smp_n),
    .rst_half_n     (rst_half_n),
    .guard_strobe   (guard_strobe),
    .guard_busy     (guard_busy),
    .guard_marker   (smp_guard),
    .uplink_marker  (smp_uplink),
    .guard_log2     (guard_log2),
    .agc_target     (agc_target),
    .agc_shift      (agc_shift),
    .run            (run),
    .run_next       (run_next),
    .cfg_guard_log2 (cfg_guard_log2),
    .cfg_agc_target (cfg_agc_target),
    .cfg_agc_shift  (cfg_agc_shift)
  );

  // ==========================================================================
  // Host port and registers
  // ==========================================================================

  ulbf_axil_port u_axil_port (
    .clk_half       (clk_half),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .running        (half_running),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_done     (write_done),
    .write_response (write_response),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_done      (read_done),
    .read_response  (read_response),
    .read_data      (read_data)
  );

  ulbf_regfile u_regfile (
    .clk_half           (clk_half),
    .rst_half_n         (rst_half_n),
    .running            (half_running),
    .write_request      (write_request),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_done         (write_done),
    .write_response     (write_response),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_done          (read_done),
    .read_response      (read_response),
    .read_data          (read_data),
    .symbol_index       (symbol_index),
    .sysref_error       (sysref_error),
    .sysref_error_clear (sysref_error_clear),
    .guard_start        (guard_start),
    .guard_overrun      (guard_overrun),
    .beam_overflow      (stat_overflow),
    .beam_gain          (stat_agc_gain),
    .active_bank        (active_bank),
    .guard_log2         (guard_log2),
    .agc_target         (agc_target),
    .agc_shift          (agc_shift),
    .schedule_read      (schedule_read),
    .schedule_address   (schedule_address),
    .codebook_read      (codebook_read),
    .codebook_address   (codebook_address),
    .schedule_ce        (schedule_ce),
    .schedule_we        (schedule_we),
    .schedule_addr      (schedule_addr),
    .schedule_rd        (schedule_rd),
    .codebook_ce        (codebook_ce),
    .codebook_we        (codebook_we),
    .codebook_addr      (codebook_addr),
    .codebook_rd        (codebook_rd),
    .sram_wd            (sram_wd)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  ulbf_sequencer u_sequencer (
    .clk_smp          (clk_smp),
    .clk_half         (clk_half),
    .rst_smp_n        (rst_smp_n),
    .rst_half_n       (rst_half_n),
    .symbol_strobe    (smp_first),
    .frame_strobe     (frame_strobe),
    .guard_strobe     (guard_strobe),
    .active_bank      (active_bank),
    .symbol_index     (symbol_index),
    .guard_start      (guard_start),
    .guard_overrun    (guard_overrun),
    .schedule_read    (schedule_read),
    .schedule_address (schedule_address),
    .schedule_data    (schedule_rd),
    .codebook_read    (codebook_read),
    .codebook_address (codebook_address),
    .codebook_data    (codebook_rd),
    .wt_valid         (wt_valid),
    .wt_word          (wt_word),
    .wt_data          (wt_data),
    .wt_preset        (wt_preset)
  );

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // Codebook bank c, word w is macro 5c+w. Every macro is written only by
  // the host and read by the host or the sequencer, on clk_half.
  ulbf_sram_256x64 u_schedule_ram (
    .clk     (clk_half),
    .ce_in   (schedule_ce),
    .we_in   (schedule_we),
    .addr_in (schedule_addr),
    .wd_in   (sram_wd),
    .rd_out  (schedule_rd)
  );

  ulbf_sram_256x64 u_bank0_ram0 (
    .clk     (clk_half),
    .ce_in   (codebook_ce[0]),
    .we_in   (codebook_we[0]),
    .addr_in (codebook_addr[0]),
    .wd_in   (sram_wd),
    .rd_out  (codebook_rd[0])
  );

  ulbf_sram_256x64 u_bank0_ram1 (
    .clk     (clk_half),
    .ce_in   (codebook_ce[1]),
    .we_in   (codebook_we[1]),
    .addr_in (codebook_addr[1]),
    .wd_in   (sram_wd),
    .rd_out  (codebook_rd[1])
  );

  ulbf_sram_256x64 u_bank0_ram2 (
    .clk     (clk_half),
    .ce_in   (codebook_ce[2]),
    .we_in   (codebook_we[2]),
    .addr_in (codebook_addr[2]),
    .wd_in   (sram_wd),
    .rd_out  (codebook_rd[2])
  );

  ulbf_sram_256x64 u_bank0_ram3 (
    .clk     (clk_half),
    .ce_in   (codebook_ce[3]),
    .we_in   (codebook_we[3]),
    .addr_in (codebook_addr[3]),
    .wd_in   (sram_wd),
    .rd_out  (codebook_rd[3])
  );

  ulbf_sram_256x64 u_bank0_ram4 (
    .clk     (clk_half),
    .ce_in   (codebook_ce[4]),
    .we_in   (codebook_we[4]),
    .addr_in (codebook_addr[4]),
    .wd_in   (sram_wd),
    .rd_out  (codebook_rd[4])
  );

  ulbf_sram_256x64 u_bank1_ram0 (
    .clk     (clk_half),
    .ce_in   (codebook_ce[5]),
    .we_in   (codebook_we[5]),
    .addr_in (codebook_addr[5]),
    .wd_in   (sram_wd),
    .rd_out  (codebook_rd[5])
  );

  ulbf_sram_256x64 u_bank1_ram1 (
    .clk     (clk_half),
    .ce_in   (codebook_ce[6]),
    .we_in   (codebook_we[6]),
    .addr_in (codebook_addr[6]),
    .wd_in   (sram_wd),
    .rd_out  (codebook_rd[6])
  );

  ulbf_sram_256x64 u_bank1_ram2 (
    .clk     (clk_half),
    .ce_in   (codebook_ce[7]),
    .we_in   (codebook_we[7]),
    .addr_in (codebook_addr[7]),
    .wd_in   (sram_wd),
    .rd_out  (codebook_rd[7])
  );

  ulbf_sram_256x64 u_bank1_ram3 (
    .clk     (clk_half),
    .ce_in   (codebook_ce[8]),
    .we_in   (codebook_we[8]),
    .addr_in (codebook_addr[8]),
    .wd_in   (sram_wd),
    .rd_out  (codebook_rd[8])
  );

  ulbf_sram_256x64 u_bank1_ram4 (
    .clk     (clk_half),
    .ce_in   (codebook_ce[9]),
    .we_in   (codebook_we[9]),
    .addr_in (codebook_addr[9]),
    .wd_in   (sram_wd),
    .rd_out  (codebook_rd[9])
  );

  // ==========================================================================
  // Beam partitions
  // ==========================================================================

  ulbf_beam_drive u_beam0_drive (
    .clk_fast        (clk_fast_gated),
    .clk_half        (clk_half),
    .clk_smp         (clk_smp),
    .release_domains (release_domains),
    .run_rst_n       (rst_smp_n),
    .run_next        (run_next),
    .rst_fast_n      (beam_rst_fast_n[0]),
    .rst_half_n      (beam_rst_half_n[0]),
    .rst_smp_n       (beam_rst_smp_n[0]),
    .run             (beam_run[0])
  );

  ulbf_beam_drive u_beam1_drive (
    .clk_fast        (clk_fast_gated),
    .clk_half        (clk_half),
    .clk_smp         (clk_smp),
    .release_domains (release_domains),
    .run_rst_n       (rst_smp_n),
    .run_next        (run_next),
    .rst_fast_n      (beam_rst_fast_n[1]),
    .rst_half_n      (beam_rst_half_n[1]),
    .rst_smp_n       (beam_rst_smp_n[1]),
    .run             (beam_run[1])
  );

  ulbf_beam_drive u_beam2_drive (
    .clk_fast        (clk_fast_gated),
    .clk_half        (clk_half),
    .clk_smp         (clk_smp),
    .release_domains (release_domains),
    .run_rst_n       (rst_smp_n),
    .run_next        (run_next),
    .rst_fast_n      (beam_rst_fast_n[2]),
    .rst_half_n      (beam_rst_half_n[2]),
    .rst_smp_n       (beam_rst_smp_n[2]),
    .run             (beam_run[2])
  );

  ulbf_beam_drive u_beam3_drive (
    .clk_fast        (clk_fast_gated),
    .clk_half        (clk_half),
    .clk_smp         (clk_smp),
    .release_domains (release_domains),
    .run_rst_n       (rst_smp_n),
    .run_next        (run_next),
    .rst_fast_n      (beam_rst_fast_n[3]),
    .rst_half_n      (beam_rst_half_n[3]),
    .rst_smp_n       (beam_rst_smp_n[3]),
    .run             (beam_run[3])
  );

  ulbf_beam u_beam0 (
    .clk_fast       (clk_fast_gated),
    .clk_half       (clk_half),
    .clk_smp        (clk_smp),
    .rst_fast_n     (beam_rst_fast_n[0]),
    .rst_half_n     (beam_rst_half_n[0]),
    .rst_smp_n      (beam_rst_smp_n[0]),
    .run            (beam_run[0]),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_guard      (smp_guard),
    .smp_uplink     (smp_uplink),
    .smp_data       (smp_data),
    .wt_valid       (wt_valid[0]),
    .wt_word        (wt_word[0]),
    .wt_data        (wt_data[0]),
    .wt_preset      (wt_preset[0]),
    .cfg_guard_log2 (cfg_guard_log2),
    .cfg_agc_target (cfg_agc_target),
    .cfg_agc_shift  (cfg_agc_shift),
    .stat_agc_gain  (stat_agc_gain[0]),
    .stat_overflow  (stat_overflow[0]),
    .out_valid      (out_valid[0]),
    .out_first      (out_first[0]),
    .out_data       (out_data[31:0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  ulbf_beam u_beam1 (
    .clk_fast       (clk_fast_gated),
    .clk_half       (clk_half),
    .clk_smp        (clk_smp),
    .rst_fast_n     (beam_rst_fast_n[1]),
    .rst_half_n     (beam_rst_half_n[1]),
    .rst_smp_n      (beam_rst_smp_n[1]),
    .run            (beam_run[1]),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_guard      (smp_guard),
    .smp_uplink     (smp_uplink),
    .smp_data       (smp_data),
    .wt_valid       (wt_valid[1]),
    .wt_word        (wt_word[1]),
    .wt_data        (wt_data[1]),
    .wt_preset      (wt_preset[1]),
    .cfg_guard_log2 (cfg_guard_log2),
    .cfg_agc_target (cfg_agc_target),
    .cfg_agc_shift  (cfg_agc_shift),
    .stat_agc_gain  (stat_agc_gain[1]),
    .stat_overflow  (stat_overflow[1]),
    .out_valid      (out_valid[1]),
    .out_first      (out_first[1]),
    .out_data       (out_data[63:32]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  ulbf_beam u_beam2 (
    .clk_fast       (clk_fast_gated),
    .clk_half       (clk_half),
    .clk_smp        (clk_smp),
    .rst_fast_n     (beam_rst_fast_n[2]),
    .rst_half_n     (beam_rst_half_n[2]),
    .rst_smp_n      (beam_rst_smp_n[2]),
    .run            (beam_run[2]),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_guard      (smp_guard),
    .smp_uplink     (smp_uplink),
    .smp_data       (smp_data),
    .wt_valid       (wt_valid[2]),
    .wt_word        (wt_word[2]),
    .wt_data        (wt_data[2]),
    .wt_preset      (wt_preset[2]),
    .cfg_guard_log2 (cfg_guard_log2),
    .cfg_agc_target (cfg_agc_target),
    .cfg_agc_shift  (cfg_agc_shift),
    .stat_agc_gain  (stat_agc_gain[2]),
    .stat_overflow  (stat_overflow[2]),
    .out_valid      (out_valid[2]),
    .out_first      (out_first[2]),
    .out_data       (out_data[95:64]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  ulbf_beam u_beam3 (
    .clk_fast       (clk_fast_gated),
    .clk_half       (clk_half),
    .clk_smp        (clk_smp),
    .rst_fast_n     (beam_rst_fast_n[3]),
    .rst_half_n     (beam_rst_half_n[3]),
    .rst_smp_n      (beam_rst_smp_n[3]),
    .run            (beam_run[3]),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_guard      (smp_guard),
    .smp_uplink     (smp_uplink),
    .smp_data       (smp_data),
    .wt_valid       (wt_valid[3]),
    .wt_word        (wt_word[3]),
    .wt_data        (wt_data[3]),
    .wt_preset      (wt_preset[3]),
    .cfg_guard_log2 (cfg_guard_log2),
    .cfg_agc_target (cfg_agc_target),
    .cfg_agc_shift  (cfg_agc_shift),
    .stat_agc_gain  (stat_agc_gain[3]),
    .stat_overflow  (stat_overflow[3]),
    .out_valid      (out_valid[3]),
    .out_first      (out_first[3]),
    .out_data       (out_data[127:96]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // The top's own chains are stitched by the flow after synthesis.
  assign scan_out[19:16] = 4'd0;

  // ==========================================================================
  // Beams out
  // ==========================================================================

  ulbf_collector u_collector (
    .clk_smp     (clk_smp),
    .rst_smp_n   (rst_smp_n),
    .smp_running (smp_running),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_data    (out_data),
    .beam_tvalid (beam_tvalid),
    .beam_tuser  (beam_tuser),
    .beam_tdata  (beam_tdata)
  );

endmodule
