// ============================================================================
// power_up_tb.sv -- the top's reset from given power-up states
// ============================================================================

// One trial a simulation: +trial=N picks a power-up state. Trials 0 to
// FIXED_TRIALS-1 are listed below; later ones draw the state from N. At
// time 0, before the first clk_fast edge, the bench gives the registers of
// the divider clear, the reset gating, the phase counter, the sysref hold
// and the beam stream their power-up values; every other register starts
// unknown. rst_n and s_axil_aresetn are low from time 0, held together for
// 8 to 30 clk_fast cycles, then released together or one 6 cycles before
// the other. No sysref comes, so the domains stay in reset to the end.
//
// Checks, from the specification's resets and clocks section:
//  - beam_tvalid, beam_tuser and beam_tdata are 0 at every clk_fast falling
//    edge from the first clk_smp edge or the first divider clear, whichever
//    comes first, to the end of the trial, through the restart;
//  - half_running is 0 and no SRAM has ce_in and we_in high at every
//    clk_fast falling edge from the first clk_half edge or the first clear
//    on;
//  - where half_rst_n_sync or smp_rst_n_sync does not hold the reset at
//    power-up, the divider clear comes 12 clk_fast edges or more after both
//    hold it;
//  - the divided clocks run again after the release.

`timescale 1ns/1ps

module power_up_tb;

  localparam real PERIOD       = 0.813802;
  localparam int  FIXED_TRIALS = 8;
  localparam int  TAIL_EDGES   = 64;
  localparam int  RUN_LIMIT    = 40;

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
  // Power-up state
  // ==========================================================================

  typedef struct packed {
    logic [11:0]  clear_delay;
    logic         divider_rst_n;
    logic         half_rst_n_sync;
    logic         smp_rst_n_sync;
    logic         rst_half_n;
    logic         rst_smp_n;
    logic         release_domains;
    logic [1:0]   phase;
    logic [1:0]   hold_count;
    logic         tvalid_reg;
    logic         tuser_reg;
    logic [127:0] tdata_reg;
    logic [7:0]   reset_cycles;
    logic [1:0]   order;          // 0 together, 1 rst_n first, 2 s_axil_aresetn first
  } state_t;

  // The first three delay values are those of the fault report; the gating
  // registers and the stream registers power up out of reset.
  function automatic state_t fixed_state(int trial);
    state_t s;
    case (trial)
      0, 4:    s.clear_delay = 12'b000111111111;
      1:       s.clear_delay = 12'b010111111111;
      2:       s.clear_delay = 12'b011011111111;
      5:       s.clear_delay = 12'b011111111111;
      6:       s.clear_delay = 12'b001111111111;
      default: s.clear_delay = 12'b111111111111;
    endcase
    s.divider_rst_n   = trial == 7;
    s.half_rst_n_sync = 1;
    s.smp_rst_n_sync  = trial != 6;
    s.rst_half_n      = 1;
    s.rst_smp_n       = 1;
    s.release_domains = 1;
    s.phase           = 2'(trial == 4 ? 1 : 0);
    s.hold_count      = 0;
    s.tvalid_reg      = trial != 1;
    s.tuser_reg       = 1;
    s.tdata_reg       = {32'hbae3e728, 32'h254e7c4c, 32'h4f8df52b, 32'h6331b0b5};
    s.reset_cycles    = 8'(8 + (trial * 7) % 23);
    s.order           = 2'(trial % 3);
    return s;
  endfunction

  // Drawn states: the delay line has a run of ones at its low end in half
  // of them, since that is the state that ends the count early.
  function automatic state_t drawn_state();
    state_t s;
    int ones;
    s.clear_delay = 12'($urandom);
    if ($urandom_range(0, 1)) begin
      ones = $urandom_range(6, 12);
      s.clear_delay = s.clear_delay | 12'((1 << ones) - 1);
    end
    s.divider_rst_n   = 1'($urandom);
    s.half_rst_n_sync = 1'($urandom);
    s.smp_rst_n_sync  = 1'($urandom);
    s.rst_half_n      = 1'($urandom);
    s.rst_smp_n       = 1'($urandom);
    s.release_domains = 1'($urandom);
    s.phase           = 2'($urandom);
    s.hold_count      = 2'($urandom);
    s.tvalid_reg      = 1'($urandom);
    s.tuser_reg       = 1'($urandom);
    s.tdata_reg       = {$urandom, $urandom, $urandom, $urandom};
    s.reset_cycles    = 8'($urandom_range(8, 30));
    s.order           = 2'($urandom_range(0, 2));
    return s;
  endfunction

  int     trial = 0;
  state_t state;

  initial begin : power_up
    int seed;
    void'($value$plusargs("trial=%d", trial));
    seed = trial;
    void'($urandom(seed));
    state = trial < FIXED_TRIALS ? fixed_state(trial) : drawn_state();
    dut.u_reset_seq.clear_delay     = state.clear_delay;
    dut.u_reset_seq.divider_rst_n   = state.divider_rst_n;
    dut.u_reset_seq.half_rst_n_sync = state.half_rst_n_sync;
    dut.u_reset_seq.smp_rst_n_sync  = state.smp_rst_n_sync;
    dut.u_reset_seq.rst_half_n      = state.rst_half_n;
    dut.u_reset_seq.rst_smp_n       = state.rst_smp_n;
    dut.u_reset_seq.release_domains = state.release_domains;
    dut.u_clock_gen.phase           = state.phase;
    dut.u_sysref_align.hold_count   = state.hold_count;
    dut.u_collector.tvalid_reg      = state.tvalid_reg;
    dut.u_collector.tuser_reg       = state.tuser_reg;
    dut.u_collector.tdata_reg       = state.tdata_reg;
    // Falling from unknown, the resets reach the synchronizers'
    // asynchronous inputs as the level of a power-on does.
    rst_n          = 0;
    s_axil_aresetn = 0;
  end

  // ==========================================================================
  // Clock
  // ==========================================================================

  // Edge n of clk_fast is its n-th rising edge; the count is updated in the
  // edge's own step.
  int fast_edge = 0;

  initial begin
    forever begin
      #(PERIOD / 2);
      clk_fast = 1;
      fast_edge = fast_edge + 1;
      #(PERIOD / 2);
      clk_fast = 0;
    end
  end

  initial begin
    forever #5.0 scan_clk = ~scan_clk;
  end

  // ==========================================================================
  // Observation
  // ==========================================================================

  int  errors = 0;
  int  first_smp_edge = -1;
  int  first_half_edge = -1;
  int  clear_edge = -1;
  int  acks_edge = -1;
  int  release_edge = -1;
  int  smp_edges_after_release = 0;
  bit  acks_at_power_up;

  task automatic miss(string message);
    errors++;
    if (errors <= 10) begin
      $display("POWERUP FAIL trial %0d: %s", trial, message);
    end
  endtask

  always @(posedge dut.clk_smp) begin
    if (first_smp_edge < 0) begin
      first_smp_edge = fast_edge;
    end
    if (release_edge >= 0) begin
      smp_edges_after_release++;
    end
  end

  wire [10:0] sram_writes = {
    dut.u_schedule_ram.ce_in & dut.u_schedule_ram.we_in,
    dut.u_bank0_ram0.ce_in & dut.u_bank0_ram0.we_in, dut.u_bank0_ram1.ce_in & dut.u_bank0_ram1.we_in,
    dut.u_bank0_ram2.ce_in & dut.u_bank0_ram2.we_in, dut.u_bank0_ram3.ce_in & dut.u_bank0_ram3.we_in,
    dut.u_bank0_ram4.ce_in & dut.u_bank0_ram4.we_in,
    dut.u_bank1_ram0.ce_in & dut.u_bank1_ram0.we_in, dut.u_bank1_ram1.ce_in & dut.u_bank1_ram1.we_in,
    dut.u_bank1_ram2.ce_in & dut.u_bank1_ram2.we_in, dut.u_bank1_ram3.ce_in & dut.u_bank1_ram3.we_in,
    dut.u_bank1_ram4.ce_in & dut.u_bank1_ram4.we_in
  };

  always @(posedge dut.clk_half) begin
    if (first_half_edge < 0) begin
      first_half_edge = fast_edge;
    end
  end

  always @(negedge clk_fast) begin
    if (dut.divider_clear !== 1'b0 && dut.divider_clear !== 1'b1) begin
      miss($sformatf("divider_clear %b after clk_fast edge %0d", dut.divider_clear, fast_edge));
    end
    if (dut.divider_clear === 1'b1 && clear_edge < 0) begin
      clear_edge = fast_edge;
    end
    if (acks_edge < 0 && dut.u_reset_seq.half_rst_n_sync === 1'b0
        && dut.u_reset_seq.smp_rst_n_sync === 1'b0) begin
      acks_edge = fast_edge;
    end
    // What the next clk_half edge takes: the gating level and the SRAM pins
    if (first_half_edge >= 0 || clear_edge >= 0) begin
      if (dut.half_running !== 1'b0) begin
        miss($sformatf("half_running %b after clk_fast edge %0d (first clk_half edge %0d, first clear %0d)",
                       dut.half_running, fast_edge, first_half_edge, clear_edge));
      end
      if (sram_writes !== 11'd0) begin
        miss($sformatf("SRAM writes %b after clk_fast edge %0d", sram_writes, fast_edge));
      end
    end
    if (first_smp_edge >= 0 || clear_edge >= 0) begin
      if (beam_tvalid !== 1'b0 || beam_tuser !== 1'b0 || beam_tdata !== 128'd0) begin
        miss($sformatf("beam_tvalid %b beam_tuser %b beam_tdata %h after clk_fast edge %0d (first clk_smp edge %0d, first clear %0d)",
                       beam_tvalid, beam_tuser, beam_tdata, fast_edge, first_smp_edge, clear_edge));
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : stimulus
    #0.001;
    acks_at_power_up = state.half_rst_n_sync == 1'b0 && state.smp_rst_n_sync == 1'b0;
    // A clear that the power-up state gives before the first edge
    #(PERIOD / 4);
    if (dut.divider_clear === 1'b1) begin
      clear_edge = 0;
    end

    // Both resets low from time 0 for reset_cycles edges, then released
    while (fast_edge < state.reset_cycles) begin
      @(posedge clk_fast);
    end
    #(PERIOD / 3);
    if (state.order != 2) rst_n = 1;
    if (state.order != 1) s_axil_aresetn = 1;
    release_edge = fast_edge;
    repeat (6) @(posedge clk_fast);
    #(PERIOD / 3);
    rst_n = 1;
    s_axil_aresetn = 1;

    while (fast_edge < release_edge + TAIL_EDGES) begin
      @(posedge clk_fast);
    end
    @(negedge clk_fast);

    // The clear's distance from the gating registers' reset
    if (clear_edge >= 0 && !acks_at_power_up) begin
      if (acks_edge < 0 || clear_edge - acks_edge < 12) begin
        miss($sformatf("divider cleared after clk_fast edge %0d, %0d edges after half_rst_n_sync and smp_rst_n_sync both held the reset (edge %0d), expected 12 or more",
                       clear_edge, clear_edge - acks_edge, acks_edge));
      end
    end
    if (smp_edges_after_release == 0) begin
      miss("no clk_smp edge after the release");
    end
    if (first_smp_edge < 0 && clear_edge < 0) begin
      miss("neither a clk_smp edge nor a divider clear, so nothing was checked");
    end

    $display("trial %0d: clear_delay %b, divider_rst_n %b, half/smp gating %b%b, phase %0d, hold %0d, stream %b%b, resets low %0d edges, order %0d: first clk_smp edge %0d, gating registers in reset from edge %0d, divider cleared from edge %0d, %0d clk_smp edges after the release",
             trial, state.clear_delay, state.divider_rst_n, state.half_rst_n_sync, state.smp_rst_n_sync,
             state.phase, state.hold_count, state.tvalid_reg, state.tuser_reg, state.reset_cycles,
             state.order, first_smp_edge, acks_edge, clear_edge, smp_edges_after_release);
    if (errors == 0) begin
      $display("POWERUP PASS trial %0d", trial);
    end else begin
      $display("POWERUP FAIL trial %0d: %0d misses", trial, errors);
    end
    $finish;
  end

  initial begin : watchdog
    #(PERIOD * (RUN_LIMIT + 30 + 6 + TAIL_EDGES + 20));
    $display("POWERUP FAIL trial %0d: watchdog at clk_fast edge %0d", trial, fast_edge);
    $finish;
  end

endmodule
