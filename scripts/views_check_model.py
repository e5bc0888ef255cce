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
# (more optimistic, more pessimistic). The early model must never be
# optimistic at an output, beyond 0.01 ps of rounding.
TOLERANCE = {
    ("input", "setup"):  (0.010, 0.010),
    ("input", "hold"):   (0.010, 0.010),
    ("output", "setup"): (0.010, 0.150),
    ("output", "hold"):  (0.00001, 0.020),
}
# Over the load sweep the late model's lumped load makes output setup
# hundreds of ps pessimistic at the far end of the axis, so there only its
# optimism is bounded.
SWEEP_TOLERANCE = {
    ("output", "setup"): (0.010, float("inf")),
    ("output", "hold"):  (0.00001, 0.020),
}
COLUMNS = {"port", "check", "clock", "load_pf", "slack_ns"}


def read_slacks(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL {path}: missing, the timing session did not finish")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {path}: no port slacks")
    slacks = {}
    for row in rows:
        if None in row.values() or set(row) != COLUMNS:
            sys.exit(f"FAIL {path}: unreadable line {row}")
        key = (row["port"], row["check"], row["load_pf"])
        if key in slacks:
            sys.exit(f"FAIL {path}: {' '.join(key)} given twice")
        slacks[key] = (row["clock"], row["slack_ns"])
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
    swept = 0
    for key in sorted(set(block) | set(model)):
        port, check, load = key
        where = f"{port} {check}" + ("" if load == "sdc" else f" at {float(load) * 1000:.1f} fF")
        if key not in block or key not in model:
            failures.append(f"{where}: only in the {'block' if key in block else 'model'}")
            continue
        (clock, block_slack), (model_clock, model_slack) = block[key], model[key]
        if clock != model_clock:
            failures.append(f"{where}: clock {clock} in the block, {model_clock} in the model")
            continue
        if "none" in (block_slack, model_slack):
            if block_slack != model_slack:
                failures.append(f"{where}: block {block_slack}, model {model_slack}")
            continue
        direction = directions.get(port.split("[")[0])
        if direction is None:
            failures.append(f"{port}: not a port of {args.directions}")
            continue
        difference = float(model_slack) - float(block_slack)
        group = (direction, check, "at the SDC load" if load == "sdc" else "over the load sweep")
        low, high = extremes.get(group, (difference, difference))
        extremes[group] = (min(low, difference), max(high, difference))

        optimistic, pessimistic = (TOLERANCE if load == "sdc" else SWEEP_TOLERANCE)[(direction, check)]
        compared += 1
        swept += load != "sdc"
        verdict = "ok" if -pessimistic <= difference <= optimistic else "FAIL"
        print(f"{verdict:4} {port:20} {check:5} {clock:8} {load:>8} block {float(block_slack):9.5f} "
              f"model {float(model_slack):9.5f} ns, difference {difference:+.5f}")
        if verdict == "FAIL":
            outside += 1

    for (direction, check, where), (low, high) in sorted(extremes.items()):
        print(f"range {args.corner}: {direction} {check} {where}, differences {low:+.5f} to {high:+.5f} ns")
    if not compared:
        failures.append("no port was compared")
    if not swept:
        failures.append("no output was timed over the load sweep")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or outside:
        print(f"FAIL model check {args.corner}: {outside} of {compared} port checks outside tolerance, "
              f"{len(failures)} missing or unmatched")
        sys.exit(1)
    print(f"PASS model check {args.corner}: {compared} port checks within tolerance, "
          f"{swept} of them over the load sweep")


if __name__ == "__main__":
    main()
