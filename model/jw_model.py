"""Bit-exact reference model of the Jember-WARP output stream."""

import math
from dataclasses import dataclass
from fractions import Fraction

import numpy as np

MASK32 = 0xFFFFFFFF

# register map
CTRL = 0x000
COMMIT = 0x004
STATUS = 0x008
ORIGIN_X = 0x010
ORIGIN_Y = 0x014
STEP_PX_X = 0x018
STEP_PX_Y = 0x01C
STEP_LN_X = 0x020
STEP_LN_Y = 0x024
WIN_SIZE = 0x028
SRC_SIZE = 0x02C
SRC_BASE = 0x030
SRC_STRIDE = 0x034
BORDER = 0x038
PREDICT = 0x03C
CACHE_SPLIT = 0x040
WEIGHT = 0x400

SETTING_MASKS = {
    ORIGIN_X: MASK32,
    ORIGIN_Y: MASK32,
    STEP_PX_X: MASK32,
    STEP_PX_Y: MASK32,
    STEP_LN_X: MASK32,
    STEP_LN_Y: MASK32,
    WIN_SIZE: 0x0FFF0FFF,
    SRC_SIZE: 0x0FFF0FFF,
    SRC_BASE: 0xFFFFFF80,
    SRC_STRIDE: 0xFFFFFF80,
    BORDER: 0x00FFFFFF,
    PREDICT: 0x3FF,
    CACHE_SPLIT: 0x7,
}

NOISE, FLAT, RAMP = 0, 1, 2


def stored_phases(phases):
    return phases // 2 + 1


def weight_address(phase, tap):
    return WEIGHT + 4 * (4 * phase + tap)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class RegisterFile:
    """Shadowed settings and weight table as software reads them back."""

    def __init__(self, phases=32):
        if phases not in (16, 32, 64):
            raise ValueError(f"PHASES must be 16, 32 or 64, not {phases}")
        self.phases = phases
        self.values = {address: 0 for address in SETTING_MASKS}
        self.values[SRC_SIZE] = 1
        for p in range(stored_phases(phases)):
            for t in range(4):
                self.values[weight_address(p, t)] = 0

    def write(self, address, data):
        if address in SETTING_MASKS:
            mask = SETTING_MASKS[address]
        elif address in self.values:
            mask = 0x3FF
        else:
            raise KeyError(f"no shadowed register at 0x{address:03x}")
        value = data & mask
        if address == SRC_SIZE:
            value |= 1
        self.values[address] = value

    def read(self, address):
        return self.values[address]


@dataclass(frozen=True)
class Settings:
    phases: int
    origin_x: int
    origin_y: int
    step_px_x: int
    step_px_y: int
    step_ln_x: int
    step_ln_y: int
    win_width: int
    win_height: int
    src_width: int
    src_height: int
    src_base: int
    src_stride: int
    border_y: int
    border_cb: int
    border_cr: int
    predict_dist: int
    cache_split: int
    weights: tuple

    @classmethod
    def from_registers(cls, registers):
        value = registers.read
        table = tuple(
            tuple(to_signed(value(weight_address(p, t)), 10) for t in range(4))
            for p in range(stored_phases(registers.phases))
        )
        return cls(
            phases=registers.phases,
            origin_x=value(ORIGIN_X),
            origin_y=value(ORIGIN_Y),
            step_px_x=value(STEP_PX_X),
            step_px_y=value(STEP_PX_Y),
            step_ln_x=value(STEP_LN_X),
            step_ln_y=value(STEP_LN_Y),
            win_width=(value(WIN_SIZE) & 0xFFF) + 1,
            win_height=(value(WIN_SIZE) >> 16 & 0xFFF) + 1,
            src_width=(value(SRC_SIZE) & 0xFFF) + 1,
            src_height=(value(SRC_SIZE) >> 16 & 0xFFF) + 1,
            src_base=value(SRC_BASE),
            src_stride=value(SRC_STRIDE),
            border_y=value(BORDER) & 0xFF,
            border_cb=value(BORDER) >> 8 & 0xFF,
            border_cr=value(BORDER) >> 16 & 0xFF,
            predict_dist=value(PREDICT),
            cache_split=min(max(value(CACHE_SPLIT), 1), 6),
            weights=table,
        )


# weight tables

def round_half_up(value):
    return math.floor(value + Fraction(1, 2))


def catmull_rom_table(phases, a=Fraction(-1, 2)):
    table = []
    for p in range(stored_phases(phases)):
        f = Fraction(p, phases)
        exact = [
            a * f**3 - 2 * a * f**2 + a * f,
            (a + 2) * f**3 - (a + 3) * f**2 + 1,
            -(a + 2) * f**3 + (2 * a + 3) * f**2 - a * f,
            -a * f**3 + a * f**2,
        ]
        taps = [round_half_up(256 * w) for w in exact]
        taps[1] += 256 - sum(taps)
        table.append(tuple(taps))
    return tuple(table)


def edge_table(phases):
    # Large outer taps of unequal size, so that a tap folded into the wrong
    # row moves the result by many codes and a folded weight passes 511.
    table = []
    for p in range(stored_phases(phases)):
        q = p * 32 // phases
        table.append((-200 - 4 * q, 460 - 10 * q, 56 + 16 * q, -60 - 2 * q))
    return tuple(table)


def table_writes(table):
    return [
        (weight_address(p, t), table[p][t] & 0x3FF)
        for p in range(len(table))
        for t in range(4)
    ]


# source images

@dataclass(frozen=True)
class Image:
    base: int
    stride: int
    kind: int
    seed: int
    width: int
    height: int

    @property
    def size_bytes(self):
        return self.stride * ((self.height + 3) // 4)


def noise_pixels(x, y, seed):
    h = (x * 40503 + y * 30011 + seed * 9973) & 0xFFFF
    h = h ^ (h >> 7)
    h = (h * 109) & 0xFFFF
    return h


def image_pixels(images, addresses):
    """16-bit pixel {C, Y} at every byte address, as the frame buffer returns it."""
    addresses = np.asarray(addresses, dtype=np.int64)
    pixels = np.zeros(addresses.shape, dtype=np.int64)
    claimed = np.zeros(addresses.shape, dtype=bool)

    for image in images:
        hit = (addresses >= image.base) & (addresses < image.base + image.size_bytes) & ~claimed
        if not hit.any():
            continue
        claimed |= hit
        offset = addresses[hit] - image.base
        ty = offset // image.stride
        rest = offset % image.stride
        tx = rest // 128
        within = (rest % 128) // 2
        x = 16 * tx + within % 16
        y = 4 * ty + within // 16

        seed = image.seed
        if image.kind == NOISE:
            value = noise_pixels(x, y, seed)
        elif image.kind == FLAT:
            chroma = np.where(x % 2 == 0, seed >> 8 & 0xFF, seed >> 16 & 0xFF)
            value = (seed & 0xFF) | chroma << 8
        elif image.kind == RAMP:
            luma = (x + 3 * y + (seed & 0xFF)) & 0xFF
            chroma = (2 * x + y + (seed >> 8)) & 0xFF
            value = luma | chroma << 8
        else:
            raise ValueError(f"unknown image kind {image.kind}")

        outside = (x >= image.width) | (y >= image.height)
        value = np.where(outside, noise_pixels(x, y, seed), value)
        pixels[hit] = value

    return pixels


def pixel_addresses(base, stride, x, y):
    tile = base + (y >> 2) * stride + (x >> 4) * 128
    return (tile + 32 * (y & 3) + 2 * (x & 15)) & MASK32


def source_planes(settings, images):
    """Luma and chroma planes of the source as the fetch port would deliver them."""
    y, x = np.mgrid[0:settings.src_height, 0:settings.src_width].astype(np.int64)
    pixels = image_pixels(images, pixel_addresses(settings.src_base, settings.src_stride, x, y))
    return pixels & 0xFF, pixels >> 8 & 0xFF


# filter

def sample_points(settings):
    j, i = np.mgrid[0:settings.win_height, 0:settings.win_width].astype(np.int64)
    xs = (settings.origin_x + j * settings.step_ln_x + i * settings.step_px_x) & MASK32
    ys = (settings.origin_y + j * settings.step_ln_y + i * settings.step_px_y) & MASK32
    xs = np.where(xs >= 1 << 31, xs - (1 << 32), xs)
    ys = np.where(ys >= 1 << 31, ys - (1 << 32), ys)
    return i.ravel(), xs.ravel(), ys.ravel()


def phase_weights(settings, fraction):
    """Tap weights for each 16-bit fraction, mirrored above PHASES/2."""
    phases = settings.phases
    table = np.array(settings.weights, dtype=np.int64)
    phase = fraction >> (16 - (phases.bit_length() - 1))
    mirrored = phase > phases // 2
    stored = table[np.where(mirrored, phases - phase, phase)]
    return np.where(mirrored[:, None], stored[:, ::-1], stored)


def vertical_clamped(plane, y0, columns, weights, height):
    rows = np.clip(y0[:, None] - 1 + np.arange(4), 0, height - 1)
    samples = plane[rows[:, :, None], columns[:, None, :]]
    return np.einsum("nt,ntk->nk", weights, samples)


def vertical_folded(plane, y0, columns, weights, height):
    # Pair b holds tap (b - y0 + 1) mod 4. Taps outside [tap_lo, tap_hi]
    # fold into the nearest valid tap; a pair with no valid tap reads its
    # clamped row with weight 0.
    tap_lo = np.where(y0 == 0, 1, 0)
    tap_hi = np.minimum(3, height - y0)
    folded = np.zeros_like(weights)
    for source_tap in range(4):
        target = np.clip(source_tap, tap_lo, tap_hi)
        folded[np.arange(len(y0)), target] += weights[:, source_tap]

    result = np.zeros(columns.shape, dtype=np.int64)
    for pair in range(4):
        tap = (pair - y0 + 1) % 4
        valid = (tap >= tap_lo) & (tap <= tap_hi)
        row = np.clip(y0 - 1 + tap, 0, height - 1)
        weight = np.where(valid, folded[np.arange(len(y0)), tap], 0)
        samples = plane[row[:, None], columns]
        result += weight[:, None] * samples
    return result


def luma_columns(x0, width):
    return np.clip(x0[:, None] - 1 + np.arange(4), 0, width - 1)


def chroma_columns(x0, chroma_type, width):
    c0 = np.where((x0 & 1) == chroma_type, x0, x0 - 1)
    c1 = c0 + 2
    low = chroma_type
    high = width - 2 + chroma_type
    return c0, np.clip(c0, low, high), np.clip(c1, low, high)


def round_clamp(total, low, high):
    return np.clip((total + 32768) >> 16, low, high)


def filter_pixels(settings, luma, chroma, column, xs, ys, vertical=vertical_clamped):
    """Filtered (Y, C) for sample points inside the source."""
    width = settings.src_width
    height = settings.src_height
    x0 = xs >> 16
    y0 = ys >> 16
    fx = xs & 0xFFFF
    fy = ys & 0xFFFF

    columns = luma_columns(x0, width)
    vertical_sums = vertical(luma, y0, columns, phase_weights(settings, fy), height)
    total = np.einsum("nk,nk->n", phase_weights(settings, fx), vertical_sums)
    y_out = round_clamp(total, 16, 235)

    chroma_type = column & 1
    c0, left, right = chroma_columns(x0, chroma_type, width)
    fx8 = ((xs - (c0 << 16)) >> 9) & 0xFF
    fy8 = fy >> 8
    row1 = np.minimum(y0 + 1, height - 1)
    cv0 = (256 - fy8) * chroma[y0, left] + fy8 * chroma[row1, left]
    cv1 = (256 - fy8) * chroma[y0, right] + fy8 * chroma[row1, right]
    c_out = round_clamp((256 - fx8) * cv0 + fx8 * cv1, 16, 240)

    return y_out, c_out


def render(settings, luma, chroma, vertical=vertical_clamped):
    """tdata of every output pixel in raster order, from source planes."""
    column, xs, ys = sample_points(settings)
    x0 = xs >> 16
    y0 = ys >> 16
    inside = (x0 >= 0) & (x0 <= settings.src_width - 1) & (y0 >= 0) & (y0 <= settings.src_height - 1)

    border_c = np.where(column & 1, settings.border_cr, settings.border_cb)
    y_out = np.full(column.shape, settings.border_y, dtype=np.int64)
    c_out = border_c.astype(np.int64)
    if inside.any():
        y_in, c_in = filter_pixels(
            settings, luma, chroma, column[inside], xs[inside], ys[inside], vertical
        )
        y_out[inside] = y_in
        c_out[inside] = c_in
    return y_out | c_out << 8


def frame_beats(settings, images, vertical=vertical_clamped):
    """Every beat of one frame as {tuser, tlast, tdata[15:0]} words."""
    luma, chroma = source_planes(settings, images)
    tdata = render(settings, luma, chroma, vertical)
    count = settings.win_width * settings.win_height
    index = np.arange(count)
    tuser = (index == 0).astype(np.int64)
    tlast = (index % settings.win_width == settings.win_width - 1).astype(np.int64)
    return tuser << 17 | tlast << 16 | tdata
