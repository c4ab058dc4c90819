#!/usr/bin/env python3
"""Clock to output of the fetch and stream outputs in the hand-off timing models.

Usage: port_clock_to_output.py VIEWS_DIR

Reads jember_warp_slow.lib, jember_warp_typ.lib and jember_warp_fast.lib, and for every output of
the fetch port and of the output stream takes the rising_edge arc from clk_px, interpolated at the
10 fF load that the constraints put on every port, the worse of rise and fall. It prints each
output's figure at the three corners and, for fetch_req_valid, fetch_rsp_ready and m_axis_tvalid,
where it lies against the spread of the other outputs of its port. Outputs with no arc (the constant
low address bits) are named. It fails, as cannot run, on a missing file, pin or table, or a table it
can't read; the spread is a goal and is reported, not failed.
"""
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
HANDSHAKE = {"fetch_req_valid": "fetch", "fetch_rsp_ready": "fetch", "m_axis_tvalid": "stream"}
LOAD_PF = 0.010


def fail(text):
    print(f"MISS clock to output: {text}")
    print("port_clock_to_output: cannot run")
    sys.exit(1)


def numbers(text):
    return [float(v) for v in re.split(r"[,\s]+", text.strip().strip('"').replace('"', "")) if v]


def pin_blocks(lib):
    """Yield (pin name, body) for each pin group, by brace matching."""
    for match in re.finditer(r'pin\("?([^")]+)"?\)\s*\{', lib):
        depth = 1
        index = match.end()
        while depth and index < len(lib):
            if lib[index] == "{":
                depth += 1
            elif lib[index] == "}":
                depth -= 1
            index += 1
        if depth:
            fail(f"unbalanced braces in pin {match.group(1)}")
        yield match.group(1), lib[match.end():index - 1]


def interpolate(index, values, x):
    if len(index) != len(values) or len(index) < 2:
        fail("table of unexpected shape")
    for i in range(len(index) - 1):
        if index[i] <= x <= index[i + 1] or i == len(index) - 2:
            a, b = index[i], index[i + 1]
            return values[i] + (values[i + 1] - values[i]) * (x - a) / (b - a)
    fail("load outside the table")


def clock_to_output(body):
    for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
        text = timing.group(1)
        if 'related_pin : "clk_px"' not in text or "timing_type : rising_edge" not in text:
            continue
        worst = None
        for kind in ("cell_rise", "cell_fall"):
            table = re.search(kind + r"\([^)]*\)\s*\{\s*index_1\(([^)]*)\);\s*values\(([^)]*)\);", text)
            if not table:
                fail(f"no {kind} table in a clk_px arc")
            value = interpolate(numbers(table.group(1)), numbers(table.group(2)), LOAD_PF)
            worst = value if worst is None else max(worst, value)
        return worst
    return None


def main():
    if len(sys.argv) != 2:
        fail("usage: port_clock_to_output.py VIEWS_DIR")
    figures = {}
    for corner in CORNERS:
        path = os.path.join(sys.argv[1], f"jember_warp_{corner}.lib")
        if not os.path.isfile(path):
            fail(f"no timing model {path}")
        with open(path) as handle:
            lib = handle.read()
        for pin, body in pin_blocks(lib):
            if not (pin.startswith("fetch_") or pin.startswith("m_axis_")):
                continue
            if "direction : output" not in body:
                continue
            figures.setdefault(pin, {})[corner] = clock_to_output(body)
    for pin in HANDSHAKE:
        if pin not in figures:
            fail(f"no pin {pin} in the models")
    def key(pin):
        match = re.match(r"(.*)\[(\d+)\]$", pin)
        return (match.group(1), int(match.group(2))) if match else (pin, -1)
    print("clock to output from clk_px at 10 fF, worse of rise and fall (ns): slow typ fast")
    constant = []
    for pin in sorted(figures, key=key):
        row = figures[pin]
        if any(row.get(c) is None for c in CORNERS):
            if all(row.get(c) is None for c in CORNERS):
                constant.append(pin)
                continue
            fail(f"{pin} has a clk_px arc at some corners only")
        print(f"  {pin:20s} " + " ".join(f"{row[c]:6.3f}" for c in CORNERS))
    if constant:
        print("no clk_px arc (constant): " + ", ".join(constant))
    met = True
    for pin, group in HANDSHAKE.items():
        prefix = "fetch_" if group == "fetch" else "m_axis_"
        others = [p for p in figures if p.startswith(prefix) and p not in HANDSHAKE and p not in constant]
        if not others:
            fail(f"no other output of the {group} port to compare {pin} with")
        parts = []
        for corner in CORNERS:
            low = min(figures[p][corner] for p in others)
            high = max(figures[p][corner] for p in others)
            value = figures[pin][corner]
            inside = low <= value <= high
            met = met and inside
            parts.append(f"{corner} {value:.3f} in [{low:.3f}, {high:.3f}]" if inside
                         else f"{corner} {value:.3f} outside [{low:.3f}, {high:.3f}]")
        print(f"{pin} against the {len(others)} other {group} outputs: " + "; ".join(parts))
    print("goal (the handshake outputs within their port's spread): " + ("met" if met else "missed"))
    print("port_clock_to_output: passed")


if __name__ == "__main__":
    main()
