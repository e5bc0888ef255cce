#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Bad inputs of the clock power breakdown
# ============================================================================

import json
import pathlib
import sys

CASES = pathlib.Path(__file__).resolve().parent.parent
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

# name, master, role, unit, basis, clock, internal W, switching W, leakage W
INSTANCES = [
    ("clkbuf_0_clk_acq", "sg13g2_buf_16", "trunk", "clock", "clock", "clk_acq", 13.1e-6, 9.6e-6, 1.8e-9),
    ("clkpad_0", "sg13g2_buf_4", "pad", "clock", "clock", "clk_acq", 2.9e-6, 1.7e-6, 0.4e-9),
    ("u_fft.u_lane_gate.u_gate", "sg13g2_slgcp_1", "gate", "clock", "clock", "clk_acq", 9.1e-6, 4.2e-6, 0.6e-9),
    ("clktap_0", "sg13g2_buf_8", "tap", "clock", "clock", "clk_acq", 6.3e-6, 4.4e-6, 0.9e-9),
    ("clkbuf_0_clktap_0_clk", "sg13g2_buf_16", "tap_inner", "clock", "clock", "clk_acq", 11.2e-6, 6.9e-6, 1.8e-9),
    ("clkbuf_1_0__f_clktap_0_clk", "sg13g2_buf_16", "leaf", "u_fft", "sinks", "clk_acq", 7.4e-6, 5.1e-6, 1.8e-9),
    ("clkload0", "sg13g2_inv_1", "dummy_load", "clock", "clock", "clk_acq", 0.6e-6, 0.1e-6, 0.2e-9),
    ("clkmacro_root", "sg13g2_buf_16", "macro_branch", "clock", "clock", "clk_acq", 12.5e-6, 9.8e-6, 1.8e-9),
    ("clkbuf_leaf_0_clk_smp", "sg13g2_buf_16", "smp", "u_ingress", "sinks", "clk_smp", 3.2e-6, 1.1e-6, 1.8e-9),
    ("u_fft.u_cs0.rdata[17]$_DFFE_PP_", "sg13g2_sdfrbpq_1", "register", "u_fft", "name", "-", 2.8e-6, 0.3e-6, 0.9e-9),
    ("u_fft.u_cs0.rdata[18]$_DFFE_PP_", "sg13g2_sdfrbpq_1", "register", "u_fft", "name", "-", 2.7e-6, 0.2e-6, 0.9e-9),
    ("u_ingress.u_fifo.head_beat[0]$_DFFE_PP_", "sg13g2_sdfrbpq_1", "register", "u_ingress", "name", "-",
     1.9e-6, 0.1e-6, 0.9e-9),
    ("u_fft.u_cs0", "RM_IHPSG13_1P_256x64_c2_bm_bist", "macro", "u_fft", "name", "-", 1.21e-3, 0.02e-3, 2.1e-6),
    ("_41600_", "sg13g2_inv_1", "logic", "u_fft", "fanout", "-", 0.8e-6, 1.3e-6, 0.2e-9),
    ("FILLER_0_0", "sg13g2_fill_1", "physical", "top", "none", "-", 0.0, 0.0, 0.0),
]

LEAF_NETS = [
    ("clknet_1_0__leaf_clktap_0_clk", "sg13g2_buf_16", "leaf", "u_fft", "sinks", "clk_acq",
     "clkbuf_1_0__f_clktap_0_clk", 2, 3),
    ("clknet_leaf_0_clk_smp", "sg13g2_buf_16", "smp", "u_ingress", "sinks", "clk_smp", "clkbuf_leaf_0_clk_smp", 1, 1),
]


def power_row(name, master, internal, switching, leakage):
    return [name, master, internal, switching, leakage, internal + switching + leakage]


def write(folder, expected=None, header=HEADER, extra=(), total_offset_mw=0.0):
    folder.mkdir(parents=True, exist_ok=True)
    if expected:
        (folder / "expected.txt").write_text(expected + "\n")
    (folder / "power").mkdir(exist_ok=True)
    with open(folder / "dump.tsv", "w") as handle:
        handle.write(f"# written by {pathlib.Path(__file__).relative_to(CASES.parent.parent)} "
                     "in the format of scripts/clock_power_dump.tcl\n")
        handle.write("record\tname\tmaster\trole\tunit\tbasis\tclock\tdriver\tsinks\tloads\n")
        for name, master, role, unit, basis, clock, *_ in INSTANCES:
            handle.write("\t".join(["instance", name, master, role, unit, basis, clock, "-", "-", "-"]) + "\n")
        for net in LEAF_NETS:
            handle.write("\t".join(["leaf_net", *map(str, net)]) + "\n")

    rows = [power_row(name, master, *watts) for name, master, _, _, _, _, *watts in INSTANCES]
    rows += list(extra)
    with open(folder / "power" / "instances.tsv", "w") as handle:
        handle.write(header + "\n")
        for row in rows:
            handle.write("\t".join(row[:2] + [f"{value:.6g}" for value in row[2:]]) + "\n")

    # The sign-off figures count every instance once.
    unique = {}
    for row in rows:
        if len(row) == 6:
            unique.setdefault(row[0], row)
    figures = {f"{part}power_mw": sum(row[column] for row in unique.values()) * 1e3
               for column, part in ((2, "internal_"), (3, "switching_"), (4, "leakage_"), (5, ""))}
    figures["power_mw"] += total_offset_mw
    (folder / "report.json").write_text(json.dumps({"figures": figures}, indent=1) + "\n")


def main():
    if len(sys.argv) > 1:
        write(pathlib.Path(sys.argv[1]))
        return 0
    register = power_row("u_fft.u_cs0.rdata[18]$_DFFE_PP_", "sg13g2_sdfrbpq_1", 2.7e-6, 0.2e-6, 0.9e-9)
    write(CASES / "clock_power_unparsed", "FAIL power report line 17 unreadable",
          extra=[register[:2] + [2.7e-6, 0.2e-6]])
    write(CASES / "clock_power_no_column", "FAIL power report: no column total_w",
          header=HEADER.replace("total_w", "power_w"))
    write(CASES / "clock_power_not_in_database", "FAIL power report: hold117 is not in the database",
          extra=[power_row("hold117", "sg13g2_dlygate4sd3_1", 1.4e-6, 0.9e-6, 0.3e-9)])
    write(CASES / "clock_power_duplicate", "FAIL power report: instance u_fft.u_cs0.rdata[18]$_DFFE_PP_ appears twice",
          extra=[register])
    write(CASES / "clock_power_total", "FAIL total 1.3514 mW against the sign-off's 1.6014 mW",
          total_offset_mw=0.25)
    return 0


if __name__ == "__main__":
    sys.exit(main())
