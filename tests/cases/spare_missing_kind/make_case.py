#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Spare report inputs with one planted fault
# ============================================================================

# Writes spares.dump here, in ../spare_out_of_reach and in
# ../spare_free_load_far: a small floorplan with one SRAM in each column,
# logic in every zone, clusters, a clock leaf and a reset net. The first case
# drops the XOR2 of one cluster, the second the easternmost column of
# clusters, which leaves the link zone's edge out of reach, and the third
# the leaf and reset pins east of x = 1000 um, which leaves the clk_acq
# registers there without a free load within reach. With a file name as
# argument, the fault-free dump is written there. With --smp FILE, the third
# case is written there with the registers east of x = 850 um in clk_smp,
# so that no clk_acq register lies within reach of the clusters that lack a
# free load, which the report must pass.
import argparse
from pathlib import Path

EAST = 1000
SMP_WEST = 850

KINDS = [("flop0", "sg13g2_sdfrbpq_1"), ("flop1", "sg13g2_sdfrbpq_1"), ("nand0", "sg13g2_nand2_1"),
         ("nand1", "sg13g2_nand2_1"), ("nor0", "sg13g2_nor2_1"), ("nor1", "sg13g2_nor2_1"),
         ("inv0", "sg13g2_inv_1"), ("inv1", "sg13g2_inv_1"), ("aoi", "sg13g2_a21oi_1"),
         ("oai", "sg13g2_o21ai_1"), ("mux", "sg13g2_mux2_1"), ("xor", "sg13g2_xor2_1"),
         ("buf", "sg13g2_buf_4"), ("lo0", "sg13g2_tielo"), ("hi0", "sg13g2_tiehi")]
INPUTS = {"sg13g2_sdfrbpq_1": ["D", "SCD", "SCE", "CLK", "RESET_B"], "sg13g2_nand2_1": ["A", "B"],
          "sg13g2_nor2_1": ["A", "B"], "sg13g2_inv_1": ["A"], "sg13g2_a21oi_1": ["A1", "A2", "B1"],
          "sg13g2_o21ai_1": ["A1", "A2", "B1"], "sg13g2_mux2_1": ["A0", "A1", "S"],
          "sg13g2_xor2_1": ["A", "B"], "sg13g2_buf_4": ["A"]}


def cluster(prefix, family, x, y, drop=None):
    lines = []
    for role, master in KINDS:
        if family == "g" and master == "sg13g2_sdfrbpq_1":
            continue
        if role == drop:
            continue
        name = f"{prefix}_{role}"
        flop = master == "sg13g2_sdfrbpq_1"
        lines.append(f"cell {name} {master} {x:.3f} {y:.3f} {0 if flop else 1}")
        for pin in INPUTS.get(master, []):
            lines.append(f"pin {name} {pin} in {prefix}_lo0_net {prefix}_lo0 8")
        if master in INPUTS:
            lines.append(f"pin {name} {'Q' if flop else 'Y'} out - - 0")
        x += 4.0
    return lines


def dump(drop=None, far_cell=False, far_loads=False, east_smp=False):
    lines = ["# written by tests/cases/spare_missing_kind/make_case.py",
             "core 10.000 10.000 1210.000 610.000", "halo 10",
             "macro u_fft.u_cs0.u_macro R0 150.000 400.000 400.000 500.000",
             "macro u_grid.u_ng0.u_macro R0 700.000 400.000 950.000 500.000"]
    sites = [("f", x, y) for x in range(70, 1200, 130) for y in (60, 200, 340, 480, 590)
             if (not (140 <= x <= 410 or 690 <= x <= 960) or y < 320) and not (far_cell and x == 1110)]
    sites += [("g", 275, 360), ("g", 825, 360)]
    for index, (family, x, y) in enumerate(sites):
        lines += cluster(f"spare_{family}{index}", family, x, y, drop if index == 3 else None)
    for x in range(40, 1200, 60):
        for y in range(40, 600, 60):
            if 140 <= x <= 410 and 390 <= y <= 510 or 690 <= x <= 960 and 390 <= y <= 510:
                continue
            lines.append(f"cell logic_{x}_{y} sg13g2_sdfrbpq_1 {x}.000 {y}.000 0")
            if not (east_smp and x > SMP_WEST):
                lines.append(f"acq_register logic_{x}_{y}")
    points = " ".join(f"{x}.0,{y}.0" for x in range(40, 1200, 60) for y in (40, 280, 580)
                      if not (far_loads and x > EAST))
    lines.append(f"leaf clknet_leaf_0 5 {points}")
    lines.append(f"reset net_reset_0 6 6 {points}")
    return "\n".join(lines) + "\n"


here = Path(__file__).resolve().parent
if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("fault_free", nargs="?", help="write the fault-free dump to this file instead")
    parser.add_argument("--smp", help="write the clk_smp variant of the third case to this file instead")
    args = parser.parse_args()
    if args.fault_free:
        Path(args.fault_free).write_text(dump())
    elif args.smp:
        Path(args.smp).write_text(dump(far_loads=True, east_smp=True))
    else:
        (here / "spares.dump").write_text(dump(drop="xor"))
        (here.parent / "spare_out_of_reach" / "spares.dump").write_text(dump(far_cell=True))
        (here.parent / "spare_free_load_far" / "spares.dump").write_text(dump(far_loads=True))
