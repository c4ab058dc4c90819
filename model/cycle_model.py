"""Cycle estimate of the stepper, predictor and fill rules, in pixels per cycle."""

import argparse
import dataclasses
from collections import deque

import numpy as np

import gen_cases
import jw_model

# Frame buffer of the testbench: first beat 64 cycles after the request, then
# one beat a cycle, with fetch_req_ready always high. The request queue depth is
# not fixed by the plan, so we assume 4 entries and one entry a cycle.
FETCH_LATENCY = 64
BEATS_PER_TILE = 16
MAX_IN_FLIGHT = 8
QUEUE_DEPTH = 4
LANDING_DELAY = 3
PIPELINE_DEPTH = 11


def pixel_tiles(settings):
    """Tiles (tx, ty) that each output pixel needs, in raster order."""
    _, xs, ys = jw_model.sample_points(settings)
    x0 = xs >> 16
    y0 = ys >> 16
    width = settings.src_width
    height = settings.src_height
    inside = (x0 >= 0) & (x0 < width) & (y0 >= 0) & (y0 < height)
    left = np.clip(x0 - 1, 0, width - 1) >> 4
    right = np.clip(x0 + 2, 0, width - 1) >> 4
    top = np.clip(y0 - 1, 0, height - 1) >> 2
    bottom = np.clip(y0 + 2, 0, height - 1) >> 2

    tiles = []
    for n in range(len(xs)):
        if not inside[n]:
            tiles.append(())
            continue
        columns = range(left[n], right[n] + 1)
        rows = range(top[n], bottom[n] + 1)
        tiles.append(tuple((tx, ty) for ty in rows for tx in columns))
    return tiles


class Cache:
    def __init__(self, split):
        self.split = split
        self.present = {}
        self.pending = {}
        self.protected = set()

    def slot(self, tile):
        tx, ty = tile
        k = self.split
        return (ty & ((1 << (7 - k)) - 1)) << k | (tx & ((1 << k) - 1))

    def is_present(self, tile):
        return self.present.get(self.slot(tile)) == tile

    def is_pending(self, tile):
        return self.pending.get(self.slot(tile)) == tile


def run_frames(settings, frames=1, predictor_rate=1):
    tiles = pixel_tiles(settings)
    count = len(tiles)
    distance = settings.predict_dist
    cache = Cache(settings.cache_split)

    queue = deque()
    in_flight = deque()
    landings = {}
    blocked = set()
    port_free = 0
    stats = {"fills": 0, "demands": 0, "stall_cycles": 0}

    cycle = 0
    issued_total = 0
    for _ in range(frames):
        cache.present.clear()
        step = 0
        predict = 0
        started = False
        demanded = []

        while step < count:
            # landing
            for slot, tile in landings.pop(cycle, ()):
                cache.present[slot] = tile
                del cache.pending[slot]

            # fill engine: one request a cycle, responses in order
            while in_flight and in_flight[0] <= cycle:
                in_flight.popleft()
            if queue and len(in_flight) < MAX_IN_FLIGHT:
                slot, tile = queue.popleft()
                start = max(cycle + FETCH_LATENCY, port_free)
                last_beat = start + BEATS_PER_TILE - 1
                port_free = last_beat + 1
                in_flight.append(last_beat)
                landings.setdefault(last_beat + LANDING_DELAY, []).append((slot, tile))
                blocked.update((last_beat + 1, last_beat + 2))
                stats["fills"] += 1

            # stepper
            queued_this_cycle = False
            if not started and (predict - step >= distance or predict >= count):
                started = True
            if started and cycle not in blocked:
                needed = tiles[step]
                if all(cache.is_present(tile) for tile in needed):
                    step += 1
                    issued_total += 1
                    cache.protected.difference_update(demanded)
                    demanded = []
                else:
                    stats["stall_cycles"] += 1
                    for tile in needed:
                        slot = cache.slot(tile)
                        if cache.is_present(tile) or cache.is_pending(tile):
                            continue
                        if slot in cache.pending or len(queue) >= QUEUE_DEPTH:
                            break
                        queue.appendleft((slot, tile))
                        cache.pending[slot] = tile
                        cache.protected.add(slot)
                        demanded.append(slot)
                        stats["demands"] += 1
                        queued_this_cycle = True
                        break
            elif started:
                stats["stall_cycles"] += 1

            # predictor
            for _ in range(predictor_rate):
                if predict >= count or predict - step >= max(distance, 1) or queued_this_cycle:
                    break
                waiting = False
                for tile in tiles[predict]:
                    if cache.is_present(tile) or cache.is_pending(tile):
                        continue
                    slot = cache.slot(tile)
                    if slot in cache.pending or slot in cache.protected or len(queue) >= QUEUE_DEPTH:
                        waiting = True
                        break
                    queue.append((slot, tile))
                    cache.pending[slot] = tile
                    waiting = True
                    break
                if waiting:
                    break
                predict += 1

            cycle += 1

        # frame boundary: queue and fills drained, pipeline empty
        while queue or in_flight or landings:
            for slot, tile in landings.pop(cycle, ()):
                cache.present[slot] = tile
                del cache.pending[slot]
            while in_flight and in_flight[0] <= cycle:
                in_flight.popleft()
            cycle += 1
        cycle += PIPELINE_DEPTH

    stats["cycles"] = cycle
    stats["pixels"] = issued_total
    stats["px_per_cycle"] = issued_total / cycle
    return stats


def case_settings(name):
    case = gen_cases.CASES[name]()
    return gen_cases.frame_settings(case)[0], len(case.frames)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="workload,angle0,angle45,angle60,angle90,wide512,wide1920")
    parser.add_argument("--splits", help="sweep these CACHE_SPLIT values instead of the case's own")
    parser.add_argument("--distance", type=int, help="PREDICT_DIST instead of the case's own")
    parser.add_argument("--predictor-rate", type=int, default=1, help="predictor pixels per cycle")
    args = parser.parse_args()

    print(f"{'case':10} {'split':>5} {'dist':>5} {'pixels':>7} {'cycles':>7} {'px/cycle':>8} {'fills':>6} {'demands':>7}")
    for name in args.cases.split(","):
        settings, frames = case_settings(name)
        splits = [int(k) for k in args.splits.split(",")] if args.splits else [settings.cache_split]
        for split in splits:
            trial = dataclasses.replace(
                settings,
                cache_split=split,
                predict_dist=args.distance if args.distance is not None else settings.predict_dist,
            )
            stats = run_frames(trial, frames, args.predictor_rate)
            print(
                f"{name:10} {split:5} {trial.predict_dist:5} {stats['pixels']:7} {stats['cycles']:7} "
                f"{stats['px_per_cycle']:8.3f} {stats['fills']:6} {stats['demands']:7}"
            )


if __name__ == "__main__":
    main()
