#!/usr/bin/env python3
# ============================================================================
# eco_best.py
# The best signed-off ECO round of the second stepping
# ============================================================================
"""Print a table of the ECO rounds' sign-off figures and name the best round.

Each round's sign-off report is SIGNOFF_DIR/acq_engine_s2_ROUND/report.json.
The best round is the first that passed; where none passed, the one whose
worse of setup and hold slack is the highest. A round without a report
stopped before its sign-off and is no candidate; a report without both slack
figures cannot be judged and stops the script, as does no report at all.
"""
import argparse
import json
import pathlib
import sys


def figures(report):
    data = json.loads(report.read_text())
    values = data.get("figures", {})
    found = []
    for name in ("setup_slack_ns", "hold_slack_ns"):
        value = values.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)):
            raise SystemExit(f"eco_best: {report} has no figure {name}")
        found.append(float(value))
    return data.get("verdict", "?"), found[0], found[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-dir", required=True, type=pathlib.Path)
    parser.add_argument("rounds", nargs="+")
    args = parser.parse_args()

    rows = []
    for name in args.rounds:
        report = args.signoff_dir / f"acq_engine_s2_{name}" / "report.json"
        if not report.is_file():
            # A round that stopped before its sign-off is not a candidate.
            print(f"eco_best: {name} has no sign-off report ({report})", file=sys.stderr)
            continue
        rows.append((name, *figures(report)))
    if not rows:
        raise SystemExit("eco_best: no round has a sign-off report")

    print(f"{'round':8} {'verdict':10} {'setup (ns)':>11} {'hold (ns)':>10}", file=sys.stderr)
    for name, verdict, setup, hold in rows:
        print(f"{name:8} {verdict:10} {setup:11.3f} {hold:10.3f}", file=sys.stderr)
    passed = [row for row in rows if row[1] == "PASS"]
    best = passed[0] if passed else max(rows, key=lambda row: min(row[2], row[3]))
    print(best[0])


if __name__ == "__main__":
    main()
