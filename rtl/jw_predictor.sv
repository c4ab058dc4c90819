// Miss predictor: the stepper's walk, run up to PREDICT_DIST pixels ahead of the last issue.
// It queues a fill for each tile of its pixel that is neither present nor pending, and
// waits while that slot has a pending fill or is protected by a demand. Once the stepper
// has caught up with it, it skips pixels without requests.
module jw_predictor (
  input  logic        clk,
  input  logic        rst,

  // frame control
  input  logic        frame_start,
  input  logic        run,
  output logic        predict_done,
  output logic        predict_lead_ok,

  // active settings
  input  logic [31:0] cfg_origin_x,
  input  logic [31:0] cfg_origin_y,
  input  logic [31:0] cfg_step_px_x,
  input  logic [31:0] cfg_step_px_y,
  input  logic [31:0] cfg_step_ln_x,
  input  logic [31:0] cfg_step_ln_y,
  input  logic [11:0] cfg_win_w_m1,
  input  logic [11:0] cfg_win_h_m1,
  input  logic [11:0] cfg_src_w_m1,
  input  logic [11:0] cfg_src_h_m1,
  input  logic [2:0]  cfg_split,
  input  logic [9:0]  cfg_predict_dist,

  // tag lookup, one tile per parity sub-array
  output logic [19:0] predict_lookup_index,
  output logic [43:0] predict_lookup_tag,
  input  logic [3:0]  predict_hit,
  input  logic [3:0]  predict_pending,
  input  logic [3:0]  predict_blocked,

  // prefetch request
  output logic        predict_valid,
  output logic [6:0]  predict_key,
  output logic [10:0] predict_tag,

  // stepper issue, for the lead
  input  logic        iss_valid
);

  // split sample point (first stage)
  typedef struct packed {
    logic       border;
    logic       last;
    logic [7:0] tx_left;
    logic [7:0] tx_right;
    logic [9:0] ty_top;
    logic [9:0] ty_bottom;
  } split_t;

  // pixel at the check
  typedef struct packed {
    logic        last;
    logic [3:0]  need;
    logic [19:0] index;
    logic [43:0] tag;
  } head_t;

  // tile coordinates without their parity bits
  function automatic logic [4:0] index_of(input logic [4:0] tx_half, input logic [4:0] ty_half, input logic [2:0] k);
    logic [4:0] low_mask;
    low_mask = ~(5'h1f << (k - 3'd1));
    return ((ty_half << (k - 3'd1)) & ~low_mask) | (tx_half & low_mask);
  endfunction

  function automatic logic [10:0] tag_of(input logic [7:0] tx, input logic [9:0] ty, input logic [2:0] k);
    logic [10:0] high;
    high = 11'(ty >> (3'd7 - k));
    return (high << (4'd8 - 4'(k))) | 11'(tx >> k);
  endfunction

  logic        walk_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] walk_x;
  logic [31:0] walk_y;
  logic        walk_first;
  logic        walk_odd;
  logic        walk_eol;
  // verilator lint_on UNUSEDSIGNAL
  logic        walk_last;

  logic        advance;
  logic        s1_valid;
  split_t      s1;
  logic        skid_valid;
  split_t      skid;
  logic        head_valid;
  head_t       head;
  logic        step;
  logic        take;

  // The walk and the first stage move only while the skid is empty.
  assign advance = !skid_valid;

  jw_affine_walk u_walk (
    .clk           (clk),
    .rst           (rst),
    .start         (frame_start && run),
    .advance       (advance),
    .cfg_origin_x  (cfg_origin_x),
    .cfg_origin_y  (cfg_origin_y),
    .cfg_step_px_x (cfg_step_px_x),
    .cfg_step_px_y (cfg_step_px_y),
    .cfg_step_ln_x (cfg_step_ln_x),
    .cfg_step_ln_y (cfg_step_ln_y),
    .cfg_win_w_m1  (cfg_win_w_m1),
    .cfg_win_h_m1  (cfg_win_h_m1),
    .pix_valid     (walk_valid),
    .pix_x         (walk_x),
    .pix_y         (walk_y),
    .pix_first     (walk_first),
    .pix_odd       (walk_odd),
    .pix_eol       (walk_eol),
    .pix_last      (walk_last)
  );

  // first stage: clamped tile range
  logic [15:0] x_int;
  logic [15:0] y_int;
  logic [11:0] xu;
  logic [11:0] yu;
  logic [12:0] x_plus2;
  logic [12:0] y_plus2;
  logic [7:0]  tx_left;
  logic [9:0]  ty_top;
  split_t      split;

  assign x_int = walk_x[31:16];
  assign y_int = walk_y[31:16];
  assign xu = x_int[11:0];
  assign yu = y_int[11:0];
  assign x_plus2 = {1'b0, xu} + 13'd2;
  assign y_plus2 = {1'b0, yu} + 13'd2;
  assign tx_left = (xu == 12'd0) ? 8'd0 : 8'((xu - 12'd1) >> 4);
  assign ty_top = (yu == 12'd0) ? 10'd0 : 10'((yu - 12'd1) >> 2);

  always_comb begin
    split.border = !(x_int[15:12] == 4'd0 && xu <= cfg_src_w_m1 && y_int[15:12] == 4'd0 && yu <= cfg_src_h_m1);
    split.last = walk_last;
    split.tx_left = tx_left;
    split.tx_right = (x_plus2 > {1'b0, cfg_src_w_m1}) ? cfg_src_w_m1[11:4] : x_plus2[11:4];
    split.ty_top = ty_top;
    split.ty_bottom = (y_plus2 > {1'b0, cfg_src_h_m1}) ? cfg_src_h_m1[11:2] : y_plus2[11:2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= walk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1 <= split;
    end
  end

  // skid
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b0;
    end else if (advance && s1_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid copies every pixel that arrives, so its load does not wait for the issue decision.
  always_ff @(posedge clk) begin
    if (advance) begin
      skid <= s1;
    end
  end

  // second stage: tiles and tags
  split_t source;
  head_t  next_head;
  logic   two_columns;
  logic   two_rows;

  assign source = skid_valid ? skid : s1;
  assign two_columns = source.tx_right != source.tx_left;
  assign two_rows = source.ty_bottom != source.ty_top;

  always_comb begin
    next_head.last = source.last;
    for (int p = 0; p < 4; p++) begin
      logic       use_left;
      logic       use_top;
      logic [7:0] tx;
      logic [9:0] ty;
      use_left = source.tx_left[0] == p[0];
      use_top = source.ty_top[0] == p[1];
      tx = use_left ? source.tx_left : source.tx_right;
      ty = use_top ? source.ty_top : source.ty_bottom;
      next_head.need[p] = !source.border && (use_left || two_columns) && (use_top || two_rows);
      next_head.index[5*p +: 5] = index_of(tx[5:1], ty[5:1], cfg_split);
      next_head.tag[11*p +: 11] = tag_of(tx, ty, cfg_split);
    end
  end

  // head
  assign take = step || !head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (take) begin
      head_valid <= skid_valid || (advance && s1_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head <= next_head;
    end
  end

  // check
  logic signed [11:0] lead_q;
  logic               behind;
  logic               room;
  logic [3:0]         miss;

  assign predict_lookup_index = head.index;
  assign predict_lookup_tag = head.tag;
  assign behind = lead_q < 12'sd0;
  assign room = lead_q < $signed({2'b00, cfg_predict_dist});
  assign step = head_valid && (behind || (room && (head.need & ~predict_hit & ~predict_pending) == 4'd0));
  assign miss = head.need & ~predict_hit & ~predict_pending & ~predict_blocked;

  // request for the first missing tile with a free slot
  always_comb begin
    predict_valid = 1'b0;
    predict_key = {2'd0, head.index[4:0]};
    predict_tag = head.tag[10:0];
    for (int p = 3; p >= 0; p--) begin
      if (miss[p]) begin
        predict_valid = head_valid && !behind;
        predict_key = {2'(p), head.index[5*p +: 5]};
        predict_tag = head.tag[11*p +: 11];
      end
    end
  end

  // lead over the stepper
  always_ff @(posedge clk) begin
    if (rst || (frame_start && run)) begin
      lead_q <= 12'sd0;
    end else begin
      lead_q <= lead_q + 12'(step) - 12'(iss_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      predict_done <= 1'b1;
      predict_lead_ok <= 1'b0;
    end else if (frame_start && run) begin
      predict_done <= 1'b0;
      predict_lead_ok <= 1'b0;
    end else begin
      if (step && head.last) begin
        predict_done <= 1'b1;
      end
      predict_lead_ok <= predict_done || lead_q >= $signed({2'b00, cfg_predict_dist});
    end
  end

endmodule
