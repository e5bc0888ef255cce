#!/usr/bin/env python3
# ============================================================================
# reference.py
# Ingress reference and testbench vectors
# ============================================================================

import argparse
import os
import random

CARRIER = [(2, 1), (1, 2), (-1, 2), (-2, 1), (-2, -1), (-1, -2), (1, -2), (2, -1)]
COMPONENT = [1, 3, -1, -3]

BEATS_PER_PERIOD = 256
POINTS = 2048


# ---------------------------------------------------------------- arithmetic
def wipe(sample, phase):
    s_i = COMPONENT[sample & 3]
    s_q = COMPONENT[(sample >> 2) & 3]
    c_i, c_q = CARRIER[phase >> 29]
    return s_i * c_i + s_q * c_q, s_q * c_i - s_i * c_q


def point_word(value_i, value_q):
    return ((value_q & 0xFFF) << 12) | (value_i & 0xFFF)


def select_beats(beats, periods):
    """Beats of each period, following the snapshot start rule."""
    position = 0
    while not beats[position][1]:
        position += 1
    period0 = []
    while len(period0) < BEATS_PER_PERIOD:
        data, tuser = beats[position]
        if tuser and period0:
            period0 = []
        period0.append(data)
        position += 1
    taken = [period0]
    restart = False
    for _ in range(1, periods):
        later = []
        for _ in range(BEATS_PER_PERIOD):
            data, tuser = beats[position]
            restart |= tuser
            later.append(data)
            position += 1
        taken.append(later)
    return taken, restart


def fill_points(beats, periods, freq):
    taken, restart = select_beats(beats, periods)
    points = []
    n = 0
    for period in taken:
        for data in period:
            for k in range(8):
                phase = (n * freq) % 2**32
                points.append(point_word(*wipe((data >> (4 * k)) & 0xF, phase)))
                n += 1
    return points, restart


def chip_points(words):
    chips = [(words[j // 32] >> (j % 32)) & 1 for j in range(1023)]
    return [point_word(-1 if chips[(1023 * i) >> 11] else 1, 0) for i in range(POINTS)]


# ---------------------------------------------------------------- streams
def snapshot(rng, length):
    beats = [(rng.getrandbits(32), 0) for _ in range(length)]
    beats[0] = (beats[0][0], 1)
    return beats


def stream_plain(rng, periods):
    junk = [(rng.getrandbits(32), 0) for _ in range(rng.randint(3, 20))]
    return junk + snapshot(rng, periods * BEATS_PER_PERIOD + 64)


def stream_restart(rng, periods):
    # An older snapshot is still in the FIFO when the new one starts.
    junk = [(rng.getrandbits(32), 0) for _ in range(2)]
    older = snapshot(rng, 40) + snapshot(rng, 97)
    return junk + older + snapshot(rng, periods * BEATS_PER_PERIOD + 64)


def stream_later(rng, periods):
    beats = stream_plain(rng, periods)
    start = next(index for index, beat in enumerate(beats) if beat[1])
    marked = start + BEATS_PER_PERIOD + rng.randint(1, BEATS_PER_PERIOD - 1)
    beats[marked] = (beats[marked][0], 1)
    return beats


STREAMS = {"plain": stream_plain, "restart": stream_restart, "later": stream_later}


# ---------------------------------------------------------------- files
def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", required=True, choices=sorted(STREAMS) + ["chip"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--periods", type=int, default=2)
    args = parser.parse_args()

    rng = random.Random(f"{args.case}-{args.seed}")
    os.makedirs(args.out, exist_ok=True)

    if args.case == "chip":
        words = [rng.getrandbits(32) for _ in range(32)]
        write_hex(os.path.join(args.out, "chips.hex"), words, 8)
        write_hex(os.path.join(args.out, "points.hex"), chip_points(words), 6)
        write_hex(os.path.join(args.out, "params.hex"), [0, 0, 1, 0], 8)
        return

    freq = rng.getrandbits(32)
    beats = STREAMS[args.case](rng, args.periods)
    points, restart = fill_points(beats, args.periods, freq)
    write_hex(os.path.join(args.out, "beats.hex"), [(tuser << 32) | data for data, tuser in beats], 9)
    write_hex(os.path.join(args.out, "points.hex"), points, 6)
    write_hex(os.path.join(args.out, "params.hex"), [freq, len(beats), args.periods, int(restart)], 8)


if __name__ == "__main__":
    main()
