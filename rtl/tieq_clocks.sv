// ============================================================================
// tieq_clocks.sv  Clock root, phase counter and resets
// ============================================================================

module tieq_clocks (
  input  logic       clk_dsp,
  input  logic       dsp_rst_n,
  input  logic       test_mode,
  input  logic       frame_captured,
  output logic       clk_dsp_root,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic [1:0] cnt,
  output logic       rst_div,
  output logic       locked,
  output logic       frame_error,
  output logic       acq_phase
);

  // --------------------------------------------------------------------------
  // Root cells
  // --------------------------------------------------------------------------

  logic div2_enable;
  logic div4_enable;

  tieq_clock_buffer u_dsp_root (
    .clk          (clk_dsp),
    .buffered_clk (clk_dsp_root)
  );

  tieq_clock_gate u_div2_gate (
    .clk         (clk_dsp),
    .enable      (div2_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_div2)
  );

  tieq_clock_gate u_div4_gate (
    .clk         (clk_dsp),
    .enable      (div4_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_div4)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizer
  // --------------------------------------------------------------------------

  logic rst_dsp;

  tieq_reset_sync u_dsp_reset_sync (
    .clk         (clk_dsp_root),
    .rst_n_async (dsp_rst_n),
    .rst         (rst_dsp)
  );

  // --------------------------------------------------------------------------
  // Phase counter and lock
  // --------------------------------------------------------------------------

  logic lock_load;

  assign lock_load = frame_captured & ~locked & ~rst_dsp;

  // The counter has no reset, so the divided clocks keep running through
  // every reset and their domains see their synchronous reset. The lock
  // loads 1 at the edge after the frame start, which makes cnt the cycle
  // number modulo 4 from then on.
  always_ff @(posedge clk_dsp_root) begin
    if (lock_load) begin
      cnt <= 2'd1;
    end else begin
      cnt <= cnt + 2'd1;
    end
  end

  always_ff @(posedge clk_dsp_root) begin
    if (rst_dsp) begin
      locked <= 1'b0;
    end else if (lock_load) begin
      locked <= 1'b1;
    end
  end

  always_ff @(posedge clk_dsp_root) begin
    if (rst_dsp) begin
      frame_error <= 1'b0;
    end else if (locked && frame_captured && cnt != 2'd0) begin
      frame_error <= 1'b1;
    end
  end

  // Both gates stay closed in the cycle of the load, so the load can only
  // lengthen a divided period.
  assign div2_enable = cnt[0] & ~lock_load;
  assign div4_enable = (cnt == 2'd3) & ~lock_load;

  // --------------------------------------------------------------------------
  // Divided-domain reset and acquisition phase
  // --------------------------------------------------------------------------

  // Released at the first frame boundary after the lock, so every divided
  // edge up to and including that boundary still resets.
  always_ff @(posedge clk_dsp_root) begin
    if (rst_dsp) begin
      rst_div <= 1'b1;
    end else if (locked && cnt == 2'd3) begin
      rst_div <= 1'b0;
    end
  end

  always_ff @(posedge clk_dsp_root) begin
    acq_phase <= div2_enable;
  end

endmodule
