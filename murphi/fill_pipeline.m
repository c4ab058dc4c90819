-- Tile cache fill pipeline and commit handshake, cycle by cycle

const
  PIXELS: 7;
  TILES: 7;
  SLOTS: 4;
  DEMAND_DEPTH: 1;
  PREFETCH_DEPTH: 2;
  TABLE_DEPTH: 2;
  FRAMES: 2;
  BEATS: 4;
  VERSIONS: 3;
  COMMITS: 2;
  RESET_CYCLES: 8;

  -- Seeded faults, each caught by a property (0: none, see make model-faults)
  --   1: predictor skips the pending search
  --   2: predictor ignores protection
  --   3: stepper makes no demand
  --   4: in-flight entry retires with the last beat
  --   5: stepper issues during the landing
  --   6: slot busy and blocked leave out the request register
  --   7: COMMIT_PENDING without the two settle cycles
  --   8: double step without the lead check
  --   9: copy in the frame start cycle instead of at the boundary
  --  10: head hit misses the landing correction
  FAULT: 0;

type
  pixel_t: 0..PIXELS;
  tile_t: 0..TILES - 1;
  need_t: 0..TILES;
  slot_t: 0..SLOTS - 1;
  lane_t: 0..1;
  frame_t: 0..FRAMES;
  word_t: 0..BEATS - 1;
  half_t: 0..1;
  version_t: 0..VERSIONS - 1;
  lead_t: -PIXELS..PIXELS + 1;
  demand_count_t: 0..DEMAND_DEPTH;
  prefetch_count_t: 0..PREFETCH_DEPTH;
  table_count_t: 0..TABLE_DEPTH;
  window_t: enum { OFF, START, FRAME };
  fill_count_t: array [slot_t] of 0..DEMAND_DEPTH + PREFETCH_DEPTH + TABLE_DEPTH + 1;

  fill_t: record
    tile: tile_t;
    epoch: frame_t;
  end;

  entry_t: record
    tile: tile_t;
    epoch: frame_t;
    version: version_t;
  end;

  tag_t: record
    valid: boolean;
    tile: tile_t;
  end;

  held_t: record
    on: boolean;
    tile: tile_t;
  end;

  protect_t: record
    on: boolean;
    slot: slot_t;
    tile: tile_t;
  end;

  request_t: record
    valid: boolean;
    demand: boolean;
    tile: tile_t;
  end;

  -- Lookup state of a head in one sub-array (the stepper keeps no pending)
  head_t: record
    hit: boolean;
    busy: boolean;
    pending: boolean;
  end;

var
  -- Frame control
  window: window_t;
  frame: frame_t;
  frame_idle: boolean;
  frame_version: version_t;

  -- Walkers
  step: pixel_t;
  predict: pixel_t;
  hold: boolean;
  lead_ok: boolean;
  step_head: array [lane_t] of head_t;
  predict_head: array [lane_t] of head_t;

  -- Tag array and SRAM halves (words 0/1 and 2/3 of the row)
  tags: array [slot_t] of tag_t;
  slot_pending: array [slot_t] of boolean;
  protect: array [lane_t] of protect_t;
  owner: array [slot_t] of held_t;
  bank: array [slot_t] of array [half_t] of fill_t;

  -- Request register, queues and in-flight table
  request: request_t;
  demand_count: demand_count_t;
  demand_queue: array [0..DEMAND_DEPTH - 1] of fill_t;
  prefetch_count: prefetch_count_t;
  prefetch_queue: array [0..PREFETCH_DEPTH - 1] of fill_t;
  table_count: table_count_t;
  table: array [0..TABLE_DEPTH - 1] of entry_t;
  beats: word_t;

  -- Response register, beat copy, staging words and landing stage
  response_held: boolean;
  beat_valid: boolean;
  beat_word: word_t;
  beat_fill: fill_t;
  staging: array [word_t] of fill_t;
  land_phase: 0..3;
  land_entry: entry_t;

  -- Issue register (C1)
  c1_valid: boolean;
  c1_pixel: pixel_t;

  -- Commit handshake, clk_px side
  active: version_t;
  loaded: boolean;
  ack: boolean;
  request_meta: boolean;
  request_sync: boolean;
  request_fresh: boolean;

  -- Commit handshake, pclk side
  commit_request: boolean;
  settle_high: boolean;
  settle_low: boolean;
  ack_meta: boolean;
  ack_sync: boolean;
  ack_fresh: boolean;
  shadow: version_t;
  committed: version_t;
  commits_left: 0..COMMITS;
  pending_seen_low: boolean;
  clk_px_edges: 0..3;

  -- rst_px_n, its input register and distribution stage
  rst_px_n: boolean;
  reset_length: 0..RESET_CYCLES;
  reset_armed: boolean;
  reset_used: boolean;
  reset_in: boolean;
  reset: boolean;

-- Pixel sequence
-- Lane 0 is the even sub-array (slots 0 and 2), lane 1 the odd one (slots 1
-- and 3). Slot 0 takes T0, T4, T0 and T6 in turn, slot 1 takes T1, T5 and
-- T1. Pixel 3 ends the first line and pixel 5 is a border pixel.
function need(p: pixel_t; k: lane_t): need_t;
begin
  switch p
  case 0: if k = 0 then return 0; else return TILES; end;
  case 1: if k = 0 then return 0; else return 1; end;
  case 2: if k = 0 then return 4; else return 3; end;
  case 3: if k = 0 then return 0; else return 1; end;
  case 4: if k = 0 then return 6; else return 5; end;
  case 6: if k = 0 then return 2; else return 1; end;
  else return TILES;
  end;
end;

function end_of_line(p: pixel_t): boolean;
begin
  return p = 3 | p = PIXELS - 1;
end;

-- Pixels p and p+1 fit in one check when neither sub-array needs two tiles.
function pair_fits(p: pixel_t): boolean;
begin
  if p >= PIXELS - 1 | end_of_line(p) then return false; end;
  for k: lane_t do
    if need(p, k) < TILES & need(p + 1, k) < TILES & need(p, k) != need(p + 1, k) then
      return false;
    end;
  end;
  return true;
end;

function union_need(p: pixel_t; k: lane_t): need_t;
begin
  if need(p, k) < TILES then return need(p, k); end;
  return need(p + 1, k);
end;

function slot_of(t: tile_t): slot_t;
begin
  if t = 6 then return 0; end;
  return t % SLOTS;
end;

function lane_of(t: tile_t): lane_t;
begin
  return slot_of(t) % 2;
end;

-- PREDICT_DIST of each setting
function distance(v: version_t): 0..4;
begin
  switch v
  case 0: return 4;
  case 1: return 0;
  else return 2;
  end;
end;

-- Pending search
-- The fill engine compares a tile with both queues and the in-flight table,
-- whose entry retires after the second landing cycle. The request register is
-- compared by the walkers themselves.
function queued(t: tile_t): boolean;
begin
  for i: 0..DEMAND_DEPTH - 1 do
    if i < demand_count & demand_queue[i].tile = t then return true; end;
  end;
  for i: 0..PREFETCH_DEPTH - 1 do
    if i < prefetch_count & prefetch_queue[i].tile = t then return true; end;
  end;
  for i: 0..TABLE_DEPTH - 1 do
    if i < table_count & table[i].tile = t then return true; end;
  end;
  return false;
end;

function pending(t: tile_t): boolean;
begin
  return (request.valid & request.tile = t) | queued(t);
end;

function present(t: tile_t): boolean;
begin
  return tags[slot_of(t)].valid & tags[slot_of(t)].tile = t;
end;

-- Lookup state on the next cycle, from the state on this one
-- A first landing cycle writes the tag and clears the pending bit, the second
-- retires the in-flight entry, the request register enters its queue and a
-- frame start clears every valid bit.
procedure advance_head(var h: head_t; t: tile_t; frame_start: boolean);
var s: slot_t;
begin
  s := slot_of(t);
  if land_phase = 2 then
    if slot_of(land_entry.tile) = s then
      if FAULT != 10 then h.hit := land_entry.tile = t; end;
      h.busy := false;
    end;
  elsif land_phase = 3 & !isundefined(h.pending) then
    if land_entry.tile = t then h.pending := false; end;
  end;
  if frame_start then h.hit := false; end;
  if request.valid then
    if slot_of(request.tile) = s then
      h.busy := true;
      if request.tile = t & !isundefined(h.pending) then h.pending := true; end;
    end;
  end;
end;

-- The registers of a valid head equal a lookup of this cycle, the request
-- register aside. Invariants are evaluated on every successor, so pair_fits is
-- called once.
function step_head_agrees(): boolean;
var
  t: need_t;
  s: slot_t;
begin
  if window != FRAME | step = PIXELS then return true; end;
  for k: lane_t do
    t := need(step, k);
    if t < TILES then
      s := slot_of(t);
      if step_head[k].hit != (tags[s].valid & tags[s].tile = t)
         | step_head[k].busy != slot_pending[s] then
        return false;
      end;
    end;
  end;
  return true;
end;

function predict_head_agrees(): boolean;
var
  pair: boolean;
  t: need_t;
  s: slot_t;
begin
  if window != FRAME | predict = PIXELS then return true; end;
  pair := pair_fits(predict);
  for k: lane_t do
    if pair then t := union_need(predict, k); else t := need(predict, k); end;
    if t < TILES then
      s := slot_of(t);
      if predict_head[k].hit != (tags[s].valid & tags[s].tile = t)
         | predict_head[k].busy != slot_pending[s]
         | predict_head[k].pending != queued(t) then
        return false;
      end;
    end;
  end;
  return true;
end;

function register_holds(s: slot_t): boolean;
begin
  if FAULT = 6 then return false; end;
  return request.valid & slot_of(request.tile) = s;
end;

-- Predictor's pending and blocked, from its head registers and the request
-- register
function predictor_pending(k: lane_t; t: tile_t): boolean;
begin
  if FAULT = 1 then return false; end;
  return predict_head[k].pending | (request.valid & request.tile = t);
end;

function slot_blocked(k: lane_t; s: slot_t): boolean;
var busy: boolean;
begin
  if FAULT = 1 then return false; end;
  busy := predict_head[k].busy | register_holds(s);
  if FAULT = 2 then return busy; end;
  return busy | (protect[k].on & protect[k].slot = s);
end;

-- Fills per slot that have not yet written their tag
-- All slots are counted in one pass, because invariants are evaluated on
-- every successor state.
function fill_counts(): fill_count_t;
var n: fill_count_t;
begin
  for s: slot_t do n[s] := 0; end;
  if request.valid then n[slot_of(request.tile)] := n[slot_of(request.tile)] + 1; end;
  for i: 0..DEMAND_DEPTH - 1 do
    if i < demand_count then
      n[slot_of(demand_queue[i].tile)] := n[slot_of(demand_queue[i].tile)] + 1;
    end;
  end;
  for i: 0..PREFETCH_DEPTH - 1 do
    if i < prefetch_count then
      n[slot_of(prefetch_queue[i].tile)] := n[slot_of(prefetch_queue[i].tile)] + 1;
    end;
  end;
  for i: 0..TABLE_DEPTH - 1 do
    if i < table_count & !(i = 0 & land_phase = 3) then
      n[slot_of(table[i].tile)] := n[slot_of(table[i].tile)] + 1;
    end;
  end;
  return n;
end;

function one_fill_per_slot(): boolean;
var n: fill_count_t;
begin
  n := fill_counts();
  for s: slot_t do
    if n[s] > 1 then return false; end;
  end;
  return true;
end;

function pending_bits_match(): boolean;
var n: fill_count_t;
begin
  n := fill_counts();
  for s: slot_t do
    if slot_pending[s] != (n[s] = 1 & !(request.valid & slot_of(request.tile) = s)) then
      return false;
    end;
  end;
  return true;
end;

-- Lead of the predictor as the RTL counts it (issues are seen a cycle late)
function lead(): lead_t;
begin
  if c1_valid then return predict - step + 1; end;
  return predict - step;
end;

-- Handshake flops that are not idle
function handshake_busy(): boolean;
begin
  return commit_request | settle_high | settle_low | ack_meta | ack_sync
         | request_meta | request_sync | ack;
end;

-- A level in transit between the clocks. Otherwise a pclk edge changes
-- nothing, so the phase of the clocks is not tracked.
function handshake_moving(): boolean;
begin
  return commit_request != request_meta | request_meta != request_sync
         | ack != ack_meta | ack_meta != ack_sync | settle_high | settle_low
         | (commit_request & ack_sync);
end;

-- The acknowledge can change at the next clk_px edge.
function ack_may_change(): boolean;
begin
  return reset | (ack & !request_sync)
         | (request_sync & !ack & (window = OFF | (window = FRAME & frame_idle)
                                   | (FAULT = 9 & window = START)));
end;

function commit_pending(): boolean;
begin
  if FAULT = 7 then return commit_request | ack_sync; end;
  return commit_request | ack_sync | settle_low;
end;

-- A protection ends when its pixel issues. The tag array clears it a cycle
-- later, on the issue register, which only holds the predictor back longer.
function protected(s: slot_t): boolean;
begin
  return protect[s % 2].on & protect[s % 2].slot = s & !c1_valid;
end;

procedure check_request(t: tile_t);
var s: slot_t;
begin
  s := slot_of(t);
  assert !pending(t) & !present(t) "order: tile requested while pending or present";
  assert !owner[s].on "ownership: second fill pending for a slot";
  assert !(protected(s) & protect[lane_of(t)].tile != t)
    "ownership: fill into a protected slot";
end;

procedure clear_fills();
begin
  for s: slot_t do
    tags[s].valid := false;
    undefine tags[s].tile;
    slot_pending[s] := false;
    owner[s].on := false;
    undefine owner[s].tile;
    undefine bank[s];
  end;
  for k: lane_t do
    protect[k].on := false;
    undefine protect[k].slot;
    undefine protect[k].tile;
  end;
  request.valid := false;
  undefine request.demand;
  undefine request.tile;
  demand_count := 0;
  undefine demand_queue;
  prefetch_count := 0;
  undefine prefetch_queue;
  table_count := 0;
  undefine table;
  beats := 0;
  response_held := false;
  beat_valid := false;
  undefine beat_word;
  undefine beat_fill;
  undefine staging;
  land_phase := 0;
  undefine land_entry;
  c1_valid := false;
  undefine c1_pixel;
end;

-- State that no longer matters once the handshake is idle
procedure forget_idle_handshake();
begin
  if !handshake_busy() then
    pending_seen_low := false;
    request_fresh := false;
    ack_fresh := false;
    reset_armed := false;
    if commits_left = 0 then
      undefine shadow;
      undefine committed;
    end;
  end;
end;

procedure write_commit(arm: boolean);
begin
  commit_request := true;
  request_fresh := true;
  committed := shadow;
  commits_left := commits_left - 1;
  pending_seen_low := false;
  if arm then reset_armed := true; end;
end;

-- Every copy loads the set written before its COMMIT, and none follows a
-- COMMIT_PENDING of 0.
procedure take_copy();
begin
  assert shadow = committed "commit: copy loads a setting written after its COMMIT";
  assert !pending_seen_low "commit: copy after COMMIT_PENDING read 0";
  active := shadow;
end;

startstate
begin
  window := OFF;
  frame := 0;
  frame_idle := false;
  frame_version := 0;
  step := PIXELS;
  predict := PIXELS;
  hold := false;
  lead_ok := false;
  undefine step_head;
  undefine predict_head;
  clear_fills();

  active := 0;
  loaded := true;
  ack := false;
  request_meta := false;
  request_sync := false;
  request_fresh := false;
  commit_request := false;
  settle_high := false;
  settle_low := false;
  ack_meta := false;
  ack_sync := false;
  ack_fresh := false;
  shadow := 1;
  committed := 0;
  commits_left := COMMITS;
  pending_seen_low := false;
  undefine clk_px_edges;

  rst_px_n := true;
  reset_length := 0;
  reset_armed := false;
  reset_used := false;
  reset_in := false;
  reset := false;
end;

-- One clk_px cycle
-- The choices are the environment: fetch_req_ready, fetch_rsp_valid, the
-- output credit, whether the request synchronizer's first flop misses a level
-- that changed just before the edge, and how many clk_px edges have passed
-- since the last pclk edge when a transfer between the clocks starts here.
-- Every decision reads the state at the start of the cycle.
ruleset request_ready: boolean; response_valid: boolean; credit: boolean;
        request_late: boolean; phase: 1..3 do
rule "clk_px edge"
  (!handshake_moving() | clk_px_edges < 3)
  & (!request_late | (request_fresh & request_meta != commit_request))
  & (phase = 1 | (!handshake_moving() & ack_may_change()))
  & !(window = OFF & !handshake_busy() & rst_px_n & !reset_in & !reset
      & !(loaded & frame < FRAMES))
==>
var
  commit_waiting: boolean;
  boundary: boolean;
  copy: boolean;
  start_ok: boolean;
  fe_idle: boolean;
  running: boolean;
  all_hit: boolean;
  issue: boolean;
  demand: boolean;
  demand_tile: tile_t;
  predicting: boolean;
  behind: boolean;
  room: boolean;
  room_two: boolean;
  use_pair: boolean;
  ready: boolean;
  advance: 0..2;
  predict_valid: boolean;
  predict_tile: tile_t;
  demand_room: boolean;
  prefetch_room: boolean;
  next_request: request_t;
  launch: boolean;
  launch_demand: boolean;
  taken: boolean;
  accept: boolean;
  receive: 0..1;
  answered: 0..2;
  last_beat: boolean;
  retire: boolean;
  new_entry: entry_t;
  ack_next: boolean;
  lead_now: lead_t;
  c1_now: boolean;
  frame_start: boolean;
  step_take: boolean;
  step_next: pixel_t;
  step_next_head: array [lane_t] of head_t;
  predict_take: boolean;
  predict_next: pixel_t;
  predict_next_pair: boolean;
  predict_next_head: array [lane_t] of head_t;
  h: half_t;
  t: need_t;
  s: slot_t;
begin
  lead_now := lead();
  c1_now := c1_valid;

  -- Commit and frame decisions
  commit_waiting := request_sync & !ack;
  boundary := window = FRAME & frame_idle;
  if FAULT = 9 then
    copy := commit_waiting & (window = OFF | window = START);
  else
    copy := commit_waiting & (window = OFF | boundary);
  end;
  start_ok := loaded & !commit_waiting & frame < FRAMES;
  fe_idle := step = PIXELS & predict = PIXELS & !request.valid & demand_count = 0
             & prefetch_count = 0 & table_count = 0;

  if reset then
    -- The units clear at this edge. A copy still takes effect, because the
    -- active set has no reset.
    if copy then take_copy(); end;
    if window != OFF & frame < FRAMES then frame := frame + 1; end;
    clear_fills();
    window := OFF;
    frame_idle := false;
    step := PIXELS;
    predict := PIXELS;
    hold := false;
    lead_ok := false;
    undefine step_head;
    undefine predict_head;
    ack_next := false;
    loaded := false;
  else
    -- SRAM read of the pixel in C1
    if c1_valid then
      assert land_phase != 2 & land_phase != 3 "port: SRAM read meets a landing write";
      for k: lane_t do
        t := need(c1_pixel, k);
        if t < TILES then
          for word_pair: half_t do
            assert !isundefined(bank[slot_of(t)][word_pair].tile)
                   & bank[slot_of(t)][word_pair].tile = t
                   & bank[slot_of(t)][word_pair].epoch = frame
              "data: pixel reads a tile other than the one it checked";
          end;
        end;
      end;
    end;

    -- Stepper (C0)
    running := window = FRAME & step < PIXELS;
    all_hit := true;
    demand := false;
    undefine demand_tile;
    if running then
      for k: lane_t do
        t := need(step, k);
        if t < TILES & !step_head[k].hit then
          all_hit := false;
          if !demand & !step_head[k].busy & !register_holds(slot_of(t)) & !hold & FAULT != 3 then
            demand := true;
            demand_tile := t;
          end;
        end;
      end;
    end;
    issue := running & !hold & all_hit & credit
             & (FAULT = 5 | (land_phase != 1 & land_phase != 2));

    -- Predictor
    predicting := window = FRAME & predict < PIXELS;
    behind := lead_now < 0;
    room := lead_now < distance(active);
    if FAULT = 8 then
      room_two := room;
    else
      room_two := lead_now < distance(active) - 1;
    end;
    use_pair := pair_fits(predict) & room_two & !behind;
    ready := true;
    predict_valid := false;
    undefine predict_tile;
    advance := 0;
    if predicting then
      for k: lane_t do
        if use_pair then t := union_need(predict, k); else t := need(predict, k); end;
        if t < TILES & !predict_head[k].hit & !predictor_pending(k, t) then
          ready := false;
          if !predict_valid & !behind & !slot_blocked(k, slot_of(t)) then
            predict_valid := true;
            predict_tile := t;
          end;
        end;
      end;
      if use_pair & ready then
        advance := 2;
      elsif behind | (room & ready & !use_pair) then
        advance := 1;
      end;
    end;

    -- Request register, room counted before this cycle's launch
    demand_room := demand_count + (request.valid & request.demand ? 1 : 0) < DEMAND_DEPTH;
    prefetch_room := prefetch_count + (request.valid & !request.demand ? 1 : 0) < PREFETCH_DEPTH;
    next_request.valid := false;
    undefine next_request.demand;
    undefine next_request.tile;
    if demand & demand_room then
      next_request.valid := true;
      next_request.demand := true;
      next_request.tile := demand_tile;
    elsif predict_valid & prefetch_room then
      next_request.valid := true;
      next_request.demand := false;
      next_request.tile := predict_tile;
    end;
    if next_request.valid then
      check_request(next_request.tile);
    end;

    -- Head lookups
    -- A head that moves takes the lookup of its next window, made in this
    -- cycle, and one that stays carries its own state. Both are corrected for
    -- this cycle's landing and request before they are registered.
    frame_start := window = START;
    step_take := frame_start | issue;
    if frame_start then
      step_next := 0;
    elsif issue then
      step_next := step + 1;
    else
      step_next := step;
    end;
    predict_take := frame_start | advance != 0;
    if frame_start then
      predict_next := 0;
    elsif predict_take then
      predict_next := predict + (use_pair ? 2 : 1);
    else
      predict_next := predict;
    end;
    predict_next_pair := pair_fits(predict_next);
    for k: lane_t do
      undefine step_next_head[k];
      t := need(step_next, k);
      if t < TILES & (step_take | window = FRAME) then
        if step_take then
          step_next_head[k].hit := present(t);
          step_next_head[k].busy := slot_pending[slot_of(t)];
        else
          step_next_head[k] := step_head[k];
        end;
        advance_head(step_next_head[k], t, frame_start);
      end;
      undefine predict_next_head[k];
      if predict_next_pair then
        t := union_need(predict_next, k);
      else
        t := need(predict_next, k);
      end;
      if t < TILES & (predict_take | window = FRAME) then
        if predict_take then
          predict_next_head[k].hit := present(t);
          predict_next_head[k].busy := slot_pending[slot_of(t)];
          predict_next_head[k].pending := queued(t);
        else
          predict_next_head[k] := predict_head[k];
        end;
        advance_head(predict_next_head[k], t, frame_start);
      end;
    end;

    -- Launch and beats, both held off while rst_px_q is up
    -- A beat taken at the port waits a cycle in the response register, and
    -- the beat count and everything behind it see only that register.
    launch := request_ready & !reset_in & (demand_count > 0 | prefetch_count > 0)
              & table_count < TABLE_DEPTH;
    launch_demand := demand_count > 0;
    receive := (land_phase != 0 & FAULT != 4) ? 1 : 0;
    accept := response_held;
    last_beat := accept & beats = BEATS - 1;
    answered := receive + (last_beat ? 1 : 0);
    taken := response_valid & !reset_in & answered < table_count;
    if last_beat then
      assert land_phase = 0 "landing overlaps the previous landing";
    end;
    if FAULT = 4 then
      retire := last_beat;
    else
      retire := land_phase = 3;
    end;

    -- Landing writes, reading the staging words before this edge stages a beat
    if land_phase = 2 | land_phase = 3 then
      s := slot_of(land_entry.tile);
      h := land_phase - 2;
      if h = 0 then
        assert owner[s].on & owner[s].tile = land_entry.tile
          "ownership: landing the slot does not expect";
        assert slot_pending[s] "ownership: landing on a slot without a pending fill";
        assert !(protected(s) & protect[lane_of(land_entry.tile)].tile != land_entry.tile)
          "ownership: fill into a protected slot";
      end;
      assert land_entry.epoch = frame "data: fill requested before a tag clear lands after it";
      assert land_entry.version = frame_version "data: fill addressed with another setting";
      for w: word_t do
        if w / 2 = h then
          assert !isundefined(staging[w].tile)
                 & staging[w].tile = land_entry.tile & staging[w].epoch = land_entry.epoch
            "data: staging word overwritten before it lands";
          undefine staging[w];
        end;
      end;
      bank[s][h].tile := land_entry.tile;
      bank[s][h].epoch := land_entry.epoch;
      if h = 0 then
        tags[s].valid := true;
        tags[s].tile := land_entry.tile;
        slot_pending[s] := false;
        owner[s].on := false;
        undefine owner[s].tile;
      end;
    end;
    if land_phase = 3 then
      land_phase := 0;
      undefine land_entry;
    elsif land_phase != 0 then
      land_phase := land_phase + 1;
    end;

    -- Staging of the beat accepted at the previous edge
    if beat_valid then
      staging[beat_word] := beat_fill;
    end;
    response_held := taken;
    beat_valid := accept;
    if accept then
      beat_word := beats;
      beat_fill.tile := table[receive].tile;
      beat_fill.epoch := table[receive].epoch;
    else
      undefine beat_word;
      undefine beat_fill;
    end;

    -- In-flight table
    if last_beat then
      land_phase := 1;
      land_entry := table[receive];
      beats := 0;
    elsif accept then
      beats := beats + 1;
    end;
    if retire then
      for i: 0..TABLE_DEPTH - 2 do
        table[i] := table[i + 1];
      end;
      undefine table[TABLE_DEPTH - 1];
      table_count := table_count - 1;
    end;
    if launch then
      if launch_demand then
        new_entry.tile := demand_queue[0].tile;
        new_entry.epoch := demand_queue[0].epoch;
        for i: 0..DEMAND_DEPTH - 1 do
          if i + 1 < DEMAND_DEPTH then demand_queue[i] := demand_queue[i + 1]; end;
        end;
        undefine demand_queue[DEMAND_DEPTH - 1];
        demand_count := demand_count - 1;
      else
        new_entry.tile := prefetch_queue[0].tile;
        new_entry.epoch := prefetch_queue[0].epoch;
        for i: 0..PREFETCH_DEPTH - 2 do
          prefetch_queue[i] := prefetch_queue[i + 1];
        end;
        undefine prefetch_queue[PREFETCH_DEPTH - 1];
        prefetch_count := prefetch_count - 1;
      end;
      new_entry.version := active;
      table[table_count] := new_entry;
      table_count := table_count + 1;
    end;

    -- Request register into its queue, pending bit and protection
    if request.valid then
      s := slot_of(request.tile);
      assert !slot_pending[s] "ownership: request for a slot with a pending fill";
      slot_pending[s] := true;
      if request.demand then
        demand_queue[demand_count].tile := request.tile;
        demand_queue[demand_count].epoch := frame;
        demand_count := demand_count + 1;
      else
        prefetch_queue[prefetch_count].tile := request.tile;
        prefetch_queue[prefetch_count].epoch := frame;
        prefetch_count := prefetch_count + 1;
      end;
    end;
    if c1_valid then
      for k: lane_t do
        protect[k].on := false;
        undefine protect[k].slot;
        undefine protect[k].tile;
      end;
    end;
    if request.valid & request.demand then
      protect[lane_of(request.tile)].on := true;
      protect[lane_of(request.tile)].slot := slot_of(request.tile);
      protect[lane_of(request.tile)].tile := request.tile;
    end;
    request := next_request;
    if next_request.valid then
      owner[slot_of(next_request.tile)].on := true;
      owner[slot_of(next_request.tile)].tile := next_request.tile;
    end;

    -- Issue
    c1_valid := issue;
    if issue then
      c1_pixel := step;
      step := step + 1;
    else
      undefine c1_pixel;
    end;

    -- Lead and hold
    if window = FRAME then
      if lead_ok then hold := false; end;
      lead_ok := predict = PIXELS | lead_now >= distance(active);
    end;
    predict := predict + advance;
    if predict_take & !frame_start then
      assert predict = predict_next "lookup: predictor head is not the window it looked up";
    end;
    step_head := step_next_head;
    predict_head := predict_next_head;

    -- Frame sequence
    frame_idle := fe_idle & !c1_now & window != START;
    if window = START then
      for r: slot_t do
        tags[r].valid := false;
        undefine tags[r].tile;
        undefine bank[r];
      end;
      step := 0;
      predict := 0;
      hold := true;
      lead_ok := false;
      frame_version := active;
      window := FRAME;
    elsif boundary then
      frame := frame + 1;
      frame_idle := false;
      if frame < FRAMES then window := START; else window := OFF; end;
    elsif window = OFF & start_ok then
      window := START;
    end;

    if copy then
      take_copy();
      loaded := true;
    end;
    if copy then
      ack_next := true;
    elsif !request_sync then
      ack_next := false;
    else
      ack_next := ack;
    end;
  end;

  -- Request synchronizer, acknowledge and reset stages
  request_sync := request_meta;
  if !request_late then request_meta := commit_request; end;
  request_fresh := false;
  if ack_next != ack then ack_fresh := true; end;
  ack := ack_next;
  reset := reset_in;
  reset_in := !rst_px_n;
  if !rst_px_n & reset_length < RESET_CYCLES then reset_length := reset_length + 1; end;

  -- A transfer that starts here finds pclk at any phase.
  if !handshake_moving() then
    undefine clk_px_edges;
  elsif isundefined(clk_px_edges) then
    clk_px_edges := phase;
  else
    clk_px_edges := clk_px_edges + 1;
  end;
  forget_idle_handshake();
end;
end;

-- One pclk edge while the handshake is busy
-- A pclk period holds two or three clk_px edges (20 ns against 7.52 ns). The
-- software may write a setting or COMMIT at any edge, and the register block
-- refuses both while COMMIT_PENDING is 1.
ruleset write: 0..2; ack_late: boolean; arm: boolean do
rule "pclk edge"
  handshake_moving() & clk_px_edges >= 2
  & (write != 1 | shadow < VERSIONS - 1)
  & (write != 2 | commits_left > 0)
  & (!ack_late | (ack_fresh & ack_meta != ack))
  & (!arm | (write = 2 & !commit_pending() & !reset_used))
==>
var
  pending: boolean;
  request_next: boolean;
begin
  pending := commit_pending();
  if !pending then pending_seen_low := true; end;

  if commit_request & ack_sync then
    request_next := false;
    settle_high := true;
    settle_low := true;
  else
    request_next := commit_request;
    settle_low := settle_high;
    settle_high := false;
  end;
  if !pending & write = 1 then
    shadow := shadow + 1;
  end;
  if request_next != commit_request then request_fresh := true; end;
  commit_request := request_next;
  if !pending & write = 2 then
    write_commit(arm);
  end;

  ack_sync := ack_meta;
  if !ack_late then ack_meta := ack; end;
  ack_fresh := false;

  if handshake_moving() then
    clk_px_edges := 0;
  else
    undefine clk_px_edges;
  end;
  forget_idle_handshake();
end;
end;

-- Software while the handshake is idle
-- COMMIT_PENDING reads 0 here, so a write is always taken. The clock phase is
-- free until the COMMIT starts the count.
ruleset write: 1..2; arm: boolean do
rule "pclk write while idle"
  !handshake_busy() & commits_left > 0
  & (write != 1 | shadow < VERSIONS - 1)
  & (!arm | (write = 2 & !reset_used))
==>
begin
  if write = 1 then
    shadow := shadow + 1;
  else
    write_commit(arm);
    clk_px_edges := 0;
  end;
end;
end;

-- rst_px_n, low for at least RESET_CYCLES sampling edges
-- A COMMIT chooses whether one reset may come while its handshake runs. Runs
-- without it keep the liveness check meaningful, since a reset could always
-- end a stuck frame.
rule "rst_px_n falls"
  rst_px_n & reset_armed
==>
begin
  rst_px_n := false;
  reset_length := 0;
  reset_armed := false;
  reset_used := true;
end;

rule "rst_px_n rises"
  !rst_px_n & reset_length = RESET_CYCLES
==>
begin
  rst_px_n := true;
  reset_length := 0;
end;

-- Properties
invariant "ownership: at most one fill per slot before its tag is written"
  one_fill_per_slot();

invariant "ownership: pending bits match the fills in the queues and the table"
  pending_bits_match();

invariant "ownership: a protected slot holds or awaits its own tile"
  forall k: lane_t do
    protect[k].on -> (owner[protect[k].slot].on -> owner[protect[k].slot].tile = protect[k].tile)
  end;

invariant "order: a requested tile stays pending until its tag is written"
  forall s: slot_t do owner[s].on -> pending(owner[s].tile) end;

invariant "order: a present tile is pending only in its second landing cycle"
  forall s: slot_t do
    (tags[s].valid & pending(tags[s].tile))
    -> (land_phase = 3 & land_entry.tile = tags[s].tile)
  end;

invariant "lookup: the stepper's head registers equal a lookup of this cycle"
  step_head_agrees();

invariant "lookup: the predictor's head registers equal a lookup of this cycle"
  predict_head_agrees();

invariant "lead: the predictor leads by at most PREDICT_DIST"
  window = FRAME -> lead() <= distance(active);

invariant "lead: the predictor is at most one pixel behind"
  window = FRAME -> lead() >= -1;

invariant "commit: a frame runs on one setting"
  window = FRAME -> active = frame_version;

invariant "commit: COMMIT_PENDING of 0 leaves the handshake idle"
  pending_seen_low -> (!ack & !request_sync & !request_meta);

-- Each goal is near, which keeps the liveness proof short. Together they
-- give that both frames complete, since a frame has finitely many pixels.
liveness "a frame issues its next pixel or ends"
  c1_valid | window != FRAME;

liveness "a stopped window starts a frame unless the run is over"
  window != OFF | frame = FRAMES
  | (!loaded & commits_left = 0 & !handshake_busy() & rst_px_n);
