#!/usr/bin/env python3
# ============================================================================
# reference.py
# Window unit reference and testbench vectors
# ============================================================================

import argparse
import os
import random

POINTS = 2048
WORDS = 1024
BINS = 128

KIND_MATRIX = 1
KIND_CODE = 2
KIND_EXPONENT = 3


# ---------------------------------------------------------------- arithmetic
def shift_for(values):
    for r in range(5):
        low, high = -128 << r, (128 << r) - 1
        if all(low <= v <= high for v in values):
            return r
    raise ValueError("component outside 12 bits")


def negate8(x):
    return 127 if x == -128 else -x


def pack_bin(i8, q8):
    return ((q8 & 0xFF) << 8) | (i8 & 0xFF)


def row_writes(points, start, period, fft_exponent):
    kept = [points[(start + j) % POINTS] for j in range(BINS)]
    r = shift_for([c for p in kept for c in p])
    lines = []
    for m in range(BINS // 4):
        data = 0
        for k in range(4):
            i, q = kept[4 * m + k]
            data |= pack_bin(i >> r, q >> r) << (16 * k)
        address = ((period % 4) << 8) | (32 * (period // 4) + m)
        lines.append((KIND_MATRIX, address, data))
    lines.append((KIND_EXPONENT, period, fft_exponent + r))
    return lines, r


def code_writes(points):
    r = shift_for([c for p in points for c in p])
    spectrum = [(i >> r, negate8(q >> r)) for i, q in points]
    lines = []
    for c in range(512):
        w_lo = (((c >> 4) & 31) << 5) | ((c & 7) << 2) | (((c >> 3) & 1) << 1)
        data = 0
        for k, i in enumerate((w_lo, w_lo + 1, w_lo + 1024, w_lo + 1025)):
            data |= pack_bin(*spectrum[i]) << (16 * k)
        lines.append((KIND_CODE, c, data))
    return lines, r


# ---------------------------------------------------------------- stimulus
def component(rng, r):
    return rng.randint(-128 << r, (128 << r) - 1)


def row_points(rng, start, r):
    # Kept bins fit shift r exactly; every other point is at full scale.
    points = [(rng.choice((-2048, 2047)), rng.choice((-2048, 2047)))
              for _ in range(POINTS)]
    kept = [(start + j) % POINTS for j in range(BINS)]
    for n in kept:
        points[n] = (component(rng, r), component(rng, r))
    if r > 0:
        n = rng.choice(kept)
        points[n] = (rng.choice((-(128 << r), (128 << r) - 1,
                                 -(128 << (r - 1)) - 1, 128 << (r - 1))),
                     points[n][1])
    return points


def code_points(rng, r, peak):
    # Only the peak needs shift r, and it sits in the first or last group
    # read, where a row window would drop lanes.
    points = [(component(rng, max(r - 1, 0)), component(rng, max(r - 1, 0)))
              for _ in range(POINTS)]
    if r == 0:
        for n in rng.sample(range(POINTS), 8):
            points[n] = (points[n][0], -128)
    else:
        points[peak] = ((128 << r) - 1, -(128 << r))
    return points


def work_buffer(points):
    words = []
    for w in range(WORDS):
        low, high = points[w], points[w + WORDS]
        value = 0
        for n, (i, q) in enumerate((low, high)):
            value |= (((q & 0xFFF) << 12) | (i & 0xFFF)) << (24 * n)
        words.append(value)
    return words


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/window")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    cases = []
    for start, r in ((0, 0), (1, 3), (2, 1), (3, 4), (1990, 2), (1020, 0),
                     (2047, 1), (2046, 4), (1023, 3), (1021, 2)):
        cases.append((0, start, rng.randrange(32), rng.randrange(43), r, 0))
    for _ in range(6):
        cases.append((0, rng.randrange(POINTS), rng.randrange(32),
                      rng.randrange(43), rng.randrange(5), 0))
    for start, r, peak in ((5, 0, 0), (3, 2, 1024), (0, 4, 2047)):
        cases.append((1, start, rng.randrange(32), 0, r, peak))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "window_cases.hex"), "w") as fc, \
         open(os.path.join(args.out, "window_wb.hex"), "w") as fw, \
         open(os.path.join(args.out, "window_expect.hex"), "w") as fe:
        for code, start, period, exponent, r, peak in cases:
            if code:
                points = code_points(rng, r, peak)
                lines, got = code_writes(points)
            else:
                points = row_points(rng, start, r)
                lines, got = row_writes(points, start, period, exponent)
            assert got == r
            fc.write(f"{code:x}{start:03x}{period:02x}{exponent:02x}\n")
            for word in work_buffer(points):
                fw.write(f"{word:012x}\n")
            for kind, address, data in lines:
                fe.write(f"{kind:x}{address:03x}{data:016x}\n")
    print(f"{len(cases)} window cases in {args.out}")


if __name__ == "__main__":
    main()
