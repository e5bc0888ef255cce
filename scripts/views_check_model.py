#!/usr/bin/env python3
# ============================================================================
# views_check_model.py
# Liberty model port timing against the block
# ============================================================================

import argparse
import csv
import os
import sys

# Allowed difference of the model's slack from the block's, in ns:
# (more optimistic, more pessimistic).
TOLERANCE = {
    ("input", "setup"):  (0.010, 0.010),
    ("input", "hold"):   (0.010, 0.010),
    ("output", "setup"): (0.010, 0.150),
    ("output", "hold"):  (0.010, 0.020),
}


def read_slacks(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL {path}: missing, the timing session did not finish")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {path}: no port slacks")
    slacks = {}
    for row in rows:
        if None in row.values() or set(row) != {"port", "check", "clock", "slack_ns"}:
            sys.exit(f"FAIL {path}: unreadable line {row}")
        slacks[(row["port"], row["check"])] = (row["clock"], row["slack_ns"])
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block")
    parser.add_argument("model")
    parser.add_argument("--directions", required=True,
                        help="Verilog netlist whose port declarations give the directions")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    directions = {}
    with open(args.directions) as netlist:
        for line in netlist:
            words = line.replace(";", " ").split()
            if words and words[0] in ("input", "output", "inout"):
                directions[words[-1]] = words[0]
    block = read_slacks(args.block)
    model = read_slacks(args.model)

    failures = []
    compared = 0
    outside = 0
    extremes = {}
    for key in sorted(set(block) | set(model)):
        port, check = key
        if key not in block or key not in model:
            failures.append(f"{port} {check}: only in the {'block' if key in block else 'model'}")
            continue
        (clock, block_slack), (model_clock, model_slack) = block[key], model[key]
        if clock != model_clock:
            failures.append(f"{port} {check}: clock {clock} in the block, {model_clock} in the model")
            continue
        if "none" in (block_slack, model_slack):
            if block_slack != model_slack:
                failures.append(f"{port} {check}: block {block_slack}, model {model_slack}")
            continue
        direction = directions.get(port.split("[")[0])
        if direction is None:
            failures.append(f"{port}: not a port of {args.directions}")
            continue
        difference = float(model_slack) - float(block_slack)
        low, high = extremes.get((direction, check), (difference, difference))
        extremes[(direction, check)] = (min(low, difference), max(high, difference))

        optimistic, pessimistic = TOLERANCE[(direction, check)]
        compared += 1
        verdict = "ok" if -pessimistic <= difference <= optimistic else "FAIL"
        print(f"{verdict:4} {port:20} {check:5} {clock:8} block {float(block_slack):8.4f} "
              f"model {float(model_slack):8.4f} ns, difference {difference:+.4f}")
        if verdict == "FAIL":
            outside += 1

    for (direction, check), (low, high) in sorted(extremes.items()):
        print(f"range {args.corner}: {direction} {check} differences {low:+.4f} to {high:+.4f} ns")
    if not compared:
        failures.append("no port was compared")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or outside:
        print(f"FAIL model check {args.corner}: {outside} of {compared} port checks outside tolerance, "
              f"{len(failures)} missing or unmatched")
        sys.exit(1)
    print(f"PASS model check {args.corner}: {compared} port checks within tolerance")


if __name__ == "__main__":
    main()
