// ============================================================================
// tieq_extractor.sv  Residual extractor, image statistics per path
// ============================================================================

module tieq_extractor (
  input  logic         clk_div2,
  input  logic         rst_div,
  input  logic         scan_en,
  input  logic [191:0] word_y,
  input  logic [15:0]  word_xsign,
  input  logic         word_valid,
  input  logic         word_frame,
  input  logic [2:0]   kind,
  output logic         block_done,
  output logic [511:0] residual
);

  // --------------------------------------------------------------------------
  // Word history
  // --------------------------------------------------------------------------

  // The products of a word need the first samples of the next one, so the
  // word is held for one cycle and formed while its successor is at the input.
  logic [191:0] current_y;
  logic [15:0]  current_xsign;
  logic [11:0]  older_y;
  logic         older_xsign;
  logic         current_valid;
  logic         current_late;
  logic         current_first;
  logic         current_last;
  logic [3:0]   frame_count;

  always_ff @(posedge clk_div2) begin
    current_y     <= word_y;
    current_xsign <= word_xsign;
    older_y       <= current_y[191:180];
    older_xsign   <= current_xsign[15];
  end

  // Frame count within the block
  always_ff @(posedge clk_div2) begin
    if (rst_div) begin
      current_valid <= 1'b0;
      current_late  <= 1'b0;
      current_first <= 1'b0;
      current_last  <= 1'b0;
      frame_count   <= 4'd0;
    end else begin
      current_valid <= word_valid;
      current_late  <= ~word_frame;
      current_first <= (frame_count == 4'd0);
      current_last  <= (frame_count == 4'd15);
      if (!word_valid) begin
        frame_count <= 4'd0;
      end else if (!word_frame) begin
        frame_count <= frame_count + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error sample and regressor sign
  // --------------------------------------------------------------------------

  logic [11:0] around_y [18];
  logic        around_xsign [19];

  always_comb begin
    around_y[0]     = older_y;
    around_xsign[0] = older_xsign;
    for (int m = 0; m < 16; m++) begin
      around_y[m + 1]     = current_y[12*m +: 12];
      around_xsign[m + 1] = current_xsign[m];
    end
    around_y[17]     = word_y[11:0];
    around_xsign[17] = word_xsign[0];
    around_xsign[18] = word_xsign[1];
  end

  // The error is the sample itself. A second difference of y here couples
  // each path's gain and skew to its neighbours' and lets the adaptation
  // drift away, on an ideal converter too.
  logic [12:0] slope [16];
  logic        negative [16];

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      slope[m] = {around_y[m + 2][11], around_y[m + 2]}
                 - {around_y[m][11], around_y[m]};

      case (kind)
        3'd1:    negative[m] = around_y[m + 1][11];
        3'd2:    negative[m] = slope[m][12];
        3'd4:    negative[m] = around_xsign[m];
        3'd5:    negative[m] = around_xsign[m + 1];
        3'd6:    negative[m] = around_xsign[m + 2];
        3'd7:    negative[m] = around_xsign[m + 3];
        default: negative[m] = 1'b0;
      endcase
    end
  end

  // Products, stored as one's complement plus a carry-in
  logic [15:0][11:0] product;
  logic [15:0]       product_negative;
  logic              product_valid;
  logic              product_late;
  logic              product_first;
  logic              product_last;

  always_ff @(posedge clk_div2) begin
    for (int m = 0; m < 16; m++) begin
      product[m]          <= around_y[m + 1] ^ {12{negative[m]}};
      product_negative[m] <= negative[m];
    end
  end

  always_ff @(posedge clk_div2) begin
    if (rst_div) begin
      product_valid <= 1'b0;
      product_late  <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= current_valid;
      product_late  <= current_late;
      product_first <= current_first;
      product_last  <= current_last;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  logic accumulate_early;
  logic accumulate_late;
  logic clk_early;
  logic clk_late;

  assign accumulate_early = (product_valid & ~product_late) | rst_div;
  assign accumulate_late  = (product_valid & product_late) | rst_div;

  tieq_clock_gate u_early_gate (
    .clk         (clk_div2),
    .enable      (accumulate_early),
    .test_enable (scan_en),
    .gated_clk   (clk_early)
  );

  tieq_clock_gate u_late_gate (
    .clk         (clk_div2),
    .enable      (accumulate_late),
    .test_enable (scan_en),
    .gated_clk   (clk_late)
  );

  // Sample m of a word belongs to T/H r = m mod 4 and to path
  // 8r + m div 4 in an early word or 8r + m div 4 + 4 in a late word. The two
  // paths of a sample position share one adder. Each sum starts its block at
  // 2, so its upper 16 bits are the rounded residual (sum + 2) >>> 2.
  for (genvar m = 0; m < 16; m++) begin : g_sample
    localparam int EARLY = 8 * (m % 4) + m / 4;
    localparam int LATE  = EARLY + 4;

    logic [17:0] early_sum;
    logic [17:0] late_sum;
    logic [17:0] base;
    logic [17:0] next_sum;

    always_comb begin
      if (product_first) begin
        base = 18'd2;
      end else if (product_late) begin
        base = late_sum;
      end else begin
        base = early_sum;
      end
      next_sum = base + {{6{product[m][11]}}, product[m]} + {17'd0, product_negative[m]};
    end

    always_ff @(posedge clk_early) begin
      early_sum <= next_sum;
    end

    always_ff @(posedge clk_late) begin
      late_sum <= next_sum;
    end

    assign residual[16*EARLY +: 16] = early_sum[17:2];
    assign residual[16*LATE +: 16]  = late_sum[17:2];
  end

  // Both halves hold the sums of a finished block in this cycle only. It ends
  // at a clk_div4 edge, since the gearbox launches every late word at one.
  always_ff @(posedge clk_div2) begin
    if (rst_div) begin
      block_done <= 1'b0;
    end else begin
      block_done <= product_valid & product_late & product_last;
    end
  end

endmodule
