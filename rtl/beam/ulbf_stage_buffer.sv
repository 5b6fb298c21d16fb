// ============================================================================
// ulbf_stage_buffer.sv -- staged weight vectors with their presets
// ============================================================================

module ulbf_stage_buffer #(
  parameter int WEIGHT_STAGES = 2
) (
  input  logic         clk_half,
  input  logic         rst_half_n,
  input  logic         slot_edge,
  input  logic         pop,
  input  logic         load_valid,
  input  logic [319:0] load_vector,
  input  logic [7:0]   load_preset,
  output logic         head_valid,
  output logic [319:0] head_vector,
  output logic [7:0]   head_preset,
  output logic         overflow
);

  localparam logic [2:0] DEPTH = 3'(WEIGHT_STAGES);

  logic [319:0] entry_vector [WEIGHT_STAGES];
  logic [7:0]   entry_preset [WEIGHT_STAGES];
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;
  logic [2:0]   count;
  logic [2:0]   count_after_pop;
  logic         load_accept;

  // ---------------------------------------------------------------------------
  // Pop, then load
  // ---------------------------------------------------------------------------

  assign count_after_pop = count - {2'b0, pop};
  assign load_accept     = load_valid & (count_after_pop != DEPTH);
  assign head_valid      = count != 3'd0;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      count         <= 3'd0;
      overflow      <= 1'b0;
    end else if (slot_edge) begin
      if (pop) begin
        read_pointer <= (read_pointer == 2'(WEIGHT_STAGES - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      if (load_accept) begin
        write_pointer <= (write_pointer == 2'(WEIGHT_STAGES - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      count <= count_after_pop + {2'b0, load_accept};
      if (load_valid && !load_accept) begin
        overflow <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_half) begin
    for (int e = 0; e < WEIGHT_STAGES; e++) begin
      if (slot_edge && load_accept && write_pointer == 2'(e)) begin
        entry_vector[e] <= load_vector;
        entry_preset[e] <= load_preset;
      end
    end
  end

  always_comb begin
    head_vector = entry_vector[0];
    head_preset = entry_preset[0];
    for (int e = 1; e < WEIGHT_STAGES; e++) begin
      if (read_pointer == 2'(e)) begin
        head_vector = entry_vector[e];
        head_preset = entry_preset[e];
      end
    end
  end

endmodule
