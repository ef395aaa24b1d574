// ==========================================================================
// tieq_top.svh  Top-level signals and instance of the own benches
// ==========================================================================
// Included from the project root, where the own checks are run, because the
// Icarus run script passes no include folder.

  logic         clk_dsp = 1'b0;
  logic         clk_reg = 1'b0;
  logic         dsp_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [79:0]  adc_data = '0;
  logic         adc_frame = 1'b0;
  logic         reg_req = 1'b0;
  logic [191:0] acq_data;
  logic         acq_valid;
  logic         acq_frame;
  logic         acq_phase;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [8:0]   scan_out;

  tieq dut (
    .clk_dsp    (clk_dsp),
    .dsp_rst_n  (dsp_rst_n),
    .adc_data   (adc_data),
    .adc_frame  (adc_frame),
    .acq_data   (acq_data),
    .acq_valid  (acq_valid),
    .acq_frame  (acq_frame),
    .acq_phase  (acq_phase),
    .clk_reg    (clk_reg),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (1'b0),
    .reg_addr   (16'h0000),
    .reg_wdata  (32'h0000_0000),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (9'h000),
    .scan_out   (scan_out)
  );
