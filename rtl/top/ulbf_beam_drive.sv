// ============================================================================
// ulbf_beam_drive.sv -- run and reset registers of one partition
// ============================================================================

// Each partition takes run and its resets at the clock gates beside its
// clock pins, one clk_fast cycle after they are launched. A copy of these
// registers for each partition stands beside that partition's pins, where a
// single set at the south end could not reach all four in time. Every copy
// takes the same next state as the top's own register, so all copies and
// the original hold the same value in every cycle.
module ulbf_beam_drive (
  input  logic clk_fast,
  input  logic clk_half,
  input  logic clk_smp,
  input  logic release_domains,
  input  logic run_rst_n,
  input  logic run_next,
  output logic rst_fast_n,
  output logic rst_half_n,
  output logic rst_smp_n,
  output logic run
);

  always_ff @(posedge clk_fast) begin
    rst_fast_n <= release_domains;
  end

  always_ff @(posedge clk_half) begin
    rst_half_n <= release_domains;
  end

  always_ff @(posedge clk_smp) begin
    rst_smp_n <= release_domains;
  end

  always_ff @(posedge clk_smp) begin
    if (!run_rst_n) begin
      run <= 1'b0;
    end else begin
      run <= run_next;
    end
  end

endmodule
