#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Holds the placed block to its floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# ---------------------------------------------------------------- targets
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 80.0
BACK_GAP_UM = 20.0
HALO_UM = 10.0
COLUMN_UM = 805.0
LOGIC_ZONES_UM = (110.0, 350.0, 345.0)
GRID_UM = 0.005
SCAN_CHAINS = 8
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
PIN_LAYERS = ("Metal2", "Metal3")
GRID_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}
SUPPLY_PIN_LAYER = "TopMetal1"

WIDE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
WORK = "RM_IHPSG13_1P_256x48_c2_bm_bist"
TWIDDLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Facing pairs from the top of each column; None marks the empty slot.
COLUMNS = {
    "FFT": [("u_fft.u_cs0", WIDE), ("u_fft.u_cs1", WIDE),
            ("u_fft.u_tw", TWIDDLE), ("u_fft.u_wb0", WORK),
            ("u_fft.u_wb1", WORK), ("u_fft.u_wb2", WORK),
            ("u_fft.u_wb3", WORK), None],
    "matrix": [("u_corner_turn.u_cm0", WIDE), ("u_corner_turn.u_cm1", WIDE),
               ("u_corner_turn.u_cm2", WIDE), ("u_corner_turn.u_cm3", WIDE),
               ("u_grid.u_ng0", WIDE), ("u_grid.u_ng1", WIDE),
               ("u_grid.u_ng2", WIDE), ("u_grid.u_ng3", WIDE)],
}

SETTINGS = {
    "DESIGN_NAME": "acq_engine",
    "PLATFORM": "ihp-sg13g2",
    "MIN_ROUTING_LAYER": "Metal2",
    "MAX_ROUTING_LAYER": "Metal5",
    "MACRO_HALO_UM": "10",
    "SCAN_CHAINS": "8",
    "CORNERS": "slow fast",
    "ABC_AREA": "1",
    "REMOVE_ABC_BUFFERS": "1",
    "SYNTH_HDL_FRONTEND": "slang",
    "CORE_UTIL_PCT": "53",
}

FIRST_STAGE = re.compile(r"(^|\.)stage1(\$|_reg|\\?\[|$)")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


# ---------------------------------------------------------------- readers
def read_settings(path, values=None):
    values = {} if values is None else values
    values.setdefault("FLOW_DIR", str(Path(path).resolve().parent))
    values.setdefault("PROJECT_ROOT", str(Path(path).resolve().parent.parent))
    for line in Path(path).read_text().replace("\\\n", " ").splitlines():
        line = line.split("#", 1)[0].strip()
        if line.startswith("include "):
            read_settings(expand(line.split(None, 1)[1], values), values)
            continue
        match = re.match(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if "$(abspath" in value or "$(dir" in value:
            continue
        if operator == "?=" and name in values:
            continue
        if operator == "+=":
            value = (values.get(name, "") + " " + value).strip()
        values[name] = value
    return values


def expand(text, values):
    for _ in range(10):
        new = re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", lambda m: values.get(m.group(1), os.environ.get(m.group(1), "")), text)
        if new == text:
            break
        text = new
    return " ".join(text.split())


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def def_sections(path):
    """Returns the DEF's units, die area, and its statements by section."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        body = match.group(1) if match else ""
        sections[name] = [s.strip() for s in body.split(";") if s.strip().startswith("-") or s.strip().startswith("+")]
    return units, die, sections


def components(statements):
    found = {}
    for statement in statements:
        words = statement.split()
        name, master = words[1], words[2]
        placed = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if placed:
            status, x, y, orient = placed.groups()
            found[name] = (master, status, int(x), int(y), orient)
        else:
            found[name] = (master, "UNPLACED", 0, 0, "N")
    return found


def unescape(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------- checks
def check_settings(values, raw, failures):
    for name, expected in SETTINGS.items():
        failures.check(values.get(name) == expected,
                       "settings: %s is '%s', expected '%s'" % (name, values.get(name), expected))
    for master in (WIDE, WORK, TWIDDLE):
        failures.check(master in values.get("SRAMS", ""), "settings: SRAMS lacks %s" % master)
    for name in ("SLOW_LIB_FILES", "FAST_LIB_FILES", "ADDITIONAL_LEFS", "ADDITIONAL_GDS"):
        failures.check("$(SRAMS)" in raw.get(name, ""), "settings: %s does not cover the SRAMs" % name)


def check_utilization(values, floorplan, sizes, failures):
    units, die, sections = def_sections(floorplan)
    core = [float(v) for v in values["CORE_AREA"].split()]
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    cells = macros = 0.0
    for master, *_ in components(sections["COMPONENTS"]).values():
        if master not in sizes:
            failures.check(False, "floorplan: no LEF size for %s" % master)
            continue
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macros += width * height
        else:
            cells += width * height
    utilization = 100.0 * (cells + macros) / (core_w * core_h)
    failures.check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                   "utilization: %.2f%% of the core, target %.0f%% +- %.0f (rerun 'make size' after an RTL change)"
                   % (utilization, UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT))
    failures.check(abs(core_w / core_h - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                   "core: %.2f x %.2f um is %.3f:1, target %.1f:1" % (core_w, core_h, core_w / core_h, ASPECT_RATIO))
    return {"cell_area_um2": cells, "macro_area_um2": macros, "utilization_pct": utilization,
            "core_width_um": core_w, "core_height_um": core_h}


def check_macros(values, placed, sizes, failures):
    units, die, sections = def_sections(placed)
    parts = components(sections["COMPONENTS"])
    core = [float(v) for v in values["CORE_AREA"].split()]
    grid = round(GRID_UM * units)

    boxes = {}
    for column, slots in COLUMNS.items():
        for index, slot in enumerate(slots):
            if slot is None:
                continue
            wrapper, master = slot
            name = wrapper + ".u_macro"
            if not failures.check(name in parts, "macro: %s is missing" % name):
                continue
            found, status, x, y, orient = parts[name]
            expected_orient = "N" if index % 2 == 0 else "FS"
            failures.check(found == master, "macro: %s is a %s, expected %s" % (name, found, master))
            failures.check(status == "FIXED", "macro: %s is %s, not FIXED" % (name, status))
            failures.check(orient == expected_orient,
                           "macro: %s is %s, expected %s (%s of its pair)"
                           % (name, {"N": "R0", "FS": "MX"}.get(orient, orient),
                              {"N": "R0", "FS": "MX"}[expected_orient], "upper" if index % 2 == 0 else "lower"))
            failures.check(x % grid == 0 and y % grid == 0, "macro: %s is off the manufacturing grid" % name)
            width, height = sizes[found]
            boxes[name] = (x / units, y / units, x / units + width, y / units + height, column, index)

    for name, (x1, y1, x2, y2, *_rest) in boxes.items():
        failures.check(x1 - HALO_UM >= core[0] - 1e-6 and y1 - HALO_UM >= core[1] - 1e-6 and
                       x2 + HALO_UM <= core[2] + 1e-6 and y2 + HALO_UM <= core[3] + 1e-6,
                       "macro: %s and its halo reach beyond the core" % name)

    # Pairs, channels and column order
    scale = (core[2] - core[0] - 2 * COLUMN_UM) / sum(LOGIC_ZONES_UM)
    columns_x = {"FFT": core[0] + LOGIC_ZONES_UM[0] * scale}
    columns_x["matrix"] = columns_x["FFT"] + COLUMN_UM + LOGIC_ZONES_UM[1] * scale
    for column, slots in COLUMNS.items():
        names = [s[0] + ".u_macro" if s else None for s in slots]
        placed_names = [n for n in names if n in boxes]
        for name in placed_names:
            x1, _, x2, *_ = boxes[name]
            failures.check(columns_x[column] + HALO_UM - 1e-6 <= x1 and x2 <= columns_x[column] + COLUMN_UM - HALO_UM + 1e-6,
                           "macro: %s lies outside the %s column" % (name, column))
        tops = [boxes[n][3] for n in placed_names]
        failures.check(tops == sorted(tops, reverse=True), "macro: the %s column is not in data-flow order" % column)
        for pair in range(0, len(names), 2):
            upper, lower = names[pair], names[pair + 1]
            if upper in boxes and lower in boxes:
                channel = boxes[upper][1] - boxes[lower][3]
                failures.check(abs(channel - CHANNEL_UM) < 0.01,
                               "macro: channel between %s and %s is %.3f um, expected %.0f" % (upper, lower, channel, CHANNEL_UM))
            if pair + 2 < len(names) and lower in boxes and names[pair + 2] in boxes:
                gap = boxes[lower][1] - boxes[names[pair + 2]][3]
                failures.check(abs(gap - BACK_GAP_UM) < 0.01,
                               "macro: %s and %s are %.3f um apart, expected %.0f" % (lower, names[pair + 2], gap, BACK_GAP_UM))

    # Keep-outs: no standard cell within a halo, and a density cap over each channel
    halos = [(x1 - HALO_UM, y1 - HALO_UM, x2 + HALO_UM, y2 + HALO_UM, n) for n, (x1, y1, x2, y2, *_r) in boxes.items()]
    intruders = 0
    for name, (master, status, x, y, orient) in parts.items():
        if master.startswith("RM_IHPSG13") or status == "UNPLACED" or master not in sizes:
            continue
        width, height = sizes[master]
        cx1, cy1 = x / units, y / units
        cx2, cy2 = cx1 + width, cy1 + height
        for hx1, hy1, hx2, hy2, macro in halos:
            if cx1 < hx2 - 1e-6 and hx1 < cx2 - 1e-6 and cy1 < hy2 - 1e-6 and hy1 < cy2 - 1e-6:
                intruders += 1
                if intruders <= 5:
                    failures.check(False, "keep-out: %s lies within the halo of %s" % (unescape(name), macro))
                break
    failures.check(intruders <= 5, "keep-out: %d cells lie within macro halos" % intruders)

    blockages = []
    for statement in sections["BLOCKAGES"]:
        if "PLACEMENT" in statement:
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if rect:
                blockages.append([int(v) / units for v in rect.groups()])
    for column, slots in COLUMNS.items():
        for pair in range(0, len(slots), 2):
            if not slots[pair] or not slots[pair + 1]:
                continue
            upper, lower = boxes.get(slots[pair][0] + ".u_macro"), boxes.get(slots[pair + 1][0] + ".u_macro")
            if not upper or not lower:
                continue
            covered = any(b[1] <= lower[3] + 0.01 and b[3] >= upper[1] - 0.01 and b[0] <= min(upper[0], lower[0]) + 0.01
                          for b in blockages)
            failures.check(covered, "keep-out: no placement blockage over the channel under %s" % slots[pair][0])
    return boxes, parts, sections, units, die


def check_pins(values, sections, units, die, failures):
    core = [float(v) for v in values["CORE_AREA"].split()]
    die_w, die_h = die[2] / units, die[3] / units
    scale = (core[2] - core[0] - 2 * COLUMN_UM) / sum(LOGIC_ZONES_UM)
    datapath = core[0] + (LOGIC_ZONES_UM[0] * scale + COLUMN_UM)
    datapath = (datapath, datapath + LOGIC_ZONES_UM[1] * scale)

    sides = defaultdict(list)
    for statement in sections["PINS"]:
        name = unescape(statement.split()[1])
        use = re.search(r"\+ USE (\w+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            failures.check(layer and layer.group(1) == SUPPLY_PIN_LAYER,
                           "pins: supply pin %s is not on %s" % (name, SUPPLY_PIN_LAYER))
            continue
        if not failures.check(layer and place, "pins: %s is not placed" % name):
            continue
        failures.check(layer.group(1) in PIN_LAYERS, "pins: %s is on %s" % (name, layer.group(1)))
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        side = "west" if x < 1 else "east" if x > die_w - 1 else "south" if y < 1 else "north" if y > die_h - 1 else "inside"
        sides[side].append((name, x, y))

    def expected_side(name):
        if name.startswith("s_axis_") or name in ("clk_smp", "rst_smp_n"):
            return "west"
        if name.startswith("seq_") or name == "rst_acq_n":
            return "east"
        if name == "clk_acq":
            return "north"
        if name.startswith("scan_"):
            return "south"
        return "unknown"

    for side, pins in sides.items():
        for name, x, y in pins:
            failures.check(expected_side(name) == side, "pins: %s is on the %s edge, expected %s" % (name, side, expected_side(name)))
    middle = (core[1] + core[3]) / 2
    for side in ("west", "east"):
        if sides[side]:
            ys = [p[2] for p in sides[side]]
            centre = (min(ys) + max(ys)) / 2
            failures.check(abs(centre - middle) < 0.05 * (core[3] - core[1]),
                           "pins: the %s pins centre at y = %.1f um, away from the middle (%.1f)" % (side, centre, middle))
    for name, x, y in sides["south"]:
        failures.check(datapath[0] <= x <= datapath[1], "pins: %s at x = %.1f um is not under the FFT datapath" % (name, x))
    for name, x, y in sides["north"]:
        failures.check(abs(x - (core[0] + core[2]) / 2) < 5.0, "pins: %s is not at the centre of the north edge" % name)


def check_grid(boxes, sections, units, failures):
    layers = set()
    stripes = defaultdict(list)
    for statement in sections["SPECIALNETS"]:
        net = statement.split()[1]
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            words = segment.split()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", segment)
            if len(points) != 2:
                continue
            layers.add(words[0])
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if words[0] == "Metal5" and y1 == y2:
                stripes[net].append((int(y1) / units, min(int(x1), int(x2)) / units, max(int(x1), int(x2)) / units))
    failures.check(layers <= GRID_LAYERS, "grid: wires on %s, expected only %s" % (sorted(layers - GRID_LAYERS), sorted(GRID_LAYERS)))
    for layer in ("Metal1", "Metal5", "TopMetal1"):
        failures.check(layer in layers, "grid: nothing on %s" % layer)
    for name, (x1, y1, x2, y2, *_r) in boxes.items():
        for net in ("VDD", "VSS"):
            crossing = [s for s in stripes[net] if y1 < s[0] < y2 and min(s[2], x2) - max(s[1], x1) >= 0.9 * (x2 - x1)]
            failures.check(len(crossing) >= 4, "grid: %d %s stripes on Metal5 cross %s" % (len(crossing), net, name))


def check_scan(parts, sections, chains_report, failures):
    nets = {}
    pins_on = defaultdict(list)
    for statement in sections["NETS"]:
        name = statement.split()[1]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        nets[name] = terms
        for inst, pin in terms:
            pins_on[(inst, pin)].append(name)

    def net_of(inst, pin):
        found = pins_on.get((inst, pin))
        return found[0] if found else None

    def master(inst):
        return parts[inst][0] if inst in parts else ""

    # Clock domains, traced through clock gates, buffers and inverters
    domain = {}
    for port in ("clk_smp", "clk_acq"):
        todo, seen = [net_of("PIN", port)], set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in nets[net]:
                cell = master(inst)
                if cell.startswith("sg13g2_sdf") and pin == "CLK":
                    domain[inst] = port
                elif cell.startswith("sg13g2_slgcp") and pin == "CLK":
                    todo.append(net_of(inst, "GCLK"))
                elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)", cell) and pin == "A":
                    todo.append(net_of(inst, "X") or net_of(inst, "Y"))

    # Spare flops (spare_*) have their clock pin tied and belong to no chain
    # until a metal change takes one over, so they are left out by name.
    flops = [n for n, p in parts.items() if p[0].startswith("sg13g2_sdf") and not unescape(n).startswith("spare_")]
    plain = [n for n, p in parts.items() if re.match(r"sg13g2_dfrbp", p[0])]
    failures.check(not plain, "scan: %d flops have no scan twin (%s)" % (len(plain), ", ".join(unescape(n) for n in plain[:3])))
    failures.check(flops, "scan: no scan flops")
    unclocked = [f for f in flops if f not in domain]
    failures.check(not unclocked, "scan: %d scan flops are clocked by neither port" % len(unclocked))

    def next_hops(net):
        # The SCD pins and ports that the net reaches, through plain buffers
        found, todo, seen = [], [net], set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in nets[net]:
                if inst == "PIN" and unescape(pin).startswith("scan_out"):
                    found.append(("PIN", unescape(pin)))
                elif pin == "SCD":
                    found.append((inst, pin))
                elif re.match(r"sg13g2_(buf|dlygate)", master(inst)) and pin == "A":
                    todo.append(net_of(inst, "X"))
        return found

    stitched = set()
    lengths = {}
    for chain in range(SCAN_CHAINS):
        net = net_of("PIN", "scan_in\\[%d\\]" % chain) or net_of("PIN", "scan_in[%d]" % chain)
        members, end = [], None
        while net is not None:
            hops = next_hops(net)
            if not failures.check(len(hops) == 1, "scan: chain %d forks or stops after %d flops (%s)" % (chain, len(members), hops[:3])):
                break
            inst, pin = hops[0]
            if inst == "PIN":
                end = pin
                break
            if not failures.check(inst not in stitched, "scan: chain %d loops at %s" % (chain, unescape(inst))):
                break
            stitched.add(inst)
            members.append(inst)
            net = net_of(inst, "Q")
        lengths[chain] = len(members)
        failures.check(end == "scan_out[%d]" % chain, "scan: chain %d ends at %s, not scan_out[%d]" % (chain, end, chain))
        if not members:
            failures.check(False, "scan: chain %d is empty" % chain)
            continue
        domains = {domain.get(m) for m in members}
        expected = "clk_smp" if chain == 0 else "clk_acq"
        failures.check(domains == {expected}, "scan: chain %d runs on %s, expected only %s" % (chain, sorted(map(str, domains)), expected))
        failures.check(not FIRST_STAGE.search(unescape(members[-1])),
                       "scan: chain %d ends on synchronizer first stage %s" % (chain, unescape(members[-1])))

    failures.check(len(stitched) == len(flops), "scan: %d of %d scan flops are on a chain" % (len(stitched), len(flops)))
    acq = [lengths[c] for c in range(1, SCAN_CHAINS) if c in lengths]
    if acq:
        failures.check(max(acq) - min(acq) <= 1, "scan: clk_acq chains are unbalanced (%s)" % acq)
    smp = [f for f in flops if domain.get(f) == "clk_smp"]
    failures.check(lengths.get(0, 0) == len(smp), "scan: chain 0 holds %d of the %d clk_smp flops" % (lengths.get(0, 0), len(smp)))
    if chains_report and Path(chains_report).exists():
        failures.check(len(Path(chains_report).read_text().splitlines()) == SCAN_CHAINS,
                       "scan: the stitching report lists other than %d chains" % SCAN_CHAINS)
    return lengths


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Check the placed block against its floorplan and scan targets.")
    parser.add_argument("--settings", required=True, help="the flow's config.mk")
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid, before placement")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--chains", help="scan_chains.rpt of the stitching step")
    parser.add_argument("--lef", nargs="*", help="LEF files with the cell sizes")
    args = parser.parse_args()

    failures = Failures()
    raw = read_settings(args.settings)
    values = {k: expand(v, raw) for k, v in raw.items()}
    check_settings(values, raw, failures)

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    lefs = args.lef or [Path(flow_home) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"] + \
        [Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef" / (m + ".lef") for m in (WIDE, WORK, TWIDDLE)]
    sizes = read_lef_sizes(lefs)

    figures = check_utilization(values, args.floorplan, sizes, failures)
    boxes, parts, sections, units, die = check_macros(values, args.placed, sizes, failures)
    check_pins(values, sections, units, die, failures)
    check_grid(boxes, sections, units, failures)
    lengths = check_scan(parts, sections, args.chains, failures)

    print("core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.2f%%"
          % (figures["core_width_um"], figures["core_height_um"], figures["cell_area_um2"],
             figures["macro_area_um2"], figures["utilization_pct"]))
    print("scan chains: " + ", ".join("%d: %d" % (c, n) for c, n in sorted(lengths.items())))
    sys.stdout.flush()
    for item in failures.items:
        print("FAIL " + item, file=sys.stderr)
    if failures.items:
        print("check_floorplan: %d failures" % len(failures.items), file=sys.stderr)
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
