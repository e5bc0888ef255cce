#!/usr/bin/env python3
# ============================================================================
# metal_changes.py
# Cells and nets changed by a metal-only ECO
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

SPARE = re.compile(r"^spare_([fg]\d+)_")
STATEMENT = re.compile(r"^\s*-\s+(\S+)\s+(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- reading
def write_def(odb, folder):
    path = os.path.join(folder, os.path.basename(os.path.dirname(odb)) + "_" + os.path.basename(odb) + ".def")
    script = os.path.join(folder, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(odb)}}}\nwrite_def {{{path}}}\nputs METAL_DEF_DONE\n")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"{odb}: openroad did not run ({error})")
    if result.returncode != 0 or "METAL_DEF_DONE" not in result.stdout:
        raise Unreadable(f"{odb}: openroad failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return path


def sections(path):
    """COMPONENTS and NETS statements of a DEF, each joined into one string."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    found = {"COMPONENTS": [], "NETS": []}
    current, statement = None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in found and len(words) >= 2:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                if statement:
                    raise Unreadable(f"{path}: {current} ends inside a statement")
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    for name, items in found.items():
        if not items:
            raise Unreadable(f"{path}: no {name} section")
    return found


def components(items, path):
    table = {}
    for item in items:
        match = STATEMENT.match(item)
        place = PLACEMENT.search(item)
        if not match or not place:
            raise Unreadable(f"{path}: unparsed component: {item[:120]!r}")
        name, rest = match[1], match[2]
        table[name] = (rest.split()[0], place[1], int(place[2]), int(place[3]), place[4])
    return table


def nets(items, path):
    table = {}
    for item in items:
        match = STATEMENT.match(item)
        if not match:
            raise Unreadable(f"{path}: unparsed net: {item[:120]!r}")
        body = match[2]
        head = body.split("+", 1)[0]
        pins = sorted(PIN.findall(head))
        table[match[1]] = (pins, body[len(head):])
    return table


def load(path, folder):
    if path.endswith(".odb"):
        path = write_def(path, folder)
    found = sections(path)
    return components(found["COMPONENTS"], path), nets(found["NETS"], path)


# ---------------------------------------------------------------- comparison
def spares_used(cells, net_table):
    """Spare cells, tie cells aside, with a pin on a net that no tie cell of theirs drives."""
    used = set()
    for name, (pins, body) in net_table.items():
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", body):
            continue
        ties = {SPARE.match(inst)[1] for inst, _ in pins
                if SPARE.match(inst) and cells.get(inst, ("",))[0].startswith("sg13g2_tie")}
        for inst, _ in pins:
            found = SPARE.match(inst)
            if found and found[1] not in ties and not cells.get(inst, ("",))[0].startswith("sg13g2_tie"):
                used.add(inst)
    return {inst: cells[inst][0] for inst in used if inst in cells}


def compare(start, final):
    start_cells, start_nets = start
    final_cells, final_nets = final
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(start_cells) & set(final_cells)
    resized = sorted(name for name in common if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][1:] != final_cells[name][1:])
    rewired = sorted(name for name in set(start_nets) & set(final_nets)
                     if start_nets[name][0] != final_nets[name][0])
    rerouted = sorted(name for name in set(start_nets) & set(final_nets)
                      if start_nets[name][1] != final_nets[name][1])
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    used = spares_used(final_cells, final_nets)
    used_before = spares_used(start_cells, start_nets)
    by_kind = collections.Counter(master for inst, master in used.items() if inst not in used_before)

    print(f"cells            {len(start_cells):8d} -> {len(final_cells)}")
    print(f"added            {len(added):8d}")
    print(f"removed          {len(removed):8d}")
    print(f"resized          {len(resized):8d}")
    print(f"moved            {len(moved):8d}")
    print(f"nets rewired     {len(rewired):8d}")
    print(f"nets rerouted    {len(rerouted):8d}")
    print(f"nets added       {len(new_nets):8d}")
    print(f"nets removed     {len(gone_nets):8d}")
    print(f"spares used      {sum(by_kind.values()):8d}")
    for kind in sorted(by_kind):
        print(f"  {kind:<20} {by_kind[kind]:4d}")
    for name in sorted(set(used) - set(used_before)):
        print(f"  used {name} ({used[name]})")

    faults = []
    faults += [f"cell added: {name} ({final_cells[name][0]})" for name in added]
    faults += [f"cell removed: {name} ({start_cells[name][0]})" for name in removed]
    faults += [f"cell resized: {name} {start_cells[name][0]} -> {final_cells[name][0]}" for name in resized]
    faults += [f"cell moved: {name}" for name in moved]
    for name in rewired:
        changed = set(start_nets[name][0]) ^ set(final_nets[name][0])
        if any(not SPARE.match(inst) and inst != "PIN" for inst, _ in changed) and not used:
            faults.append(f"net {name} rewired with no spare cell used")
    if not used:
        faults.append("no spare cell used")
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL ... {len(faults) - 50} more")
    return not faults


def main():
    parser = argparse.ArgumentParser(description="Count what a metal-only ECO changed.")
    parser.add_argument("--start", required=True, help="start database (.odb) or DEF")
    parser.add_argument("--final", required=True, help="final database (.odb) or DEF")
    args = parser.parse_args()
    try:
        with tempfile.TemporaryDirectory() as folder:
            start = load(args.start, folder)
            final = load(args.final, folder)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1
    passed = compare(start, final)
    print("metal change count:", "PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
