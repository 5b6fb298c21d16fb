// ============================================================================
// ulbf_sysref_align.sv -- divider alignment to sysref
// ============================================================================

module ulbf_sysref_align (
  input  logic       clk_root,
  input  logic       rst_n,
  input  logic       sysref,
  input  logic [1:0] phase,
  input  logic       error_clear,
  output logic       hold,
  output logic       aligned,
  output logic       error
);

  logic       sysref_sample;
  logic       sysref_last;
  logic       rising;
  logic       aligning;
  logic [1:0] hold_count;
  logic [1:0] settle_count;
  logic       error_set;
  logic       error_set_last;
  logic       clear_edge;

  // --------------------------------------------------------------------------
  // Sysref edge
  // --------------------------------------------------------------------------

  // Plain input registers without reset: they follow the pin, and the
  // reset synchronizer releases only after both have been clocked.
  always_ff @(posedge clk_root) begin
    sysref_sample <= sysref;
    sysref_last <= sysref_sample;
  end

  assign rising = sysref_sample & ~sysref_last;

  // --------------------------------------------------------------------------
  // Alignment
  // --------------------------------------------------------------------------

  // With R the edge that first samples sysref high, the edge after it sees
  // the count of R and holds the counter that many edges. The count after
  // edge R+7 is then 3, so clk_smp edges fall on R+8+4i. aligned rises at
  // R+4 in every case, after the last possible hold.
  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      aligning <= 1'b0;
      aligned <= 1'b0;
      hold_count <= 2'd0;
      settle_count <= 2'd0;
    end else if (rising && !aligning && !aligned) begin
      aligning <= 1'b1;
      hold_count <= phase;
      settle_count <= 2'd0;
    end else if (aligning) begin
      settle_count <= settle_count + 2'd1;
      if (hold_count != 2'd0) begin
        hold_count <= hold_count - 2'd1;
      end
      if (settle_count == 2'd2) begin
        aligning <= 1'b0;
        aligned <= 1'b1;
      end
    end
  end

  assign hold = hold_count[0] | hold_count[1];

  // --------------------------------------------------------------------------
  // Later sysref check
  // --------------------------------------------------------------------------

  // Once aligned, every sysref edge R' must see a count of 0 at R'.
  assign error_set = aligned & rising & (phase != 2'd0);

  // error_clear is high through the clk_half cycle after the clearing
  // write's edge P. It is taken at the clk_fast edge inside that cycle only,
  // and not over a flag set at P itself, so that a set at any clk_fast edge
  // from P on wins over the clear.
  assign clear_edge = ~phase[0];

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      error <= 1'b0;
      error_set_last <= 1'b0;
    end else begin
      error_set_last <= error_set;
      if (error_set) begin
        error <= 1'b1;
      end else if (error_clear && clear_edge && !error_set_last) begin
        error <= 1'b0;
      end
    end
  end

endmodule
