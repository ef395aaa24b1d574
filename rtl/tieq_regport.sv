// ============================================================================
// tieq_regport.sv  Register port, clk_reg front end
// ============================================================================

module tieq_regport (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        status_reset,
  input  logic        status_locked,
  input  logic        status_frame_error,

  output logic [1:0]  request,
  output logic [15:0] held_address,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic [1:0]  acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [2:0] STATE_WAIT_RESET = 3'd0;
  localparam logic [2:0] STATE_WAIT_ACK   = 3'd1;
  localparam logic [2:0] STATE_IDLE       = 3'd2;
  localparam logic [2:0] STATE_BUSY       = 3'd3;
  localparam logic [2:0] STATE_DONE       = 3'd4;

  // --------------------------------------------------------------------------
  // Reset and synchronizers
  // --------------------------------------------------------------------------

  logic       rst_reg;
  logic [2:0] status_sync;
  logic [1:0] acknowledge_sync;

  tieq_reset_sync u_reset_sync (
    .clk         (clk_reg),
    .rst_n_async (reg_rst_n),
    .rst         (rst_reg)
  );

  tieq_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk (clk_reg),
    .d   ({status_frame_error, status_locked, status_reset}),
    .q   (status_sync)
  );

  tieq_sync #(
    .WIDTH (2)
  ) u_ack_sync (
    .clk (clk_reg),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        req_in;
  logic        we_in;
  logic [15:0] address_in;
  logic [31:0] wdata_in;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    we_in      <= reg_we;
    address_in <= reg_addr;
    wdata_in   <= reg_wdata;
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // After a reset the front end waits 16 cycles, longer than the slowest
  // access, and then for the returned acknowledges to fall. An access that the
  // clk_div4 side took before the reset therefore never answers a new one.
  //
  // Forwarded accesses alternate between two request and acknowledge pairs,
  // chosen by access_tag, and only the pair of the current access answers it.
  // After a dsp_rst_n the clk_div4 side keeps the acknowledge of an access
  // that it had answered, and repeats one that it had not. Either answers on
  // the pair of that access, never on the pair of the next one.
  logic [2:0] state;
  logic [3:0] wait_count;
  logic       access_tag;
  logic       acknowledge_own;
  logic       accept_status;
  logic       accept_forward;
  logic       answer_forward;

  assign acknowledge_own = access_tag ? acknowledge_sync[1] : acknowledge_sync[0];
  assign accept_status   = (state == STATE_IDLE) & req_in & (address_in == 16'd0);
  assign accept_forward  = (state == STATE_IDLE) & req_in & (address_in != 16'd0) & ~(|acknowledge_sync);
  assign answer_forward  = (state == STATE_BUSY) & acknowledge_own;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      state      <= STATE_WAIT_RESET;
      wait_count <= 4'd0;
      access_tag <= 1'b0;
      request    <= 2'b00;
      reg_ack    <= 1'b0;
    end else begin
      case (state)
        STATE_WAIT_RESET: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd15) begin
            state <= STATE_WAIT_ACK;
          end
        end
        STATE_WAIT_ACK: begin
          if (!(|acknowledge_sync)) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (accept_status) begin
            reg_ack <= 1'b1;
            state   <= STATE_DONE;
          end else if (accept_forward) begin
            access_tag <= ~access_tag;
            request    <= {~access_tag, access_tag};
            state      <= STATE_BUSY;
          end
        end
        STATE_BUSY: begin
          if (acknowledge_own) begin
            request <= 2'b00;
            reg_ack <= 1'b1;
            state   <= STATE_DONE;
          end
        end
        default: begin
          if (!req_in) begin
            reg_ack <= 1'b0;
            state   <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Held request. Its gate is not opened by the reset, unlike every other
  // gate, so that a reset never changes a word the clk_div4 side may take.
  logic load_held;
  logic clk_held;

  assign load_held = accept_forward;

  tieq_clock_gate u_held_gate (
    .clk         (clk_reg),
    .enable      (load_held),
    .test_enable (scan_en),
    .gated_clk   (clk_held)
  );

  always_ff @(posedge clk_held) begin
    held_address <= address_in;
    held_write   <= we_in;
    held_wdata   <= wdata_in;
  end

  // Read data to the pins, taken only on the returned acknowledge
  logic load_rdata;
  logic clk_rdata;

  assign load_rdata = accept_status | (answer_forward & ~held_write);

  tieq_clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (load_rdata),
    .test_enable (scan_en),
    .gated_clk   (clk_rdata)
  );

  always_ff @(posedge clk_rdata) begin
    if (state == STATE_IDLE) begin
      reg_rdata <= {29'd0, status_sync};
    end else begin
      reg_rdata <= read_data;
    end
  end

endmodule
