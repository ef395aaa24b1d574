// ============================================================================
// tieq_lms.sv  Sign-sign LMS engine, pass sequence and load
// ============================================================================

module tieq_lms #(
  parameter int NTAPS = 2
) (
  input  logic             clk_div4,
  input  logic             rst_div,
  input  logic             scan_en,

  input  logic             block_done,
  output logic [2:0]       kind,

  output logic             collect_write,
  output logic [7:0]       collect_address,
  output logic             lms_request,
  output logic [7:0]       lms_address,
  input  logic             lms_grant,
  input  logic [511:0]     residual_data,

  output logic             adjust_valid,
  output logic [2:0]       adjust_kind,
  output logic [1:0]       adjust_group,
  output logic [8*18-1:0]  adjust_inner_delta,
  output logic [17:0]      adjust_fir_delta,

  output logic             restore_start,
  output logic [5:0]       restore_fir_set,
  output logic [4:0]       restore_inner_set,
  input  logic             restore_done,

  output logic             load_issue,

  input  logic             register_write,
  input  logic [1:0]       register_select,
  input  logic [31:0]      register_wdata,
  output logic [31:0]      ctrl_word,
  output logic [31:0]      command_word,
  output logic [31:0]      step_word,
  output logic [31:0]      pass_word
);

  localparam logic [1:0] SELECT_CTRL    = 2'd0;
  localparam logic [1:0] SELECT_COMMAND = 2'd1;
  localparam logic [1:0] SELECT_STEP    = 2'd2;

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_WAIT    = 3'd1;
  localparam logic [2:0] STATE_COLLECT = 3'd2;
  localparam logic [2:0] STATE_STEP    = 3'd3;
  localparam logic [2:0] STATE_AVERAGE = 3'd4;
  localparam logic [2:0] STATE_SETTLE  = 3'd5;
  localparam logic [2:0] STATE_RESTORE = 3'd6;

  // --------------------------------------------------------------------------
  // Registers of the port
  // --------------------------------------------------------------------------

  logic       adapt_enable;
  logic [7:0] mu_inner;
  logic [7:0] mu_fir;
  logic       load_pending;
  logic       restore_pending;
  logic [5:0] fir_set;
  logic [4:0] inner_set;
  logic       write_ctrl;
  logic       write_command;
  logic       write_step;

  assign write_ctrl    = register_write & (register_select == SELECT_CTRL);
  assign write_command = register_write & (register_select == SELECT_COMMAND);
  assign write_step    = register_write & (register_select == SELECT_STEP);

  // --------------------------------------------------------------------------
  // Pass sequence
  // --------------------------------------------------------------------------

  logic [2:0]  state;
  logic [2:0]  next_state;
  logic        skip_done;
  logic [7:0]  block_index;
  logic        begin_pass;
  logic        load_request;
  logic        finish_pass;
  logic        start_step;
  logic        steps_finished;
  logic [2:0]  average_count;
  logic        average_apply;

  // A load, a RESTORE or a cleared ADAPT_EN ends a pass that is collecting.
  // Once its steps have begun, a pass runs to its own load. A RESTORE that
  // waited for the steps copies its set first and takes that load, so the
  // pass's set never goes live. A COMMAND write in the settle cycle holds
  // the settle one cycle, so that a RESTORE taken then is seen too.
  always_comb begin
    next_state    = state;
    begin_pass    = 1'b0;
    restore_start = 1'b0;
    load_request  = 1'b0;
    finish_pass   = 1'b0;
    start_step    = 1'b0;
    collect_write = 1'b0;

    case (state)
      STATE_IDLE, STATE_WAIT, STATE_COLLECT: begin
        if (restore_pending) begin
          restore_start = 1'b1;
          next_state    = STATE_RESTORE;
        end else if (load_pending) begin
          load_request = 1'b1;
          begin_pass   = adapt_enable;
          next_state   = adapt_enable ? STATE_WAIT : STATE_IDLE;
        end else if (!adapt_enable) begin
          next_state = STATE_IDLE;
        end else if (state == STATE_IDLE) begin
          begin_pass = 1'b1;
          next_state = STATE_WAIT;
        end else if (state == STATE_WAIT) begin
          if (block_done && skip_done) begin
            next_state = STATE_COLLECT;
          end
        end else if (block_done) begin
          collect_write = 1'b1;
          if (block_index == 8'd255) begin
            start_step = 1'b1;
            next_state = STATE_STEP;
          end
        end
      end

      STATE_STEP: begin
        if (steps_finished) begin
          next_state = STATE_AVERAGE;
        end
      end

      STATE_AVERAGE: begin
        if (average_apply) begin
          next_state = STATE_SETTLE;
        end
      end

      STATE_SETTLE, STATE_RESTORE: begin
        if ((state == STATE_SETTLE && !write_command) || restore_done) begin
          load_request = (state == STATE_RESTORE) | ~restore_pending;
          finish_pass  = (state == STATE_SETTLE);
          if (restore_pending) begin
            restore_start = 1'b1;
            next_state    = STATE_RESTORE;
          end else if (adapt_enable) begin
            begin_pass = 1'b1;
            next_state = STATE_WAIT;
          end else begin
            next_state = STATE_IDLE;
          end
        end
      end

      default: begin
        next_state = STATE_IDLE;
      end
    endcase
  end

  assign collect_address = block_index;

  // The pass collects from the second block boundary after it begins, so no
  // collected block holds samples from before the previous load.
  always_ff @(posedge clk_div4) begin
    if (rst_div) begin
      state       <= STATE_IDLE;
      skip_done   <= 1'b0;
      block_index <= 8'd0;
      load_issue  <= 1'b0;
    end else begin
      state <= next_state;
      if (begin_pass) begin
        skip_done   <= 1'b0;
        block_index <= 8'd0;
      end else begin
        if (state == STATE_WAIT && block_done) begin
          skip_done <= 1'b1;
        end
        if (collect_write) begin
          block_index <= block_index + 8'd1;
        end
      end

      // A load asked for in the cycle after another is the same load, because
      // the shadow bank takes no write in that cycle.
      load_issue <= load_request & ~load_issue;
    end
  end

  // Commands and control registers
  always_ff @(posedge clk_div4) begin
    if (rst_div) begin
      adapt_enable      <= 1'b0;
      mu_inner          <= 8'd16;
      mu_fir            <= 8'd16;
      load_pending      <= 1'b0;
      restore_pending   <= 1'b0;
      fir_set           <= 6'd0;
      inner_set         <= 5'd0;
      restore_fir_set   <= 6'd0;
      restore_inner_set <= 5'd0;
    end else begin
      if (write_ctrl) begin
        adapt_enable <= register_wdata[0];
      end
      if (write_step) begin
        mu_inner <= register_wdata[7:0];
        mu_fir   <= register_wdata[15:8];
      end
      if (write_command) begin
        load_pending    <= (load_pending & ~load_request) | register_wdata[0];
        restore_pending <= (restore_pending & ~restore_start) | register_wdata[1];
        fir_set         <= register_wdata[13:8];
        inner_set       <= register_wdata[20:16];
      end else begin
        if (load_request) begin
          load_pending <= 1'b0;
        end
        if (restore_start) begin
          restore_pending <= 1'b0;
        end
      end
      if (restore_start) begin
        restore_fir_set   <= fir_set;
        restore_inner_set <= inner_set;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass counter and kind
  // --------------------------------------------------------------------------

  // Even passes take inner kind (pass / 2) mod 3, odd passes first-rank tap
  // (pass / 2) mod NTAPS. Both counts restart with the 16-bit pass counter.
  logic        odd_pass;
  logic [1:0]  inner_kind;
  logic [1:0]  fir_tap;
  logic [15:0] pass_count;
  logic [2:0]  last_kind;

  assign kind = odd_pass ? {1'b1, fir_tap} : {1'b0, inner_kind};

  always_ff @(posedge clk_div4) begin
    if (rst_div) begin
      odd_pass   <= 1'b0;
      inner_kind <= 2'd0;
      fir_tap    <= 2'd0;
      pass_count <= 16'd0;
      last_kind  <= 3'd0;
    end else if (finish_pass) begin
      pass_count <= pass_count + 16'd1;
      last_kind  <= kind;
      if (pass_count == 16'hffff) begin
        odd_pass   <= 1'b0;
        inner_kind <= 2'd0;
        fir_tap    <= 2'd0;
      end else begin
        odd_pass <= ~odd_pass;
        if (odd_pass) begin
          inner_kind <= (inner_kind == 2'd2) ? 2'd0 : inner_kind + 2'd1;
          fir_tap    <= (fir_tap == 2'(NTAPS - 1)) ? 2'd0 : fir_tap + 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step pipeline
  // --------------------------------------------------------------------------

  // Index k takes a slot of four cycles at least: read, macro out, capture
  // in the read registers, group sums, comparison, then one T/H a cycle into
  // the shadow bank. The read registers stay unchanged through the group
  // sums and the comparison, and the step signs through the four updates.
  logic [8:0]  issue_count;
  logic [1:0]  issue_wait;
  logic        read_issued;
  logic        read_macro_out;
  logic        sum_valid;
  logic        compare_valid;
  logic        apply_active;
  logic [1:0]  apply_group;
  logic [7:0]  mu_pass;

  assign lms_request    = (state == STATE_STEP) & ~issue_count[8] & (issue_wait == 2'd0);
  assign lms_address    = issue_count[7:0];
  assign steps_finished = issue_count[8] & ~read_issued & ~read_macro_out
                        & ~sum_valid & ~compare_valid & ~apply_active;

  always_ff @(posedge clk_div4) begin
    if (rst_div) begin
      issue_count    <= 9'd0;
      issue_wait     <= 2'd0;
      read_issued    <= 1'b0;
      read_macro_out <= 1'b0;
      sum_valid      <= 1'b0;
      compare_valid  <= 1'b0;
      apply_active   <= 1'b0;
      apply_group    <= 2'd0;
      mu_pass        <= 8'd0;
    end else begin
      if (start_step) begin
        issue_count <= 9'd0;
        mu_pass     <= kind[2] ? mu_fir : mu_inner;
      end else if (lms_grant) begin
        issue_count <= issue_count + 9'd1;
      end

      if (lms_grant) begin
        issue_wait <= 2'd3;
      end else if (issue_wait != 2'd0) begin
        issue_wait <= issue_wait - 2'd1;
      end

      read_issued    <= lms_grant;
      read_macro_out <= read_issued;
      sum_valid      <= read_macro_out;
      compare_valid  <= sum_valid;

      if (compare_valid) begin
        apply_active <= 1'b1;
        apply_group  <= 2'd0;
      end else if (apply_active) begin
        apply_active <= (apply_group != 2'd3);
        apply_group  <= apply_group + 2'd1;
      end
    end
  end

  // Group sums R_r over the eight paths of each T/H
  logic [15:0] residual_word [32];
  logic [18:0] group_total [4];
  logic [18:0] group_sum [4];
  logic        load_sum;
  logic        clk_sum;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      residual_word[p] = residual_data[16*p +: 16];
    end
    for (int r = 0; r < 4; r++) begin
      group_total[r] = 19'd0;
      for (int s = 0; s < 8; s++) begin
        group_total[r] = group_total[r] + {{3{residual_word[8*r + s][15]}}, residual_word[8*r + s]};
      end
    end
  end

  assign load_sum = sum_valid | rst_div;

  tieq_clock_gate u_sum_gate (
    .clk         (clk_div4),
    .enable      (load_sum),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    for (int r = 0; r < 4; r++) begin
      group_sum[r] <= group_total[r];
    end
  end

  // Comparison against the mean, sgn3(32 res_p - S) and sgn3(4 R_r - S).
  // With S = 32 q + e (0 <= e < 32), 32 res_p - S has the sign of
  // res_p - q, and is negative when they are equal and e is not zero, so
  // a 16-bit comparison replaces the 22-bit difference. The same holds for
  // 4 R_r with S = 4 q' + e'.
  logic [20:0] total;
  logic [15:0] path_mean;
  logic        path_remainder;
  logic [18:0] group_mean;
  logic        group_remainder;
  logic [31:0] path_up;
  logic [31:0] path_down;
  logic [3:0]  group_up;
  logic [3:0]  group_down;
  logic        load_compare;
  logic        clk_compare;

  always_comb begin
    total = {{2{group_sum[0][18]}}, group_sum[0]}
          + {{2{group_sum[1][18]}}, group_sum[1]}
          + {{2{group_sum[2][18]}}, group_sum[2]}
          + {{2{group_sum[3][18]}}, group_sum[3]};
    path_mean       = total[20:5];
    path_remainder  = (total[4:0] != 5'd0);
    group_mean      = total[20:2];
    group_remainder = (total[1:0] != 2'd0);
  end

  assign load_compare = compare_valid | rst_div;

  tieq_clock_gate u_compare_gate (
    .clk         (clk_div4),
    .enable      (load_compare),
    .test_enable (scan_en),
    .gated_clk   (clk_compare)
  );

  always_ff @(posedge clk_compare) begin
    for (int p = 0; p < 32; p++) begin
      path_up[p]   <= $signed(residual_word[p]) > $signed(path_mean);
      path_down[p] <= ($signed(residual_word[p]) < $signed(path_mean))
                    | ((residual_word[p] == path_mean) & path_remainder);
    end
    for (int r = 0; r < 4; r++) begin
      group_up[r]   <= $signed(group_sum[r]) > $signed(group_mean);
      group_down[r] <= ($signed(group_sum[r]) < $signed(group_mean))
                     | ((group_sum[r] == group_mean) & group_remainder);
    end
  end

  // Step signs of the T/H being updated
  logic [7:0]  member_up;
  logic [7:0]  member_down;
  logic        fir_up;
  logic        fir_down;

  assign member_up   = path_up[8*apply_group +: 8];
  assign member_down = path_down[8*apply_group +: 8];
  assign fir_up      = group_up[apply_group];
  assign fir_down    = group_down[apply_group];

  // Step tallies D_r of the members of each T/H
  logic [4:0]  step_count;
  logic [13:0] tally [4];

  always_comb begin
    if (kind[2]) begin
      step_count = {4'd0, fir_up} - {4'd0, fir_down};
    end else begin
      step_count = 5'd0;
      for (int a = 0; a < 8; a++) begin
        step_count = step_count + {4'd0, member_up[a]} - {4'd0, member_down[a]};
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst_div) begin
      for (int r = 0; r < 4; r++) begin
        tally[r] <= 14'd0;
      end
    end else if (start_step) begin
      for (int r = 0; r < 4; r++) begin
        tally[r] <= 14'd0;
      end
    end else if (apply_active) begin
      tally[apply_group] <= tally[apply_group] + {{9{step_count[4]}}, step_count};
    end
  end

  // --------------------------------------------------------------------------
  // Average restore
  // --------------------------------------------------------------------------

  // corr_g = (mu D_g + N_g / 2) >>> log2(N_g) for T/H g in cycle g, added to
  // its members in the cycle after. Offset and first-rank passes have one
  // group, so each T/H gets the same value.
  logic [15:0] tally_total;
  logic [15:0] operand;
  logic [24:0] product;
  logic [24:0] rounded;
  logic [17:0] correction;
  logic        per_th_group;
  logic [1:0]  average_group;

  assign per_th_group  = (kind == 3'd1) | (kind == 3'd2);
  assign average_group = average_count[1:0];
  assign average_apply = (state == STATE_AVERAGE) & (average_count == 3'd4);

  always_comb begin
    tally_total = {{2{tally[0][13]}}, tally[0]}
                + {{2{tally[1][13]}}, tally[1]}
                + {{2{tally[2][13]}}, tally[2]}
                + {{2{tally[3][13]}}, tally[3]};
    operand = per_th_group ? {{2{tally[average_group][13]}}, tally[average_group]} : tally_total;
    product = 25'($signed(operand) * $signed({1'b0, mu_pass}));
    if (kind[2]) begin
      rounded = 25'($signed(product + 25'd2) >>> 2);
    end else if (per_th_group) begin
      rounded = 25'($signed(product + 25'd4) >>> 3);
    end else begin
      rounded = 25'($signed(product + 25'd16) >>> 5);
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst_div) begin
      average_count <= 3'd0;
    end else if (state == STATE_AVERAGE) begin
      average_count <= average_count + 3'd1;
    end else begin
      average_count <= 3'd0;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (state == STATE_AVERAGE) begin
      correction <= rounded[17:0];
    end
  end

  // --------------------------------------------------------------------------
  // Shadow updates
  // --------------------------------------------------------------------------

  logic        average_adjust;
  logic [17:0] mu_up;
  logic [17:0] mu_down;

  assign average_adjust = (state == STATE_AVERAGE) & (average_count != 3'd0);
  assign mu_down        = {10'd0, mu_pass};
  assign mu_up          = 18'd0 - mu_down;
  assign adjust_valid   = apply_active | average_adjust;
  assign adjust_kind    = kind;
  assign adjust_group   = average_adjust ? (average_group - 2'd1) : apply_group;

  always_comb begin
    for (int a = 0; a < 8; a++) begin
      if (average_adjust) begin
        adjust_inner_delta[18*a +: 18] = correction;
      end else if (member_up[a]) begin
        adjust_inner_delta[18*a +: 18] = mu_up;
      end else if (member_down[a]) begin
        adjust_inner_delta[18*a +: 18] = mu_down;
      end else begin
        adjust_inner_delta[18*a +: 18] = 18'd0;
      end
    end
    if (average_adjust) begin
      adjust_fir_delta = correction;
    end else if (fir_up) begin
      adjust_fir_delta = mu_up;
    end else if (fir_down) begin
      adjust_fir_delta = mu_down;
    end else begin
      adjust_fir_delta = 18'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Read words
  // --------------------------------------------------------------------------

  logic collecting;
  logic stepping;
  logic busy;

  assign collecting = (state == STATE_WAIT) | (state == STATE_COLLECT);
  assign stepping   = (state == STATE_STEP) | (state == STATE_AVERAGE) | (state == STATE_SETTLE);
  assign busy       = load_pending | restore_pending | (state == STATE_RESTORE);

  assign ctrl_word    = {31'd0, adapt_enable};
  assign command_word = {11'd0, inner_set, 2'd0, fir_set, 7'd0, busy};
  assign step_word    = {16'd0, mu_fir, mu_inner};
  assign pass_word    = {6'd0, stepping, collecting, 5'd0, last_kind, pass_count};

endmodule
