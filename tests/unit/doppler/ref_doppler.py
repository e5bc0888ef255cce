#!/usr/bin/env python3
# ============================================================================
# ref_doppler.py
# Doppler FFT reference and test vectors
# ============================================================================

import math
import random
import sys
from pathlib import Path

VC = [256, 251, 237, 213, 181, 142, 98, 50, 0, -50, -98, -142, -181, -213, -237, -251]
VS = [0, 50, 98, 142, 181, 213, 237, 251, 256, 251, 237, 213, 181, 142, 98, 50]

saturations = [0] * 6


def saturate(value, bits, stage):
    highest = (1 << (bits - 1)) - 1
    lowest = -(1 << (bits - 1))
    if value > highest or value < lowest:
        saturations[stage] += 1
    return min(max(value, lowest), highest)


def round8(value):
    return (value + 128) >> 8


def doppler_fft(points):
    """32 points in period order to 32 outputs in position order."""
    values = list(points)
    for stage in range(1, 6):
        span = 32 >> stage
        bits = 8 + stage
        for base in range(0, 32, 2 * span):
            for index in range(span):
                a = values[base + index]
                b = values[base + index + span]
                for part in a + b:
                    assert -(1 << (bits - 2)) <= part < (1 << (bits - 2))
                twiddle = index << (stage - 1)
                cosine, sine = VC[twiddle], VS[twiddle]
                diff_i = a[0] - b[0]
                diff_q = a[1] - b[1]
                values[base + index] = (a[0] + b[0], a[1] + b[1])
                values[base + index + span] = (
                    saturate(round8(diff_i * cosine + diff_q * sine), bits, stage),
                    saturate(round8(diff_q * cosine - diff_i * sine), bits, stage),
                )
    return values


def block_of(kind, rng):
    if kind == "random":
        return [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(4096)]
    if kind == "full_scale":
        return [(rng.choice((-128, 127)), rng.choice((-128, 127))) for _ in range(4096)]
    if kind == "tones":
        block = []
        for delay in range(128):
            frequency = rng.uniform(0, 32)
            phase = rng.uniform(0, 2 * math.pi)
            for period in range(32):
                angle = 2 * math.pi * frequency * period / 32 + phase
                block.append(tuple(max(-128, min(127, round(128 * f(angle))))
                                   for f in (math.cos, math.sin)))
        return block
    if kind == "extremes":
        patterns = [(127, 127), (-128, -128), (127, -128), (-128, 127)]
        block = []
        for delay in range(128):
            first, second = rng.sample(patterns, 2)
            step = rng.choice((1, 2, 4, 8, 16))
            block += [first if (period // step) % 2 == 0 else second for period in range(32)]
        return block
    if kind == "small":
        return [(rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(4096)]
    raise ValueError(kind)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(5)
    kinds = ["random", "full_scale", "tones", "extremes", "small", "random"]
    inputs, expected = [], []
    for kind in kinds:
        block = block_of(kind, rng)
        inputs += block
        for delay in range(128):
            expected += doppler_fft(block[32 * delay:32 * delay + 32])
    with open(out / "doppler_in.hex", "w") as f:
        for i, q in inputs:
            f.write(f"{i & 0xff:02x}{q & 0xff:02x}\n")
    with open(out / "doppler_out.hex", "w") as f:
        for i, q in expected:
            f.write(f"{((i & 0x1fff) << 13) | (q & 0x1fff):07x}\n")
    with open(out / "doppler_blocks.hex", "w") as f:
        f.write(f"{len(kinds):x}\n")
    print("blocks", len(kinds), "saturations per stage", saturations[1:])
    assert all(count > 0 for count in saturations[1:4]), "stages 1 to 3 must saturate"


if __name__ == "__main__":
    main()
