#!/usr/bin/env python3
# ============================================================================
# eco_changes.py
# Instances touched by timing ECO rounds
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

FLOP = re.compile(r"^sg13g2_(sdf|df|dlh|dll)")
EXEMPT = re.compile(r"^sg13g2_(fill|decap|tap)")

DUMP_TCL = r"""
read_db $::env(ECO_DUMP_ODB)
set out [open $::env(ECO_DUMP_TSV) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { set clock 1 }
  }
  set location [$inst getLocation]
  puts $out [join [list [$inst getName] [$master getName] [$master getType] \
    [lindex $location 0] [lindex $location 1] [$inst getOrient] $clock] "\t"]
}
close $out
puts "ECO_DUMP_DONE"
"""


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- reading
def dump(odb, folder):
    """Writes the instance table of a database with OpenROAD."""
    tsv = os.path.join(folder, os.path.basename(odb) + ".tsv")
    script = os.path.join(folder, "dump.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP_TCL)
    env = dict(os.environ, ECO_DUMP_ODB=os.path.abspath(odb), ECO_DUMP_TSV=tsv)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                env=env, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"{odb}: openroad did not run ({error})")
    if result.returncode != 0 or "ECO_DUMP_DONE" not in result.stdout:
        raise Unreadable(f"{odb}: openroad failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return tsv


def read_table(path):
    """Instance name -> (master, type, x, y, orient, clock)."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or not all(fields[:3]):
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()!r}")
            name, master, kind, x, y, orient, clock = fields
            try:
                table[name] = (master, kind, int(x), int(y), orient, clock == "1")
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()!r}")
    if not table:
        raise Unreadable(f"{path}: no instances")
    return table


def load(path, folder):
    return read_table(dump(path, folder) if path.endswith(".odb") else path)


# ---------------------------------------------------------------- comparison
# The timing ECO round (flow/eco_round.tcl, FLW-9205) counts the same terms
# the same way. Macros, spacers, well taps and fill, decap and tap cells are
# left out. Added and removed go by name, a cell is resized when its master
# changes and moved when its location or orientation changes, and touched
# is the union of the four, so a cell both resized and moved counts once.
def counted(entry):
    master, kind = entry[0], entry[1]
    return kind not in ("BLOCK", "CORE_SPACER") and not kind.startswith("CORE_WELLTAP") \
        and not EXEMPT.match(master)


def compare(start, final, limit):
    cells = {name for name, entry in start.items() if counted(entry)}
    after = {name for name, entry in final.items() if counted(entry)}
    added = sorted(after - cells)
    removed = sorted(cells - after)
    resized = sorted(name for name in cells & after if start[name][0] != final[name][0])
    moved = sorted(name for name in cells & after if start[name][2:5] != final[name][2:5])
    touched = set(added) | set(removed) | set(resized) | set(moved)
    share = 100.0 * len(touched) / len(cells)

    faults = []
    flops = {name for name in cells if FLOP.match(start[name][0])}
    flops_after = {name for name in after if FLOP.match(final[name][0])}
    for name in sorted(flops - flops_after):
        faults.append(f"flop removed or renamed: {name}")
    for name in sorted(flops_after - flops):
        faults.append(f"flop added: {name} ({final[name][0]})")
    for name in sorted(flops & flops_after):
        if start[name][0] != final[name][0] or start[name][2:5] != final[name][2:5]:
            faults.append(f"flop changed: {name} {start[name][0]} -> {final[name][0]}")

    for name in sorted(cells):
        if start[name][5] and name in touched:
            faults.append(f"clock-tree cell touched: {name}")
    for name in added:
        if final[name][5]:
            faults.append(f"cell added on a clock net: {name} ({final[name][0]})")

    macros = {name for name, entry in start.items() if entry[1] == "BLOCK"}
    macros_after = {name for name, entry in final.items() if entry[1] == "BLOCK"}
    for name in sorted(macros ^ macros_after):
        faults.append(f"macro added or removed: {name}")
    for name in sorted(macros & macros_after):
        if start[name][:5] != final[name][:5]:
            faults.append(f"macro changed: {name}")

    print(f"start instances  {len(cells):8d}")
    print(f"added            {len(added):8d}")
    print(f"removed          {len(removed):8d}")
    print(f"resized          {len(resized):8d}")
    print(f"moved            {len(moved):8d}")
    print(f"touched          {len(touched):8d}  {share:.2f}% (limit {limit:.2f}%)")
    print(f"flops            {len(flops):8d} -> {len(flops_after)}")
    print(f"macros           {len(macros):8d} -> {len(macros_after)}")
    if share > limit:
        faults.append(f"{share:.2f}% of the instances touched, over {limit:.2f}%")
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL ... {len(faults) - 50} more")
    return not faults


def main():
    parser = argparse.ArgumentParser(description="Count the instances that ECO rounds touched.")
    parser.add_argument("--start", required=True, help="start database (.odb) or instance table (.tsv)")
    parser.add_argument("--final", required=True, help="final database (.odb) or instance table (.tsv)")
    parser.add_argument("--limit", type=float, default=4.0, help="percentage of the start's instances")
    args = parser.parse_args()
    try:
        with tempfile.TemporaryDirectory() as folder:
            start = load(args.start, folder)
            final = load(args.final, folder)
        passed = compare(start, final, args.limit)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 2
    print("ECO CHANGES PASS" if passed else "ECO CHANGES FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
