// ============================================================================
// tieq_adapt.sv  Adaptation subsystem and register port
// ============================================================================

module tieq_adapt #(
  parameter int NTAPS = 2
) (
  input  logic                  clk_div2,
  input  logic                  clk_div4,
  input  logic                  clk_reg,
  input  logic                  rst_div,
  input  logic                  reg_rst_n,
  input  logic                  scan_en,

  input  logic [191:0]          word_y,
  input  logic [15:0]           word_xsign,
  input  logic                  word_valid,
  input  logic                  word_frame,

  output logic [4*NTAPS*16-1:0] shadow_fir,
  output logic [1023:0]         shadow_inner,
  output logic                  load_issue,

  input  logic                  status_reset,
  input  logic                  status_locked,
  input  logic                  status_frame_error,

  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata
);

  // --------------------------------------------------------------------------
  // Connections
  // --------------------------------------------------------------------------

  logic [2:0]       kind;
  logic             block_done;
  logic [511:0]     residual;

  logic             collect_write;
  logic [7:0]       collect_address;
  logic             lms_request;
  logic [7:0]       lms_address;
  logic             lms_grant;
  logic [511:0]     residual_data;

  logic             adjust_valid;
  logic [2:0]       adjust_kind;
  logic [1:0]       adjust_group;
  logic [8*18-1:0]  adjust_inner_delta;
  logic [17:0]      adjust_fir_delta;

  logic             restore_start;
  logic             restore_hold;
  logic [5:0]       restore_fir_set;
  logic [4:0]       restore_inner_set;
  logic             restore_write;
  logic [2:0]       restore_index;
  logic [127:0]     restore_inner_data;
  logic [63:0]      restore_fir_data;
  logic             restore_done;

  logic [1:0]       request;
  logic [15:0]      held_address;
  logic             held_write;
  logic [31:0]      held_wdata;
  logic [1:0]       acknowledge;
  logic [31:0]      read_data;

  logic [31:0]      port_wdata;
  logic             register_write;
  logic [1:0]       register_select;
  logic [31:0]      ctrl_word;
  logic [31:0]      command_word;
  logic [31:0]      step_word;
  logic [31:0]      pass_word;

  logic             shadow_write;
  logic [1:0]       shadow_region;
  logic [4:0]       shadow_index;
  logic [31:0]      shadow_rdata;

  logic             residual_request;
  logic             residual_write;
  logic [3:0]       residual_bank;
  logic [7:0]       residual_address;
  logic             residual_grant;
  logic             residual_done;
  logic [31:0]      residual_rdata;

  logic             tapset_request;
  logic             tapset_write;
  logic             tapset_fir;
  logic [1:0]       tapset_memory;
  logic [7:0]       tapset_address;
  logic             tapset_grant;
  logic             tapset_done;
  logic [31:0]      tapset_rdata;

  // --------------------------------------------------------------------------
  // Residual path
  // --------------------------------------------------------------------------

  tieq_extractor u_extractor (
    .clk_div2   (clk_div2),
    .rst_div    (rst_div),
    .scan_en    (scan_en),
    .word_y     (word_y),
    .word_xsign (word_xsign),
    .word_valid (word_valid),
    .word_frame (word_frame),
    .kind       (kind),
    .block_done (block_done),
    .residual   (residual)
  );

  tieq_residual_store u_residual_store (
    .clk_div4        (clk_div4),
    .rst_div         (rst_div),
    .scan_en         (scan_en),
    .collect_write   (collect_write),
    .collect_address (collect_address),
    .residual        (residual),
    .lms_request     (lms_request),
    .lms_address     (lms_address),
    .lms_grant       (lms_grant),
    .read_data       (residual_data),
    .port_request    (residual_request),
    .port_write      (residual_write),
    .port_bank       (residual_bank),
    .port_address    (residual_address),
    .port_wdata      (port_wdata),
    .port_grant      (residual_grant),
    .port_done       (residual_done),
    .port_rdata      (residual_rdata)
  );

  // --------------------------------------------------------------------------
  // LMS engine and coefficient stores
  // --------------------------------------------------------------------------

  tieq_lms #(
    .NTAPS (NTAPS)
  ) u_lms (
    .clk_div4           (clk_div4),
    .rst_div            (rst_div),
    .scan_en            (scan_en),
    .block_done         (block_done),
    .kind               (kind),
    .collect_write      (collect_write),
    .collect_address    (collect_address),
    .lms_request        (lms_request),
    .lms_address        (lms_address),
    .lms_grant          (lms_grant),
    .residual_data      (residual_data),
    .adjust_valid       (adjust_valid),
    .adjust_kind        (adjust_kind),
    .adjust_group       (adjust_group),
    .adjust_inner_delta (adjust_inner_delta),
    .adjust_fir_delta   (adjust_fir_delta),
    .restore_start      (restore_start),
    .restore_fir_set    (restore_fir_set),
    .restore_inner_set  (restore_inner_set),
    .restore_done       (restore_done),
    .load_issue         (load_issue),
    .register_write     (register_write),
    .register_select    (register_select),
    .register_wdata     (port_wdata),
    .ctrl_word          (ctrl_word),
    .command_word       (command_word),
    .step_word          (step_word),
    .pass_word          (pass_word)
  );

  tieq_shadow_bank #(
    .NTAPS (NTAPS)
  ) u_shadow (
    .clk_div4           (clk_div4),
    .rst_div            (rst_div),
    .scan_en            (scan_en),
    .port_write         (shadow_write),
    .port_region        (shadow_region),
    .port_index         (shadow_index),
    .port_wdata         (port_wdata),
    .port_rdata         (shadow_rdata),
    .adjust_valid       (adjust_valid),
    .adjust_kind        (adjust_kind),
    .adjust_group       (adjust_group),
    .adjust_inner_delta (adjust_inner_delta),
    .adjust_fir_delta   (adjust_fir_delta),
    .restore_write      (restore_write),
    .restore_index      (restore_index),
    .restore_inner_data (restore_inner_data),
    .restore_fir_data   (restore_fir_data),
    .shadow_fir         (shadow_fir),
    .shadow_inner       (shadow_inner)
  );

  tieq_tapset_store u_tapset_store (
    .clk_div4           (clk_div4),
    .rst_div            (rst_div),
    .scan_en            (scan_en),
    .restore_start      (restore_start),
    .restore_hold       (restore_hold),
    .restore_fir_set    (restore_fir_set),
    .restore_inner_set  (restore_inner_set),
    .restore_write      (restore_write),
    .restore_index      (restore_index),
    .restore_inner_data (restore_inner_data),
    .restore_fir_data   (restore_fir_data),
    .restore_done       (restore_done),
    .port_request       (tapset_request),
    .port_write         (tapset_write),
    .port_fir           (tapset_fir),
    .port_memory        (tapset_memory),
    .port_address       (tapset_address),
    .port_wdata         (port_wdata),
    .port_grant         (tapset_grant),
    .port_done          (tapset_done),
    .port_rdata         (tapset_rdata)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  tieq_regport u_regport (
    .clk_reg            (clk_reg),
    .reg_rst_n          (reg_rst_n),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .status_reset       (status_reset),
    .status_locked      (status_locked),
    .status_frame_error (status_frame_error),
    .request            (request),
    .held_address       (held_address),
    .held_write         (held_write),
    .held_wdata         (held_wdata),
    .acknowledge        (acknowledge),
    .read_data          (read_data)
  );

  tieq_regfile u_regfile (
    .clk_div4         (clk_div4),
    .rst_div          (rst_div),
    .scan_en          (scan_en),
    .request          (request),
    .held_address     (held_address),
    .held_write       (held_write),
    .held_wdata       (held_wdata),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .load_issue       (load_issue),
    .restore_write    (restore_write),
    .restore_hold     (restore_hold),
    .port_wdata       (port_wdata),
    .register_write   (register_write),
    .register_select  (register_select),
    .ctrl_word        (ctrl_word),
    .command_word     (command_word),
    .step_word        (step_word),
    .pass_word        (pass_word),
    .shadow_write     (shadow_write),
    .shadow_region    (shadow_region),
    .shadow_index     (shadow_index),
    .shadow_rdata     (shadow_rdata),
    .residual_request (residual_request),
    .residual_write   (residual_write),
    .residual_bank    (residual_bank),
    .residual_address (residual_address),
    .residual_grant   (residual_grant),
    .residual_done    (residual_done),
    .residual_rdata   (residual_rdata),
    .tapset_request   (tapset_request),
    .tapset_write     (tapset_write),
    .tapset_fir       (tapset_fir),
    .tapset_memory    (tapset_memory),
    .tapset_address   (tapset_address),
    .tapset_grant     (tapset_grant),
    .tapset_done      (tapset_done),
    .tapset_rdata     (tapset_rdata)
  );

endmodule
