// ============================================================================
// ulbf_phase_track.sv -- slot phase seen from clk_fast and clk_half
// ============================================================================

module ulbf_phase_track (
  input  logic       clk_fast,
  input  logic       clk_half,
  input  logic       clk_smp,
  input  logic       rst_half_n,
  input  logic       rst_smp_n,
  output logic [3:0] fast_phase,
  output logic       slot_edge
);

  logic smp_toggle;
  logic fast_toggle;
  logic fast_toggle_last;
  logic half_toggle;
  logic half_toggle_last;
  logic half_aligned;

  // ---------------------------------------------------------------------------
  // clk_smp toggle
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      smp_toggle <= 1'b0;
    end else begin
      smp_toggle <= ~smp_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // clk_fast phase
  // ---------------------------------------------------------------------------

  // fast_phase is one-hot and names the selection phase of the next clk_fast
  // edge. The toggle is first seen changed at the second clk_fast edge after a
  // clk_smp edge, which makes the following edge phase 2. Between changes the
  // ring rotates, so it also holds its phase while the toggle is in reset.
  // These registers take no rst_fast_n, because a ring restarted at an
  // arbitrary edge would select the wrong antennas for up to five edges after
  // the release.
  always_ff @(posedge clk_fast) begin
    fast_toggle      <= smp_toggle;
    fast_toggle_last <= fast_toggle;
    if (fast_toggle != fast_toggle_last) begin
      fast_phase <= 4'b0100;
    end else begin
      fast_phase <= {fast_phase[2:0], fast_phase[3]};
    end
  end

  // ---------------------------------------------------------------------------
  // clk_half slot edge
  // ---------------------------------------------------------------------------

  // slot_edge is high in the clk_half cycle that ends on a clk_smp edge. The
  // toggle copies differ in exactly that cycle.
  assign half_aligned = half_toggle ^ half_toggle_last;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      half_toggle      <= 1'b0;
      half_toggle_last <= 1'b0;
      slot_edge        <= 1'b0;
    end else begin
      half_toggle      <= smp_toggle;
      half_toggle_last <= half_toggle;
      if (half_aligned) begin
        slot_edge <= 1'b0;
      end else begin
        slot_edge <= ~slot_edge;
      end
    end
  end

endmodule
