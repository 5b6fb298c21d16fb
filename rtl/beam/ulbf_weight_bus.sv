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

  localparam int WORDS = 5;

  logic word_last;

  assign word_last = wt_valid & (wt_word == 3'd4);

  // ---------------------------------------------------------------------------
  // Words
  // ---------------------------------------------------------------------------

  // Words 5 to 7 match no register and are dropped.
  always_ff @(posedge clk_half) begin
    for (int w = 0; w < WORDS; w++) begin
      if (wt_valid && wt_word == 3'(w)) begin
        load_vector[64*w +: 64] <= wt_data;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (word_last) begin
      load_preset <= wt_preset;
    end
  end

  // ---------------------------------------------------------------------------
  // Completed load
  // ---------------------------------------------------------------------------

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
