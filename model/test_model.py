"""Self-test of the reference model (pytest, or run directly)."""

import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import jw_model as jw  # noqa: E402

MASK32 = 0xFFFFFFFF


def make_settings(phases=32, table=None, **fields):
    values = dict(
        phases=phases,
        origin_x=0,
        origin_y=0,
        step_px_x=1 << 16,
        step_px_y=0,
        step_ln_x=0,
        step_ln_y=1 << 16,
        win_width=1,
        win_height=1,
        src_width=2,
        src_height=1,
        src_base=0,
        src_stride=128,
        border_y=0x05,
        border_cb=0xF7,
        border_cr=0x3A,
        predict_dist=256,
        cache_split=4,
        weights=table or jw.catmull_rom_table(phases),
    )
    values.update(fields)
    for name in ("origin_x", "origin_y", "step_px_x", "step_px_y", "step_ln_x", "step_ln_y"):
        values[name] &= MASK32
    return jw.Settings(**values)


def fixed(value):
    return round(value * 65536) & MASK32


# straight per-pixel reading of the specification

def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def clamp(value, low, high):
    return max(low, min(high, value))


def scalar_weights(settings, fraction):
    phases = settings.phases
    phase = fraction >> (16 - (phases.bit_length() - 1))
    if phase <= phases // 2:
        return list(settings.weights[phase])
    return [settings.weights[phases - phase][3 - t] for t in range(4)]


def scalar_pixel(settings, luma, chroma, i, j):
    xs = signed32(settings.origin_x + j * settings.step_ln_x + i * settings.step_px_x)
    ys = signed32(settings.origin_y + j * settings.step_ln_y + i * settings.step_px_y)
    x0 = xs >> 16
    y0 = ys >> 16
    width = settings.src_width
    height = settings.src_height
    if not (0 <= x0 <= width - 1 and 0 <= y0 <= height - 1):
        c = settings.border_cr if i & 1 else settings.border_cb
        return settings.border_y | c << 8

    wh = scalar_weights(settings, xs & 0xFFFF)
    wv = scalar_weights(settings, ys & 0xFFFF)
    total = 0
    for k in range(4):
        column = clamp(x0 - 1 + k, 0, width - 1)
        vertical = sum(wv[t] * int(luma[clamp(y0 - 1 + t, 0, height - 1), column]) for t in range(4))
        total += wh[k] * vertical
    y_out = clamp((total + 32768) // 65536, 16, 235)

    tc = i & 1
    c0 = x0 if (x0 & 1) == tc else x0 - 1
    c1 = c0 + 2
    d = xs - (c0 << 16)
    assert 0 <= d < 1 << 17
    fx8 = (d >> 9) & 255
    fy8 = (ys & 0xFFFF) >> 8
    left = clamp(c0, tc, width - 2 + tc)
    right = clamp(c1, tc, width - 2 + tc)
    below = min(y0 + 1, height - 1)
    cv0 = (256 - fy8) * int(chroma[y0, left]) + fy8 * int(chroma[below, left])
    cv1 = (256 - fy8) * int(chroma[y0, right]) + fy8 * int(chroma[below, right])
    c_out = clamp(((256 - fx8) * cv0 + fx8 * cv1 + 32768) // 65536, 16, 240)
    return y_out | c_out << 8


def scalar_render(settings, luma, chroma):
    return np.array(
        [
            scalar_pixel(settings, luma, chroma, i, j)
            for j in range(settings.win_height)
            for i in range(settings.win_width)
        ]
    )


# random cases

def random_table(rng, phases):
    table = []
    for taps in jw.catmull_rom_table(phases):
        taps = [w + rng.randint(-60, 60) for w in taps]
        taps[1] += 256 - sum(taps)
        table.append(tuple(taps))
    return tuple(table)


def random_case(rng, phases):
    width = 2 * rng.randint(1, 12)
    height = rng.randint(1, 12)
    luma = np.array([[rng.randint(0, 255) for _ in range(width)] for _ in range(height)])
    chroma = np.array([[rng.randint(0, 255) for _ in range(width)] for _ in range(height)])
    step = lambda: rng.randint(-3 << 16, 3 << 16)
    table = rng.choice([jw.catmull_rom_table(phases), jw.edge_table(phases), random_table(rng, phases)])
    settings = make_settings(
        phases=phases,
        table=table,
        origin_x=rng.randint(-3 << 16, (width + 3) << 16),
        origin_y=rng.randint(-3 << 16, (height + 3) << 16),
        step_px_x=step(),
        step_px_y=step(),
        step_ln_x=step(),
        step_ln_y=step(),
        win_width=rng.randint(1, 12),
        win_height=rng.randint(1, 8),
        src_width=width,
        src_height=height,
    )
    return settings, luma, chroma


def flat_planes(width, height, y, cb, cr):
    luma = np.full((height, width), y)
    chroma = np.tile(np.array([cb, cr] * (width // 2)), (height, 1))
    return luma, chroma


# tests

def test_vectorised_model_matches_per_pixel_reading():
    rng = random.Random(1)
    for phases in (16, 32, 64):
        for _ in range(150):
            settings, luma, chroma = random_case(rng, phases)
            expected = scalar_render(settings, luma, chroma)
            assert np.array_equal(jw.render(settings, luma, chroma), expected), settings


def test_generated_frames_match_per_pixel_reading():
    for name in ("edges", "chroma_edge", "border", "extreme_steps", "switch", "rows_y0mod4"):
        case = gen_cases.CASES[name]()
        for settings in gen_cases.frame_settings(case):
            luma, chroma = jw.source_planes(settings, case.images)
            beats = jw.frame_beats(settings, case.images) & 0xFFFF
            picks = range(0, len(beats), max(1, len(beats) // 300))
            for n in picks:
                i = n % settings.win_width
                j = n // settings.win_width
                assert beats[n] == scalar_pixel(settings, luma, chroma, i, j), (name, i, j)


def test_identity_returns_source():
    for phases in (16, 32, 64):
        for kind, seed in ((jw.RAMP, 20 | 20 << 8), (jw.NOISE, 3)):
            image = jw.Image(0x1000, 512, kind, seed, 64, 16)
            settings = make_settings(
                phases=phases,
                win_width=64,
                win_height=16,
                src_width=64,
                src_height=16,
                src_base=0x1000,
                src_stride=512,
            )
            luma, chroma = jw.source_planes(settings, [image])
            beats = jw.frame_beats(settings, [image])
            assert np.array_equal(beats & 0xFF, np.clip(luma, 16, 235).ravel())
            assert np.array_equal(beats >> 8 & 0xFF, np.clip(chroma, 16, 240).ravel())
            if kind == jw.RAMP:
                assert np.array_equal(beats & 0xFFFF, (luma | chroma << 8).ravel())


def test_flat_image_returns_its_values():
    rng = random.Random(2)
    for y, cb, cr in ((100, 60, 200), (5, 250, 16), (240, 3, 128)):
        luma, chroma = flat_planes(12, 6, y, cb, cr)
        for table in (jw.catmull_rom_table(32), jw.edge_table(32)):
            for _ in range(40):
                settings = make_settings(
                    table=table,
                    origin_x=rng.randint(-1 << 16, 13 << 16),
                    origin_y=rng.randint(-1 << 16, 7 << 16),
                    step_px_x=rng.randint(-2 << 16, 2 << 16),
                    step_px_y=rng.randint(-1 << 16, 1 << 16),
                    step_ln_x=rng.randint(-1 << 16, 1 << 16),
                    step_ln_y=rng.randint(-1 << 16, 1 << 16),
                    win_width=16,
                    win_height=6,
                    src_width=12,
                    src_height=6,
                )
                _, xs, ys = jw.sample_points(settings)
                inside = ((xs >> 16) >= 0) & ((xs >> 16) < 12) & ((ys >> 16) >= 0) & ((ys >> 16) < 6)
                column = np.arange(16 * 6) % 16
                out = jw.render(settings, luma, chroma)
                expected_c = np.where(column & 1, min(max(cr, 16), 240), min(max(cb, 16), 240))
                assert np.all((out & 0xFF)[inside] == min(max(y, 16), 235))
                assert np.array_equal((out >> 8)[inside], expected_c[inside])


def test_mirrored_phase_symmetry():
    # A sample at x0 + f in an image equals the sample at (W - 2 - x0) + (1 - f)
    # in its mirror image, which reads the mirrored phase of the stored table.
    rng = np.random.default_rng(3)
    width, height = 24, 8
    luma = rng.integers(0, 256, (height, width))
    chroma = np.zeros_like(luma)
    mirror = luma[:, ::-1]
    for phases in (16, 32, 64):
        for table in (jw.catmull_rom_table(phases), jw.edge_table(phases)):
            for phase in range(1, phases):
                if phase == phases // 2:
                    continue
                fraction = phase << (16 - (phases.bit_length() - 1))
                x0 = 3 + phase % 17
                common = dict(
                    phases=phases, table=table, win_width=1, win_height=height,
                    src_width=width, src_height=height,
                )
                straight = make_settings(origin_x=(x0 << 16) + fraction, **common)
                flipped = make_settings(origin_x=((width - 2 - x0) << 16) + (1 << 16) - fraction, **common)
                a = jw.render(straight, luma, chroma) & 0xFF
                b = jw.render(flipped, mirror, chroma) & 0xFF
                assert np.array_equal(a, b), (phases, phase)


def test_folding_equals_clamping():
    rng = random.Random(4)
    for phases in (16, 32, 64):
        for _ in range(300):
            settings, luma, chroma = random_case(rng, phases)
            clamped = jw.render(settings, luma, chroma, jw.vertical_clamped)
            folded = jw.render(settings, luma, chroma, jw.vertical_folded)
            assert np.array_equal(clamped, folded), settings


def test_source_image_decoding():
    ramp = jw.Image(0x4000, 1024, jw.RAMP, 7 | 9 << 8, 100, 10)
    settings = make_settings(src_width=128, src_height=12, src_base=0x4000, src_stride=1024)
    luma, chroma = jw.source_planes(settings, [ramp])
    y, x = np.mgrid[0:12, 0:128]
    beyond = (x >= 100) | (y >= 10)
    noise = jw.noise_pixels(x, y, ramp.seed)
    assert np.array_equal(luma[~beyond], ((x + 3 * y + 7) & 0xFF)[~beyond])
    assert np.array_equal(chroma[~beyond], ((2 * x + y + 9) & 0xFF)[~beyond])
    assert np.array_equal(luma[beyond], (noise & 0xFF)[beyond])
    assert jw.image_pixels([ramp], [0x3FFE, 0x4000 + 3 * 1024])[0] == 0
    assert jw.image_pixels([ramp], [0x4000 + 3 * 1024])[0] == 0


def test_register_masks():
    registers = jw.RegisterFile(32)
    registers.write(jw.SRC_SIZE, 0xFFFFFFFE)
    registers.write(jw.SRC_BASE, 0x12345678)
    registers.write(jw.weight_address(16, 3), 0xFFFFFE00)
    assert registers.read(jw.SRC_SIZE) == 0x0FFF0FFF
    assert registers.read(jw.SRC_BASE) == 0x12345600
    settings = jw.Settings.from_registers(registers)
    assert (settings.src_width, settings.src_height) == (4096, 4096)
    assert settings.weights[16][3] == -512


def test_tables_sum_to_256():
    for phases in (16, 32, 64):
        for table in (jw.catmull_rom_table(phases), jw.edge_table(phases)):
            assert len(table) == phases // 2 + 1
            assert all(sum(taps) == 256 and all(-512 <= w <= 511 for w in taps) for taps in table)
        assert jw.catmull_rom_table(phases)[0] == (0, 256, 0, 0)
        assert all(taps[0] != 0 and taps[3] != 0 for taps in jw.edge_table(phases))


def test_case_files_are_current():
    for name, build in gen_cases.CASES.items():
        text, _ = gen_cases.render_case(name, build())
        path = gen_cases.REPOSITORY / "tests" / "cases" / f"{name}.hex"
        assert path.read_text() == text, f"{path} is stale, run model/gen_cases.py"


def test_other_phases_case_files_are_current():
    try:
        for phases in gen_cases.OTHER_PHASES:
            gen_cases.use_phases(phases)
            directory = gen_cases.case_directory(phases)
            assert sorted(p.stem for p in directory.glob("*.hex")) == sorted(gen_cases.OTHER_PHASES_CASES)
            for name in gen_cases.OTHER_PHASES_CASES:
                text, _ = gen_cases.render_case(name, gen_cases.CASES[name]())
                assert f"PHASES {phases})" in text.splitlines()[0]
                path = directory / f"{name}.hex"
                assert path.read_text() == text, f"{path} is stale, run model/gen_cases.py --phases {phases}"
    finally:
        gen_cases.use_phases(16)


def test_case_file_layout():
    words = [
        int(line, 16)
        for line in (gen_cases.REPOSITORY / "tests" / "cases" / "switch.hex").read_text().splitlines()
        if line and not line.startswith("//")
    ]
    position = 0

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    assert take() == gen_cases.MAGIC
    images = take()
    assert images == 2
    position += 6 * images
    frames = take()
    for _ in range(frames):
        writes = take()
        position += 2 * writes
        beats = [take() for _ in range(take())]
        assert beats[0] >> 17 == 1 and all(b >> 17 == 0 for b in beats[1:])
        assert all(b >> 18 == 0 for b in beats)
        assert (beats[-1] >> 16) & 1 == 1
    assert take() == gen_cases.END
    assert position == len(words)


# broken variants that the checks above must reject

def chroma_columns_wrong_type(x0, chroma_type, width):
    c0 = np.where((x0 & 1) == chroma_type, x0, x0 - 1)
    return c0, np.clip(c0, 0, width - 1), np.clip(c0 + 2, 0, width - 1)


def phase_weights_unmirrored(settings, fraction):
    phases = settings.phases
    table = np.array(settings.weights, dtype=np.int64)
    phase = fraction >> (16 - (phases.bit_length() - 1))
    return table[np.minimum(phase, phases - phase)]


def vertical_pairs_unfolded(plane, y0, columns, weights, height):
    # Each pair reads its own row of the clamped row's tile with its tap's weight.
    result = np.zeros(columns.shape, dtype=np.int64)
    for pair in range(4):
        tap = (pair - y0 + 1) % 4
        clamped = np.clip(y0 - 1 + tap, 0, height - 1)
        row = np.minimum(clamped // 4 * 4 + pair, height - 1)
        result += weights[np.arange(len(y0)), tap][:, None] * plane[row[:, None], columns]
    return result


BROKEN = [
    ("chroma clamped across types", "chroma_columns", chroma_columns_wrong_type, test_flat_image_returns_its_values),
    ("phases not mirrored", "phase_weights", phase_weights_unmirrored, test_mirrored_phase_symmetry),
    ("edge taps not folded", "vertical_folded", vertical_pairs_unfolded, test_folding_equals_clamping),
]


def test_checks_reject_broken_models():
    for label, name, replacement, check in BROKEN:
        original = getattr(jw, name)
        setattr(jw, name, replacement)
        try:
            check()
        except (AssertionError, IndexError):
            caught = True
        else:
            caught = False
        finally:
            setattr(jw, name, original)
        assert caught, f"{check.__name__} passed a model with {label}"


def main():
    tests = [value for key, value in sorted(globals().items()) if key.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error!r}"[:400])
        else:
            print(f"ok   {test.__name__}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
