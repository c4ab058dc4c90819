-- Tile cache fill protocol, message level

const
  PIXELS: 6;
  TILES: 7;
  SLOTS: 4;
  QUEUE_DEPTH: 2;
  INFLIGHT_DEPTH: 2;
  PREDICT_DIST: 4;
  FRAMES: 2;

  -- Seeded faults, each caught by a property (0: none, see make model-faults)
  --   1: predictor skips the pending search
  --   2: predictor ignores protection
  --   4: landing stage left out of the pending search
  FAULT: 0;

type
  pixel_t: 0..PIXELS;
  tile_t: 0..TILES - 1;
  need_t: 0..TILES;
  slot_t: 0..SLOTS - 1;
  lane_t: 0..1;
  frame_t: 0..FRAMES;
  queue_count_t: 0..QUEUE_DEPTH;
  inflight_count_t: 0..INFLIGHT_DEPTH;

  fill_t: record
    tile: tile_t;
    epoch: frame_t;
  end;

  fifo_q_t: record
    count: queue_count_t;
    entry: array [0..QUEUE_DEPTH - 1] of fill_t;
  end;

  fifo_f_t: record
    count: inflight_count_t;
    entry: array [0..INFLIGHT_DEPTH - 1] of fill_t;
  end;

  channel_t: record
    full: boolean;
    fill: fill_t;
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
  tags: array [slot_t] of tag_t;
  bank: array [slot_t] of fill_t;
  protect: array [slot_t] of held_t;
  owner: array [slot_t] of held_t;
  queue: fifo_q_t;
  inflight: fifo_f_t;
  memory: fifo_f_t;
  response: channel_t;
  landing: channel_t;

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

-- Pending search
function queued(t: tile_t): boolean;
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue.count & queue.entry[i].tile = t then return true; end;
  end;
  return false;
end;

function in_flight(t: tile_t): boolean;
begin
  for i: 0..INFLIGHT_DEPTH - 1 do
    if i < inflight.count & inflight.entry[i].tile = t then return true; end;
  end;
  return false;
end;

function landing_search(t: tile_t): boolean;
begin
  if FAULT = 4 then return false; end;
  return landing.full & landing.fill.tile = t;
end;

function pending(t: tile_t): boolean;
begin
  return queued(t) | in_flight(t) | landing_search(t);
end;

function pending_count(s: slot_t): 0..QUEUE_DEPTH + INFLIGHT_DEPTH + 1;
var n: 0..QUEUE_DEPTH + INFLIGHT_DEPTH + 1;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue.count & slot_of(queue.entry[i].tile) = s then n := n + 1; end;
  end;
  for i: 0..INFLIGHT_DEPTH - 1 do
    if i < inflight.count & slot_of(inflight.entry[i].tile) = s then n := n + 1; end;
  end;
  if landing.full & slot_of(landing.fill.tile) = s then n := n + 1; end;
  return n;
end;

function slot_pending(s: slot_t): boolean;
begin
  for t: tile_t do
    if slot_of(t) = s & pending(t) then return true; end;
  end;
  return false;
end;

function present(t: tile_t): boolean;
begin
  return tags[slot_of(t)].valid & tags[slot_of(t)].tile = t;
end;

function predictor_sees_pending(t: tile_t): boolean;
begin
  if FAULT = 1 then return false; end;
  return pending(t);
end;

function predictor_sees_slot_busy(s: slot_t): boolean;
begin
  if FAULT = 1 then return false; end;
  if FAULT = 2 then return slot_pending(s); end;
  return slot_pending(s) | protect[s].on;
end;

-- Stepper state
function stepper_runs(): boolean;
begin
  return !hold & step < PIXELS;
end;

function demand_ready(k: lane_t): boolean;
var t: need_t;
begin
  t := need(step, k);
  if t = TILES then return false; end;
  return stepper_runs() & !present(t) & !pending(t)
         & !slot_pending(slot_of(t)) & queue.count < QUEUE_DEPTH;
end;

function any_demand_ready(): boolean;
begin
  return exists k: lane_t do demand_ready(k) end;
end;

function predictor_may_check(): boolean;
begin
  return predict < PIXELS & predict < step + PREDICT_DIST;
end;

-- Request into the queue
-- The tag array keeps its own record of the slot it expects a landing for,
-- so a second fill for a slot is caught where it is requested.
procedure request(t: tile_t);
var s: slot_t;
begin
  s := slot_of(t);
  assert !owner[s].on "ownership: second fill pending for a slot";
  assert !(protect[s].on & protect[s].tile != t) "ownership: fill into a protected slot";
  assert !pending(t) "order: tile requested while pending";
  owner[s].on := true;
  owner[s].tile := t;
  queue.entry[queue.count].tile := t;
  queue.entry[queue.count].epoch := frame;
  queue.count := queue.count + 1;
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
  queue.count := 0;
  undefine queue.entry;
  inflight.count := 0;
  undefine inflight.entry;
  memory.count := 0;
  undefine memory.entry;
  response.full := false;
  undefine response.fill;
  landing.full := false;
  undefine landing.fill;
end;

-- Predictor
ruleset k: lane_t do
  rule "predictor requests"
    frame < FRAMES & predictor_may_check() & need(predict, k) < TILES
    & !present(need(predict, k)) & !predictor_sees_pending(need(predict, k))
    & !predictor_sees_slot_busy(slot_of(need(predict, k)))
    & queue.count < QUEUE_DEPTH & !any_demand_ready()
  ==>
    request(need(predict, k));
  end;
end;

rule "predictor advances"
  frame < FRAMES & predictor_may_check()
  & forall k: lane_t do
      need(predict, k) = TILES | present(need(predict, k)) | pending(need(predict, k))
    end
==>
  predict := predict + 1;
end;

-- Stepper
rule "stepper hold ends"
  frame < FRAMES & hold & (predict >= step + PREDICT_DIST | predict = PIXELS)
==>
  hold := false;
end;

ruleset k: lane_t do
  rule "stepper demands"
    frame < FRAMES & demand_ready(k)
  ==>
    request(need(step, k));
    protect[slot_of(need(step, k))].on := true;
    protect[slot_of(need(step, k))].tile := need(step, k);
  end;
end;

rule "stepper issues"
  frame < FRAMES & stepper_runs()
  & forall k: lane_t do need(step, k) = TILES | present(need(step, k)) end
==>
  for k: lane_t do
    if need(step, k) < TILES then
      assert bank[slot_of(need(step, k))].tile = need(step, k)
             & bank[slot_of(need(step, k))].epoch = frame
        "data: pixel reads a tile other than the one it checked";
    end;
  end;
  for s: slot_t do
    protect[s].on := false;
    undefine protect[s].tile;
  end;
  step := step + 1;
end;

-- Fill engine and frame-buffer controller
rule "fill engine sends request"
  queue.count > 0 & inflight.count < INFLIGHT_DEPTH
==>
  inflight.entry[inflight.count] := queue.entry[0];
  inflight.count := inflight.count + 1;
  memory.entry[memory.count] := queue.entry[0];
  memory.count := memory.count + 1;
  for i: 0..QUEUE_DEPTH - 2 do
    queue.entry[i] := queue.entry[i + 1];
  end;
  undefine queue.entry[QUEUE_DEPTH - 1];
  queue.count := queue.count - 1;
end;

rule "memory responds"
  memory.count > 0 & !response.full
==>
  response.full := true;
  response.fill := memory.entry[0];
  for i: 0..INFLIGHT_DEPTH - 2 do
    memory.entry[i] := memory.entry[i + 1];
  end;
  undefine memory.entry[INFLIGHT_DEPTH - 1];
  memory.count := memory.count - 1;
end;

rule "fill engine takes response"
  response.full & !landing.full
==>
  assert inflight.count > 0 "order: response with no fill in flight";
  assert inflight.entry[0].tile = response.fill.tile
         & inflight.entry[0].epoch = response.fill.epoch
    "order: response does not match the oldest request";
  landing.full := true;
  landing.fill := response.fill;
  response.full := false;
  undefine response.fill;
  for i: 0..INFLIGHT_DEPTH - 2 do
    inflight.entry[i] := inflight.entry[i + 1];
  end;
  undefine inflight.entry[INFLIGHT_DEPTH - 1];
  inflight.count := inflight.count - 1;
end;

rule "fill lands"
  landing.full
==>
  alias f: landing.fill; s: slot_of(landing.fill.tile) do
    assert owner[s].on & owner[s].tile = f.tile "ownership: landing the slot does not expect";
    assert !(protect[s].on & protect[s].tile != f.tile) "ownership: fill into a protected slot";
    assert f.epoch = frame "data: fill requested before a tag clear lands after it";
    bank[s] := f;
    tags[s].valid := true;
    tags[s].tile := f.tile;
    owner[s].on := false;
    undefine owner[s].tile;
  end;
  landing.full := false;
  undefine landing.fill;
end;

-- Frame boundary
rule "frame boundary"
  frame < FRAMES & step = PIXELS & queue.count = 0 & inflight.count = 0 & !landing.full
==>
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

-- Properties
invariant "ownership: at most one fill pending per slot"
  forall s: slot_t do pending_count(s) <= 1 end;

invariant "ownership: a protected slot holds or awaits its own tile"
  forall s: slot_t do
    protect[s].on -> (owner[s].on -> owner[s].tile = protect[s].tile)
  end;

liveness "stepper reaches the last pixel of the frame"
  step = PIXELS | frame = FRAMES;

liveness "both frames complete"
  frame = FRAMES;
