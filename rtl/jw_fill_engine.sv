// Fill engine: queues at most one request a cycle (a demand before a prefetch), turns the
// oldest into a tile address and keeps up to eight fills in order until they land. A beat
// taken at the port is held for a cycle in the response register beside the pins, copied to
// the bank pairs the cycle after, and the sixteenth starts the two-cycle landing, whose first
// cycle also writes the tag. The predictor's next head is compared with every queued and
// in-flight fill to tell whether its tiles are pending.
module jw_fill_engine (
  input  logic        clk,
  input  logic        clk_px,
  input  logic        rst,

  // active settings
  input  logic [31:7] cfg_src_base,
  input  logic [31:7] cfg_src_stride,
  input  logic [11:0] cfg_src_w_m1,
  input  logic [11:0] cfg_src_h_m1,
  input  logic [2:0]  cfg_split,

  // requests
  input  logic        demand_valid,
  input  logic [6:0]  demand_key,
  input  logic [10:0] demand_tag,
  input  logic        predict_valid,
  input  logic [6:0]  predict_key,
  input  logic [10:0] predict_tag,
  output logic        request_valid,
  output logic        request_demand,
  output logic [6:0]  request_key,
  output logic [10:0] request_tag,
  output logic        request_next_valid,
  output logic [6:0]  request_next_key,
  output logic [10:0] request_next_tag,

  // predictor lookup of pending tiles
  input  logic [19:0] predict_lookup_index,
  input  logic [43:0] predict_lookup_tag,
  output logic [3:0]  predict_pending,

  // fetch port
  // fetch_req_valid and fetch_rsp_ready are the inner handshake registers; port_req_valid
  // and port_rsp_ready are their copies at the pins, on the ungated clk_px, which also take
  // the port's reset term (port_open_next is rst_px_n, sampled at the same edge as the reset
  // input register).
  output logic        fetch_req_valid,
  input  logic        fetch_req_ready,
  output logic [31:0] fetch_req_addr,
  input  logic        fetch_rsp_valid,
  output logic        fetch_rsp_ready,
  input  logic [63:0] fetch_rsp_data,
  input  logic        port_open_next,
  output logic        port_req_valid,
  output logic        port_rsp_ready,

  // beats and landing
  output logic        fill_beat_valid,
  output logic [1:0]  fill_beat_row,
  output logic [1:0]  fill_beat_word,
  output logic [63:0] fill_beat_data,
  output logic        land_valid,
  output logic        land_half,
  output logic [6:0]  land_slot,
  output logic [6:0]  land_key,
  output logic [10:0] land_tag,
  output logic        land_hold,

  // front end status
  input  logic        step_done,
  input  logic        predict_done,
  output logic        fe_idle
);

  localparam int QUEUE_DEPTH = 4;
  localparam int TABLE_DEPTH = 8;

  typedef struct packed {
    logic [6:0]  key;
    logic [10:0] tag;
  } entry_t;

  function automatic logic [6:0] slot_of_key(input logic [6:0] key, input logic [2:0] k);
    logic [6:0] low_mask;
    logic [6:0] tx_low;
    logic [6:0] ty_low;
    low_mask = ~(7'h7f << k);
    tx_low = {1'b0, key[4:0], key[5]};
    ty_low = {1'b0, key[4:0] >> (k - 3'd1), key[6]};
    return ((ty_low << k) & ~low_mask) | (tx_low & low_mask);
  endfunction

  function automatic logic [7:0] tx_of(input entry_t entry, input logic [2:0] k);
    return (entry.tag[7:0] << k) | ({2'b00, entry.key[4:0], entry.key[5]} & ~(8'hff << k));
  endfunction

  function automatic logic [9:0] ty_of(input entry_t entry, input logic [2:0] k);
    logic [10:0] high;
    high = entry.tag >> (4'd8 - 4'(k));
    return 10'(high << (3'd7 - k)) | {4'b0000, entry.key[4:0] >> (k - 3'd1), entry.key[6]};
  endfunction

  // request register
  logic [2:0] demand_count;
  logic [2:0] predict_count;
  logic       demand_room;
  logic       predict_room;

  // Room is counted before this cycle's launch, with the request still to be queued.
  assign demand_room = {1'b0, demand_count} + 4'(request_valid && request_demand) < 4'(QUEUE_DEPTH);
  assign predict_room = {1'b0, predict_count} + 4'(request_valid && !request_demand) < 4'(QUEUE_DEPTH);

  // The next contents are also given to the heads, which register their compare with them.
  assign request_next_valid = (demand_valid && demand_room) || (predict_valid && predict_room);
  assign request_next_key = (demand_valid && demand_room) ? demand_key : predict_key;
  assign request_next_tag = (demand_valid && demand_room) ? demand_tag : predict_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_demand <= demand_valid && demand_room;
    request_key <= request_next_key;
    request_tag <= request_next_tag;
  end

  // queues
  entry_t     demand_queue [QUEUE_DEPTH];
  entry_t     predict_queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] demand_used;
  logic [QUEUE_DEPTH-1:0] predict_used;
  logic [1:0] demand_write;
  logic [1:0] demand_read;
  logic [1:0] predict_write;
  logic [1:0] predict_read;
  logic       launch;
  logic       launch_demand;
  entry_t     launch_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      demand_write <= 2'd0;
      demand_read <= 2'd0;
      demand_count <= 3'd0;
      demand_used <= '0;
      predict_write <= 2'd0;
      predict_read <= 2'd0;
      predict_count <= 3'd0;
      predict_used <= '0;
    end else begin
      if (request_valid && request_demand) begin
        demand_write <= demand_write + 2'd1;
        demand_used[demand_write] <= 1'b1;
      end
      if (launch && launch_demand) begin
        demand_read <= demand_read + 2'd1;
        demand_used[demand_read] <= 1'b0;
      end
      demand_count <= demand_count + 3'(request_valid && request_demand) - 3'(launch && launch_demand);
      if (request_valid && !request_demand) begin
        predict_write <= predict_write + 2'd1;
        predict_used[predict_write] <= 1'b1;
      end
      if (launch && !launch_demand) begin
        predict_read <= predict_read + 2'd1;
        predict_used[predict_read] <= 1'b0;
      end
      predict_count <= predict_count + 3'(request_valid && !request_demand) - 3'(launch && !launch_demand);
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && request_demand) begin
      demand_queue[demand_write] <= '{key: request_key, tag: request_tag};
    end
    if (request_valid && !request_demand) begin
      predict_queue[predict_write] <= '{key: request_key, tag: request_tag};
    end
  end

  // launch
  logic       a0_valid;
  logic       a1_valid;
  logic       spare_valid;
  logic [3:0] table_count;
  logic [7:0] a0_tx;
  logic [9:0] a0_ty;

  // At most two requests between the launch and the port, so the output pair never overflows.
  assign launch_demand = demand_count != 3'd0;
  assign launch = (launch_demand || predict_count != 3'd0)
               && table_count < 4'(TABLE_DEPTH)
               && 2'(a0_valid) + 2'(a1_valid) + 2'(fetch_req_valid) + 2'(spare_valid) < 2'd2;
  assign launch_entry = launch_demand ? demand_queue[demand_read] : predict_queue[predict_read];

  // tile coordinates
  always_ff @(posedge clk) begin
    if (rst) begin
      a0_valid <= 1'b0;
    end else begin
      a0_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      a0_tx <= tx_of(launch_entry, cfg_split);
      a0_ty <= ty_of(launch_entry, cfg_split);
    end
  end

  // address: SRC_BASE + ty * SRC_STRIDE + tx * 128, in 128-byte units
  logic [24:0] a1_base;
  logic [24:0] a1_low;
  logic [19:0] a1_high;
  logic [24:0] address;
  logic [24:0] spare_address;
  logic [24:0] head_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= a0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a0_valid) begin
      a1_base <= cfg_src_base + 25'(a0_tx);
      a1_low <= 25'(a0_ty[4:0] * cfg_src_stride);
      a1_high <= 20'(a0_ty[9:5] * cfg_src_stride[26:7]);
    end
  end

  assign address = a1_base + a1_low + {a1_high, 5'b00000};

  // port register with one spare
  logic req_valid_next;

  always_comb begin
    req_valid_next = fetch_req_valid;
    if (rst) begin
      req_valid_next = 1'b0;
    end else if (!fetch_req_valid || fetch_req_ready) begin
      req_valid_next = spare_valid || a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_req_valid <= req_valid_next;
    if (rst) begin
      spare_valid <= 1'b0;
    end else if (!fetch_req_valid || fetch_req_ready) begin
      spare_valid <= spare_valid && a1_valid;
    end else if (a1_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // The pin's copy is 0 in the cycle after rst_px_n is sampled low, as the reset input
  // register's output is then 1, so the port shows no request while the logic behind it is
  // in reset, and it equals fetch_req_valid in every other cycle. It is clocked on the
  // ungated clk_px, so that the first edge that samples rst_px_n low reaches it even when
  // the root gate is closed at power up. While the gate is closed the engine is idle and
  // req_valid_next is 0, so the copy stays 0.
  always_ff @(posedge clk_px) begin
    port_req_valid <= req_valid_next && port_open_next;
  end

  always_ff @(posedge clk) begin
    if (!fetch_req_valid || fetch_req_ready) begin
      head_address <= spare_valid ? spare_address : address;
    end
    if (a1_valid) begin
      spare_address <= address;
    end
  end

  assign fetch_req_addr = {head_address, 7'd0};

  // fills in flight, from launch to the second landing cycle
  entry_t     table_entry [TABLE_DEPTH];
  logic [TABLE_DEPTH-1:0] table_used;
  logic [2:0] table_write;
  logic [2:0] table_read;
  logic       table_pop;

  assign table_pop = land_valid && land_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_write <= 3'd0;
      table_read <= 3'd0;
      table_count <= 4'd0;
      table_used <= '0;
    end else begin
      if (launch) begin
        table_write <= table_write + 3'd1;
        table_used[table_write] <= 1'b1;
      end
      if (table_pop) begin
        table_read <= table_read + 3'd1;
        table_used[table_read] <= 1'b0;
      end
      table_count <= table_count + 4'(launch) - 4'(table_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      table_entry[table_write] <= launch_entry;
    end
  end

  // response beats
  logic       accept;
  logic       last_accept;
  logic [3:0] beat_count;
  logic [7:0] flight_level;
  logic [7:0] flight_next;
  logic       rsp_valid_q;
  logic       launched;
  logic       launched_q;
  logic       staged_last;
  logic [63:0] rsp_data_q;

  // The fetch port leaves about 3.2 ns of the 7.52 ns cycle inside the macro for its inputs
  // (the port budget in the constraints), and at the slow corner the beat counter and the
  // fill count did not fit in it from the west pins. So the port's inputs go only to registers:
  // a beat taken at the port (valid and ready both 1) is held for a cycle in rsp_valid_q and
  // rsp_data_q, a taken request in launched_q, and everything behind counts those. The miss
  // path is one cycle longer; hits do not pass here.
  assign launched = fetch_req_valid && fetch_req_ready;
  assign accept = rsp_valid_q;
  assign last_accept = accept && beat_count == 4'd15;

  // Fills in flight are counted as a thermometer code (bit n set while more than n are in
  // flight), so that a change is a shift and needs no carry. The count lags the port by a
  // cycle; fetch_rsp_ready also rises at once on a request taken at the port, so it is 1
  // whenever a taken request is not fully answered, and stays 1 for one cycle after the last
  // beat of the last request.
  always_comb begin
    flight_next = flight_level;
    if (launched_q && !last_accept) begin
      flight_next = {flight_level[6:0], 1'b1};
    end else if (last_accept && !launched_q) begin
      flight_next = {1'b0, flight_level[7:1]};
    end
  end

  logic rsp_ready_next;

  assign rsp_ready_next = !rst && (launched || flight_next[0]);

  always_ff @(posedge clk) begin
    fetch_rsp_ready <= rsp_ready_next;
  end

  // The pin's copy, on the ungated clk_px like port_req_valid
  always_ff @(posedge clk_px) begin
    port_rsp_ready <= rsp_ready_next && port_open_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid_q <= 1'b0;
      launched_q <= 1'b0;
      flight_level <= 8'd0;
      beat_count <= 4'd0;
      fill_beat_valid <= 1'b0;
      staged_last <= 1'b0;
      land_hold <= 1'b0;
      land_valid <= 1'b0;
      land_half <= 1'b0;
    end else begin
      rsp_valid_q <= fetch_rsp_valid && fetch_rsp_ready;
      launched_q <= launched;
      flight_level <= flight_next;
      beat_count <= beat_count + 4'(accept);
      fill_beat_valid <= accept;
      staged_last <= last_accept;
      land_hold <= last_accept || staged_last;
      land_valid <= staged_last || (land_valid && !land_half);
      land_half <= land_valid && !land_half;
    end
  end

  // The data register has no enable, so that no port input reaches a clock gate.
  always_ff @(posedge clk) begin
    rsp_data_q <= fetch_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fill_beat_row <= beat_count[3:2];
      fill_beat_word <= beat_count[1:0];
      fill_beat_data <= rsp_data_q;
    end
    if (staged_last) begin
      land_key <= table_entry[table_read].key;
      land_tag <= table_entry[table_read].tag;
      land_slot <= slot_of_key(table_entry[table_read].key, cfg_split);
    end
  end

  // pending tiles of the predictor's next head, the request register aside
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      entry_t lookup;
      lookup = '{key: {2'(p), predict_lookup_index[5*p +: 5]}, tag: predict_lookup_tag[11*p +: 11]};
      predict_pending[p] = 1'b0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if ((demand_used[e] && demand_queue[e] == lookup) || (predict_used[e] && predict_queue[e] == lookup)) begin
          predict_pending[p] = 1'b1;
        end
      end
      for (int e = 0; e < TABLE_DEPTH; e++) begin
        if (table_used[e] && table_entry[e] == lookup) begin
          predict_pending[p] = 1'b1;
        end
      end
    end
  end

  assign fe_idle = step_done && predict_done && !request_valid
                && demand_count == 3'd0 && predict_count == 3'd0 && table_count == 4'd0;

  // The heads take the landing registers for the entry that the second landing cycle frees.
  a_pop_is_landing: assert property (@(posedge clk) disable iff (rst)
    !(table_pop && table_entry[table_read] != {land_key, land_tag}));

  // A request is queued at the end of its cycle in the request register, so no queue may be
  // full while the register holds a request of its kind.
  a_queue_room: assert property (@(posedge clk) disable iff (rst)
    !(request_valid && (request_demand ? demand_count : predict_count) == 3'(QUEUE_DEPTH)));

  // every fetch address lies inside the source
  a_fetch_inside: assert property (@(posedge clk) disable iff (rst)
    !(a0_valid && ({a0_tx, 4'd0} > cfg_src_w_m1 || {a0_ty, 2'd0} > cfg_src_h_m1)));

endmodule
