-- Tile cache fill pipeline, cycle by cycle

const
  PIXELS: 6;
  TILES: 7;
  SLOTS: 4;
  QUEUE_DEPTH: 2;
  INFLIGHT_DEPTH: 2;
  PREDICT_DIST: 4;
  FRAMES: 2;
  BEATS: 4;

  -- Seeded faults, each caught by a property (0: none, see make model-faults)
  --   1: predictor skips the pending search
  --   2: predictor ignores protection
  --   4: landing stage left out of the pending search
  --   5: stepper issues during the landing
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
  queue_count_t: 0..QUEUE_DEPTH;
  inflight_count_t: 0..INFLIGHT_DEPTH;

  fill_t: record
    tile: tile_t;
    epoch: frame_t;
  end;

  tag_t: record
    valid: boolean;
    tile: tile_t;
  end;

  held_t: record
    on: boolean;
    tile: tile_t;
  end;

var
  frame: frame_t;
  step: pixel_t;
  predict: pixel_t;
  hold: boolean;

  -- Tag array and SRAM halves (words 0/1 and 2/3 of the row)
  tags: array [slot_t] of tag_t;
  bank: array [slot_t] of array [half_t] of fill_t;
  protect: array [slot_t] of held_t;
  owner: array [slot_t] of held_t;

  -- Request queue and fill engine
  queue_count: queue_count_t;
  queue: array [0..QUEUE_DEPTH - 1] of fill_t;
  inflight_count: inflight_count_t;
  inflight: array [0..INFLIGHT_DEPTH - 1] of fill_t;
  beats: word_t;

  -- Beat copy, staging words and landing stage
  beat_valid: boolean;
  beat_word: word_t;
  beat_fill: fill_t;
  staging: array [word_t] of fill_t;
  land_phase: 0..3;
  land_fill: fill_t;

  -- Issue register (C1)
  c1_valid: boolean;
  c1_pixel: pixel_t;

-- Pixel sequence
-- Lane 0 is the even sub-array (slots 0 and 2), lane 1 the odd one (slots 1
-- and 3). Slot 0 takes T0, T4 and T6 in turn, slot 1 takes T1, T5 and T1.
-- Pixel 4 is a border pixel.
function need(p: pixel_t; k: lane_t): need_t;
begin
  switch p
  case 0: if k = 0 then return 0; else return 1; end;
  case 1: if k = 0 then return 4; else return 3; end;
  case 2: if k = 0 then return 0; else return 1; end;
  case 3: if k = 0 then return 6; else return 5; end;
  case 5: if k = 0 then return 2; else return 1; end;
  else return TILES;
  end;
end;

function slot_of(t: tile_t): slot_t;
begin
  if t = 6 then return 0; end;
  return t % SLOTS;
end;

-- Tag checks
-- A landing stays in the pending search for cycles B+1 and B+2, because the
-- in-flight entry retires with the last beat and the tag turns valid only in
-- B+3.
function landing_search(t: tile_t): boolean;
begin
  if FAULT = 4 then return false; end;
  return (land_phase = 1 | land_phase = 2) & land_fill.tile = t;
end;

function pending(t: tile_t): boolean;
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue_count & queue[i].tile = t then return true; end;
  end;
  for i: 0..INFLIGHT_DEPTH - 1 do
    if i < inflight_count & inflight[i].tile = t then return true; end;
  end;
  return landing_search(t);
end;

function slot_pending(s: slot_t): boolean;
begin
  for t: tile_t do
    if slot_of(t) = s & pending(t) then return true; end;
  end;
  return false;
end;

function pending_count(s: slot_t): 0..QUEUE_DEPTH + INFLIGHT_DEPTH + 1;
var n: 0..QUEUE_DEPTH + INFLIGHT_DEPTH + 1;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue_count & slot_of(queue[i].tile) = s then n := n + 1; end;
  end;
  for i: 0..INFLIGHT_DEPTH - 1 do
    if i < inflight_count & slot_of(inflight[i].tile) = s then n := n + 1; end;
  end;
  if land_phase != 0 & land_phase != 3 & slot_of(land_fill.tile) = s then n := n + 1; end;
  return n;
end;

function present(t: tile_t): boolean;
begin
  return tags[slot_of(t)].valid & tags[slot_of(t)].tile = t;
end;

function missing(t: need_t): boolean;
begin
  return t < TILES & !present(t) & !pending(t);
end;

function predictor_missing(t: need_t): boolean;
begin
  if FAULT = 1 then return t < TILES & !present(t); end;
  return missing(t);
end;

function predictor_slot_busy(s: slot_t): boolean;
begin
  if FAULT = 1 then return false; end;
  if FAULT = 2 then return slot_pending(s); end;
  return slot_pending(s) | protect[s].on;
end;

function landing_blocks_issue(): boolean;
begin
  if FAULT = 5 then return false; end;
  return land_phase = 1 | land_phase = 2;
end;

procedure check_request(t: tile_t);
var s: slot_t;
begin
  s := slot_of(t);
  assert !owner[s].on "ownership: second fill pending for a slot";
  assert !(protect[s].on & protect[s].tile != t) "ownership: fill into a protected slot";
  assert !pending(t) "order: tile requested while pending";
end;

startstate
begin
  frame := 0;
  step := 0;
  predict := 0;
  hold := true;
  for s: slot_t do
    tags[s].valid := false;
    undefine tags[s].tile;
    undefine bank[s];
    protect[s].on := false;
    undefine protect[s].tile;
    owner[s].on := false;
    undefine owner[s].tile;
  end;
  queue_count := 0;
  undefine queue;
  inflight_count := 0;
  undefine inflight;
  beats := 0;
  beat_valid := false;
  undefine beat_word;
  undefine beat_fill;
  undefine staging;
  land_phase := 0;
  undefine land_fill;
  c1_valid := false;
  undefine c1_pixel;
end;

-- One clock cycle
-- The three choices are the environment: fetch_req_ready, fetch_rsp_valid and
-- the output credit. Every decision reads the state at the start of the cycle.
ruleset request_ready: boolean; response_valid: boolean; credit: boolean do
rule "cycle"
  frame < FRAMES
==>
var
  stepper_on: boolean;
  all_present: boolean;
  issue: boolean;
  demand: boolean;
  demand_tile: tile_t;
  predictor_on: boolean;
  predictor_request: boolean;
  predictor_tile: tile_t;
  predictor_advance: boolean;
  missing_count: 0..2;
  send: boolean;
  accept: boolean;
  last_beat: boolean;
  enqueue: boolean;
  new_fill: fill_t;
  boundary: boolean;
  t: need_t;
begin
  -- SRAM read of the pixel in C1
  if c1_valid then
    assert land_phase != 2 & land_phase != 3 "SRAM read meets a landing write";
    for k: lane_t do
      t := need(c1_pixel, k);
      if t < TILES then
        for h: half_t do
          assert !isundefined(bank[slot_of(t)][h].tile)
                 & bank[slot_of(t)][h].tile = t & bank[slot_of(t)][h].epoch = frame
            "data: pixel reads a tile other than the one it checked";
        end;
      end;
    end;
  end;

  -- Stepper
  stepper_on := step < PIXELS & (!hold | predict >= step + PREDICT_DIST | predict = PIXELS);
  all_present := true;
  demand := false;
  undefine demand_tile;
  if stepper_on then
    for k: lane_t do
      t := need(step, k);
      if t < TILES & !present(t) then
        all_present := false;
        if !demand & missing(t) & !slot_pending(slot_of(t)) & queue_count < QUEUE_DEPTH then
          demand := true;
          demand_tile := t;
        end;
      end;
    end;
  end;
  issue := stepper_on & all_present & credit & !landing_blocks_issue();

  -- Predictor
  predictor_on := predict < PIXELS & predict < step + PREDICT_DIST;
  predictor_request := false;
  undefine predictor_tile;
  missing_count := 0;
  if predictor_on then
    for k: lane_t do
      t := need(predict, k);
      if predictor_missing(t) then
        missing_count := missing_count + 1;
        if !predictor_request & !predictor_slot_busy(slot_of(t))
           & queue_count < QUEUE_DEPTH & !demand & missing_count = 1 then
          predictor_request := true;
          predictor_tile := t;
        end;
      end;
    end;
  end;
  predictor_advance := predictor_on
                       & (missing_count = 0 | (missing_count = 1 & predictor_request));

  -- Fill engine
  send := request_ready & queue_count > 0 & inflight_count < INFLIGHT_DEPTH;
  accept := response_valid & inflight_count > 0;
  last_beat := accept & beats = BEATS - 1;
  if last_beat then
    assert land_phase = 0 | land_phase = 3 "landing overlaps the previous landing";
  end;

  -- Frame boundary
  boundary := step = PIXELS & queue_count = 0 & inflight_count = 0 & !c1_valid
              & land_phase = 0;

  -- Landing writes, reading the staging words before this edge stages a beat
  if land_phase = 2 | land_phase = 3 then
    alias s: slot_of(land_fill.tile); h: land_phase - 2 do
      if h = 0 then
        assert owner[s].on & owner[s].tile = land_fill.tile
          "ownership: landing the slot does not expect";
      end;
      assert !(protect[s].on & protect[s].tile != land_fill.tile)
        "ownership: fill into a protected slot";
      assert land_fill.epoch = frame "data: fill requested before a tag clear lands after it";
      for w: word_t do
        if w / 2 = h then
          assert !isundefined(staging[w].tile)
                 & staging[w].tile = land_fill.tile & staging[w].epoch = land_fill.epoch
            "data: staging word overwritten before it lands";
          undefine staging[w];
        end;
      end;
      bank[s][h] := land_fill;
      if h = 0 then
        tags[s].valid := true;
        tags[s].tile := land_fill.tile;
        owner[s].on := false;
        undefine owner[s].tile;
      end;
    end;
  end;
  if land_phase = 3 then
    land_phase := 0;
    undefine land_fill;
  elsif land_phase != 0 then
    land_phase := land_phase + 1;
  end;

  -- Staging of the beat accepted at the previous edge
  if beat_valid then
    staging[beat_word] := beat_fill;
  end;
  beat_valid := accept;
  if accept then
    beat_word := beats;
    beat_fill := inflight[0];
  else
    undefine beat_word;
    undefine beat_fill;
  end;

  -- In-flight table
  if last_beat then
    land_phase := 1;
    land_fill := inflight[0];
    beats := 0;
    for i: 0..INFLIGHT_DEPTH - 2 do
      inflight[i] := inflight[i + 1];
    end;
    undefine inflight[INFLIGHT_DEPTH - 1];
    inflight_count := inflight_count - 1;
  elsif accept then
    beats := beats + 1;
  end;
  if send then
    inflight[inflight_count] := queue[0];
    inflight_count := inflight_count + 1;
    for i: 0..QUEUE_DEPTH - 2 do
      queue[i] := queue[i + 1];
    end;
    undefine queue[QUEUE_DEPTH - 1];
    queue_count := queue_count - 1;
  end;

  -- Request queue, demand first
  enqueue := demand | predictor_request;
  if enqueue then
    if demand then
      new_fill.tile := demand_tile;
    else
      new_fill.tile := predictor_tile;
    end;
    new_fill.epoch := frame;
    check_request(new_fill.tile);
    owner[slot_of(new_fill.tile)].on := true;
    owner[slot_of(new_fill.tile)].tile := new_fill.tile;
    queue[queue_count] := new_fill;
    queue_count := queue_count + 1;
  end;
  if demand then
    protect[slot_of(demand_tile)].on := true;
    protect[slot_of(demand_tile)].tile := demand_tile;
  end;

  -- Issue
  c1_valid := issue;
  if issue then
    c1_pixel := step;
    step := step + 1;
    for s: slot_t do
      protect[s].on := false;
      undefine protect[s].tile;
    end;
  else
    undefine c1_pixel;
  end;
  if stepper_on then
    hold := false;
  end;
  if predictor_advance then
    predict := predict + 1;
  end;

  -- Tag clear and restart
  if boundary then
    frame := frame + 1;
    step := 0;
    predict := 0;
    hold := true;
    for s: slot_t do
      tags[s].valid := false;
      undefine tags[s].tile;
      undefine bank[s];
      protect[s].on := false;
      undefine protect[s].tile;
    end;
  end;
end;
end;

-- Properties
invariant "ownership: at most one fill pending per slot"
  forall s: slot_t do pending_count(s) <= 1 end;

invariant "ownership: a protected slot holds or awaits its own tile"
  forall s: slot_t do
    protect[s].on -> (owner[s].on -> owner[s].tile = protect[s].tile)
  end;

invariant "the predictor never falls behind the stepper"
  predict >= step;

liveness "stepper reaches the last pixel of the frame"
  step = PIXELS | frame = FRAMES;

liveness "both frames complete"
  frame = FRAMES;
