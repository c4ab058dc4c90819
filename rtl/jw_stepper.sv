// Coordinate stepper: walks the window, splits each sample point into tiles, bank addresses,
// column indices, phases and tap range, and issues one pixel a cycle while its tiles hit.
// The split runs ahead of the issue decision (C0) on a registered enable, and a one-entry skid
// catches the pixel that arrives while C0 stalls. The pixel behind the head is looked up a
// cycle before it reaches C0, so the issue decision reads only the head's hit registers.
// A missing tile whose slot has no pending fill is demanded, and after a frame start we wait
// until the predictor leads.
module jw_stepper #(
  parameter int PHASES = 32,
  parameter int PB = (PHASES == 64) ? 6 : (PHASES == 32) ? 5 : 4
) (
  input  logic          clk,
  input  logic          rst,

  // frame control
  input  logic          frame_start,
  input  logic          run,
  output logic          step_done,

  // active settings
  input  logic [31:0]   cfg_origin_x,
  input  logic [31:0]   cfg_origin_y,
  input  logic [31:0]   cfg_step_px_x,
  input  logic [31:0]   cfg_step_px_y,
  input  logic [31:0]   cfg_step_ln_x,
  input  logic [31:0]   cfg_step_ln_y,
  input  logic [11:0]   cfg_win_w_m1,
  input  logic [11:0]   cfg_win_h_m1,
  input  logic [11:0]   cfg_src_w_m1,
  input  logic [11:0]   cfg_src_h_m1,
  input  logic [2:0]    cfg_split,

  // lookup of the next head, one tile per parity sub-array
  output logic [43:0]   step_lookup_tag,
  output logic [127:0]  step_lookup_select,
  input  logic [3:0]    step_hit,
  input  logic [3:0]    step_busy,

  // request register and landing
  input  logic          request_valid,
  input  logic [6:0]    request_key,
  input  logic [10:0]   request_tag,
  input  logic          request_next_valid,
  input  logic [6:0]    request_next_key,
  input  logic [10:0]   request_next_tag,
  input  logic          land_valid,
  input  logic          land_half,
  input  logic [6:0]    land_key,
  input  logic [10:0]   land_tag,

  // demand request
  output logic          demand_valid,
  output logic [6:0]    demand_key,
  output logic [10:0]   demand_tag,

  // issue conditions
  input  logic          out_credit,
  input  logic          land_hold,
  input  logic          predict_lead_ok,

  // issue bundle (C1)
  output logic          iss_valid,
  output logic          iss_border,
  output logic          iss_cr,
  output logic          iss_first,
  output logic          iss_eol,
  output logic [31:0]   iss_addr_even,
  output logic [31:0]   iss_addr_odd,
  output logic          iss_left_odd,
  output logic [11:0]   iss_col,
  output logic [5:0]    iss_ccol,
  output logic [PB-1:0] iss_phase_x,
  output logic [PB-1:0] iss_phase_y,
  output logic [7:0]    iss_fx8,
  output logic [7:0]    iss_fy8,
  output logic [1:0]    iss_y0m4,
  output logic [1:0]    iss_tap_lo,
  output logic [1:0]    iss_tap_hi
);

  // split sample point (first stage)
  typedef struct packed {
    logic       border;
    logic       odd;
    logic       first;
    logic       eol;
    logic       last;
    logic [11:0] left;
    logic [7:0] right_tile;
    logic [2:0] right_low;
    logic [2:0] center_low;
    logic [2:0] next_low;
    logic [2:0] chroma_left_low;
    logic [2:0] chroma_right_low;
    logic [9:0] top_tile;
    logic [9:0] bottom_tile;
    logic [1:0] y0m4;
    logic       tap_lo;
    logic [1:0] tap_hi;
    logic [7:0] fx8;
    logic [7:0] fy8;
  } split_t;

  // pixel at the issue decision
  typedef struct packed {
    logic        border;
    logic        odd;
    logic        first;
    logic        eol;
    logic        last;
    logic [3:0]  need;
    logic [19:0] index;
    logic [43:0] tag;
    logic [6:0]  slot_even_top;
    logic [6:0]  slot_even_bottom;
    logic [6:0]  slot_odd_top;
    logic [6:0]  slot_odd_bottom;
    logic        word_even;
    logic        word_odd;
    logic        left_odd;
    logic [11:0] col;
    logic [5:0]  ccol;
    logic [1:0]  y0m4;
    logic        tap_lo;
    logic [1:0]  tap_hi;
    logic [7:0]  fx8;
    logic [7:0]  fy8;
  } head_t;

  function automatic logic [6:0] slot_of(input logic [6:0] tx, input logic [6:0] ty, input logic [2:0] k);
    logic [6:0] low_mask;
    low_mask = ~(7'h7f << k);
    return ((ty << k) & ~low_mask) | (tx & low_mask);
  endfunction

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
  // verilator lint_on UNUSEDSIGNAL
  logic        walk_first;
  logic        walk_odd;
  logic        walk_eol;
  logic        walk_last;

  logic        advance;
  logic        s1_valid;
  split_t      s1;
  logic        skid_valid;
  split_t      skid;
  logic        look_valid;
  head_t       look;
  logic [127:0] look_select;
  logic        look_take;
  logic        head_valid;
  head_t       head;
  logic [127:0] next_select;
  logic        issue;
  logic        take;
  logic        hold_q;

  // The pipeline ahead of C0 moves only while the skid is empty.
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

  // first stage: clamps
  logic [15:0] x_int;
  logic [15:0] y_int;
  logic [11:0] xu;
  logic [11:0] yu;
  logic        in_source;
  logic [12:0] x_plus2;
  logic [12:0] y_plus2;
  logic        right_clamped;
  logic        bottom_clamped;
  logic [12:0] chroma_left;
  logic [12:0] chroma_right;
  logic [11:0] chroma_bound;
  split_t      split;

  assign x_int = walk_x[31:16];
  assign y_int = walk_y[31:16];
  assign xu = x_int[11:0];
  assign yu = y_int[11:0];
  assign in_source = x_int[15:12] == 4'd0 && xu <= cfg_src_w_m1 && y_int[15:12] == 4'd0 && yu <= cfg_src_h_m1;
  assign x_plus2 = {1'b0, xu} + 13'd2;
  assign y_plus2 = {1'b0, yu} + 13'd2;
  assign right_clamped = x_plus2 > {1'b0, cfg_src_w_m1};
  assign bottom_clamped = y_plus2 > {1'b0, cfg_src_h_m1};

  // Chroma columns of the pixel's own type. At x0 = 0 a Cr pixel gets c0 = -1, which
  // clamps to column 1 while c1 = c0 + 2 is already 1.
  assign chroma_left = (xu[0] == walk_odd) ? {1'b0, xu} : {1'b0, xu} - 13'd1;
  assign chroma_right = chroma_left + 13'd2;
  assign chroma_bound = {cfg_src_w_m1[11:1], walk_odd};

  always_comb begin
    split.border = !in_source;
    split.odd = walk_odd;
    split.first = walk_first;
    split.eol = walk_eol;
    split.last = walk_last;
    split.left = (xu == 12'd0) ? 12'd0 : xu - 12'd1;
    split.right_tile = right_clamped ? cfg_src_w_m1[11:4] : x_plus2[11:4];
    split.right_low = right_clamped ? cfg_src_w_m1[2:0] : x_plus2[2:0];
    split.center_low = xu[2:0];
    split.next_low = (xu == cfg_src_w_m1) ? xu[2:0] : xu[2:0] + 3'd1;
    split.chroma_left_low = chroma_left[12] ? 3'd1 : chroma_left[2:0];
    split.chroma_right_low = (chroma_right > {1'b0, chroma_bound}) ? chroma_bound[2:0] : chroma_right[2:0];
    split.top_tile = (yu == 12'd0) ? 10'd0 : 10'((yu - 12'd1) >> 2);
    split.bottom_tile = bottom_clamped ? cfg_src_h_m1[11:2] : y_plus2[11:2];
    split.y0m4 = yu[1:0];
    split.tap_lo = yu == 12'd0;
    split.tap_hi = !bottom_clamped ? 2'd3 : (yu == cfg_src_h_m1) ? 2'd1 : 2'd2;
    split.fx8 = {xu[0] ^ walk_odd, walk_x[15:9]};
    split.fy8 = walk_y[15:8];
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
    end else if (look_take) begin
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

  // second stage: tiles, tags, slots and columns, computed on the way into the lookup stage
  split_t      source;
  head_t       next_head;
  logic [7:0]  tx_left;
  logic [7:0]  tx_right;
  logic [6:0]  tx_even;
  logic [9:0]  ty_top;
  logic [9:0]  ty_bottom;
  logic        two_columns;
  logic        two_rows;
  logic [2:0]  window_base;

  assign source = skid_valid ? skid : s1;
  assign tx_left = source.left[11:4];
  assign tx_right = source.right_tile;
  assign tx_even = source.left[2] ? tx_right[6:0] : tx_left[6:0];
  assign ty_top = source.top_tile;
  assign ty_bottom = source.bottom_tile;
  assign two_columns = tx_right != tx_left;
  assign two_rows = ty_bottom != ty_top;
  assign window_base = {source.left[2], 2'b00};

  always_comb begin
    next_head.border = source.border;
    next_head.odd = source.odd;
    next_head.first = source.first;
    next_head.eol = source.eol;
    next_head.last = source.last;

    // one tile per parity sub-array {ty[0], tx[0]}
    for (int p = 0; p < 4; p++) begin
      logic       use_left;
      logic       use_top;
      logic [7:0] tx;
      logic [9:0] ty;
      use_left = tx_left[0] == p[0];
      use_top = ty_top[0] == p[1];
      tx = use_left ? tx_left : tx_right;
      ty = use_top ? ty_top : ty_bottom;
      next_head.need[p] = !source.border && (use_left || two_columns) && (use_top || two_rows);
      next_head.index[5*p +: 5] = index_of(tx[5:1], ty[5:1], cfg_split);
      next_head.tag[11*p +: 11] = tag_of(tx, ty, cfg_split);
    end

    next_select = '0;
    for (int p = 0; p < 4; p++) begin
      next_select[32*p + 32'(next_head.index[5*p +: 5])] = 1'b1;
    end

    next_head.slot_even_top = slot_of(tx_even, ty_top[6:0], cfg_split);
    next_head.slot_even_bottom = slot_of(tx_even, ty_bottom[6:0], cfg_split);
    next_head.slot_odd_top = slot_of(tx_left[6:0], ty_top[6:0], cfg_split);
    next_head.slot_odd_bottom = slot_of(tx_left[6:0], ty_bottom[6:0], cfg_split);
    next_head.word_even = source.left[3] ^ source.left[2];
    next_head.word_odd = source.left[3];
    next_head.left_odd = source.left[2];

    // columns as indices into the 8-pixel window {left word, right word}
    next_head.col[2:0] = source.left[2:0] - window_base;
    next_head.col[5:3] = source.center_low - window_base;
    next_head.col[8:6] = source.next_low - window_base;
    next_head.col[11:9] = source.right_low - window_base;
    next_head.ccol[2:0] = source.chroma_left_low - window_base;
    next_head.ccol[5:3] = source.chroma_right_low - window_base;

    next_head.y0m4 = source.y0m4;
    next_head.tap_lo = source.tap_lo;
    next_head.tap_hi = source.tap_hi;
    next_head.fx8 = source.fx8;
    next_head.fy8 = source.fy8;
  end

  // lookup stage
  // The slot index is also kept decoded to one-hot for the tag reads, so that no index bit
  // drives a whole read multiplexer.
  assign look_take = take || !look_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
    end else if (look_take) begin
      look_valid <= skid_valid || (advance && s1_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (look_take) begin
      look <= next_head;
      look_select <= next_select;
    end
  end

  assign step_lookup_tag = look.tag;
  assign step_lookup_select = look_select;

  // head
  logic [3:0] head_hit;
  logic [3:0] head_busy;
  logic [3:0] request_slot;
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] head_pending;
  logic [3:0] request_tile;
  // verilator lint_on UNUSEDSIGNAL

  assign take = issue || !head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (take) begin
      head_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head <= look;
    end
  end

  jw_head_status u_status (
    .clk           (clk),
    .rst           (rst),
    .frame_start   (frame_start),
    .take          (take),
    .next_index    (look.index),
    .next_tag      (look.tag),
    .next_hit      (step_hit),
    .next_busy     (step_busy),
    .next_pending  (4'd0),
    .head_index    (head.index),
    .head_tag      (head.tag),
    .request_valid (request_valid),
    .request_key   (request_key),
    .request_tag   (request_tag),
    .request_next_valid (request_next_valid),
    .request_next_key   (request_next_key),
    .request_next_tag   (request_next_tag),
    .land_valid    (land_valid),
    .land_half     (land_half),
    .land_key      (land_key),
    .land_tag      (land_tag),
    .hit           (head_hit),
    .busy          (head_busy),
    .pending       (head_pending),
    .request_slot  (request_slot),
    .request_tile  (request_tile)
  );

  // C0: issue decision
  logic [3:0] miss;
  logic       all_hit;

  assign all_hit = (head.need & ~head_hit) == 4'd0;
  assign issue = head_valid && !hold_q && all_hit && out_credit && !land_hold;
  assign miss = head.need & ~head_hit & ~head_busy & ~request_slot;

  // demand for the first missing tile whose slot is free
  always_comb begin
    demand_valid = 1'b0;
    demand_key = {2'd0, head.index[4:0]};
    demand_tag = head.tag[10:0];
    for (int p = 3; p >= 0; p--) begin
      if (miss[p]) begin
        demand_valid = head_valid && !hold_q;
        demand_key = {2'(p), head.index[5*p +: 5]};
        demand_tag = head.tag[11*p +: 11];
      end
    end
  end

  // frame sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 1'b0;
      step_done <= 1'b1;
    end else if (frame_start && run) begin
      hold_q <= 1'b1;
      step_done <= 1'b0;
    end else begin
      if (predict_lead_ok) begin
        hold_q <= 1'b0;
      end
      if (issue && head.last) begin
        step_done <= 1'b1;
      end
    end
  end

  // issue bundle
  logic [1:0] top_pair;

  // Pairs below the top row's pair hold rows of the lower tile row.
  assign top_pair = head.y0m4 - 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    iss_border <= head.border;
    iss_cr <= head.odd;
    iss_first <= head.first;
    iss_eol <= head.eol;
    for (int b = 0; b < 4; b++) begin
      iss_addr_even[8*b +: 8] <= {(2'(b) < top_pair) ? head.slot_even_bottom : head.slot_even_top, head.word_even};
      iss_addr_odd[8*b +: 8] <= {(2'(b) < top_pair) ? head.slot_odd_bottom : head.slot_odd_top, head.word_odd};
    end
    iss_left_odd <= head.left_odd;
    iss_col <= head.col;
    iss_ccol <= head.ccol;
    iss_phase_x <= head.fx8[6 -: PB];
    iss_phase_y <= head.fy8[7 -: PB];
    iss_fx8 <= head.fx8;
    iss_fy8 <= head.fy8;
    iss_y0m4 <= head.y0m4;
    iss_tap_lo <= {1'b0, head.tap_lo};
    iss_tap_hi <= head.tap_hi;
  end

endmodule
