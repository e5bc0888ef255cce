#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Writes the extraction-open cases from a routed SPEF
# ============================================================================
"""Usage: make_case.py SPEF NET_ID

Cuts the D_NET of NET_ID (a SPEF id such as 21245) out of SPEF with the
header and the names that its pins and resistors use, dropping coupling
capacitors to other nets. open.spef is that net as extracted. joined.spef
adds one resistor from the stray node to the rest.
"""

import re
import sys


def main():
    source, net_id = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")
    header = lines[:lines.index("*NAME_MAP")]
    start = next(i for i, line in enumerate(lines) if line.startswith(f"*D_NET *{net_id} "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("*END"))

    names = {}
    for line in lines[lines.index("*NAME_MAP") + 1:start]:
        if line.startswith("*"):
            key, _, name = line.partition(" ")
            names[key] = name

    block = []
    section = ""
    for line in lines[start:end + 1]:
        if line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES"):
            section = "res"
        elif section == "cap" and len(line.split()) == 4:
            continue
        block.append(line)

    def write(path, body):
        used = sorted(set(re.findall(r"\*(\d+)", "\n".join(body))), key=int)
        mapped = [f"*{key} {names['*' + key]}" for key in used if "*" + key in names]
        with open(path, "w") as out:
            out.write("\n".join(header + ["*NAME_MAP", ""] + mapped + [""] + body + [""]))

    write("open.spef", block)
    write("joined.spef", block[:-1] + [f"14 *{net_id}:65 *{net_id}:16 1.0", "*END"])


if __name__ == "__main__":
    main()
