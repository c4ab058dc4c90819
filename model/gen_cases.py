#!/usr/bin/env python3
"""Write the testbench vector files tests/cases/NAME.hex from the reference model."""

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import jw_model as jw

# The frozen RTL's setting; --phases writes the cases that the bench runs at the others
PHASES = 16
MAGIC = 0x4A570001
END = 0x4A57FFFF
REPOSITORY = Path(__file__).resolve().parent.parent

CATMULL_ROM = jw.catmull_rom_table(PHASES)
EDGE = jw.edge_table(PHASES)

# Cases that the bench also runs with PHASES 32 and 64 (test=geometry, test=switch and
# test=apb), written to tests/cases/phasesN/
OTHER_PHASES = (32, 64)
OTHER_PHASES_CASES = (
    "identity", "rows_y0mod4", "edges", "chroma_edge", "border", "one_pixel", "extreme_steps",
    "switch", "switch_wait", "angle0",
)


def use_phases(phases):
    """Write the cases that follow for this PHASES setting: step and weight tables."""
    global PHASES, CATMULL_ROM, EDGE
    PHASES = phases
    CATMULL_ROM = jw.catmull_rom_table(phases)
    EDGE = jw.edge_table(phases)


def case_directory(phases):
    cases = REPOSITORY / "tests" / "cases"
    return cases if phases == 16 else cases / f"phases{phases}"


@dataclass
class Case:
    purpose: str
    images: list
    frames: list = field(default_factory=list)


def fixed(value):
    return round(value * 65536) & jw.MASK32


def geometry(origin, step_px, step_ln, size):
    return [
        (jw.ORIGIN_X, fixed(origin[0])),
        (jw.ORIGIN_Y, fixed(origin[1])),
        (jw.STEP_PX_X, fixed(step_px[0])),
        (jw.STEP_PX_Y, fixed(step_px[1])),
        (jw.STEP_LN_X, fixed(step_ln[0])),
        (jw.STEP_LN_Y, fixed(step_ln[1])),
        (jw.WIN_SIZE, (size[0] - 1) | (size[1] - 1) << 16),
    ]


def rotation(angle, size, centre, scale=1.0):
    """Geometry of a window rotated by angle about its centre, placed on centre."""
    c = math.cos(math.radians(angle)) * scale
    s = math.sin(math.radians(angle)) * scale
    half_w = (size[0] - 1) / 2
    half_h = (size[1] - 1) / 2
    origin = (centre[0] - half_w * c + half_h * s, centre[1] - half_w * s - half_h * c)
    return geometry(origin, (c, s), (-s, c), size)


def source(image, width=None, height=None):
    width = width or image.width
    height = height or image.height
    return [
        (jw.SRC_SIZE, (width - 1) | (height - 1) << 16),
        (jw.SRC_BASE, image.base),
        (jw.SRC_STRIDE, image.stride),
    ]


def border(y, cb, cr):
    return [(jw.BORDER, y | cb << 8 | cr << 16)]


def cache(split, distance=256):
    return [(jw.PREDICT, distance), (jw.CACHE_SPLIT, split)]


def full_set(geometry_writes, image, split=4, table=None, border_color=(16, 128, 128), distance=256):
    table = CATMULL_ROM if table is None else table
    return geometry_writes + source(image) + border(*border_color) + cache(split, distance) + jw.table_writes(table)


def noise_image(base, width, height, seed):
    return jw.Image(base, width * 8, jw.NOISE, seed, width, height)


# cases

def case_rotated(angle, split, frames=1, distance=256):
    image = noise_image(0x00400000, 512, 512, 1)
    writes = full_set(rotation(angle, (192, 192), (255.8, 255.7)), image, split, distance=distance)
    return Case(
        f"192x192 window at {angle} degrees, unity scale, split {split}, PREDICT_DIST {distance}",
        [image],
        [writes] + [[]] * (frames - 1),
    )


def case_wide(width, height, source_width, split):
    image = noise_image(0x00800000, source_width, 64, 2)
    origin = ((source_width - width) / 2 + 0.25, 20.5)
    writes = full_set(geometry(origin, (1, 0), (0, 1), (width, height)), image, split)
    return Case(f"{width}x{height} window at 0 degrees, split {split}", [image], [writes])


def case_identity():
    ramp = jw.Image(0x00100000, 512, jw.RAMP, 20 | 20 << 8, 64, 16)
    noise = noise_image(0x00200000, 64, 16, 3)
    writes = full_set(geometry((0, 0), (1, 0), (0, 1), (64, 16)), ramp)
    return Case(
        "identity transform returns the source (ramp unchanged, noise clamped)",
        [ramp, noise],
        [writes, source(noise)],
    )


def case_rows_y0mod4():
    image = jw.Image(0x00100000, 512, jw.RAMP, 20 | 20 << 8, 64, 64)
    writes = full_set(geometry((8, 1.3), (1, 0), (0, 1 + 1 / 16 + 1 / 256), (32, 48)), image)
    return Case("vertical ramps at fractional ys over every y0 mod 4", [image], [writes])


def case_edges():
    image = noise_image(0x00100000, 64, 32, 4)
    step = 1 / PHASES
    top_left = full_set(geometry((0, 0), (step, 0), (0, step), (64, 64)), image, table=EDGE)
    bottom_right = geometry((62, 30), (step, 0), (0, step), (64, 64))
    three_rows = geometry((0, 0), (1 / 8, 0), (0, step), (64, 96)) + source(image, 8, 3)
    one_row = geometry((0, 0), (1 / 8, 0), (0, 1 / 16), (16, 16)) + source(image, 2, 1)
    return Case(
        "source edges at every phase with large outer taps, sources of 3 and 1 rows",
        [image],
        [top_left, bottom_right, three_rows, one_row],
    )


def case_chroma_edge():
    image = jw.Image(0x00100000, 512, jw.FLAT, 100 | 60 << 8 | 200 << 16, 64, 16)
    left = full_set(geometry((-0.5, 3.3), (1 / 16, 0), (0, 0.37), (64, 16)), image)
    right = geometry((60, 3.3), (1 / 16, 0), (0, 0.37), (64, 16))
    return Case("flat Cb 60 and Cr 200, fractional xs at both source edges", [image], [left, right])


def case_border():
    image = noise_image(0x00100000, 64, 64, 5)
    outside = full_set(
        geometry((-100, 20), (1, 0), (0, 1), (32, 32)), image, border_color=(0x05, 0xF7, 0x3A)
    )
    corner = rotation(20, (48, 48), (2.5, 60.0)) + border(0xEE, 0x00, 0xFF)
    reversed_corner = geometry((70.3, -3.7), (-0.77, 0.05), (0.1, 0.9), (40, 40))
    return Case(
        "window fully outside, then crossing the source edges",
        [image],
        [outside, corner, reversed_corner],
    )


def case_one_pixel():
    image = noise_image(0x00100000, 64, 64, 6)
    writes = full_set(geometry((10.4, 7.8), (1, 0), (0, 1), (1, 1)), image)
    return Case("1x1 window, back-to-back frames", [image], [writes, [], [], []])


def case_extreme_steps():
    image = noise_image(0xC0000000, 512, 512, 7)
    negative = full_set(geometry((400.7, 300.2), (-0.9, -0.35), (0.3, -1.1), (64, 32)), image)
    large = geometry((3.3, 5.1), (13.77, 1.3), (0.9, 15.2), (32, 32))
    # A step of 16384.5 pixels brings every fourth sample back into the source
    # after the accumulator wraps, and a line step of -32767 every second line.
    wrap = [
        (jw.ORIGIN_X, fixed(10.5)),
        (jw.ORIGIN_Y, fixed(20.25)),
        (jw.STEP_PX_X, 0x40008000),
        (jw.STEP_PX_Y, fixed(0.25)),
        (jw.STEP_LN_X, fixed(0.125)),
        (jw.STEP_LN_Y, 0x80010000),
        (jw.WIN_SIZE, 63 | 15 << 16),
    ]
    return Case(
        "negative and large steps, coordinates that wrap at 32 bits",
        [image],
        [negative, large, wrap],
    )


def case_switch():
    first = noise_image(0x02000000, 256, 128, 8)
    second = noise_image(0x03000000, 256, 128, 9)
    frames = [full_set(rotation(15, (64, 32), (24.0, 60.0)), first)]
    colors = [(0x20, 0x40, 0x60), (0xE0, 0x30, 0xC0), (0x00, 0xFF, 0x80), (0xFF, 0x00, 0x10), (0x7F, 0x81, 0x7E)]
    for n, color in enumerate(colors, start=1):
        image = second if n % 2 else first
        table = EDGE if n % 2 else CATMULL_ROM
        frames.append([(jw.SRC_BASE, image.base)] + border(*color) + jw.table_writes(table))
    return Case(
        "commit every frame: source base, border and table change",
        [first, second],
        frames,
    )


def case_reset_resume():
    image = noise_image(0x00100000, 64, 64, 10)
    writes = full_set(rotation(10, (16, 8), (30.0, 30.0)), image)
    return Case("identical short frames to resume after a reset", [image], [writes] + [[]] * 5)


def case_switch_wait():
    first = noise_image(0x02000000, 256, 128, 11)
    second = noise_image(0x03000000, 256, 128, 12)
    writes = full_set(rotation(15, (64, 32), (24.0, 60.0)), first)
    return Case(
        "source switched while the blender waits: two frames of the old image, then the new",
        [first, second],
        [writes, [], [(jw.SRC_BASE, second.base)]],
    )


def case_protocol():
    # Pixels 32 columns apart in the middle of a tile row each need one tile, and with
    # split 1 every tile of a line maps to one slot, so the fills of a line are serialized.
    image = noise_image(0x00100000, 512, 16, 13)
    same_slot = full_set(geometry((8.5, 1.5), (32, 0), (0, 4), (16, 4)), image, split=1, distance=2)
    # 17 border pixels fill the output FIFO and the register slice, so that with
    # m_axis_tready low the stepper waits without credit at one of the first inside pixels.
    protected = geometry((8.5 - 17 * 32, 5.5), (32, 0), (0, 4), (17 + 16, 1)) + cache(1, 8)
    same_tile = geometry((0, 0), (1, 0), (0, 1), (32, 8)) + cache(4, 2)
    # One line over tile columns 0 to 3 of tile row 0, so a frame makes four prefetches and
    # pixel 0 needs tile 0 alone.
    four_tiles = geometry((5.5, 1.5), (1, 0), (0, 4), (48, 1)) + cache(4, 64)
    # At twice the scale a line crosses 17 tile columns of two tile rows. Pixels 0 to 106
    # need columns 0 to 13 and pixel 107 is the first to need column 14.
    frame_start = geometry((8.5, 2.5), (2, 0), (0, 4), (128, 2)) + cache(6, 106)
    return Case(
        "fill protocol: one slot per line, a protected slot, one tile for many pixels, frame start",
        [image],
        [same_slot, protected, same_tile, four_tiles, frame_start],
    )


CASES = {
    "workload": lambda: case_rotated(30, 4, frames=2),
    "angle0": lambda: case_rotated(0, 4),
    "angle45": lambda: case_rotated(45, 4),
    "angle60": lambda: case_rotated(60, 1, distance=512),
    "angle90": lambda: case_rotated(90, 1, distance=512),
    "wide512": lambda: case_wide(512, 16, 640, 6),
    "wide1920": lambda: case_wide(1920, 8, 2048, 6),
    "identity": case_identity,
    "rows_y0mod4": case_rows_y0mod4,
    "edges": case_edges,
    "chroma_edge": case_chroma_edge,
    "border": case_border,
    "one_pixel": case_one_pixel,
    "extreme_steps": case_extreme_steps,
    "switch": case_switch,
    "reset_resume": case_reset_resume,
    "switch_wait": case_switch_wait,
    "protocol": case_protocol,
}


# file writing

def frame_settings(case):
    """Settings in force for each frame, after its writes are committed."""
    registers = jw.RegisterFile(PHASES)
    settings = []
    for writes in case.frames:
        for address, data in writes:
            registers.write(address, data)
        settings.append(jw.Settings.from_registers(registers))
    return settings


def render_case(name, case):
    lines = [f"// Generated by model/gen_cases.py, do not edit ({name}, PHASES {PHASES})"]

    def word(value):
        lines.append(f"{value & jw.MASK32:08x}")

    word(MAGIC)
    word(len(case.images))
    for n, image in enumerate(case.images):
        lines.append(f"// image {n}: base stride kind seed width height")
        for value in (image.base, image.stride, image.kind, image.seed, image.width, image.height):
            word(value)

    word(len(case.frames))
    beat_counts = []
    for n, (writes, settings) in enumerate(zip(case.frames, frame_settings(case))):
        lines.append(f"// frame {n}: {len(writes)} writes")
        word(len(writes))
        for address, data in writes:
            word(address)
            word(data)
        beats = jw.frame_beats(settings, case.images)
        beat_counts.append(len(beats))
        lines.append(f"// frame {n}: {len(beats)} beats")
        word(len(beats))
        lines.extend(f"{int(b):08x}" for b in beats)
    word(END)
    return "\n".join(lines) + "\n", beat_counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--phases", type=int, choices=(16, 32, 64), default=16,
                        help="weight table size; other than 16, only the cases the bench runs there")
    parser.add_argument("--out", type=Path, help="default tests/cases, or tests/cases/phasesN")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    args = parser.parse_args()

    use_phases(args.phases)
    args.out = args.out or case_directory(args.phases)
    names = args.names or (list(CASES) if args.phases == 16 else list(OTHER_PHASES_CASES))
    stale = []
    for name in names:
        case = CASES[name]()
        text, beat_counts = render_case(name, case)
        path = args.out / f"{name}.hex"
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
            continue
        args.out.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"{name:14} frames {len(case.frames):2}  beats {sum(beat_counts):6}  words {len(text.splitlines()):6}")

    if args.check:
        for name in stale:
            print(f"stale or missing: {args.out / name}.hex")
        print(f"{len(names) - len(stale)} passed, {len(stale)} failed")
        return 1 if stale else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
