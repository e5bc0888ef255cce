#!/usr/bin/env python3
# ============================================================================
# reference.py
# Bit-exact FFT reference and vector writer for acq_fft
# ============================================================================

import argparse
import math
import os
import random

POINTS = 2048
WORDS = 1024


# ---------------------------------------------------------------- helpers
def parity(value):
    return bin(value).count("1") & 1


def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def word_lo(cycle, bit_d):
    c = [(cycle >> n) & 1 for n in range(9)]
    if bit_d == 1:
        upper = (((cycle >> 4) & 31) << 3) | (cycle & 7)
        word = upper << 2
        return word | (parity(word) ^ c[3])
    order = [c[0], c[1], c[2], c[4], c[5], c[6], c[7], c[8]]
    word = 0
    for position in range(10):
        if position == bit_d:
            continue
        if position == 1:
            word |= c[3] << 1
        else:
            word |= order.pop(0) << position
    return word


# ---------------------------------------------------------------- twiddles
def twiddle_octant():
    words = []
    for m in range(256):
        angle = 2 * math.pi * (m + 1) / 2048
        cos16 = min(65535, math.floor(65536 * math.cos(angle) + 0.5))
        sin16 = math.floor(65536 * math.sin(angle) + 0.5)
        words.append((sin16 << 16) | cos16)
    return words


def operand(value16):
    return (value16 + 32) >> 6


def twiddle(index, octant):
    quadrant = index >> 9
    r = index & 511
    if r == 0:
        cos12, sin12 = 1024, 0
    elif r <= 256:
        word = octant[r - 1]
        cos12, sin12 = operand(word & 0xFFFF), operand(word >> 16)
    else:
        word = octant[511 - r]
        cos12, sin12 = operand(word >> 16), operand(word & 0xFFFF)
    if quadrant:
        cos12, sin12 = -sin12, cos12
    return cos12, sin12


def complex_product(x, w, bits):
    real = x[0] * w[0] - x[1] * w[1]
    imag = x[0] * w[1] + x[1] * w[0]
    return round_shift(real, bits), round_shift(imag, bits)


# ---------------------------------------------------------------- passes
def pass_shift(points):
    values = [v for point in points for v in point]
    if all(fits(v, 10) for v in values):
        return 0
    if all(fits(v, 11) for v in values):
        return 1
    return 2


def transform(points, code, octant, code_mode):
    """Runs the passes of section 3.2 and returns (points, exponent, shifts)."""
    passes = 11 if code_mode else 21
    data = list(points)
    shifts = []
    shift = 0
    for number in range(1, passes + 1):
        shifts.append(shift)
        data = [(i >> shift, q >> shift) for i, q in data]
        out = [None] * POINTS
        if number <= 10:
            stage = number - 1
            span = 1024 >> stage
            for i in range(POINTS):
                if i & span:
                    continue
                a, b = data[i], data[i + span]
                cos12, sin12 = twiddle((i % span) << stage, octant)
                out[i] = (a[0] + b[0], a[1] + b[1])
                out[i + span] = complex_product((a[0] - b[0], a[1] - b[1]), (cos12, -sin12), 10)
        elif number == 11:
            for i in range(0, POINTS, 2):
                a, b = data[i], data[i + 1]
                f0 = (a[0] + b[0], a[1] + b[1])
                f1 = (a[0] - b[0], a[1] - b[1])
                if code_mode:
                    out[i], out[i + 1] = f0, f1
                    continue
                g0 = complex_product(f0, code[i], 9)
                g1 = complex_product(f1, code[i + 1], 9)
                out[i] = (g0[0] + g1[0], g0[1] + g1[1])
                out[i + 1] = (g0[0] - g1[0], g0[1] - g1[1])
        else:
            stage = number - 11
            span = 1 << stage
            for i in range(POINTS):
                if i & span:
                    continue
                a, b = data[i], data[i + span]
                cos12, sin12 = twiddle((i % span) << (10 - stage), octant)
                u = complex_product(b, (cos12, sin12), 10)
                out[i] = (a[0] + u[0], a[1] + u[1])
                out[i + span] = (a[0] - u[0], a[1] - u[1])
        for point in out:
            assert fits(point[0], 12) and fits(point[1], 12), "component exceeds 12 bits"
        shift = pass_shift(out)
        data = out
    return data, sum(shifts), shifts


# ---------------------------------------------------------------- inputs
def wiped_samples(rng, frequency, delay, chips):
    carrier = [(2, 1), (1, 2), (-1, 2), (-2, 1), (-2, -1), (-1, -2), (1, -2), (2, -1)]
    points = []
    for n in range(POINTS):
        chip = chips[((1023 * ((n + delay) % POINTS)) >> 11)]
        level = -1 if chip else 1
        s_i = level * 3 if rng.random() < 0.6 else rng.choice((-1, 1))
        s_q = rng.choice((-3, -1, 1, 3))
        c_i, c_q = carrier[((n * frequency) % (1 << 32)) >> 29]
        points.append((s_i * c_i + s_q * c_q, s_q * c_i - s_i * c_q))
    return points


def code_points(chips):
    return [(-1 if chips[(1023 * i) >> 11] else 1, 0) for i in range(POINTS)]


def code_bins(spectrum):
    shift = 4
    for r in range(5):
        if all(-128 * (1 << r) <= v < 128 * (1 << r) for point in spectrum for v in point):
            shift = r
            break
    bins = []
    for i, q in spectrum:
        q8 = -(q >> shift)
        bins.append((i >> shift, 127 if q8 == 128 else q8))
    return bins


# ---------------------------------------------------------------- memory images
def pack_point(point):
    return (point[0] & 0xFFF) | ((point[1] & 0xFFF) << 12)


def fill_groups(points):
    groups = []
    for half in range(2):
        for group in range(256):
            value = 0
            for lane in range(4):
                value |= pack_point(points[1024 * half + 4 * group + lane]) << (24 * lane)
            groups.append(value)
    return groups


def read_groups(points):
    groups = []
    for group in range(256):
        value = 0
        for lane in range(4):
            w = 4 * group + lane
            word = pack_point(points[w]) | (pack_point(points[w + 1024]) << 24)
            value |= word << (48 * lane)
        groups.append(value)
    return groups


def code_words(bins):
    def pack(b):
        return (b[0] & 0xFF) | ((b[1] & 0xFF) << 8)
    words = []
    for cycle in range(512):
        w = word_lo(cycle, 0)
        words.append(pack(bins[w]) | (pack(bins[w + 1]) << 16)
                     | (pack(bins[w + 1024]) << 32) | (pack(bins[w + 1025]) << 48))
    return words


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


# ---------------------------------------------------------------- cases
def make_cases(rng):
    octant = twiddle_octant()
    chips = [rng.randrange(2) for _ in range(1023)]
    code_spectrum, _, _ = transform(code_points(chips), None, octant, True)
    bins = code_bins(code_spectrum)
    random_bins = [(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(POINTS)]
    full = [(rng.randrange(-512, 512), rng.randrange(-512, 512)) for _ in range(POINTS)]
    small = [(rng.randrange(-40, 41), rng.randrange(-40, 41)) for _ in range(POINTS)]
    period = wiped_samples(rng, rng.randrange(1 << 32), rng.randrange(POINTS), chips)
    cases = {
        "full": (full, random_bins, 0, 0),
        "small": (small, random_bins, 0, 0),
        "period": (period, bins, 0, 0),
        "code": (code_points(chips), random_bins, 1, 0),
        "abort": (full, random_bins, 0, 3000),
    }
    return octant, cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    octant, cases = make_cases(rng)
    for name, (points, bins, code_mode, abort_at) in cases.items():
        result, exponent, shifts = transform(points, bins, octant, code_mode)
        prefix = os.path.join(args.out, name)
        write_hex(prefix + "_fill.hex", fill_groups(points), 24)
        write_hex(prefix + "_tw.hex", octant, 8)
        write_hex(prefix + "_cs.hex", code_words(bins), 16)
        write_hex(prefix + "_out.hex", read_groups(result), 48)
        with open(prefix + ".args", "w") as handle:
            handle.write(f"+code_mode={code_mode} +exponent={exponent} +abort_at={abort_at}\n")
        print(f"{name:8s} code_mode {code_mode} exponent {exponent:2d} shifts {''.join(map(str, shifts))}")


if __name__ == "__main__":
    main()
