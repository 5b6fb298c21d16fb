// ============================================================================
// ulbf_collector.sv -- beam output register
// ============================================================================

module ulbf_collector (
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic         smp_running,
  input  logic [3:0]   out_valid,
  input  logic [3:0]   out_first,
  input  logic [127:0] out_data,
  output logic         beam_tvalid,
  output logic         beam_tuser,
  output logic [127:0] beam_tdata
);

  logic         tvalid_reg;
  logic         tuser_reg;
  logic [127:0] tdata_reg;

  // The four partitions run in lock step, so their markers agree. They are
  // combined so that every partition's marker reaches the port.
  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      tvalid_reg <= 1'b0;
      tuser_reg <= 1'b0;
    end else begin
      tvalid_reg <= &out_valid;
      tuser_reg <= &out_first;
    end
  end

  always_ff @(posedge clk_smp) begin
    tdata_reg <= out_data;
  end

  // The root reset takes the stream idle at the first clk_smp edge after
  // rst_n falls, and the data is zero whenever valid is low.
  assign beam_tvalid = tvalid_reg & smp_running;
  assign beam_tuser  = tuser_reg & smp_running;
  assign beam_tdata  = tdata_reg & {128{smp_running}};

endmodule
