#!/usr/bin/env python3
# ============================================================================
# spare_report.py
# Spare cells, their reach and free loads
# ============================================================================

import argparse
import collections
import re
import sys

import numpy

# Reach to the nearest full cluster by zone, in um (design description, section 4.5)
REACH = {"ingress": 150.0, "datapath": 250.0, "link": 150.0, "column": 250.0}
CHANNEL_DEPTH = 80.0
FANOUT_LIMIT = 8
LEAF_SINKS = FANOUT_LIMIT - 1

FULL_KINDS = {"sg13g2_sdfrbpq_1": 2, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_inv_1": 2,
              "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1, "sg13g2_mux2_1": 1, "sg13g2_xor2_1": 1,
              "sg13g2_buf_4": 1, "sg13g2_tielo": 1, "sg13g2_tiehi": 1}
GATE_KINDS = {kind: count for kind, count in FULL_KINDS.items() if kind != "sg13g2_sdfrbpq_1"}
SPARE_NAME = re.compile(r"^spare_([fg])(\d+)_(\w+)$")


def read_dump(path, problems):
    dump = {"core": None, "halo": None, "macros": [], "cells": [], "pins": collections.defaultdict(list),
            "leaves": [], "resets": [], "acq_registers": set()}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            try:
                if kind == "core":
                    dump["core"] = [float(value) for value in fields[1:5]]
                elif kind == "halo":
                    dump["halo"] = float(fields[1])
                elif kind == "macro":
                    dump["macros"].append((fields[1], fields[2], *[float(v) for v in fields[3:7]]))
                elif kind == "cell":
                    dump["cells"].append((fields[1], fields[2], float(fields[3]), float(fields[4]),
                                          fields[5] == "1"))
                elif kind == "pin":
                    dump["pins"][fields[1]].append((fields[2], fields[3], fields[4], fields[5], int(fields[6])))
                elif kind in ("leaf", "reset"):
                    count = 3 if kind == "leaf" else 4
                    points = [tuple(float(v) for v in pin.split(",")) for pin in fields[count:]]
                    entry = (fields[1], int(fields[2]), points)
                    dump["leaves" if kind == "leaf" else "resets"].append(entry)
                elif kind == "acq_register":
                    dump["acq_registers"].add(fields[1])
                elif kind == "error":
                    problems.append("dump: " + " ".join(fields[1:]))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                problems.append(f"dump line {number} unreadable: {line.strip()}")
    for key in ("core", "halo"):
        if dump[key] is None:
            problems.append(f"dump: no {key} line")
    if not dump["macros"] or not dump["cells"]:
        problems.append("dump: no macros or no cells")
    return dump


def zones(dump):
    halo = dump["halo"]
    core = dump["core"]
    fft = [m for m in dump["macros"] if m[0].startswith("u_fft.")]
    matrix = [m for m in dump["macros"] if not m[0].startswith("u_fft.")]
    fft_left, fft_right = min(m[2] for m in fft) - halo, max(m[4] for m in fft) + halo
    matrix_left, matrix_right = min(m[2] for m in matrix) - halo, max(m[4] for m in matrix) + halo
    return [("ingress", core[0], fft_left), ("column", fft_left, fft_right),
            ("datapath", fft_right, matrix_left), ("column", matrix_left, matrix_right),
            ("link", matrix_right, core[2] + 1.0)]


def zone_of(x, zone_list):
    for kind, left, right in zone_list:
        if left <= x < right:
            return kind
    return "column"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--places", help="file for the cluster places")
    args = parser.parse_args()

    problems = []
    dump = read_dump(args.dump, problems)
    if problems and (dump["core"] is None or not dump["macros"] or not dump["cells"]):
        for problem in problems:
            print("FAIL", problem)
        return 1

    # Clusters and their kinds
    clusters = collections.OrderedDict()
    logic = []
    for name, master, x, y, dont_touch in dump["cells"]:
        found = SPARE_NAME.match(name)
        if name.startswith("spare_") and not found:
            problems.append(f"spare {name} does not follow spare_<f|g><n>_<role>")
            continue
        if not found:
            logic.append((name, x, y))
            continue
        key = (found[1], int(found[2]))
        clusters.setdefault(key, []).append((name, master, x, y, dont_touch))
    if not clusters:
        problems.append("no spare cells")

    kinds = collections.Counter()
    used = collections.Counter()
    full_places, any_places = [], []
    for (family, index), members in clusters.items():
        wanted = FULL_KINDS if family == "f" else GATE_KINDS
        have = collections.Counter(master for _, master, *_ in members)
        for kind, count in wanted.items():
            if have[kind] < count:
                problems.append(f"cluster spare_{family}{index} has {have[kind]} {kind}, the plan {count}")
        ties = {name for name, master, *_ in members if master.startswith("sg13g2_tie")}
        for name, master, x, y, dont_touch in members:
            kinds[master] += 1
            is_flop = master == "sg13g2_sdfrbpq_1"
            if is_flop and dont_touch:
                problems.append(f"{name} is dont_touch, which stops the tree builder")
            if not is_flop and not dont_touch:
                problems.append(f"{name} is not dont_touch")
            if master.startswith("sg13g2_tie"):
                continue
            inputs = [pin for pin in dump["pins"][name] if pin[1] == "in"]
            outputs = [pin for pin in dump["pins"][name] if pin[1] == "out"]
            tied = all(pin[3] in ties for pin in inputs) and inputs
            unloaded = all(pin[4] == 0 for pin in outputs)
            if tied and unloaded:
                continue
            if tied or unloaded:
                problems.append(f"{name} is half connected: inputs {'tied' if tied else 'driven'}, "
                                f"outputs {'open' if unloaded else 'loaded'}")
            used[master] += 1
        xs = [member[2] for member in members]
        ys = [member[3] for member in members]
        place = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        any_places.append((f"spare_{family}{index}", family, *place))
        if family == "f":
            full_places.append((f"spare_{family}{index}", *place))
        if max(xs) - min(xs) + max(ys) - min(ys) > 120.0:
            problems.append(f"cluster spare_{family}{index} is spread over "
                            f"{max(xs) - min(xs):.0f} x {max(ys) - min(ys):.0f} um")

    print(f"spare clusters: {sum(1 for k in clusters if k[0] == 'f')} full, "
          f"{sum(1 for k in clusters if k[0] == 'g')} gate-only, {sum(kinds.values())} cells")
    print("spares by kind:")
    for kind in FULL_KINDS:
        print(f"  {kind:<18} {kinds[kind]:5d}   used {used[kind]}")
    for kind in sorted(set(kinds) - set(FULL_KINDS)):
        problems.append(f"unexpected spare kind {kind}")

    # Leaf sizes
    # Every leaf of the base keeps one load free under the fanout limit. A
    # metal change fills it with a spare flop, so the one leaf that clocks a
    # spare flop may hold the full 8.
    leaf_names = {leaf[0] for leaf in dump["leaves"]}
    spare_clocks = collections.defaultdict(list)
    for name, pins in dump["pins"].items():
        for pin, direction, net, driver, loads in pins:
            if pin == "CLK" and net in leaf_names and SPARE_NAME.match(name):
                spare_clocks[net].append(name)
    sizes = collections.Counter(leaf[1] for leaf in dump["leaves"])
    if dump["leaves"]:
        mean = sum(leaf[1] for leaf in dump["leaves"]) / len(dump["leaves"])
        print(f"clk_acq leaf nets: {len(dump['leaves'])}, mean {mean:.2f} sinks, "
              f"limit {LEAF_SINKS} (one under the fanout limit of {FANOUT_LIMIT})")
        print("  sinks per leaf net: " + ", ".join(f"{n}: {sizes[n]}" for n in sorted(sizes)))
    else:
        problems.append("no clk_acq leaf net found")
    over = []
    for name, sinks, _ in dump["leaves"]:
        flops = spare_clocks.get(name, [])
        if sinks == FANOUT_LIMIT and len(flops) == 1 and len(spare_clocks) == 1:
            print(f"  leaf net {name}: {sinks} sinks, the {LEAF_SINKS} of the base and the metal change's "
                  f"flop {flops[0]}, within the fanout limit of {FANOUT_LIMIT}")
            continue
        if flops:
            print(f"  leaf net {name}: {sinks} sinks, with spare flop {', '.join(flops)}")
        if sinks <= LEAF_SINKS:
            continue
        reason = ""
        if flops and len(spare_clocks) > 1:
            reason = f" ({len(spare_clocks)} leaf nets clock a spare flop, a metal change fills one)"
        elif flops:
            reason = f" (clocking {', '.join(flops)})"
        over.append(f"leaf net {name} has {sinks} sinks, over {LEAF_SINKS}{reason}")
    problems.extend(over[:20])
    if len(over) > 20:
        problems.append(f"{len(over) - 20} more leaf nets over {LEAF_SINKS} sinks")

    # Reach per zone
    zone_list = zones(dump)
    channel_list = [(name, left, bottom - CHANNEL_DEPTH, right, bottom)
                    for name, orient, left, bottom, right, top in dump["macros"] if orient == "R0"]
    if not full_places:
        problems.append("no full cluster")
    else:
        full_xy = numpy.array([place[1:] for place in full_places])
        any_xy = numpy.array([place[2:] for place in any_places])
        worst = {}
        for name, x, y in logic:
            channel = next((c[0] for c in channel_list if c[1] <= x <= c[3] and c[2] <= y <= c[4]), None)
            zone = "channel" if channel else zone_of(x, zone_list)
            distance_full = float(numpy.min(numpy.abs(full_xy[:, 0] - x) + numpy.abs(full_xy[:, 1] - y)))
            distance_any = float(numpy.min(numpy.abs(any_xy[:, 0] - x) + numpy.abs(any_xy[:, 1] - y)))
            entry = worst.setdefault(zone, [0.0, "", 0.0, "", 0])
            entry[4] += 1
            if distance_full > entry[0]:
                entry[0], entry[1] = distance_full, name
            if distance_any > entry[2]:
                entry[2], entry[3] = distance_any, name
        print("reach by zone (Manhattan, um):")
        print(f"  {'zone':<9} {'cells':>6} {'full':>7} {'plan':>6} {'any':>7}  farthest cell")
        for zone in ("ingress", "column", "datapath", "link", "channel"):
            if zone not in worst:
                continue
            distance_full, name_full, distance_any, name_any, count = worst[zone]
            plan = REACH.get(zone)
            print(f"  {zone:<9} {count:6d} {distance_full:7.1f} {plan if plan else '-':>6} {distance_any:7.1f}  "
                  f"{name_full}")
            if plan is not None and distance_full > plan:
                problems.append(f"zone {zone}: {name_full} is {distance_full:.1f} um from a full cluster, "
                                f"the plan {plan:.0f}")
        for name, left, bottom, right, top in channel_list:
            middle = ((left + right) / 2, (bottom + top) / 2)
            inside = [place for place in any_places if place[1] == "g"
                      and left <= place[2] <= right and bottom - 10 <= place[3] <= top + 10]
            if not inside:
                problems.append(f"channel under {name} has no gate-only cluster")
            elif min(abs(p[2] - middle[0]) for p in inside) > 60.0:
                problems.append(f"channel under {name}: gate-only cluster away from the middle")

        # Free loads
        if not dump["resets"]:
            problems.append("no clk_acq reset net found")
        free_resets = [reset for reset in dump["resets"] if reset[1] < FANOUT_LIMIT]
        print(f"clk_acq reset nets: {len(dump['resets'])}, with a free load: {len(free_resets)}")
        # Free loads are judged at clusters that have a clk_acq register within
        # reach, since a change elsewhere has no clk_acq register to join. The
        # clk_smp registers of the ingress FIFO do not count: their clock and
        # reset nets are not the ones judged here.
        if not dump["acq_registers"]:
            problems.append("dump: no acq_register line")
        registers = numpy.array([(x, y) for name, master, x, y, _ in dump["cells"]
                                 if name in dump["acq_registers"]])
        worst_reset, worst_leaf = (0.0, ""), (0.0, "")
        idle = []
        for name, x, y in full_places:
            zone = zone_of(x, zone_list)
            reach = REACH[zone]
            if not len(registers) or numpy.min(numpy.abs(registers[:, 0] - x) + numpy.abs(registers[:, 1] - y)) > reach:
                idle.append(name)
                continue
            distance_reset = min((abs(px - x) + abs(py - y) for reset in free_resets for px, py in reset[2]),
                                 default=float("inf"))
            distance_leaf = min((abs(px - x) + abs(py - y) for leaf in dump["leaves"] if leaf[1] < FANOUT_LIMIT
                                 for px, py in leaf[2]), default=float("inf"))
            worst_reset = max(worst_reset, (distance_reset, name))
            worst_leaf = max(worst_leaf, (distance_leaf, name))
            if distance_reset > reach:
                problems.append(f"{name}: nearest reset net with a free load {distance_reset:.0f} um, reach {reach:.0f}")
            if distance_leaf > reach:
                problems.append(f"{name}: nearest leaf clock net with a free load {distance_leaf:.0f} um, "
                                f"reach {reach:.0f}")
        print(f"full clusters with no clk_acq register within reach: {len(idle)} ({', '.join(idle[:8])})")
        print(f"farthest free reset load from a full cluster: {worst_reset[0]:.1f} um ({worst_reset[1]})")
        print(f"farthest free leaf clock load from a full cluster: {worst_leaf[0]:.1f} um ({worst_leaf[1]})")

    if args.places:
        with open(args.places, "w") as handle:
            handle.write("cluster\tkind\tx_um\ty_um\n")
            for name, family, x, y in any_places:
                handle.write(f"{name}\t{'full' if family == 'f' else 'gates'}\t{x:.1f}\t{y:.1f}\n")

    for problem in problems:
        print("FAIL", problem)
    print("spare report:", "FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
