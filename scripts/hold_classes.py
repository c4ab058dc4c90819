#!/usr/bin/env python3
"""Hold cells by class of path, with the median skew, data path and slack of each class."""
import collections
import csv
import statistics
import sys


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def main(base):
    paths = collections.defaultdict(dict)
    with open(base + ".paths") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            paths[unescape(row["pin"])][row["corner"]] = row
    if not paths:
        sys.exit(f"hold_classes: no paths in {base}.paths")

    cells = collections.Counter()
    total = 0
    with open(base + ".cells") as listing:
        for line in listing:
            cell, *ends = line.rstrip("\n").split("\t")
            ends = [unescape(end) for end in ends]
            classes = collections.Counter()
            for end in ends:
                if end not in paths or set(paths[end]) != {"slow", "fast"}:
                    sys.exit(f"hold_classes: no timed path for {end} behind {cell}")
                classes[paths[end]["fast"]["class"]] += 1
            cells[classes.most_common(1)[0][0]] += 1
            total += 1

    by_class = collections.defaultdict(list)
    for corners in paths.values():
        by_class[corners["fast"]["class"]].append(corners)

    def median(rows, corner, field):
        return statistics.median(float(row[corner][field]) for row in rows)

    def skew(rows, corner):
        return statistics.median(float(r[corner]["capture"]) - float(r[corner]["launch"]) for r in rows)

    def data(rows, corner):
        return statistics.median(float(r[corner]["arrival"]) - float(r[corner]["launch"]) for r in rows)

    print("Without the hold cells, medians in ns (skew = capture - launch clock; data = launch clock to data)")
    print(f"{'class':28} {'cells':>6} {'ends':>5} | {'skew':>6} {'data':>6} {'hold':>6} {'slack':>6} (slow)"
          f" | {'skew':>6} {'data':>6} {'hold':>6} {'slack':>6} (fast)")
    for name in sorted(by_class, key=lambda name: -cells[name]):
        rows = by_class[name]
        print(f"{name:28} {cells[name]:6d} {len(rows):5d} | "
              f"{skew(rows, 'slow'):6.3f} {data(rows, 'slow'):6.3f} {median(rows, 'slow', 'hold_time'):6.3f} "
              f"{median(rows, 'slow', 'slack'):6.3f}        | "
              f"{skew(rows, 'fast'):6.3f} {data(rows, 'fast'):6.3f} {median(rows, 'fast', 'hold_time'):6.3f} "
              f"{median(rows, 'fast', 'slack'):6.3f}")
    print(f"{'all':28} {total:6d} {len(paths):5d}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: hold_classes.py BASE")
    main(sys.argv[1])
