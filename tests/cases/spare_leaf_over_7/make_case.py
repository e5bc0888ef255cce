#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Spare report input with a clock leaf of 8 sinks
# ============================================================================

# Writes spares.dump here: the fault-free dump of
# tests/cases/spare_missing_kind/make_case.py with a second clk_acq leaf net
# of 8 register clock pins. With --changed FILE, the same leaf is written as
# the CR-1 layout has it (7 register clock pins and the flop of the nearest
# full cluster), which the report must pass.
import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
BASE = HERE.parent / "spare_missing_kind" / "make_case.py"
DRIVER = (610.0, 250.0)
SINKS = [(x, y) for x in (580.0, 640.0) for y in (160.0, 220.0, 280.0, 340.0)]


def base_dump():
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "spares.dump"
        subprocess.run([sys.executable, str(BASE), str(path)], check=True)
        return path.read_text().splitlines()


def nearest_flop(lines):
    flops = []
    for line in lines:
        fields = line.split()
        if fields[0] == "cell" and fields[1].startswith("spare_f") and fields[1].endswith("_flop0"):
            x, y = float(fields[3]), float(fields[4])
            flops.append((abs(x - DRIVER[0]) + abs(y - DRIVER[1]), fields[1], x, y))
    return min(flops)[1:]


def leaf(points):
    return "leaf clknet_leaf_1 %d %s" % (len(points) - 1, " ".join(f"{x:.1f},{y:.1f}" for x, y in points))


def over_7(lines):
    return lines + [leaf([DRIVER] + SINKS)]


# The flag flop of CR-1 on the leaf, with its other pins on logic nets
def changed(lines):
    flop, x, y = nearest_flop(lines)
    pins = {"D": "in cr1_flag_next logic_580_220 1", "SCD": "in scan_hop_0 logic_580_160 2",
            "SCE": "in scan_en_0 scan_en_buf 8", "CLK": "in clknet_leaf_1 clkbuf_leaf_1 8",
            "RESET_B": "in net_reset_0 reset_buf 6", "Q": "out u_grid.grid_saturated " + flop + " 2"}
    result = []
    for line in lines:
        fields = line.split()
        if fields[0] == "pin" and fields[1] == flop:
            line = f"pin {flop} {fields[2]} {pins[fields[2]]}"
        result.append(line)
    return result + [leaf([DRIVER] + SINKS[:7] + [(x, y)])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", help="write the CR-1 layout's dump to this file instead")
    args = parser.parse_args()
    lines = base_dump()
    header = [f"# written by tests/cases/spare_leaf_over_7/make_case.py{' --changed' if args.changed else ''}"]
    if args.changed:
        Path(args.changed).write_text("\n".join(header + changed(lines)) + "\n")
    else:
        (HERE / "spares.dump").write_text("\n".join(header + over_7(lines)) + "\n")


if __name__ == "__main__":
    main()
