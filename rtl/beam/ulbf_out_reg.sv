// ============================================================================
// ulbf_out_reg.sv -- beam output register
// ============================================================================

module ulbf_out_reg (
  input  logic               clk_smp,
  input  logic               rst_smp_n,
  input  logic               late_uplink_valid,
  input  logic               late_uplink_first,
  input  logic signed [15:0] beam_i,
  input  logic signed [15:0] beam_q,
  output logic               out_valid,
  output logic               out_first,
  output logic        [31:0] out_data
);

  logic        valid;
  logic        first;
  logic [31:0] data;

  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      valid <= 1'b0;
      first <= 1'b0;
    end else begin
      valid <= late_uplink_valid;
      first <= late_uplink_first;
    end
  end

  always_ff @(posedge clk_smp) begin
    data <= {beam_q, beam_i} & {32{late_uplink_valid}};
  end

  // The reset level gates the port as well, so nothing is offered in the
  // first cycle of a reset, before the registers have seen an edge.
  assign out_valid = valid & rst_smp_n;
  assign out_first = first & rst_smp_n;
  assign out_data  = data & {32{rst_smp_n}};

endmodule
