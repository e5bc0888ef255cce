#!/usr/bin/env python3
# ============================================================================
# cr1_cases.py
# Writes the CR-1 case overlay from the patched model
# ============================================================================

# Compares the cases that the patched generator wrote with those of
# release 1.1 and copies every file that differs, and every new case, into
# the overlay folder, which the patched testbench reads first.
import argparse
import filecmp
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--generated", required=True, help="cases written by the patched model")
    parser.add_argument("--base", required=True, help="cases of release 1.1")
    parser.add_argument("--overlay", required=True)
    args = parser.parse_args()

    generated, base, overlay = Path(args.generated), Path(args.base), Path(args.overlay)
    cases = sorted(path for path in generated.iterdir() if path.is_dir())
    if not cases:
        sys.exit(f"cr1_cases: no cases in {generated}")
    if overlay.exists():
        shutil.rmtree(overlay)
    written = 0
    for case in cases:
        for file in sorted(case.iterdir()):
            reference = base / case.name / file.name
            if reference.is_file() and filecmp.cmp(file, reference, shallow=False):
                continue
            target = overlay / case.name / file.name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(file, target)
            print(f"cr1_cases: {case.name}/{file.name}")
            written += 1
    if not written:
        sys.exit("cr1_cases: the patched model changes no case")
    return 0


if __name__ == "__main__":
    sys.exit(main())
