#!/usr/bin/env python3
# ============================================================================
# ref_grid.py
# Noncoherent grid reference and test vectors
# ============================================================================

import random
import sys
from pathlib import Path


def bitrev5(value):
    return int(f"{value:05b}"[::-1], 2)


class Grid:
    def __init__(self):
        self.cells = [[0] * 32 for _ in range(128)]
        self.exponent = 0

    def block(self, first, block_exponent, outputs):
        """outputs: 4,096 (I, Q) pairs, d major and q minor."""
        if first:
            self.exponent = block_exponent
        shift = min(max(10 + 2 * (self.exponent - block_exponent), 0), 31)
        cells = []
        for index, (i, q) in enumerate(outputs):
            delay, position = divmod(index, 32)
            power = (i * i + q * q) >> shift
            old = 0 if first else self.cells[delay][position]
            value = min(old + power, 65535)
            self.cells[delay][position] = value
            cells.append((value, delay, bitrev5(position)))
        return cells, sum(value for value, _, _ in cells), shift


def outputs_of(kind, rng):
    if kind == "random":
        return [(rng.randint(-4096, 4095), rng.randint(-4096, 4095)) for _ in range(4096)]
    if kind == "mixed":
        block = []
        for _ in range(4096):
            size = rng.choice((4, 64, 1024, 4096))
            pick = rng.random()
            if pick < 0.05:
                block.append((-4096, -4096))
            elif pick < 0.1:
                block.append((rng.choice((-4096, 4095)), rng.choice((-4096, 4095))))
            else:
                block.append((rng.randint(-size, size - 1), rng.randint(-size, size - 1)))
        return block
    raise ValueError(kind)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(7)
    # first block flag, block exponent, input kind; a flag of 2 marks a block
    # that the testbench aborts part way
    plan = [
        (1, 20, "random"),   # shift 10
        (0, 18, "random"),   # shift 14
        (0, 27, "mixed"),    # clamp at 0
        (0, 5, "mixed"),     # clamp at 31
        (0, 22, "random"),   # shift 6
        (0, 25, "mixed"),    # shift 0 exactly
        (0, 9, "random"),    # shift 32 clamped to 31
        (0, 10, "mixed"),    # shift 30
        (2, 12, "random"),   # aborted, contents replaced by the next first block
        (1, 3, "mixed"),     # shift 10
        (0, 3, "mixed"),     # shift 10, sums saturate
        (0, 4, "mixed"),     # shift 8
    ]
    grid = Grid()
    shifts = []
    with open(out / "grid_in.hex", "w") as stimulus, open(out / "grid_out.hex", "w") as expected, \
            open(out / "grid_sum.hex", "w") as sums:
        for flag, block_exponent, kind in plan:
            outputs = outputs_of(kind, rng)
            stimulus.write(f"{(flag << 6) | block_exponent:07x}\n")
            for i, q in outputs:
                stimulus.write(f"{((i & 0x1fff) << 13) | (q & 0x1fff):07x}\n")
            if flag == 2:
                cells, total = [(0, 0, 0)] * 4096, 0
                shifts.append(None)
            else:
                cells, total, shift = grid.block(flag, block_exponent, outputs)
                shifts.append(shift)
            for value, delay, bin_ in cells:
                expected.write(f"{(value << 12) | (delay << 5) | bin_:07x}\n")
            sums.write(f"{(grid.exponent << 28) | total:08x}\n")
    with open(out / "grid_blocks.hex", "w") as f:
        f.write(f"{len(plan):x}\n")
    saturated = sum(1 for row in grid.cells for cell in row if cell == 65535)
    print("blocks", len(plan), "shifts", shifts, "saturated cells at end", saturated)
    assert saturated > 0


if __name__ == "__main__":
    main()
