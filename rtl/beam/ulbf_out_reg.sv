// ============================================================================
// ulbf_out_reg.sv -- beam output register
// ============================================================================

module ulbf_out_reg (
  input  logic               clk_half,
  input  logic               clk_smp,
  input  logic               rst_fast_n,
  input  logic               rst_half_n,
  input  logic               rst_smp_n,
  input  logic               late_uplink_valid,
  input  logic               late_uplink_first,
  input  logic signed [15:0] beam_i,
  input  logic signed [15:0] beam_q,
  input  logic               beam_clean,
  output logic               out_valid,
  output logic               out_first,
  output logic        [31:0] out_data
);

  logic        valid;
  logic        first;
  logic [31:0] data;
  logic        offered;
  logic        fast_released;
  logic        port_enable;

  // A sum that rst_fast_n met in the array is withheld with its slot.
  assign offered = late_uplink_valid & beam_clean;

  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      valid <= 1'b0;
      first <= 1'b0;
    end else begin
      valid <= offered;
      first <= late_uplink_first & beam_clean;
    end
  end

  always_ff @(posedge clk_smp) begin
    data <= {beam_q, beam_i} & {32{offered}};
  end

  // Port gating
  // rst_fast_n is taken on clk_half before it gates the port, because its
  // clk_fast input budget and the clk_smp output budget together exceed one
  // clk_fast cycle.
  always_ff @(posedge clk_half) begin
    fast_released <= rst_fast_n;
  end

  // The two other reset levels gate the port directly, so nothing is
  // offered in the first cycle of their reset, before any register has seen
  // an edge.
  assign port_enable = rst_smp_n & rst_half_n & fast_released;

  assign out_valid = valid & port_enable;
  assign out_first = first & port_enable;
  assign out_data  = data & {32{port_enable}};

endmodule
