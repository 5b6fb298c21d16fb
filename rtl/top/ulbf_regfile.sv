// ============================================================================
// ulbf_regfile.sv -- registers and host access to the SRAMs
// ============================================================================

module ulbf_regfile (
  input  logic             clk_half,
  input  logic             rst_half_n,
  input  logic             running,
  input  logic             write_request,
  input  logic [15:0]      write_address,
  input  logic [31:0]      write_data,
  output logic             write_done,
  output logic [1:0]       write_response,
  input  logic             read_request,
  input  logic [15:0]      read_address,
  output logic             read_done,
  output logic [1:0]       read_response,
  output logic [31:0]      read_data,
  input  logic [7:0]       symbol_index,
  input  logic             sysref_error,
  output logic             sysref_error_clear,
  input  logic             guard_start,
  input  logic             guard_overrun,
  input  logic [3:0]       beam_overflow,
  input  logic [3:0][15:0] beam_gain,
  output logic             active_bank,
  output logic [3:0]       guard_log2,
  output logic [7:0]       agc_target,
  output logic [2:0]       agc_shift,
  input  logic             schedule_read,
  input  logic [7:0]       schedule_address,
  input  logic [4:0]       codebook_read,
  input  logic [4:0][7:0]  codebook_address,
  output logic             schedule_ce,
  output logic             schedule_we,
  output logic [7:0]       schedule_addr,
  input  logic [63:0]      schedule_rd,
  output logic [9:0]       codebook_ce,
  output logic [9:0]       codebook_we,
  output logic [9:0][7:0]  codebook_addr,
  input  logic [9:0][63:0] codebook_rd,
  output logic [63:0]      sram_wd
);

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [1:0]  DECERR = 2'b11;
  localparam logic [31:0] ID     = 32'h554C_4246;

  logic [15:0] address;
  logic        word_aligned;
  logic        high_half;
  logic        in_registers;
  logic [4:0]  register_index;
  logic        in_schedule;
  logic        in_codebook;
  logic        codebook_bank;
  logic [2:0]  codebook_word;
  logic        word_valid;
  logic        bank_active;

  logic        is_id;
  logic        is_control;
  logic        is_status;
  logic        is_agc_config;
  logic        is_symbol;
  logic        is_gain;
  logic        is_wdata_low;
  logic        is_register;

  logic        schedule_blocked;
  logic        write_go;
  logic        read_go;
  logic        sram_write;
  logic        sram_read;
  logic [9:0]  codebook_select;

  logic        swap_pending;
  logic        overrun_flag;
  logic [31:0] wdata_low;
  logic [31:0] register_data;
  logic [1:0]  access_response;

  logic        read_busy;
  logic        read_from_schedule;
  logic [3:0]  read_macro;
  logic        read_high_half;
  logic [63:0] read_word;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  // The port offers at most one of the two requests at a time, since a read
  // waits while a write is pending. An address that is not word aligned is
  // unlisted.
  assign address        = write_request ? write_address : read_address;
  assign word_aligned   = address[1:0] == 2'd0;
  assign high_half      = address[2];
  assign in_registers   = word_aligned & (address[15:7] == 9'd0);
  assign register_index = address[6:2];
  assign in_schedule    = word_aligned & (address[15:11] == 5'b00010);
  assign in_codebook    = word_aligned & address[15];
  assign codebook_bank  = address[14];
  assign codebook_word  = address[5:3];
  assign word_valid     = codebook_word < 3'd5;
  assign bank_active    = codebook_bank == active_bank;

  assign is_id         = in_registers & (register_index == 5'd0);
  assign is_control    = in_registers & (register_index == 5'd1);
  assign is_status     = in_registers & (register_index == 5'd2);
  assign is_agc_config = in_registers & (register_index == 5'd3);
  assign is_symbol     = in_registers & (register_index == 5'd4);
  assign is_gain       = in_registers & (register_index[4:2] == 3'b010);
  assign is_wdata_low  = in_registers & (register_index == 5'd16);
  assign is_register   = is_id | is_control | is_status | is_agc_config | is_symbol | is_gain | is_wdata_low;

  // A codebook write is judged at its SRAM write, the high half, so a low
  // half to the active bank still loads WDATA_LOW.
  always_comb begin
    if (is_register || in_schedule) begin
      access_response = OKAY;
    end else if (in_codebook && word_valid) begin
      access_response = (bank_active && (high_half || !write_request)) ? SLVERR : OKAY;
    end else begin
      access_response = DECERR;
    end
  end

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------

  // The sequencer owns the schedule SRAM in its read cycle, and a host
  // access to it waits. Host codebook accesses only reach the inactive bank.
  assign schedule_blocked = in_schedule & schedule_read;

  assign write_go = write_request & running & ~schedule_blocked;
  assign read_go  = read_request & running & ~read_busy & ~schedule_blocked;

  assign sram_write = write_go & high_half & (in_schedule | (in_codebook & word_valid & ~bank_active));
  assign sram_read  = read_go & (in_schedule | (in_codebook & word_valid & ~bank_active));

  always_comb begin
    for (int m = 0; m < 10; m++) begin
      codebook_select[m] = in_codebook & (codebook_bank == (m >= 5)) & (codebook_word == 3'(m % 5));
    end
  end

  // --------------------------------------------------------------------------
  // SRAM pins
  // --------------------------------------------------------------------------

  assign sram_wd = {write_data, wdata_low};

  assign schedule_ce   = schedule_read | ((sram_write | sram_read) & in_schedule);
  assign schedule_we   = sram_write & in_schedule;
  assign schedule_addr = schedule_read ? schedule_address : address[10:3];

  always_comb begin
    for (int m = 0; m < 10; m++) begin
      if (active_bank == (m >= 5)) begin
        codebook_ce[m] = codebook_read[m % 5];
        codebook_we[m] = 1'b0;
        codebook_addr[m] = codebook_address[m % 5];
      end else begin
        codebook_ce[m] = (sram_write | sram_read) & codebook_select[m];
        codebook_we[m] = sram_write & codebook_select[m];
        codebook_addr[m] = address[13:6];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  // A CONTROL write performed at the edge that captures ctl_guard is seen
  // by that strobe's start at h = 1. One performed at h = 1 stays pending.
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      active_bank <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (guard_start && swap_pending) begin
        active_bank <= ~active_bank;
      end
      swap_pending <= (swap_pending & ~guard_start) | (write_go & is_control & write_data[0]);
    end
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      guard_log2 <= 4'd4;
      agc_target <= 8'd192;
      agc_shift <= 3'd4;
      wdata_low <= 32'd0;
    end else if (write_go) begin
      if (is_control) begin
        guard_log2 <= write_data[7:4];
      end
      if (is_agc_config) begin
        agc_target <= write_data[7:0];
        agc_shift <= write_data[10:8];
      end
      if (is_wdata_low || ((in_schedule || (in_codebook && word_valid)) && !high_half)) begin
        wdata_low <= write_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status flags
  // --------------------------------------------------------------------------

  // A flag raised in the cycle of its clearing write stays set.
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      overrun_flag <= 1'b0;
    end else if (guard_overrun) begin
      overrun_flag <= 1'b1;
    end else if (write_go && is_status && write_data[3]) begin
      overrun_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      sysref_error_clear <= 1'b0;
    end else begin
      sysref_error_clear <= write_go & is_status & write_data[2];
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  always_comb begin
    register_data = 32'd0;
    if (is_id) begin
      register_data = ID;
    end
    // SWAP reads 0, so that a read-modify-write of GUARD_LOG2 cannot
    // request a second swap. STATUS shows the pending request.
    if (is_control) begin
      register_data = {24'd0, guard_log2, 4'd0};
    end
    if (is_status) begin
      register_data = {20'd0, beam_overflow, 4'd0, overrun_flag, sysref_error, swap_pending, active_bank};
    end
    if (is_agc_config) begin
      register_data = {21'd0, agc_shift, agc_target};
    end
    if (is_symbol) begin
      register_data = {24'd0, symbol_index};
    end
    if (is_gain) begin
      register_data = {16'd0, beam_gain[register_index[1:0]]};
    end
    if (is_wdata_low) begin
      register_data = wdata_low;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM read
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_half) begin
    if (!running) begin
      read_busy <= 1'b0;
    end else begin
      read_busy <= sram_read;
    end
  end

  always_ff @(posedge clk_half) begin
    if (sram_read) begin
      read_from_schedule <= in_schedule;
      read_macro <= {3'd0, codebook_bank} * 4'd5 + {1'b0, codebook_word};
      read_high_half <= high_half;
    end
  end

  assign read_word = read_from_schedule ? schedule_rd : codebook_rd[read_macro];

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  assign write_done     = write_go;
  assign write_response = access_response;

  always_comb begin
    read_done = 1'b0;
    read_response = OKAY;
    read_data = 32'd0;
    if (read_busy && running) begin
      read_done = 1'b1;
      read_data = read_high_half ? read_word[63:32] : read_word[31:0];
    end else if (read_go && !sram_read) begin
      read_done = 1'b1;
      read_response = access_response;
      if (access_response == OKAY) begin
        read_data = register_data;
      end
    end
  end

endmodule
