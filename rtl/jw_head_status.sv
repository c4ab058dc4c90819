// Lookup state of a head window, kept in registers. The window that becomes the head is looked
// up a cycle ahead, and the state of the head that stays is carried over. Either one is then
// corrected for the landing and the request of this cycle, so that the registers always equal
// what a lookup of the head on this cycle's tag array and fill engine would give. The compare
// with the request register is registered too, from the register's next contents.
module jw_head_status (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_start,

  // head decision
  input  logic        take,

  // window that becomes the head on take, and its lookup
  input  logic [19:0] next_index,
  input  logic [43:0] next_tag,
  input  logic [3:0]  next_hit,
  input  logic [3:0]  next_busy,
  input  logic [3:0]  next_pending,

  // head
  input  logic [19:0] head_index,
  input  logic [43:0] head_tag,

  // this cycle's request register, its next contents, and the landing
  input  logic        request_valid,
  input  logic [6:0]  request_key,
  input  logic [10:0] request_tag,
  input  logic        request_next_valid,
  input  logic [6:0]  request_next_key,
  input  logic [10:0] request_next_tag,
  input  logic        land_valid,
  input  logic        land_half,
  input  logic [6:0]  land_key,
  input  logic [10:0] land_tag,

  // state of the head
  output logic [3:0]  hit,
  output logic [3:0]  busy,
  output logic [3:0]  pending,
  output logic [3:0]  request_slot,
  output logic [3:0]  request_tile
);

  typedef struct packed {
    logic hit;
    logic busy;
    logic pending;
  } state_t;

  logic land_write;
  logic land_pop;

  assign land_write = land_valid && !land_half;
  assign land_pop = land_valid && land_half;

  // State of one tile on the next cycle, from its state on this one. The first landing cycle
  // writes the tag and clears the slot's pending bit, the second frees the fill's table entry,
  // and a request sets the pending bit and enters the queue. A frame start clears every valid
  // bit, and a request in the same cycle as a landing on its slot wins, as in the tag array.
  function automatic state_t advance_state(input state_t now, input logic [6:0] key, input logic [10:0] tag);
    logic   requested;
    logic   land_slot;
    state_t next;

    requested = request_valid && request_key == key;
    land_slot = land_key == key;
    next.hit = !frame_start && ((land_write && land_slot) ? land_tag == tag : now.hit);
    next.busy = requested || (now.busy && !(land_write && land_slot));
    next.pending = (requested && request_tag == tag) || (now.pending && !(land_pop && land_slot && land_tag == tag));
    return next;
  endfunction

  state_t state_q [4];
  state_t from_next [4];
  state_t from_head [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      state_t looked;
      looked = '{hit: next_hit[p], busy: next_busy[p], pending: next_pending[p]};
      from_next[p] = advance_state(looked, {2'(p), next_index[5*p +: 5]}, next_tag[11*p +: 11]);
      from_head[p] = advance_state(state_q[p], {2'(p), head_index[5*p +: 5]}, head_tag[11*p +: 11]);
    end
  end

  // Both candidates are ready before take, which only selects between them.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst) begin
        state_q[p] <= '0;
      end else begin
        state_q[p] <= take ? from_next[p] : from_head[p];
      end
    end
  end

  // request register on the next cycle against the next head's tiles
  logic [3:0] slot_next;
  logic [3:0] tile_next;
  logic [3:0] slot_head;
  logic [3:0] tile_head;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      slot_next[p] = request_next_valid && request_next_key == {2'(p), next_index[5*p +: 5]};
      tile_next[p] = slot_next[p] && request_next_tag == next_tag[11*p +: 11];
      slot_head[p] = request_next_valid && request_next_key == {2'(p), head_index[5*p +: 5]};
      tile_head[p] = slot_head[p] && request_next_tag == head_tag[11*p +: 11];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_slot <= '0;
      request_tile <= '0;
    end else begin
      request_slot <= take ? slot_next : slot_head;
      request_tile <= take ? tile_next : tile_head;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      hit[p] = state_q[p].hit;
      busy[p] = state_q[p].busy;
      pending[p] = state_q[p].pending;
    end
  end

endmodule
