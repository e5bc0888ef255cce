#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain trace and shift simulation of a netlist
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CHAINS = 8
EXTRA_CYCLES = 256
CLOCK_PORTS = ("clk_acq", "clk_smp")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)

BENCH = """\
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic       clk     = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] pattern [CYCLES];
  wire  [7:0] scan_out;
  wire        s_axis_tready;
  wire        seq_cfg_ready;
  wire        seq_res_valid;
  wire [31:0] seq_res_data;
  int         response;

  always #20 clk = ~clk;

  acq_engine dut (
    .clk_acq       (clk),
    .rst_acq_n     (1'b1),
    .clk_smp       (clk),
    .rst_smp_n     (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .seq_cfg_data  (32'd0),
    .seq_cfg_valid (1'b0),
    .seq_cfg_ready (seq_cfg_ready),
    .seq_res_data  (seq_res_data),
    .seq_res_valid (seq_res_valid),
    .seq_res_ready (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Inputs change and outputs are sampled at the falling edge, mid-cycle.
  initial begin
    $readmemb("{pattern}", pattern);
    response = $fopen("{response}", "w");
    for (int m = 0; m < CYCLES; m++) begin
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
      scan_in = pattern[m];
    end
    $fclose(response);
    $finish;
  end

endmodule
"""


def net_name(text):
    return text.strip().lstrip("\\").strip()


def is_buffer(kind):
    return re.match(r"sg13g2_(buf|dlygate)", kind) is not None


def is_inverter(kind):
    return kind.startswith("sg13g2_inv_")


def is_clock_gate(kind):
    return re.match(r"sg13g2_s?lgcp", kind) is not None


# ---------------------------------------------------------------- netlist
def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    for kind, name, body in INSTANCE.findall(text):
        if kind in ("module", "endmodule"):
            continue
        cells[net_name(name)] = (kind, {pin: net_name(net) for pin, net in PIN.findall(body)})
    for number, (target, source) in enumerate(ASSIGN.findall(text)):
        cells[f"assign {number}"] = ("assign", {"A": net_name(source), "X": net_name(target)})

    loads = {}
    drivers = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads, drivers


def through(kind, pin):
    if pin == "A" and (is_buffer(kind) or kind == "assign"):
        return "X", 0
    if pin == "A" and is_inverter(kind):
        return "Y", 1
    if pin == "CLK" and is_clock_gate(kind):
        return "GCLK", 0
    return None, 0


# ---------------------------------------------------------------- chains
def next_links(net, parity, cells, loads):
    # Scan inputs and ports that the net reaches through buffers and inverters
    found = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d\]", net):
            found.append((net, None, parity))
        for name, pin in loads.get(net, []):
            kind, pins = cells[name]
            if pin == "SCD":
                found.append((net, name, parity))
                continue
            out, invert = through(kind, pin)
            if out and out != "GCLK" and out in pins:
                stack.append((pins[out], parity ^ invert))
    return found


def trace_chain(chain, cells, loads):
    flops = []
    parity = 0
    starts = [(f"scan_in[{chain}]", 0)]
    while True:
        links = [link for net, p in starts for link in next_links(net, p, cells, loads)]
        if not links:
            return flops, parity, f"ends after {len(flops)} flops without reaching a scan output"
        if len(links) > 1:
            names = ", ".join(name or net for net, name, _ in links)
            return flops, parity, f"forks after {len(flops)} flops into {names}"
        net, name, parity = links[0]
        if name is None:
            if net != f"scan_out[{chain}]":
                return flops, parity, f"ends on {net}"
            return flops, parity, None
        if name in flops:
            return flops, parity, f"loops back to {name}"
        flops.append(name)
        pins = cells[name][1]
        starts = [(pins[pin], parity ^ (pin == "Q_N")) for pin in ("Q", "Q_N") if pin in pins]


def clock_domain(net, cells, drivers):
    for _ in range(100):
        if net in CLOCK_PORTS:
            return net
        name = drivers.get(net)
        if name is None:
            return f"undriven net {net}"
        kind, pins = cells[name]
        source = next((pins[pin] for pin in ("A", "CLK") if pin in pins and through(kind, pin)[0]), None)
        if source is None:
            return f"{kind} {name}"
        net = source
    return f"no clock port within 100 cells of {net}"


# ---------------------------------------------------------------- simulation
def simulate(netlist, cycles, work, seed):
    work.mkdir(parents=True, exist_ok=True)
    generator = random.Random(seed)
    pattern = ["".join(generator.choice("01") for _ in range(CHAINS)) for _ in range(cycles)]
    (work / "pattern.mem").write_text("\n".join(pattern) + "\n")
    (work / "scan_shift_tb.sv").write_text(BENCH.format(
        cycles=cycles, pattern=work / "pattern.mem", response=work / "response.txt"))

    # Flop outputs get 0.1 ns in a scratch copy of the kit models. With zero
    # delay, a flop behind a deeper clock buffer can sample its scan input
    # after the flop ahead of it has already moved, and the chain loses bits.
    models = (KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v").read_text()
    models = re.sub(r"^(\s*)(ihp_dff_\w+) \(int_fwire_IQ,", r"\1\2 #0.1 (int_fwire_IQ,", models, flags=re.M)
    (work / "sg13g2_stdcell_delayed.v").write_text(models)

    sram = KIT / "sg13g2_sram/verilog"
    sources = [work / "scan_shift_tb.sv", netlist, KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
               work / "sg13g2_stdcell_delayed.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    sources += [sram / f"RM_IHPSG13_1P_256x{width}_c2_bm_bist.v" for width in (32, 48, 64)]
    build = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "scan_shift.vvp")]
                           + [str(source) for source in sources], capture_output=True, text=True)
    if build.returncode:
        errors = [line for line in build.stderr.splitlines() if "ifnone with an edge-sensitive" not in line]
        sys.exit("FAIL scan-shift: Icarus cannot build the bench\n" + "\n".join(errors[:20]))
    run = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")], capture_output=True, text=True)
    (work / "scan_shift.log").write_text(run.stdout + run.stderr)
    response = (work / "response.txt").read_text().split()
    if len(response) != cycles:
        sys.exit(f"FAIL scan-shift: simulation stopped after {len(response)} of {cycles} cycles")
    return pattern, response


def shift_lag(sent, seen, parity, longest):
    for lag in range(1, longest + 1):
        if all(seen[m] == str(int(sent[m - lag]) ^ parity) for m in range(lag, len(seen))):
            return lag
    return None


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("design", help="scan-stitched netlist (.v) or placed database (.odb)")
    parser.add_argument("--chains", type=Path, help="scan_chains.rpt of the stitching step, to compare lengths with")
    parser.add_argument("--work", default=ROOT / "build/checks/scan", type=Path)
    parser.add_argument("--seed", default=1, type=int)
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    netlist = Path(args.design).resolve()
    if netlist.suffix == ".odb":
        script = work / "write_verilog.tcl"
        script.write_text(f"read_db {netlist}\nwrite_verilog {work / (netlist.stem + '.v')}\n")
        subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                       check=True, stdout=subprocess.DEVNULL)
        netlist = work / (netlist.stem + ".v")

    cells, loads, drivers = read_netlist(netlist)
    # Spare flops (spare_*) have their clock pin tied and stay off the chains,
    # so they are left out by name. One that a metal change has stitched in is
    # traced and shifted like any other flop of its chain.
    spare_flops = {name for name, (kind, pins) in cells.items()
                   if "SCD" in pins and name.lstrip("\\").startswith("spare_")}
    scan_flops = {name for name, (kind, pins) in cells.items()
                  if "SCD" in pins and "CLK" in pins} - spare_flops
    plain_flops = [name for name, (kind, pins) in cells.items()
                   if re.match(r"sg13g2_dfr", kind) and "SCD" not in pins]
    failures = []

    # Trace
    chains = []
    for chain in range(CHAINS):
        flops, parity, problem = trace_chain(chain, cells, loads)
        domains = sorted({clock_domain(cells[name][1]["CLK"], cells, drivers) for name in flops})
        chains.append((flops, parity, domains))
        print(f"chain {chain}: {len(flops)} flops, clock {'/'.join(domains) or '-'}"
              f"{', inverting' if parity else ''}")
        if problem:
            failures.append(f"chain {chain} {problem}")
        if not flops:
            failures.append(f"chain {chain} holds no flop")
        if len(domains) > 1:
            failures.append(f"chain {chain} mixes clocks {', '.join(domains)}")

    if args.chains:
        for line in args.chains.read_text().splitlines():
            found = re.match(r"chain (\d+) (\S+) (\d+) flops", line)
            if not found:
                continue
            chain, domain, length = int(found[1]), found[2], int(found[3])
            flops, _, domains = chains[chain] if chain < CHAINS else ([], 0, [])
            stitched = [name for name in flops if name not in spare_flops]
            if (length, [domain]) != (len(stitched), domains):
                failures.append(f"chain {chain} holds {len(stitched)} stitched flops on {'/'.join(domains) or '-'}, "
                                f"the stitching report {length} on {domain}")

    on_chain = {name for flops, *_ in chains for name in flops}
    off_chain = sorted(scan_flops - on_chain)
    print(f"scan flops: {len(scan_flops)}, on chains: {len(on_chain)}, plain flops: {len(plain_flops)}, "
          f"spare flops: {len(spare_flops)} ({len(spare_flops & on_chain)} on chains)")
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, first {', '.join(off_chain[:5])}")

    # Shift
    if not failures:
        longest = max(len(flops) for flops, *_ in chains)
        cycles = longest + EXTRA_CYCLES
        pattern, response = simulate(netlist, cycles, work, args.seed)
        for chain, (flops, parity, _) in enumerate(chains):
            sent = [line[CHAINS - 1 - chain] for line in pattern]
            seen = [line[CHAINS - 1 - chain] for line in response]
            if all(seen[m] == str(int(sent[m - len(flops)]) ^ parity) for m in range(len(flops), cycles)):
                continue
            lag = shift_lag(sent, seen, parity, longest + 1)
            unknown = sum(bit not in "01" for bit in seen[len(flops):])
            failures.append(f"chain {chain} shifts with a delay of {lag or 'no consistent value'}, "
                            f"not its {len(flops)} flops ({unknown} unknown bits after the fill)")

    if failures:
        for failure in failures:
            print(f"FAIL scan-shift: {failure}")
        sys.exit(1)
    lengths = " ".join(str(len(flops)) for flops, *_ in chains)
    print(f"PASS scan-shift: {len(on_chain)} flops on {CHAINS} chains of {lengths}, "
          f"{cycles} cycles shifted with delays equal to the lengths")


if __name__ == "__main__":
    main()
