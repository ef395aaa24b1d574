// ==========================================================================
// xprop_tb.sv  Four-state check of control outputs after reset
// ==========================================================================

`timescale 1ps/1ps

module xprop_tb;

  `include "tests/tieq_top.svh"

  int           cycle = 0;
  int           unknown = 0;
  bit           judging = 1'b0;

  always #500 clk_dsp = ~clk_dsp;
  always #5000 clk_reg = ~clk_reg;

  // Stimulus
  always @(posedge clk_dsp) begin
    cycle <= cycle + 1;
    adc_data <= {$urandom, $urandom, $urandom};
    adc_frame <= ((cycle + 1) % 4) == 0;
  end

  // Control outputs
  always @(posedge clk_dsp) begin
    if (judging && ((^{acq_valid, acq_frame, acq_phase, reg_ack} === 1'bx) || (acq_valid === 1'b1 && ^acq_data === 1'bx))) begin
      unknown++;
      if (unknown < 5) $display("XPROP unknown at %0t: valid %b frame %b phase %b ack %b data %h", $time, acq_valid, acq_frame, acq_phase, reg_ack, acq_data);
    end
  end

  initial begin
    #30000;
    reg_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    #60000;
    judging = 1'b1;

    // Status read through the register port
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge clk_reg);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    #200000;

    if (unknown == 0) $display("XPROP PASS no control output unknown after reset");
    else $display("XPROP FAIL %0d samples with an unknown control output", unknown);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("XPROP FAIL watchdog");
    $finish;
  end

endmodule
