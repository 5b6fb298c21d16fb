// ============================================================================
// ulbf_sequencer.sv -- symbol index, schedule fetch and weight loads
// ============================================================================

module ulbf_sequencer (
  input  logic            clk_smp,
  input  logic            clk_half,
  input  logic            rst_smp_n,
  input  logic            rst_half_n,
  input  logic            symbol_strobe,
  input  logic            frame_strobe,
  input  logic            guard_strobe,
  input  logic            active_bank,
  output logic [7:0]      symbol_index,
  output logic            guard_start,
  output logic            guard_overrun,
  output logic            schedule_read,
  output logic [7:0]      schedule_address,
  input  logic [63:0]     schedule_data,
  output logic [4:0]      codebook_read,
  output logic [4:0][7:0] codebook_address,
  input  logic [9:0][63:0] codebook_data,
  output logic [3:0]      wt_valid,
  output logic [3:0][2:0] wt_word,
  output logic [3:0][63:0] wt_data,
  output logic [3:0][7:0] wt_preset
);

  logic [7:0]       index_next;
  logic [3:0]       guard_gap;
  logic             gap_ok;
  logic             slot_toggle;
  logic             slot_toggle_seen;
  logic             mid_slot;

  logic             entry_valid;
  logic [23:0]      index_queue;
  logic [1:0]       queue_count;
  logic [3:0][7:0]  preset_hold;

  logic [4:0][1:0]  read_beam;
  logic [4:0]       data_valid;
  logic [4:0][1:0]  data_beam;
  logic [4:0][63:0] bank_data;

  // --------------------------------------------------------------------------
  // Symbol index
  // --------------------------------------------------------------------------

  always_comb begin
    index_next = symbol_index;
    if (symbol_strobe) begin
      if (frame_strobe) begin
        index_next = 8'd0;
      end else begin
        index_next = symbol_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      symbol_index <= 8'd0;
    end else begin
      symbol_index <= index_next;
    end
  end

  // --------------------------------------------------------------------------
  // Guard spacing
  // --------------------------------------------------------------------------

  // Slots since the last captured strobe, saturating at 8. Every strobe
  // restarts the count, loaded or not.
  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      guard_gap <= 4'd8;
    end else if (guard_strobe) begin
      guard_gap <= 4'd1;
    end else if (guard_gap != 4'd8) begin
      guard_gap <= guard_gap + 4'd1;
    end
  end

  assign gap_ok = guard_gap[3];

  // --------------------------------------------------------------------------
  // Slot phase on clk_half
  // --------------------------------------------------------------------------

  // slot_toggle flips at every clk_smp edge. At the clk_half edge between
  // two clk_smp edges (h odd) it differs from its clk_half copy.
  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      slot_toggle <= 1'b0;
    end else begin
      slot_toggle <= ~slot_toggle;
    end
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      slot_toggle_seen <= 1'b0;
    end else begin
      slot_toggle_seen <= slot_toggle;
    end
  end

  assign mid_slot = slot_toggle ^ slot_toggle_seen;

  // Strobe events at h = 1, one clk_half cycle each
  assign guard_start   = mid_slot & guard_strobe & gap_ok;
  assign guard_overrun = mid_slot & guard_strobe & ~gap_ok;

  // --------------------------------------------------------------------------
  // Schedule read
  // --------------------------------------------------------------------------

  // Entry (index + 1), with the index as a ctl_symbol of the same slot
  // leaves it. The schedule SRAM reads at h = 2.
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      schedule_read <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      schedule_read <= guard_start;
      entry_valid <= schedule_read;
    end
  end

  always_ff @(posedge clk_half) begin
    if (guard_start) begin
      schedule_address <= index_next + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Codebook read chain
  // --------------------------------------------------------------------------

  // Macro 0 is given beam 0 at h = 3 straight from the schedule word, then
  // beams 1 to 3. Macro w repeats macro w-1 one cycle later, so macro w
  // reads beam b at h = 4+b+w.
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      codebook_read[0] <= 1'b0;
      queue_count <= 2'd0;
    end else if (entry_valid) begin
      codebook_read[0] <= 1'b1;
      queue_count <= 2'd3;
    end else if (queue_count != 2'd0) begin
      codebook_read[0] <= 1'b1;
      queue_count <= queue_count - 2'd1;
    end else begin
      codebook_read[0] <= 1'b0;
    end
  end

  always_ff @(posedge clk_half) begin
    if (entry_valid) begin
      codebook_address[0] <= schedule_data[7:0];
      read_beam[0] <= 2'd0;
      index_queue <= {schedule_data[55:48], schedule_data[39:32], schedule_data[23:16]};
      preset_hold[0] <= schedule_data[15:8];
      preset_hold[1] <= schedule_data[31:24];
      preset_hold[2] <= schedule_data[47:40];
      preset_hold[3] <= schedule_data[63:56];
    end else if (queue_count != 2'd0) begin
      codebook_address[0] <= index_queue[7:0];
      read_beam[0] <= read_beam[0] + 2'd1;
      index_queue <= {8'd0, index_queue[23:8]};
    end
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      codebook_read[4:1] <= 4'd0;
    end else begin
      codebook_read[4:1] <= codebook_read[3:0];
    end
  end

  always_ff @(posedge clk_half) begin
    codebook_address[4:1] <= codebook_address[3:0];
    read_beam[4:1] <= read_beam[3:0];
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // A macro's output is valid in the cycle after its read and only then.
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      data_valid <= 5'd0;
    end else begin
      data_valid <= codebook_read;
    end
  end

  always_ff @(posedge clk_half) begin
    data_beam <= read_beam;
  end

  // The bank swaps only at a loading strobe, so it is steady through a load.
  always_comb begin
    for (int w = 0; w < 5; w++) begin
      if (active_bank) begin
        bank_data[w] = codebook_data[5 + w];
      end else begin
        bank_data[w] = codebook_data[w];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Weight buses
  // --------------------------------------------------------------------------

  // Beam b's bus takes word w at h = 5+b+w, and the partition captures it
  // at the next clk_half edge. The preset goes with word 4.
  for (genvar b = 0; b < 4; b++) begin : g_bus
    logic [4:0]  word_hit;
    logic [2:0]  word_index;
    logic [63:0] word_data;

    always_comb begin
      word_index = 3'd0;
      word_data = 64'd0;
      for (int w = 0; w < 5; w++) begin
        word_hit[w] = data_valid[w] & (data_beam[w] == b[1:0]);
        if (word_hit[w]) begin
          word_index = w[2:0];
          word_data = bank_data[w];
        end
      end
    end

    always_ff @(posedge clk_half) begin
      if (!rst_half_n) begin
        wt_valid[b] <= 1'b0;
        wt_word[b] <= 3'd0;
        wt_preset[b] <= 8'd0;
      end else begin
        wt_valid[b] <= |word_hit;
        wt_word[b] <= word_index;
        if (word_hit[4]) begin
          wt_preset[b] <= preset_hold[b];
        end
      end
    end

    always_ff @(posedge clk_half) begin
      wt_data[b] <= word_data;
    end
  end

endmodule
