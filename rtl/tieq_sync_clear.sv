// ============================================================================
// tieq_sync_clear.sv  Two-stage synchronizer with synchronous clear
// ============================================================================

module tieq_sync_clear (
  input  logic clk,
  input  logic clear,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (clear) begin
      first_stage <= 1'b0;
      q           <= 1'b0;
    end else begin
      first_stage <= d;
      q           <= first_stage;
    end
  end

endmodule
