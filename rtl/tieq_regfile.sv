// ============================================================================
// tieq_regfile.sv  Register port, clk_div4 side
// ============================================================================

module tieq_regfile (
  input  logic        clk_div4,
  input  logic        rst_div,
  input  logic        scan_en,

  input  logic [1:0]  request,
  input  logic [15:0] held_address,
  input  logic        held_write,
  input  logic [31:0] held_wdata,
  output logic [1:0]  acknowledge,
  output logic [31:0] read_data,

  input  logic        load_issue,
  input  logic        restore_write,
  output logic        restore_hold,
  output logic [31:0] port_wdata,

  output logic        register_write,
  output logic [1:0]  register_select,
  input  logic [31:0] ctrl_word,
  input  logic [31:0] command_word,
  input  logic [31:0] step_word,
  input  logic [31:0] pass_word,

  output logic        shadow_write,
  output logic [1:0]  shadow_region,
  output logic [4:0]  shadow_index,
  input  logic [31:0] shadow_rdata,

  output logic        residual_request,
  output logic        residual_write,
  output logic [3:0]  residual_bank,
  output logic [7:0]  residual_address,
  input  logic        residual_grant,
  input  logic        residual_done,
  input  logic [31:0] residual_rdata,

  output logic        tapset_request,
  output logic        tapset_write,
  output logic        tapset_fir,
  output logic [1:0]  tapset_memory,
  output logic [7:0]  tapset_address,
  input  logic        tapset_grant,
  input  logic        tapset_done,
  input  logic [31:0] tapset_rdata
);

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------

  logic [1:0]  request_sync;
  logic        busy;
  logic        idle;
  logic        capture;
  logic        clk_command;
  logic        command_tag;
  logic [15:0] command_address;
  logic        command_write;
  logic [31:0] command_wdata;

  tieq_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk (clk_div4),
    .d   (request),
    .q   (request_sync)
  );

  // The synchronizer has no reset, so at the first edge after the release
  // it still shows the request from before the reset, or an unknown after
  // power-up. That edge is skipped. A request held over the reset is then
  // taken only if it was high at the last reset edge and its access was not
  // acknowledged before the reset (see the acknowledge below). A request
  // that falls within the aperture of the first stage at that edge can go
  // either way.
  logic       request_armed;
  logic [1:0] request_seen;
  logic       request_pending;

  always_ff @(posedge clk_div4) begin
    if (rst_div) begin
      request_armed <= 1'b0;
    end else begin
      request_armed <= 1'b1;
    end
  end

  assign request_seen    = request_sync & {2{request_armed}};
  assign request_pending = |request_seen;

  // The held address, flag and data stay unchanged while a request is
  // high, so one capture on the synchronized level is safe. The capture
  // has no reset and its gate is not opened by one, so that it never
  // samples the other domain unqualified. The front end never has both
  // requests high, and command_tag keeps the pair of the one taken.
  assign capture = idle & request_pending & ~rst_div;

  tieq_clock_gate u_command_gate (
    .clk         (clk_div4),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (clk_command)
  );

  always_ff @(posedge clk_command) begin
    command_tag     <= request_seen[1];
    command_address <= held_address;
    command_write   <= held_write;
    command_wdata   <= held_wdata;
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic in_control;
  logic in_shadow;
  logic in_residual;
  logic in_inner_set;
  logic in_fir_set;

  assign in_control   = (command_address[15:2] == 14'h0004);
  assign in_shadow    = (command_address[15:7] == 9'h002) & (command_address[6:5] != 2'd3);
  assign in_residual  = (command_address[15:12] == 4'h1);
  assign in_inner_set = (command_address[15:10] == 6'h08);
  assign in_fir_set   = (command_address[15:9] == 7'h18);

  assign port_wdata       = command_wdata;
  assign register_select  = command_address[1:0];
  assign shadow_region    = command_address[6] ? {1'b1, command_address[4]} : {1'b0, command_address[5]};
  assign shadow_index     = command_address[6] ? {1'b0, command_address[3:0]} : command_address[4:0];
  assign residual_write   = command_write;
  assign residual_bank    = command_address[11:8];
  assign residual_address = command_address[7:0];
  assign tapset_write     = command_write;
  assign tapset_fir       = in_fir_set;
  assign tapset_memory    = in_fir_set ? {1'b0, command_address[8]} : command_address[9:8];
  assign tapset_address   = command_address[7:0];

  // --------------------------------------------------------------------------
  // Access
  // --------------------------------------------------------------------------

  // Registers and the shadow bank answer in the cycle after the capture. A
  // shadow write waits through the cycle after a load and through RESTORE
  // copies already under way, at most three. Memory accesses wait for their
  // store's grant and completion.
  logic issued;
  logic done;

  logic [31:0] control_rdata;
  logic [31:0] answer;

  assign register_write   = busy & in_control & command_write;
  assign restore_hold     = busy & in_shadow & command_write;
  assign shadow_write     = restore_hold & ~load_issue & ~restore_write;
  assign residual_request = busy & in_residual & ~issued;
  assign tapset_request   = busy & (in_inner_set | in_fir_set) & ~issued;

  always_comb begin
    case (command_address[1:0])
      2'd0:    control_rdata = ctrl_word;
      2'd1:    control_rdata = command_word;
      2'd2:    control_rdata = step_word;
      default: control_rdata = pass_word;
    endcase

    if (in_control) begin
      answer = control_rdata;
    end else if (in_shadow) begin
      answer = shadow_rdata;
    end else if (in_residual) begin
      answer = residual_rdata;
    end else if (in_inner_set | in_fir_set) begin
      answer = tapset_rdata;
    end else begin
      answer = 32'd0;
    end

    if (!busy) begin
      done = 1'b0;
    end else if (in_residual) begin
      done = residual_done;
    end else if (in_inner_set | in_fir_set) begin
      done = tapset_done;
    end else if (in_shadow & command_write) begin
      done = ~load_issue & ~restore_write;
    end else begin
      done = 1'b1;
    end
  end

  // The port is busy with an access, holds its acknowledge, or is idle. An
  // acknowledge stays up while its request is seen, through a reset of the
  // divided domains too. The front end may already hold that acknowledge in
  // its synchronizer and take read_data on it, so the access is not done
  // again, read_data is not loaded, and the front end does not change the
  // held words for its next access while this side can still capture the
  // old request. Only an access that was not acknowledged is taken again
  // after the reset. Each register's next value is written out in full, so
  // that one left unknown after power-up is known once the request
  // synchronizer is.
  assign idle = ~busy & ~(|acknowledge);

  always_ff @(posedge clk_div4) begin
    busy   <= ~rst_div & ((busy & ~done) | (idle & request_pending));
    issued <= ~rst_div & busy & ~done &
              (issued | (residual_request & residual_grant) | (tapset_request & tapset_grant));
  end

  always_ff @(posedge clk_div4) begin
    if (busy & done & ~rst_div) begin
      acknowledge <= {command_tag, ~command_tag};
    end else begin
      acknowledge <= acknowledge & request_sync;
    end
  end

  // Read data for the front end, loaded only as the acknowledge rises. Its
  // gate is not opened by the reset, so a reset inside the acknowledge round
  // trip leaves the answer unchanged.
  logic load_answer;
  logic clk_answer;

  assign load_answer = done & ~command_write;

  tieq_clock_gate u_answer_gate (
    .clk         (clk_div4),
    .enable      (load_answer),
    .test_enable (scan_en),
    .gated_clk   (clk_answer)
  );

  always_ff @(posedge clk_answer) begin
    read_data <= answer;
  end

endmodule
