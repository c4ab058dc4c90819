// Bicubic luma and bilinear chroma filter. Each stage is one register step and the
// pipeline never stalls: vertical products (C4) and sums (C5) at full precision, then
// horizontal products (C6) and sum (C7), and one rounding half up with the clamp to
// the limited range, border substitution and packing in C8.
module jw_filter (
  input  logic         clk,
  input  logic         rst,

  // issue registers (C1)
  input  logic         iss_valid,
  input  logic         iss_border,
  input  logic         iss_cr,
  input  logic         iss_first,
  input  logic         iss_eol,

  input  logic [7:0]   cfg_border_y,
  input  logic [7:0]   cfg_border_cb,
  input  logic [7:0]   cfg_border_cr,

  // bank pairs (C4)
  input  logic [127:0] pair_luma,
  input  logic [63:0]  pair_chroma,

  // weights
  input  logic [43:0]  wt_luma_v,
  input  logic [1:0]   wt_chroma_row,
  input  logic [7:0]   wt_chroma_v,
  input  logic [39:0]  wt_luma_h,
  input  logic [7:0]   wt_chroma_h,

  // packed pixel (C9)
  output logic         px_valid,
  output logic [15:0]  px_data,
  output logic         px_first,
  output logic         px_last,
  output logic         flt_empty
);

  logic [8:2]         valid_c;
  logic [3:0]         info_c [8:2];

  logic signed [10:0] luma_weight [4];
  logic signed [8:0]  luma_sample [4][4];
  logic [1:0]         chroma_bottom_row;
  logic [7:0]         chroma_top [2];
  logic [7:0]         chroma_bottom [2];
  logic signed [8:0]  chroma_step [2];
  logic signed [18:0] luma_prod_c5 [4][4];
  logic signed [8:0]  chroma_step_c5 [2];
  logic [7:0]         chroma_top_c5 [2];
  logic signed [20:0] luma_v_c6 [4];
  logic [15:0]        chroma_v_c6 [2];
  logic signed [20:0] luma_h_low_c7 [4];
  logic signed [19:0] luma_h_high_c7 [4];
  logic signed [16:0] chroma_diff_c7;
  logic [15:0]        chroma_v0_c7;
  logic [19:0]        luma_low_sum;
  logic signed [15:0] luma_high_sum;
  logic [3:0]         luma_carry_c8;
  logic signed [15:0] luma_high_c8;
  logic signed [24:0] chroma_prod_c8;
  logic [15:0]        chroma_v0_c8;
  logic signed [15:0] luma_round;
  logic [7:0]         chroma_round;
  logic [7:0]         luma_out;
  logic [7:0]         chroma_out;

  // pixel controls {border, cr, first, eol}
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_c <= '0;
    end else begin
      valid_c <= {valid_c[7:2], iss_valid};
    end
  end

  always_ff @(posedge clk) begin
    info_c[2] <= {iss_border, iss_cr, iss_first, iss_eol};
    for (int s = 3; s <= 8; s++) begin
      info_c[s] <= info_c[s-1];
    end
  end

  // vertical products (C4)
  // Luma: 8-bit unsigned sample times the pair's 11-bit folded weight. Chroma is a
  // lerp between the pair holding row y0 and the next pair, top*256 + fy*(bottom - top).
  // We only pick the rows and take the step here and multiply in C5, because the
  // row select already takes part of this cycle.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      luma_weight[b] = signed'(wt_luma_v[11*b +: 11]);
      for (int k = 0; k < 4; k++) begin
        luma_sample[b][k] = signed'({1'b0, pair_luma[32*b+8*k +: 8]});
      end
    end
    chroma_bottom_row = wt_chroma_row + 2'd1;
    for (int j = 0; j < 2; j++) begin
      chroma_top[j] = pair_chroma[16*wt_chroma_row+8*j +: 8];
      chroma_bottom[j] = pair_chroma[16*chroma_bottom_row+8*j +: 8];
      chroma_step[j] = 9'(chroma_bottom[j]) - 9'(chroma_top[j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        luma_prod_c5[b][k] <= 19'(luma_weight[b]) * 19'(luma_sample[b][k]);
      end
    end
    for (int j = 0; j < 2; j++) begin
      chroma_top_c5[j] <= chroma_top[j];
      chroma_step_c5[j] <= chroma_step[j];
    end
  end

  // vertical sums (C5)
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      luma_v_c6[k] <= 21'(luma_prod_c5[0][k]) + 21'(luma_prod_c5[1][k]) + 21'(luma_prod_c5[2][k]) + 21'(luma_prod_c5[3][k]);
    end
    for (int j = 0; j < 2; j++) begin
      chroma_v_c6[j] <= {chroma_top_c5[j], 8'd0} + 16'(17'(signed'({1'b0, wt_chroma_v})) * 17'(chroma_step_c5[j]));
    end
  end

  // horizontal products (C6)
  // Each 21x10 product is taken as two shorter ones on the low 11 and high 10 bits of
  // the vertical sum, to keep the final adders of this stage near 20 bits.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      luma_h_low_c7[k] <= 21'(signed'(wt_luma_h[10*k +: 10])) * 21'(signed'({1'b0, luma_v_c6[k][10:0]}));
      luma_h_high_c7[k] <= 20'(signed'(wt_luma_h[10*k +: 10])) * 20'(signed'(luma_v_c6[k][20:11]));
    end
    chroma_diff_c7 <= 17'(chroma_v_c6[1]) - 17'(chroma_v_c6[0]);
    chroma_v0_c7 <= chroma_v_c6[0];
  end

  // horizontal sum (C7)
  // The sum is split at bit 16 to keep both adders short: the low parts with the
  // rounding constant give a carry of up to 8 into the high part.
  always_comb begin
    luma_low_sum = 20'd32768;
    luma_high_sum = 16'sd0;
    for (int k = 0; k < 4; k++) begin
      luma_low_sum = luma_low_sum + 20'(luma_h_low_c7[k][15:0]) + 20'({luma_h_high_c7[k][4:0], 11'd0});
      luma_high_sum = luma_high_sum + 16'(signed'(luma_h_low_c7[k][20:16])) + 16'(signed'(luma_h_high_c7[k][19:5]));
    end
  end

  always_ff @(posedge clk) begin
    luma_carry_c8 <= 4'(luma_low_sum >> 16);
    luma_high_c8 <= luma_high_sum;
    chroma_prod_c8 <= 25'(signed'({1'b0, wt_chroma_h})) * 25'(chroma_diff_c7);
    chroma_v0_c8 <= chroma_v0_c7;
  end

  // round, clamp, border and packing (C8)
  assign luma_round = luma_high_c8 + 16'(luma_carry_c8);
  assign chroma_round = 8'(({1'b0, chroma_v0_c8, 8'd0} + 25'(chroma_prod_c8) + 25'd32768) >> 16);

  always_comb begin
    if (luma_round < 16'sd16) begin
      luma_out = 8'd16;
    end else if (luma_round > 16'sd235) begin
      luma_out = 8'd235;
    end else begin
      luma_out = luma_round[7:0];
    end
    if (chroma_round < 8'd16) begin
      chroma_out = 8'd16;
    end else if (chroma_round > 8'd240) begin
      chroma_out = 8'd240;
    end else begin
      chroma_out = chroma_round;
    end
    if (info_c[8][3]) begin
      luma_out = cfg_border_y;
      chroma_out = info_c[8][2] ? cfg_border_cr : cfg_border_cb;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      px_valid <= 1'b0;
    end else begin
      px_valid <= valid_c[8];
    end
  end

  always_ff @(posedge clk) begin
    px_data <= {chroma_out, luma_out};
    px_first <= info_c[8][1];
    px_last <= info_c[8][0];
  end

  assign flt_empty = ~(iss_valid | (|valid_c) | px_valid);

endmodule
