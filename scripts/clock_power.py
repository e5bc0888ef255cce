#!/usr/bin/env python3
# ============================================================================
# clock_power.py
# Sign-off power by clock tree role and unit
# ============================================================================

import argparse
import collections
import json
import math
import pathlib
import sys

DUMP_COLUMNS = ("record", "name", "master", "role", "unit", "basis", "clock", "driver", "sinks", "loads")
POWER_COLUMNS = ("instance", "cell", "total_w")
PART_COLUMNS = ("internal_w", "switching_w", "leakage_w")

CLOCK_ROLES = ("trunk", "gate", "tap", "tap_inner", "leaf", "pad", "macro_branch", "dummy_load", "smp")
OTHER_ROLES = ("register", "macro", "logic", "physical")

# Sums are in W and printed in mW. The sign-off total is compared to within
# half a microwatt, below the four decimals that it is printed with.
TOTAL_TOLERANCE_MW = 0.0005
PART_TOLERANCE = 1e-6


def read_table(path, required, label, problems):
    """Header names, then rows as dicts; '#' lines are comments."""
    rows = []
    header = None
    try:
        handle = open(path)
    except OSError as error:
        problems.append(f"{label}: cannot read {path} ({error.strerror})")
        return None, rows
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                missing = [column for column in required if column not in header]
                if missing:
                    problems.append(f"{label}: no column {', '.join(missing)} in the header of {path}")
                    return None, rows
                continue
            if len(fields) != len(header) or any(not field.strip() for field in fields):
                problems.append(f"{label} line {number} unreadable: {line.strip()}")
                continue
            rows.append((number, dict(zip(header, fields))))
    if header is None:
        problems.append(f"{label}: {path} holds no header")
    return header, rows


def read_dump(path, problems):
    header, rows = read_table(path, DUMP_COLUMNS, "dump", problems)
    instances, leaf_nets = {}, []
    for number, row in rows:
        record = row["record"]
        if record == "instance":
            if row["role"] not in CLOCK_ROLES + OTHER_ROLES:
                problems.append(f"dump line {number} unreadable: role {row['role']} of {row['name']}")
            elif row["name"] in instances:
                problems.append(f"dump: instance {row['name']} appears twice")
            else:
                instances[row["name"]] = row
        elif record == "leaf_net":
            try:
                row["sinks"], row["loads"] = int(row["sinks"]), int(row["loads"])
            except ValueError:
                problems.append(f"dump line {number} unreadable: sinks {row['sinks']}, loads {row['loads']}")
                continue
            leaf_nets.append(row)
        else:
            problems.append(f"dump line {number} unreadable: record {record}")
    if header is not None and not instances:
        problems.append("dump: no instance")
    return (instances if header is not None else None), leaf_nets


def read_power(path, problems):
    header, rows = read_table(path, POWER_COLUMNS, "power report", problems)
    parts = [column for column in PART_COLUMNS if header and column in header]
    power = {}
    for number, row in rows:
        name = row["instance"]
        try:
            values = {column: float(row[column]) for column in ("total_w", *parts)}
        except ValueError:
            problems.append(f"power report line {number} unreadable: {name}")
            continue
        if not all(math.isfinite(value) for value in values.values()):
            problems.append(f"power report line {number}: {name} has no finite power")
            continue
        if len(parts) == len(PART_COLUMNS):
            summed = math.fsum(values[column] for column in parts)
            if abs(summed - values["total_w"]) > PART_TOLERANCE * abs(values["total_w"]) + 1e-15:
                problems.append(f"power report line {number}: {name} parts add up to {summed:.6g} W, "
                                f"total {values['total_w']:.6g} W")
        if name in power:
            problems.append(f"power report: instance {name} appears twice")
            continue
        power[name] = dict(values, cell=row["cell"])
    if header is not None and not power:
        problems.append("power report: no instance")
    return parts, (power if header is not None else None)


def report_figures(path, problems):
    """Figures of the sign-off run that wrote the power report."""
    try:
        figures = json.loads(pathlib.Path(path).read_text())["figures"]
    except OSError as error:
        problems.append(f"sign-off report {path} unreadable ({error.strerror})")
        return {}
    except (ValueError, KeyError, TypeError):
        problems.append(f"sign-off report {path} holds no figures")
        return {}
    if not isinstance(figures.get("power_mw"), (int, float)):
        problems.append(f"sign-off report {path} has no power_mw")
    return figures


def milliwatts(value):
    return f"{round(value * 1e3, 3) + 0.0:10.3f}"


def finish(lines, problems, out):
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append("clock power: " + ("FAIL" if problems else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        pathlib.Path(out).write_text(text)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="scripts/clock_power_dump.tcl output")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", help="report.json of that run (default: the one above power/)")
    parser.add_argument("--out", help="file for a copy of the printed report")
    args = parser.parse_args()

    problems = []
    instances, leaf_nets = read_dump(args.dump, problems)
    parts, power = read_power(args.instances, problems)
    report_path = args.report or pathlib.Path(args.instances).resolve().parent.parent / "report.json"
    figures = report_figures(report_path, problems)
    lines = []
    if instances is None or power is None:
        return finish(lines, problems, args.out)

    # Join
    for name in sorted(set(power) - set(instances))[:10]:
        problems.append(f"power report: {name} is not in the database")
    missing = [name for name in sorted(set(instances) - set(power)) if instances[name]["role"] != "physical"]
    for name in missing[:10]:
        problems.append(f"database: {name} ({instances[name]['role']}) is not in the power report")
    extra = len(set(power) - set(instances))
    if extra > 10:
        problems.append(f"power report: {extra - 10} more instances not in the database")
    if len(missing) > 10:
        problems.append(f"database: {len(missing) - 10} more instances not in the power report")
    swapped = [name for name in sorted(set(power) & set(instances)) if power[name]["cell"] != instances[name]["master"]]
    for name in swapped[:10]:
        problems.append(f"{name} is {instances[name]['master']} in the database, {power[name]['cell']} in the report")
    if len(swapped) > 10:
        problems.append(f"{len(swapped) - 10} more instances of another cell in the report")

    columns = ("total_w", *parts)
    joined = [(instances[name], power[name]) for name in instances if name in power]

    def sums(selected):
        return [math.fsum(entry[1][column] for entry in selected) for column in columns]

    def row(title, selected, total):
        values = sums(selected)
        share = 100 * values[0] / total if total else 0.0
        return (f"  {title:<24} {len(selected):7d} " + " ".join(milliwatts(v) for v in values[1:])
                + f" {milliwatts(values[0])} {share:6.1f}")

    # Power by role
    grand = sums(joined)[0] if joined else 0.0
    by_role = collections.defaultdict(list)
    for entry in joined:
        by_role[entry[0]["role"]].append(entry)
    heading = (f"  {'role':<24} {'count':>7} " + " ".join(f"{c[:-2] + ' mW':>10}" for c in parts)
               + f" {'total mW':>10} {'share':>6}")
    lines.append(f"power by role, {args.instances}")
    lines.append(heading)
    for role in CLOCK_ROLES:
        lines.append(row(role, by_role[role], grand))
        masters = collections.defaultdict(list)
        for entry in by_role[role]:
            masters[entry[0]["master"]].append(entry)
        if len(masters) > 1 or role == "leaf":
            for master in sorted(masters, key=lambda m: -sums(masters[m])[0]):
                lines.append(row(f"    {master}", masters[master], grand))
    clock = [entry for role in CLOCK_ROLES for entry in by_role[role]]
    lines.append(row("clock tree", clock, grand))
    for role in OTHER_ROLES:
        lines.append(row(role, by_role[role], grand))
    lines.append(row("total", joined, grand))

    # Against the sign-off figures
    if isinstance(figures.get("power_mw"), (int, float)):
        signed = figures["power_mw"]
        signed_groups = [f"{group} {figures[group + '_power_mw']:.3f}" for group in
                         ("clock", "sequential", "combinational", "macro")
                         if isinstance(figures.get(group + "_power_mw"), (int, float))]
        lines.append(f"  sign-off power_mw {signed:.4f}, this table {grand * 1e3:.4f}")
        if signed_groups:
            lines.append(f"  sign-off groups (mW): {', '.join(signed_groups)}")
        if abs(signed - grand * 1e3) > TOTAL_TOLERANCE_MW:
            problems.append(f"total {grand * 1e3:.4f} mW against the sign-off's {signed:.4f} mW")
        for column, value in zip(columns[1:], sums(joined)[1:]):
            figure = figures.get(column[:-2] + "_power_mw")
            if isinstance(figure, (int, float)) and abs(figure - value * 1e3) > TOTAL_TOLERANCE_MW:
                problems.append(f"{column[:-2]} {value * 1e3:.4f} mW against the sign-off's {figure:.4f} mW")

    # Power by unit
    groups = (("clock", CLOCK_ROLES), ("registers", ("register",)), ("macros", ("macro",)),
              ("logic", ("logic", "physical")))
    by_unit = collections.defaultdict(list)
    for entry in joined:
        by_unit[entry[0]["unit"]].append(entry)
    lines.append("")
    lines.append("power by unit (mW)")
    lines.append(f"  {'unit':<16} {'count':>7} " + " ".join(f"{title:>10}" for title, _ in groups)
                 + f" {'total':>10} {'share':>6}")
    for unit in sorted(by_unit, key=lambda u: -sums(by_unit[u])[0]):
        selected = by_unit[unit]
        values = [math.fsum(e[1]["total_w"] for e in selected if e[0]["role"] in roles) for _, roles in groups]
        total = sums(selected)[0]
        lines.append(f"  {unit:<16} {len(selected):7d} " + " ".join(milliwatts(v) for v in values)
                     + f" {milliwatts(total)} {100 * total / grand if grand else 0.0:6.1f}")
    bases = collections.defaultdict(list)
    for entry in joined:
        bases[entry[0]["basis"]].append(entry)
    lines.append("  unit found by: " + ", ".join(
        f"{basis} {len(bases[basis])} ({sums(bases[basis])[0] * 1e3:.3f} mW)" for basis in sorted(bases)))

    # Leaf nets
    lines.append("")
    lines.append("leaf nets (register clock pins per net)")
    for clock_name in sorted({net["clock"] for net in leaf_nets}):
        nets = [net for net in leaf_nets if net["clock"] == clock_name]
        counts = collections.Counter(net["sinks"] for net in nets)
        drivers = collections.Counter(f"{net['role']} {net['master']}" for net in nets)
        mean = sum(net["sinks"] for net in nets) / len(nets)
        lines.append(f"  {clock_name}: {len(nets)} nets, {mean:.2f} sinks mean, {max(counts)} most")
        lines.append("    drivers: " + ", ".join(f"{d} {n}" for d, n in sorted(drivers.items())))
        for sinks in sorted(counts):
            lines.append(f"    {sinks:3d} sinks {counts[sinks]:6d} {'#' * math.ceil(50 * counts[sinks] / len(nets))}")
    if not leaf_nets:
        lines.append("  none")

    return finish(lines, problems, args.out)


if __name__ == "__main__":
    sys.exit(main())
