// ==========================================================================
// xprop_tb.sv  Four-state check of control outputs after reset
// ==========================================================================

`timescale 1ps/1ps

module xprop_tb;

  `include "tests/tieq_top.svh"

  int           cycle = 0;
  int           unknown = 0;
  bit           judging = 1'b0;
  string        frames = "periodic";

  always #500 clk_dsp = ~clk_dsp;
  always #5000 clk_reg = ~clk_reg;

  // adc_frame while dsp_rst_n is low: periodic, high, every three cycles or
  // none (+frames=). Periodic once the reset is released.
  function automatic bit frame_at(input int n);
    if (dsp_rst_n === 1'b1 || frames == "periodic")
      return n % 4 == 0;
    if (frames == "high")
      return 1'b1;
    if (frames == "every3")
      return n % 3 == 0;
    return 1'b0;
  endfunction

  // Stimulus
  always @(posedge clk_dsp) begin
    cycle <= cycle + 1;
    adc_data <= {$urandom, $urandom, $urandom};
    adc_frame <= frame_at(cycle + 1);
  end

  // Control outputs
  always @(posedge clk_dsp) begin
    if (judging && ((^{acq_valid, acq_frame, acq_phase, reg_ack} === 1'bx) || (acq_valid === 1'b1 && ^acq_data === 1'bx))) begin
      unknown++;
      if (unknown < 5) $display("XPROP unknown at %0t: valid %b frame %b phase %b ack %b data %h", $time, acq_valid, acq_frame, acq_phase, reg_ack, acq_data);
    end
  end

  initial begin
    void'($value$plusargs("frames=%s", frames));
    if (frames != "periodic" && frames != "high" && frames != "every3" && frames != "none") begin
      $display("XPROP FAIL unknown adc_frame pattern %s", frames);
      $finish;
    end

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

    if (unknown == 0) $display("XPROP PASS no control output unknown after reset, adc_frame %s in reset", frames);
    else $display("XPROP FAIL %0d samples with an unknown control output, adc_frame %s in reset", unknown, frames);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("XPROP FAIL watchdog, adc_frame %s in reset", frames);
    $finish;
  end

endmodule
