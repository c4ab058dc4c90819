// Miss predictor: the stepper's walk, run up to PREDICT_DIST pixels ahead of the last issue.
// Each cycle it checks pixel i together with pixel i+1 of the same line when their tiles fit in
// 2 x 2, and steps over both, so it regains its lead after a burst of fills; otherwise it checks
// pixel i alone. It queues a fill for a tile that is neither present nor pending, and waits while
// that slot has a pending fill or is protected by a demand. Behind the stepper it skips pixels.
// The window that becomes the head is looked up a cycle ahead, so the step decision reads
// only the head's state registers and a compare with the request register.
module jw_predictor (
  input  logic         clk,
  input  logic         rst,

  // frame control
  input  logic         frame_start,
  input  logic         run,
  output logic         predict_done,
  output logic         predict_lead_ok,

  // active settings
  input  logic [31:0]  cfg_origin_x,
  input  logic [31:0]  cfg_origin_y,
  input  logic [31:0]  cfg_step_px_x,
  input  logic [31:0]  cfg_step_px_y,
  input  logic [31:0]  cfg_step_ln_x,
  input  logic [31:0]  cfg_step_ln_y,
  input  logic [11:0]  cfg_win_w_m1,
  input  logic [11:0]  cfg_win_h_m1,
  input  logic [11:0]  cfg_src_w_m1,
  input  logic [11:0]  cfg_src_h_m1,
  input  logic [2:0]   cfg_split,
  input  logic [9:0]   cfg_predict_dist,

  // lookup of the next head, one tile per parity sub-array
  output logic [19:0]  predict_lookup_index,
  output logic [43:0]  predict_lookup_tag,
  output logic [127:0] predict_lookup_select,
  input  logic [3:0]   predict_hit,
  input  logic [3:0]   predict_busy,
  input  logic [3:0]   predict_pending,
  output logic [19:0]  predict_head_index,
  input  logic [3:0]   predict_protected,

  // request register and landing
  input  logic         request_valid,
  input  logic [6:0]   request_key,
  input  logic [10:0]  request_tag,
  input  logic         request_next_valid,
  input  logic [6:0]   request_next_key,
  input  logic [10:0]  request_next_tag,
  input  logic         land_valid,
  input  logic         land_half,
  input  logic [6:0]   land_key,
  input  logic [10:0]  land_tag,

  // prefetch request
  output logic         predict_valid,
  output logic [6:0]   predict_key,
  output logic [10:0]  predict_tag,

  // stepper issue, for the lead
  input  logic         iss_valid
);

  localparam int QUEUE_DEPTH = 6;

  // tile range of one pixel, the right column and bottom row as one more or not
  // The tile after the first one in each direction is registered with it, so that the
  // window compares need no incrementer behind the first stage.
  typedef struct packed {
    logic        border;
    logic        eol;
    logic        last;
    logic [7:0]  tx;
    logic [8:0]  tx_next;
    logic        wide;
    logic [9:0]  ty;
    logic [10:0] ty_next;
    logic        tall;
  } pixel_t;

  // window at the check
  typedef struct packed {
    logic        pair;
    logic        last;
    logic [3:0]  need;
    logic [3:0]  need_first;
    logic [19:0] index;
    logic [43:0] tag;
  } head_t;

  // The slot index and tag are spelled out per split rather than built with shifts, so that
  // synthesis cannot share one shifter between the two windows behind the step decision.
  function automatic logic [4:0] index_of(input logic [4:0] tx_half, input logic [4:0] ty_half, input logic [2:0] k);
    case (k)
      3'd2: return {ty_half[3:0], tx_half[0]};
      3'd3: return {ty_half[2:0], tx_half[1:0]};
      3'd4: return {ty_half[1:0], tx_half[2:0]};
      3'd5: return {ty_half[0], tx_half[3:0]};
      3'd6: return tx_half;
      default: return ty_half;
    endcase
  endfunction

  function automatic logic [10:0] tag_of(input logic [6:0] tx_half, input logic [8:0] ty_half, input logic [2:0] k);
    case (k)
      3'd2: return {ty_half[8:4], tx_half[6:1]};
      3'd3: return {ty_half[8:3], tx_half[6:2]};
      3'd4: return {ty_half[8:2], tx_half[6:3]};
      3'd5: return {ty_half[8:1], tx_half[6:4]};
      3'd6: return {ty_half[8:0], tx_half[6:5]};
      default: return {ty_half[8:5], tx_half[6:0]};
    endcase
  endfunction

  // one-hot slot select of every sub-array
  function automatic logic [127:0] select_of(input logic [19:0] index);
    logic [127:0] select;
    select = '0;
    for (int p = 0; p < 4; p++) begin
      select[32*p + 32'(index[5*p +: 5])] = 1'b1;
    end
    return select;
  endfunction

  // verilator lint_off UNUSEDSIGNAL
  // Window of pixel a and the next pixel b. The pair is taken when a does not end its line and
  // the union of their tiles spans at most two tile columns and two tile rows, so one tile per
  // parity sub-array covers it. Border pixels need no tile and fit any pair.
  function automatic head_t window_of(input pixel_t a, input pixel_t b, input logic [2:0] k);
    logic [8:0]  a_right;
    logic [8:0]  b_right;
    logic [10:0] a_below;
    logic [10:0] b_below;
    logic        columns_fit;
    logic        rows_fit;
    logic        from_b;
    logic        left_from_b;
    logic        top_from_b;
    logic [7:0]  tx_left;
    logic [7:0]  tx_right;
    logic        wide;
    logic [9:0]  ty_top;
    logic [9:0]  ty_bottom;
    logic        tall;
    logic        in_source;
    head_t       window;

    a_right = a.tx_next;
    b_right = b.tx_next;
    a_below = a.ty_next;
    b_below = b.ty_next;
    columns_fit = a.tx == b.tx || ({1'b0, b.tx} == a_right && !b.wide) || ({1'b0, a.tx} == b_right && !a.wide);
    rows_fit = a.ty == b.ty || ({1'b0, b.ty} == a_below && !b.tall) || ({1'b0, a.ty} == b_below && !a.tall);
    window.pair = !a.eol && (a.border || b.border || (columns_fit && rows_fit));
    window.last = window.pair ? b.last : a.last;

    // union of the two ranges
    from_b = window.pair && a.border;
    left_from_b = from_b || (window.pair && !b.border && {1'b0, a.tx} == b_right);
    top_from_b = from_b || (window.pair && !b.border && {1'b0, a.ty} == b_below);
    tx_left = left_from_b ? b.tx : a.tx;
    tx_right = left_from_b ? b_right[7:0] : a_right[7:0];
    ty_top = top_from_b ? b.ty : a.ty;
    ty_bottom = top_from_b ? b_below[9:0] : a_below[9:0];
    if (from_b) begin
      wide = b.wide;
      tall = b.tall;
    end else if (window.pair && !b.border) begin
      wide = a.wide || b.wide || a.tx != b.tx;
      tall = a.tall || b.tall || a.ty != b.ty;
    end else begin
      wide = a.wide;
      tall = a.tall;
    end
    in_source = !a.border || (window.pair && !b.border);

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
      window.need[p] = in_source && (use_left || wide) && (use_top || tall);
      window.need_first[p] = !a.border && (a.tx[0] == p[0] || a.wide) && (a.ty[0] == p[1] || a.tall);
      window.index[5*p +: 5] = index_of(tx[5:1], ty[5:1], k);
      window.tag[11*p +: 11] = tag_of(tx[7:1], ty[9:1], k);
    end
    return window;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // The walk steps two pixels at a time over half as many columns. The second pixel of the
  // last step of a line exists only when the window width is even.
  logic        walk_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] walk_x;
  logic [31:0] walk_y;
  logic        walk_first;
  logic        walk_odd;
  // verilator lint_on UNUSEDSIGNAL
  logic        walk_eol;
  logic        walk_last;
  logic        advance;

  jw_affine_walk u_walk (
    .clk           (clk),
    .rst           (rst),
    .start         (frame_start && run),
    .advance       (advance),
    .cfg_origin_x  (cfg_origin_x),
    .cfg_origin_y  (cfg_origin_y),
    .cfg_step_px_x ({cfg_step_px_x[30:0], 1'b0}),
    .cfg_step_px_y ({cfg_step_px_y[30:0], 1'b0}),
    .cfg_step_ln_x (cfg_step_ln_x),
    .cfg_step_ln_y (cfg_step_ln_y),
    .cfg_win_w_m1  ({1'b0, cfg_win_w_m1[11:1]}),
    .cfg_win_h_m1  (cfg_win_h_m1),
    .pix_valid     (walk_valid),
    .pix_x         (walk_x),
    .pix_y         (walk_y),
    .pix_first     (walk_first),
    .pix_odd       (walk_odd),
    .pix_eol       (walk_eol),
    .pix_last      (walk_last)
  );

  // first stage: clamped tile range of both pixels
  logic        second;
  logic [31:0] lane_x [2];
  logic [31:0] lane_y [2];
  logic        lane_eol [2];
  logic        lane_last [2];
  pixel_t      split [2];

  assign second = !walk_eol || cfg_win_w_m1[0];
  assign lane_x[0] = walk_x;
  assign lane_y[0] = walk_y;
  assign lane_eol[0] = walk_eol && !second;
  assign lane_last[0] = walk_last && !second;
  assign lane_x[1] = walk_x + cfg_step_px_x;
  assign lane_y[1] = walk_y + cfg_step_px_y;
  assign lane_eol[1] = walk_eol;
  assign lane_last[1] = walk_last;

  for (genvar n = 0; n < 2; n++) begin : g_split
    logic [15:0] x_int;
    logic [15:0] y_int;
    logic [11:0] xu;
    logic [11:0] yu;
    logic [12:0] x_plus2;
    logic [12:0] y_plus2;
    logic [7:0]  tx_right;
    logic [9:0]  ty_bottom;

    assign x_int = lane_x[n][31:16];
    assign y_int = lane_y[n][31:16];
    assign xu = x_int[11:0];
    assign yu = y_int[11:0];
    assign x_plus2 = {1'b0, xu} + 13'd2;
    assign y_plus2 = {1'b0, yu} + 13'd2;
    assign tx_right = (x_plus2 > {1'b0, cfg_src_w_m1}) ? cfg_src_w_m1[11:4] : x_plus2[11:4];
    assign ty_bottom = (y_plus2 > {1'b0, cfg_src_h_m1}) ? cfg_src_h_m1[11:2] : y_plus2[11:2];

    always_comb begin
      split[n].border = !(x_int[15:12] == 4'd0 && xu <= cfg_src_w_m1 && y_int[15:12] == 4'd0 && yu <= cfg_src_h_m1);
      split[n].eol = lane_eol[n];
      split[n].last = lane_last[n];
      split[n].tx = (xu == 12'd0) ? 8'd0 : 8'((xu - 12'd1) >> 4);
      split[n].ty = (yu == 12'd0) ? 10'd0 : 10'((yu - 12'd1) >> 2);
      split[n].tx_next = (xu == 12'd0) ? 9'd1 : 9'(({1'b0, xu} + 13'd15) >> 4);
      split[n].ty_next = (yu == 12'd0) ? 11'd1 : 11'(({1'b0, yu} + 13'd3) >> 2);
      split[n].wide = tx_right != split[n].tx;
      split[n].tall = ty_bottom != split[n].ty;
    end
  end

  logic   s1_valid;
  logic   s1_second;
  pixel_t s1 [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= walk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_second <= second;
      s1 <= split;
    end
  end

  // Window queue from pixel i+1 on, pixel i being the head's first. Entry n holds the window
  // of queued pixel n with pixel n+1, formed from registers as pixel n+1 arrives, or as pixel n
  // arrives when it ends its line. So the head only selects among registered windows, and the
  // step decision reaches nothing but the clock gate of the head and the queue pointers. The
  // walk and the first stage move while the queue has room for a whole step, counted in
  // pixels before this cycle's reads.
  head_t      window_queue [QUEUE_DEPTH];
  logic [2:0] queue_read;
  logic [2:0] queue_write;
  logic [2:0] queue_count;
  logic [1:0] queue_in;
  pixel_t     tail;
  logic       tail_open;
  logic [2:0] tail_slot;
  logic       insert;
  logic [2:0] slot_first;
  logic [2:0] slot_second;
  head_t      window_tail;
  head_t      window_first;
  head_t      window_second;

  function automatic logic [2:0] queue_after(input logic [2:0] position, input logic [1:0] offset);
    logic [3:0] sum;
    sum = 4'(position) + 4'(offset);
    return (sum >= 4'(QUEUE_DEPTH)) ? 3'(sum - 4'(QUEUE_DEPTH)) : sum[2:0];
  endfunction

  assign advance = queue_count <= 3'(QUEUE_DEPTH - 2);
  assign insert = advance && s1_valid;
  assign queue_in = insert ? 2'd1 + 2'(s1_second) : 2'd0;
  assign slot_first = queue_write;
  assign slot_second = queue_after(queue_write, 2'd1);

  // The newest pixel waits as the open tail for its successor unless it ends its line. The
  // second pixel of a step pairs with nothing when it ends its line, so its window is taken
  // with any partner.
  assign window_tail = window_of(tail, s1[0], cfg_split);
  assign window_first = window_of(s1[0], s1[1], cfg_split);
  assign window_second = window_of(s1[1], s1[0], cfg_split);

  always_ff @(posedge clk) begin
    if (insert) begin
      if (tail_open) begin
        window_queue[tail_slot] <= window_tail;
      end
      window_queue[slot_first] <= window_first;
      if (s1_second) begin
        window_queue[slot_second] <= window_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      tail <= s1_second ? s1[1] : s1[0];
      tail_slot <= s1_second ? slot_second : slot_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_open <= 1'b0;
    end else if (insert) begin
      tail_open <= s1_second ? !s1[1].eol : !s1[0].eol;
    end
  end

  // head candidates
  head_t        candidate;
  logic         next_ready;
  logic         after_ready;

  assign next_ready = queue_count >= 3'd2 || (queue_count == 3'd1 && !tail_open);
  assign after_ready = queue_count >= 3'd3 || (queue_count == 3'd2 && !tail_open);

  // head
  logic               head_valid;
  logic               head_pair;
  logic               head_last;
  logic [3:0]         head_need;
  logic [3:0]         head_need_first;
  logic [19:0]        head_index;
  logic [43:0]        head_tag;
  logic [3:0]         head_hit;
  logic [3:0]         head_busy;
  logic [3:0]         head_pending;
  logic [3:0]         request_slot;
  logic [3:0]         request_tile;
  logic [3:0]         pending;
  logic [3:0]         blocked;
  logic signed [11:0] lead_q;
  logic signed [11:0] lead_step [3];
  logic               behind;
  logic               room;
  logic               room_two;
  logic               use_pair;
  logic               two;
  logic               load;
  logic [1:0]         queue_out;
  logic [3:0]         check;
  logic               ready;
  logic               step_one;
  logic               step_two;
  logic               take;
  logic [3:0]         miss;

  // The pair is checked only while the double step keeps the lead within PREDICT_DIST.
  // Whether a step is single or double is known from registers, so the window to load and
  // the queue positions are prepared before the lookup, and the lookup only decides whether
  // the head moves. A double step has used q0 already, so the next window starts at q1.
  assign use_pair = head_pair && room_two && !behind;
  assign two = head_valid && use_pair;
  // The candidate is copied from the queue into registers a cycle ahead, with its one-hot
  // slot selects, so that the lookup starts from flops. Its position is the read pointer plus
  // two. Whether the next step is double depends on the lead after this cycle's step and
  // issue, which comes too late for the copy, so the copy is made at the position that this
  // cycle's lead flags give. The copy is fresh, and is not loaded in the next cycle, when that
  // guess was wrong or when the window was written into the queue at the same edge as the
  // copy, since it may then hold the entry's earlier contents.
  logic [QUEUE_DEPTH-1:0] candidate_position;
  logic [QUEUE_DEPTH-1:0] candidate_position_next;
  head_t                  candidate_next;
  logic [127:0]           candidate_select;
  logic                   candidate_fresh;
  logic                   candidate_fresh_next;
  logic [2:0]             queue_read_next;
  logic                   head_valid_next;
  logic                   head_pair_next;
  logic [2:0]             lead_flags_next;
  logic                   two_next;
  logic                   two_guess;

  always_comb begin
    candidate_next = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (candidate_position_next[e]) begin
        candidate_next = candidate_next | window_queue[e];
      end
    end
  end

  assign load = (two ? after_ready : next_ready) && !candidate_fresh;
  assign candidate_fresh_next = (two_guess != two_next)
                                || (insert && ((tail_open && candidate_position_next[tail_slot])
                                               || candidate_position_next[slot_first]
                                               || (s1_second && candidate_position_next[slot_second])));

  always_ff @(posedge clk) begin
    candidate <= candidate_next;
    candidate_select <= select_of(candidate_next.index);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_fresh <= 1'b1;
    end else begin
      candidate_fresh <= candidate_fresh_next;
    end
  end

  assign queue_read_next = take ? queue_after(queue_read, queue_out) : queue_read;
  assign head_valid_next = take ? load : head_valid;
  assign head_pair_next = take ? candidate.pair : head_pair;
  assign two_next = head_valid_next && head_pair_next && lead_flags_next[0] && !lead_flags_next[2];
  assign two_guess = head_valid_next && head_pair_next && room_two && !behind;

  always_comb begin
    candidate_position_next = '0;
    candidate_position_next[queue_after(queue_read_next, 2'(two_guess))] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_position <= QUEUE_DEPTH'(1);
    end else begin
      candidate_position <= candidate_position_next;
    end
  end
  assign queue_out = 2'(two) + 2'(load);

  assign predict_lookup_index = candidate.index;
  assign predict_lookup_tag = candidate.tag;
  assign predict_lookup_select = candidate_select;
  assign predict_head_index = head_index;

  jw_head_status u_status (
    .clk           (clk),
    .rst           (rst),
    .frame_start   (frame_start),
    .take          (take),
    .next_index    (candidate.index),
    .next_tag      (candidate.tag),
    .next_hit      (predict_hit),
    .next_busy     (predict_busy),
    .next_pending  (predict_pending),
    .head_index    (head_index),
    .head_tag      (head_tag),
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

  assign pending = head_pending | request_tile;
  assign blocked = head_busy | request_slot | predict_protected;

  assign check = use_pair ? head_need : head_need_first;
  assign ready = (check & ~head_hit & ~pending) == 4'd0;
  assign step_one = head_valid && (behind || (room && ready && !use_pair));
  assign step_two = two && ready;
  assign take = step_one || step_two || !head_valid;
  assign miss = check & ~head_hit & ~pending & ~blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (take) begin
      head_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head_pair <= candidate.pair;
      head_last <= candidate.last;
      head_need <= candidate.need;
      head_need_first <= candidate.need_first;
      head_index <= candidate.index;
      head_tag <= candidate.tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      queue_read <= queue_read_next;
      queue_write <= queue_after(queue_write, queue_in);
      if (take) begin
        queue_count <= queue_count + 3'(queue_in) - 3'(queue_out);
      end else begin
        queue_count <= queue_count + 3'(queue_in);
      end
    end
  end

  // request for the first missing tile with a free slot
  always_comb begin
    predict_valid = 1'b0;
    predict_key = {2'd0, head_index[4:0]};
    predict_tag = head_tag[10:0];
    for (int p = 3; p >= 0; p--) begin
      if (miss[p]) begin
        predict_valid = head_valid && !behind;
        predict_key = {2'(p), head_index[5*p +: 5]};
        predict_tag = head_tag[11*p +: 11];
      end
    end
  end

  // lead over the stepper
  // The lead after a step of none, one or two pixels and its compares with PREDICT_DIST are
  // prepared before the decision, which only selects them. The compares lag a change of
  // PREDICT_DIST by a cycle, which only happens while the head is empty.
  logic [2:0] lead_flags [3];
  logic [2:0] lead_start_flags;

  function automatic logic [2:0] flags_of(input logic signed [11:0] lead, input logic [9:0] distance);
    return {lead < 12'sd0, lead < $signed({2'b00, distance}), lead < $signed({2'b00, distance}) - 12'sd1};
  endfunction

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      lead_step[n] = lead_q + 12'(n) - 12'(iss_valid);
      lead_flags[n] = flags_of(lead_step[n], cfg_predict_dist);
    end
    lead_start_flags = flags_of(12'sd0, cfg_predict_dist);
  end

  always_comb begin
    if (rst || (frame_start && run)) begin
      lead_flags_next = lead_start_flags;
    end else if (step_one || step_two) begin
      lead_flags_next = two ? lead_flags[2] : lead_flags[1];
    end else begin
      lead_flags_next = lead_flags[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (frame_start && run)) begin
      lead_q <= 12'sd0;
    end else if (step_one || step_two) begin
      lead_q <= two ? lead_step[2] : lead_step[1];
    end else begin
      lead_q <= lead_step[0];
    end
    {behind, room, room_two} <= lead_flags_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      predict_done <= 1'b1;
      predict_lead_ok <= 1'b0;
    end else if (frame_start && run) begin
      predict_done <= 1'b0;
      predict_lead_ok <= 1'b0;
    end else begin
      if (head_last && (step_two || (step_one && !head_pair))) begin
        predict_done <= 1'b1;
      end
      predict_lead_ok <= predict_done || lead_q >= $signed({2'b00, cfg_predict_dist});
    end
  end

  // The check starts at the first reset, because until then the flops hold power-up values.
  // verilator lint_off PROCASSINIT
  logic checked = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  a_next_tiles: assert property (@(posedge clk) disable iff (rst || !checked)
    !s1_valid || (s1[0].tx_next == {1'b0, s1[0].tx} + 9'd1 && s1[0].ty_next == {1'b0, s1[0].ty} + 11'd1
                  && s1[1].tx_next == {1'b0, s1[1].tx} + 9'd1 && s1[1].ty_next == {1'b0, s1[1].ty} + 11'd1));

  a_candidate_position: assert property (@(posedge clk) disable iff (rst || !checked)
    candidate_fresh || candidate_position == QUEUE_DEPTH'(1) << queue_after(queue_read, 2'(two)));

  a_candidate_copy: assert property (@(posedge clk) disable iff (rst || !checked)
    candidate_fresh || (candidate == window_queue[queue_after(queue_read, 2'(two))]
                        && candidate_select == select_of(candidate.index)));

  a_load_settled: assert property (@(posedge clk) disable iff (rst || !checked)
    !(take && load) || candidate == window_queue[queue_after(queue_read, 2'(two))]);

endmodule
