// ============================================================================
// ulbf_kit_cells.sv -- behavioural models of kit cells used in the RTL
// ============================================================================

// Only the project's own simulations read this file. Sign-off takes the
// cells' function from their Liberty instead.

// verilator lint_off DECLFILENAME

// ----------------------------------------------------------------------------
// Integrated clock gate
// ----------------------------------------------------------------------------

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// ----------------------------------------------------------------------------
// Test clock mux cells
// ----------------------------------------------------------------------------

module INVx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// ----------------------------------------------------------------------------
// Flip-flop with asynchronous set and reset
// ----------------------------------------------------------------------------

// RESETN forces QN high and SETN forces QN low. With both low, SETN wins,
// as in the cell's Liberty.
module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule
