// ==========================================================================
// reset_phase_tb.sv  Divider phase and latency over 100 resets
// ==========================================================================

`timescale 1ps/1ps

module reset_phase_tb;

  localparam int RESETS = 100;
  localparam int WORDS_CHECKED = 24;

  `include "tests/tieq_top.svh"

  always #500 clk_dsp = ~clk_dsp;
  always #5000 clk_reg = ~clk_reg;

  // --------------------------------------------------------------------------
  // Stimulus: cycle n is captured at edge n, sample tags are unique over 64 cycles
  // --------------------------------------------------------------------------
  int edge_index = 0;

  function automatic logic [9:0] tag_of(input int sample);
    tag_of = 10'((sample % 512) - 256);
  endfunction

  function automatic int bitrev3(input int value);
    bitrev3 = ((value & 1) << 2) | (value & 2) | ((value >> 2) & 1);
  endfunction

  always @(posedge clk_dsp) begin
    edge_index <= edge_index + 1;
    #100;
    for (int slot = 0; slot < 8; slot++) begin
      adc_data[10 * slot +: 10] <= tag_of(8 * (edge_index + 1) + bitrev3(slot));
    end
    adc_frame <= ((edge_index + 1) % 4) == 0;
  end

  // --------------------------------------------------------------------------
  // Acquisition side: a capture edge is one where acq_phase reads low
  // --------------------------------------------------------------------------
  // The monitor runs before the stimulus block's nonblocking update, so the
  // edge being sampled is edge_index + 1.
  int  words_seen = 0;
  int  capture_phase = -1;
  int  oldest_latency = -1;
  int  newest_latency = -1;
  int  frame_offset = -1;
  int  errors = 0;
  bit  watching = 1'b0;

  function automatic int cycle_of(input logic [11:0] sample_word, input int edge_now, input int age);
    int tag;
    int expected;
    tag = $signed(sample_word) >>> 2;
    expected = 8 * (edge_now - age);
    cycle_of = (((tag + 256) - (expected % 512) + 1024) % 512 == 0) ? edge_now - age : -1;
  endfunction

  always @(posedge clk_dsp) begin
    if (watching && !acq_phase && acq_valid) begin
      int oldest;
      int newest;
      int phase_now;
      int offset_now;
      int edge_now;
      edge_now = edge_index + 1;
      phase_now = edge_now % 4;
      oldest = -1;
      newest = -1;
      for (int age = 10; age < 24; age++) begin
        if (cycle_of(acq_data[11:0], edge_now, age) >= 0) oldest = age;
        if (cycle_of(acq_data[107:96], edge_now, age) >= 0) newest = age;
      end
      offset_now = acq_frame ? (edge_now - oldest) % 4 : -1;
      if (words_seen == 0) begin
        capture_phase = phase_now;
        oldest_latency = oldest * 1000;
        newest_latency = newest * 1000;
      end else if (phase_now % 2 != 0 || oldest * 1000 != oldest_latency || newest * 1000 != newest_latency) begin
        errors++;
      end
      if (acq_frame) frame_offset = offset_now;
      words_seen++;
    end
  end

  // --------------------------------------------------------------------------
  // Resets with random release times
  // --------------------------------------------------------------------------
  int reference_phase;
  int reference_oldest;
  int reference_newest;
  int reference_frame;
  int mismatches = 0;
  int power_up_phase;
  int power_up_oldest;
  int power_up_newest;
  int power_up_frame;
  int power_up_errors;

  int seed = 20261220;

  initial begin
    void'($urandom(seed));
    reg_rst_n = 1'b0;
    dsp_rst_n = 1'b0;
    #20000;
    reg_rst_n = 1'b1;

    // Run -1 is the release after power-up, judged against run 0. A netlist
    // run takes minutes, so a failing run stops at its first miss.
    for (int run = -1; run < RESETS && mismatches == 0; run++) begin
      int hold_ps;
      int release_offset_ps;
      string label;
      watching = 1'b0;
      words_seen = 0;
      frame_offset = -1;
      errors = 0;
      dsp_rst_n = 1'b0;
      hold_ps = 10000 + $urandom_range(0, 20000);
      release_offset_ps = $urandom_range(0, 999);
      #(hold_ps + release_offset_ps);
      dsp_rst_n = 1'b1;
      #10000;
      watching = 1'b1;
      wait (words_seen >= WORDS_CHECKED);
      watching = 1'b0;
      label = run < 0 ? "POWER-UP" : "RESET";
      $display("%s %0d release_ps %0d capture_phase %0d frame_offset %0d oldest_ps %0d newest_ps %0d errors %0d",
               label, run, hold_ps + release_offset_ps, capture_phase, frame_offset,
               oldest_latency, newest_latency, errors);
      if (run < 0) begin
        power_up_phase = capture_phase;
        power_up_oldest = oldest_latency;
        power_up_newest = newest_latency;
        power_up_frame = frame_offset;
        power_up_errors = errors;
      end
      if (run == 0) begin
        reference_phase = capture_phase;
        reference_oldest = oldest_latency;
        reference_newest = newest_latency;
        reference_frame = frame_offset;
        if (power_up_phase != reference_phase || power_up_oldest != 16000 || power_up_newest != 15000
            || power_up_frame != reference_frame || power_up_errors != 0) begin
          mismatches++;
        end
      end
      if (run >= 0 && (capture_phase != reference_phase || oldest_latency != reference_oldest
          || newest_latency != reference_newest || frame_offset != reference_frame || errors != 0
          || oldest_latency != 16000 || newest_latency != 15000)) begin
        mismatches++;
      end
      #($urandom_range(10000, 200000));
    end
    if (mismatches == 0) begin
      $display("RESET PHASE PASS %0d resets, capture phase %0d, latency %0d/%0d ps", RESETS, reference_phase, reference_oldest, reference_newest);
    end else begin
      $display("RESET PHASE FAIL a reset differs or misses 16000/15000 ps");
    end
    $finish;
  end

  initial begin
    #200_000_000;
    $display("RESET PHASE FAIL watchdog");
    $finish;
  end

endmodule
