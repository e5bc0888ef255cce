#!/usr/bin/env python3
"""Choice of the input cell and drive of every clk_acq tap for the least register skew.

Reads the tables of flow/clock_trim.tcl for the slow and the fast corner:
for each tap and each choice of its input cell (none or one of the balance
cells) and of its own cell, the earliest and latest arrival of the
registers below it. Finds the least window W such that one choice per tap
puts every register's arrival within W at the slow corner and within W at
the fast corner, then widens it by --spare so that as many taps as
possible keep their present cells, and writes the cells of every tap
(tap, input cell or "none", tap cell).
"""
import argparse
import sys

import numpy as np


def read_table(path):
    arrivals, present = {}, {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != ['tap', 'choice', 'registers', 'min_ns', 'max_ns']:
            sys.exit(f'clock_trim.py: {path}: unexpected header {header}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5:
                sys.exit(f'clock_trim.py: {path}:{number}: {len(fields)} fields')
            tap, choice, _, low, high = fields
            if choice == 'present':
                present[tap] = low
            else:
                arrivals[(tap, choice)] = (float(low), float(high))
    return arrivals, present


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--slow', required=True)
    parser.add_argument('--fast', required=True)
    parser.add_argument('--cells', required=True, help='input cells, space separated')
    parser.add_argument('--tap-cells', required=True, help='tap cells, space separated')
    parser.add_argument('--step', type=float, default=0.001, help='grid of the window edges, ns')
    parser.add_argument('--spare', type=float, default=0.004, help='widening of the least window, ns')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    slow, present = read_table(args.slow)
    fast, present_fast = read_table(args.fast)
    if present != present_fast:
        sys.exit('clock_trim.py: the two tables name different taps or cells')
    taps = sorted(present)
    if not taps:
        sys.exit('clock_trim.py: no tap in the tables')
    choices = [f'{cell}:{tap_cell}' for tap_cell in args.tap_cells.split()
               for cell in ['none'] + args.cells.split()]
    for tap in taps:
        if present[tap] not in choices:
            sys.exit(f'clock_trim.py: {tap} has {present[tap]}, not a balance cell')
        for table, name in ((slow, args.slow), (fast, args.fast)):
            for choice in choices + ['current']:
                if (tap, choice) not in table:
                    sys.exit(f'clock_trim.py: {name}: no arrivals of {tap} with {choice}')

    def array(table, side):
        return np.array([[table[(tap, choice)][side] for choice in choices] for tap in taps])
    s_low, s_high, f_low, f_high = array(slow, 0), array(slow, 1), array(fast, 0), array(fast, 1)

    def skew(table, pick):
        lows = [table[(tap, pick[tap])][0] for tap in taps]
        highs = [table[(tap, pick[tap])][1] for tap in taps]
        return max(highs) - min(lows)
    now = {tap: 'current' for tap in taps}
    print(f'present: skew {skew(slow, now):.3f} ns slow, {skew(fast, now):.3f} ns fast, '
          f'{len(taps)} taps')

    s_edges = np.arange(s_low.min(), s_high.max() + args.step, args.step)
    f_edges = np.arange(f_low.min(), f_high.max() + args.step, args.step)

    def fits(width):
        """Lower window edges and the tap x choice fit, or None"""
        for s_edge in s_edges:
            in_slow = (s_low >= s_edge - 1e-9) & (s_high <= s_edge + width + 1e-9)
            if not in_slow.any(1).all():
                continue
            in_fast = ((f_low[None] >= f_edges[:, None, None] - 1e-9)
                       & (f_high[None] <= f_edges[:, None, None] + width + 1e-9) & in_slow[None])
            whole = in_fast.any(2).all(1)
            if whole.any():
                # the fast edge that lets the most taps keep their cell
                keep = np.array([[choices.index(present[tap]) for tap in taps]])
                kept = np.take_along_axis(in_fast, keep.T[None], axis=2)[:, :, 0].sum(1)
                kept[~whole] = -1
                index = int(np.argmax(kept))
                return in_fast[index], int(kept[index])
        return None

    low, high = 0.0, max(skew(slow, now), skew(fast, now)) + args.step
    if fits(high) is None:
        sys.exit('clock_trim.py: the present choice does not fit its own window')
    while high - low > args.step / 2:
        middle = (low + high) / 2
        if fits(middle) is None:
            low = middle
        else:
            high = middle
    width = high + args.spare
    fit, _ = fits(width)
    pick = {}
    for row, tap in enumerate(taps):
        allowed = [choices[column] for column in range(len(choices)) if fit[row, column]]
        # fewest cells changed, then the first choice in the order of the lists
        kept = present[tap].split(':')
        pick[tap] = min(allowed, key=lambda choice: sum(a != b for a, b in zip(choice.split(':'), kept)))
    changed = [tap for tap in taps if pick[tap] != present[tap]]
    print(f'least window {high:.3f} ns, taken {width:.3f} ns: skew {skew(slow, pick):.3f} ns slow, '
          f'{skew(fast, pick):.3f} ns fast, {len(changed)} taps changed')
    with open(args.out, 'w') as handle:
        handle.write('# tap\tinput cell\ttap cell (written by flow/clock_trim.py)\n')
        for tap in taps:
            handle.write('\t'.join([tap] + pick[tap].split(':')) + '\n')
    for tap in changed:
        print(f'  {tap}: {present[tap]} -> {pick[tap]}')


if __name__ == '__main__':
    main()
