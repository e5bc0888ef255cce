#!/usr/bin/env python3
# ============================================================================
# ref_peak.py
# Peak list reference and cycle-by-cycle test vectors
# ============================================================================

import random
import sys
from pathlib import Path

ENTRIES = 8


def bitrev5(value):
    return int(f"{value:05b}"[::-1], 2)


def insert(peaks, cell):
    """A new cell goes behind every entry of equal or larger value."""
    place = 0
    while place < len(peaks) and peaks[place][0] >= cell[0]:
        place += 1
    if place < ENTRIES:
        peaks.insert(place, cell)
        del peaks[ENTRIES:]


def cells_of(values):
    return [(value, n // 32 % 128, bitrev5(n % 32)) for n, value in enumerate(values)]


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(11)

    blocks = []

    def add(values, gaps=0.0, cut=None):
        blocks.append((cells_of(values), gaps, cut))

    add([rng.randrange(65536) for _ in range(4096)])
    add([rng.randrange(4) for _ in range(4096)])
    few = [0] * 4096
    for n in rng.sample(range(4096), 3):
        few[n] = rng.randrange(1, 65536)
    add(few)
    add([0, 7, 0, 7, 3])
    add([1000] * 4096)
    add(list(range(4096)))
    add(list(range(4095, -1, -1)))
    add([rng.randrange(65536) for _ in range(4096)], gaps=0.3)
    add([rng.choice((0, 65535)) for _ in range(4096)], gaps=0.1)
    add([rng.choice((5, 5, 6, 4)) for _ in range(4096)])
    add([rng.randrange(65536) for _ in range(4096)], cut=2000)
    add([rng.randrange(16) * 4096 for _ in range(4096)], gaps=0.5)
    add([])
    add([0])
    add([9, 9, 9, 9, 9, 9, 9, 9, 9, 9, 10])

    lines = []
    expected = []
    for cells, gaps, cut in blocks:
        lines.append(1 << 30)
        for _ in range(rng.randrange(0, 4)):
            lines.append(0)
        peaks = []
        shown = cells if cut is None else cells[:cut]
        for n, cell in enumerate(shown):
            while rng.random() < gaps:
                lines.append(0)
            last = cut is None and n == len(cells) - 1
            value, delay, bin_ = cell
            lines.append((1 << 29) | (last << 28) | (value << 12) | (delay << 5) | bin_)
            insert(peaks, cell)
        if cut is not None or not cells:
            continue
        for _ in range(rng.randrange(4, 8)):
            lines.append(0)
        peaks += [(0, 0, 0)] * (ENTRIES - len(peaks))
        for value, delay, bin_ in peaks:
            expected.append((value << 12) | (delay << 5) | bin_)
    lines += [0] * 8

    with open(out / "peak_in.hex", "w") as f:
        f.writelines(f"{line:08x}\n" for line in lines)
    with open(out / "peak_out.hex", "w") as f:
        f.writelines(f"{entry:07x}\n" for entry in expected)
    with open(out / "peak_counts.hex", "w") as f:
        f.write(f"{len(lines):x}\n{len(expected) // ENTRIES:x}\n")
    print("cycles", len(lines), "lists", len(expected) // ENTRIES)


if __name__ == "__main__":
    main()
