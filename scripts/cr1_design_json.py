#!/usr/bin/env python3
# ============================================================================
# cr1_design_json.py
# Generates the design.json of the patched saturation-flag copy
# ============================================================================
"""Write a copy of design.json whose sources are those of a patched copy.

The RTL, bench files, specification and model are given under PREFIX, a
path relative to the repository root, and the runs of the saturation flag
are added to the bench runs. The bench data stays tests/cases, which holds
the flag's cases in tests/cases/cr1.
"""

import argparse
import json
import os
import sys

NEW_RUNS = ["+test=saturation", "+test=saturation_hold"]


def moved(path, prefix):
    return os.path.normpath(os.path.join(prefix, path))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--prefix", required=True,
                        help="patched copy, relative to the repository root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    prefix = args.prefix
    if os.path.isabs(prefix):
        prefix = os.path.relpath(prefix, os.path.dirname(os.path.abspath(args.design)))

    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, prefix) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, prefix) for path in bench["files"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key], prefix)

    added = [run for run in NEW_RUNS if run not in bench["plusargs"]]
    bench["plusargs"] += added
    if len(bench["plusargs"]) > 12:
        print(f"{len(bench['plusargs'])} bench runs, at most 12 are allowed", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
