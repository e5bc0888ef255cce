#!/usr/bin/env python3
# ============================================================================
# views_check_sdc.py
# Port slacks of an SDC view against the project's SDC
# ============================================================================

import argparse
import csv
import os
import sys

LIMIT = 0.0001


def read_slacks(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL {path}: missing, the timing session did not finish")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {path}: no port slacks")
    slacks = {}
    for row in rows:
        if None in row.values() or set(row) != {"port", "check", "slack_ns"}:
            sys.exit(f"FAIL {path}: unreadable line {row}")
        slacks[(row["port"], row["check"])] = row["slack_ns"]
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block")
    parser.add_argument("view")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()
    name = f"{args.mode} at {args.corner}"

    block = read_slacks(args.block)
    view = read_slacks(args.view)

    failures = []
    compared = 0
    worst = (0.0, None)
    for key in sorted(set(block) | set(view)):
        port, check = key
        if key not in block or key not in view:
            failures.append(f"{port} {check}: only in the {'block' if key in block else 'view'} session")
            continue
        if "none" in (block[key], view[key]):
            if block[key] != view[key]:
                failures.append(f"{port} {check}: block {block[key]}, view {view[key]}")
            continue
        compared += 1
        difference = float(view[key]) - float(block[key])
        if abs(difference) > abs(worst[0]) or worst[1] is None:
            worst = (difference, f"{port} {check}")
        if abs(difference) > LIMIT:
            failures.append(f"{port} {check}: block {float(block[key]):.5f}, view {float(view[key]):.5f} ns, "
                            f"difference {difference:+.5f}")

    if not compared:
        failures.append("no port slack was compared")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"range {name}: largest difference {worst[0]:+.5f} ns ({worst[1]})")
    if failures:
        print(f"FAIL SDC check {name}: {len(failures)} of {len(set(block) | set(view))} port slacks differ or are missing")
        sys.exit(1)
    print(f"PASS SDC check {name}: {compared} port slacks within 0.1 ps, {len(block) - compared} unconstrained in both")


if __name__ == "__main__":
    main()
