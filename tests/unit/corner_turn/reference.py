#!/usr/bin/env python3
# ============================================================================
# reference.py
# Corner-turn unit reference and testbench vectors
# ============================================================================

import argparse
import os
import random

PERIODS = 32
BINS = 128


# ---------------------------------------------------------------- arithmetic
def signed32(x):
    x &= 0xFFFFFFFF
    return x - (1 << 32) if x & 0x80000000 else x


def slip(block, period, rate):
    a = signed32((32 * block + period) * rate)
    return (a + 32768) >> 16


def negate8(x):
    return 127 if x == -128 else -x


def stream(matrix, exponents, signs, block, rate):
    """matrix[p][j] = (I, Q), returns the 4,096 samples, d major."""
    top = max(exponents)
    samples = []
    for d in range(BINS):
        for p in range(PERIODS):
            j = d + slip(block, p, rate)
            if 0 <= j < BINS:
                shift = min(top - exponents[p], 7)
                i, q = (c >> shift for c in matrix[p][j])
                if (signs >> p) & 1:
                    i, q = negate8(i), negate8(q)
            else:
                i = q = 0
            samples.append((i, q))
    return top, samples


def matrix_words(matrix):
    """Words in write order: row p, then word m, with bank and address."""
    words = []
    for p in range(PERIODS):
        for m in range(BINS // 4):
            data = 0
            for k in range(4):
                i, q = matrix[p][4 * m + k]
                data |= (((q & 0xFF) << 8) | (i & 0xFF)) << (16 * k)
            words.append(data)
    return words


# ---------------------------------------------------------------- stimulus
def random_matrix(rng):
    return [[(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(BINS)]
            for _ in range(PERIODS)]


def random_exponents(rng, kind):
    if kind == "equal":
        return [rng.randrange(47)] * PERIODS
    if kind == "spread":
        return [rng.randrange(47) for _ in range(PERIODS)]
    base = rng.randrange(30)
    return [base + rng.randrange(10) for _ in range(PERIODS)]


# Slip rates in half-chip bins per period, 16 fraction bits.
HYPOTHESES = [
    # rate,        blocks, abort cycle of the last block
    (0x00000000,   2, 0),
    (0x00015EB8,   3, 0),       # +1.37, slips run off the top
    (0xFFFF8000,   3, 0),       # -0.5, ties on every other period
    (0xFFFD1EB9,   2, 0),       # -2.88
    (0x00000CCD,  24, 0),       # +0.05 over many blocks
    (0xFFFFF333,   4, 0),       # -0.05
    (0x7FFFFFFF,   2, 0),       # largest rate, the product wraps
    (0x80000000,   2, 0),       # most negative rate
    (0x00023456,   2, 1500),    # aborted in its second block
    (0x00008000,   2, 0),       # +0.5, ties
]


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/window")
    parser.add_argument("--seed", type=int, default=2)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    os.makedirs(args.out, exist_ok=True)
    count = 0
    with open(os.path.join(args.out, "corner_blocks.hex"), "w") as fb, \
         open(os.path.join(args.out, "corner_matrix.hex"), "w") as fm, \
         open(os.path.join(args.out, "corner_exponents.hex"), "w") as fx, \
         open(os.path.join(args.out, "corner_expect.hex"), "w") as fe:
        for rate, blocks, abort_cycle in HYPOTHESES:
            for block in range(blocks):
                matrix = random_matrix(rng)
                exponents = random_exponents(rng, rng.choice(("equal", "spread", "close")))
                signs = rng.getrandbits(32)
                top, samples = stream(matrix, exponents, signs, block, signed32(rate))
                abort = abort_cycle if block == blocks - 1 else 0
                fb.write(f"{block:04x}{rate:08x}{signs:08x}{abort:04x}{top:02x}\n")
                for word in matrix_words(matrix):
                    fm.write(f"{word:016x}\n")
                for e in exponents:
                    fx.write(f"{e:02x}\n")
                for i, q in samples:
                    fe.write(f"{q & 0xFF:02x}{i & 0xFF:02x}\n")
                count += 1
    print(f"{count} corner-turn blocks in {args.out}")


if __name__ == "__main__":
    main()
