// ============================================================================
// tieq_port_checks.sv  Register port handshake assertions
// ============================================================================
`timescale 1ns/1ps

module tieq_port_checks (
  input  logic        clk_reg,
  input  logic        armed,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output int          violations
);

  // ==========================================================================
  // Reset age
  // ==========================================================================
  // Every check samples at the falling edge of clk_reg, which shows the
  // values that the next rising edge captures. reg_rst_n reaches the front
  // end through its synchronizer, so reg_ack may still change at the first
  // rising edge after reg_rst_n falls. From the third sample on it must stay
  // low until 16 cycles after the release, where the first request is taken.
  int since_fall;
  int since_release;

  initial begin
    since_fall = 1000;
    since_release = 0;
  end

  always @(negedge reg_rst_n) begin
    since_fall = 0;
    since_release = 0;
  end

  always @(negedge clk_reg) begin
    if (since_fall < 1000)
      since_fall <= since_fall + 1;
    if (!reg_rst_n)
      since_release <= 0;
    else if (since_release < 1000)
      since_release <= since_release + 1;
  end

  // Handshake properties are suspended while a port reset cuts an access
  logic quiet;
  assign quiet = !armed || since_fall < 2 || !reg_rst_n;

  initial violations = 0;

  function automatic void report(input string message);
    violations++;
    if (violations <= 20)
      $display("ERROR %0.3f ns: register port: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Block side
  // ==========================================================================
  ack_needs_request: assert property (@(negedge clk_reg) disable iff (quiet)
    $rose(reg_ack) |-> reg_req)
    else report("reg_ack rose without reg_req");

  ack_held_with_request: assert property (@(negedge clk_reg) disable iff (quiet)
    (reg_ack && reg_req) |=> reg_ack)
    else report("reg_ack fell while reg_req was still high");

  ack_falls_after_request: assert property (@(negedge clk_reg) disable iff (quiet)
    $fell(reg_ack) |-> !$past(reg_req))
    else report("reg_ack fell before reg_req was seen low");

  read_data_stable: assert property (@(negedge clk_reg) disable iff (quiet)
    (reg_ack && $past(reg_ack) && !reg_we) |-> $stable(reg_rdata))
    else report("reg_rdata changed while reg_ack was high");

  ack_low_in_reset: assert property (@(negedge clk_reg)
    (armed && since_fall >= 2 && (!reg_rst_n || since_release < 16)) |-> !reg_ack)
    else report("reg_ack high during reg_rst_n or within 16 clk_reg cycles of its release");

  // ==========================================================================
  // Host side
  // ==========================================================================
  request_after_ack_low: assert property (@(negedge clk_reg) disable iff (quiet)
    $rose(reg_req) |-> !$past(reg_ack))
    else report("host raised reg_req before reg_ack was seen low");

  request_fields_held: assert property (@(negedge clk_reg) disable iff (quiet)
    (reg_req && $past(reg_req)) |-> $stable({reg_we, reg_addr, reg_wdata}))
    else report("host changed the access while reg_req was high");

endmodule
