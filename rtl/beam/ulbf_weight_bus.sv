// ============================================================================
// ulbf_weight_bus.sv -- weight bus word registers
// ============================================================================

module ulbf_weight_bus (
  input  logic         clk_half,
  input  logic         rst_half_n,
  input  logic         slot_edge,
  input  logic         wt_valid,
  input  logic [2:0]   wt_word,
  input  logic [63:0]  wt_data,
  input  logic [7:0]   wt_preset,
  output logic         load_valid,
  output logic [319:0] load_vector,
  output logic [7:0]   load_preset
);

  localparam int HELD_WORDS = 4;

  logic [255:0] held_words;
  logic         word_last;

  assign word_last = wt_valid & (wt_word == 3'd4);

  // ---------------------------------------------------------------------------
  // Words 0 to 3
  // ---------------------------------------------------------------------------

  // Words 5 to 7 match no register and are dropped.
  always_ff @(posedge clk_half) begin
    for (int w = 0; w < HELD_WORDS; w++) begin
      if (wt_valid && wt_word == 3'(w)) begin
        held_words[64*w +: 64] <= wt_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completed load
  // ---------------------------------------------------------------------------

  // Word 4 copies the whole vector out of the word registers, because the
  // next load may start before this one enters the stage buffer.
  always_ff @(posedge clk_half) begin
    if (word_last) begin
      load_vector <= {wt_data, held_words};
      load_preset <= wt_preset;
    end
  end

  // A load completed on a slot edge waits for the next step.
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      load_valid <= 1'b0;
    end else if (word_last) begin
      load_valid <= 1'b1;
    end else if (slot_edge) begin
      load_valid <= 1'b0;
    end
  end

endmodule
