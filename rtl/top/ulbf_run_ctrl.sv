// ============================================================================
// ulbf_run_ctrl.sv -- partition clock enable and settings shadow
// ============================================================================

module ulbf_run_ctrl (
  input  logic       clk_smp,
  input  logic       clk_half,
  input  logic       rst_smp_n,
  input  logic       rst_half_n,
  input  logic       guard_strobe,
  input  logic       guard_busy,
  input  logic       guard_marker,
  input  logic       uplink_marker,
  input  logic [3:0] guard_log2,
  input  logic [7:0] agc_target,
  input  logic [2:0] agc_shift,
  output logic       run,
  output logic       run_next,
  output logic [3:0] cfg_guard_log2,
  output logic [7:0] cfg_agc_target,
  output logic [2:0] cfg_agc_shift
);

  localparam logic [8:0] GUARD_TIMEOUT = 9'd511;

  logic       window_open;
  logic [8:0] guard_age;
  logic       timed_out;
  logic [2:0] drain_count;

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  // Only a captured ctl_guard raises run, at the next edge. The marker
  // delay, the guard window and the uplink slots keep it high. After the
  // last uplink slot (captured at T) run falls at edge T+9, so the partition
  // gates, which take run without a register, pass edge T+9 last. By then
  // the partition has registered out_valid low (T+7), and its interpolator
  // and AGC have stepped through slot T+7 and no further.
  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      window_open <= 1'b0;
    end else if (guard_marker) begin
      window_open <= 1'b1;
    end else if (uplink_marker || timed_out) begin
      window_open <= 1'b0;
    end
  end

  // Uplink time-out
  // A guard that no uplink follows would keep the trees on through the
  // downlink, so the window closes at edge g+512, with g the edge that
  // captured the last ctl_guard. That is well past the longest guard window
  // (256 slots) plus the strobe lead (8) and the drain (9).
  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      guard_age <= GUARD_TIMEOUT;
    end else if (guard_strobe) begin
      guard_age <= 9'd1;
    end else if (guard_age != GUARD_TIMEOUT) begin
      guard_age <= guard_age + 9'd1;
    end
  end

  assign timed_out = window_open & (guard_age == GUARD_TIMEOUT);

  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      drain_count <= 3'd0;
    end else if (uplink_marker) begin
      drain_count <= 3'd7;
    end else if (drain_count != 3'd0) begin
      drain_count <= drain_count - 3'd1;
    end
  end

  assign run_next = guard_busy | (run & ((window_open & ~timed_out) | uplink_marker | (drain_count != 3'd0)));

  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      run <= 1'b0;
    end else begin
      run <= run_next;
    end
  end

  // --------------------------------------------------------------------------
  // Settings shadow
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      cfg_guard_log2 <= 4'd4;
      cfg_agc_target <= 8'd192;
      cfg_agc_shift <= 3'd4;
    end else if (!run) begin
      cfg_guard_log2 <= guard_log2;
      cfg_agc_target <= agc_target;
      cfg_agc_shift <= agc_shift;
    end
  end

endmodule
