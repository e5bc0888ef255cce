#!/usr/bin/env python3
# ============================================================================
# spare_plan.py
# Spare cluster sites from the zones and the placement
# ============================================================================

import argparse
import math

import numpy

# Reach to the nearest full cluster, in um (design description, section 4.5)
REACH = {"ingress": 150.0, "datapath": 250.0, "link": 150.0, "column": 250.0}

# Legalisation spreads a cluster over about 70 um of row, and repair cells
# come after the plan, so sites are planned this much inside the reach.
MARGIN = 10.0
CHANNEL_DEPTH = 80.0
PATCH_PITCH = 20.0


def read_input(path):
    core, macros, cells = None, [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "core":
                core = [float(value) for value in fields[1:5]]
            elif fields[0] == "macro":
                macros.append((fields[1], fields[2], *[float(value) for value in fields[3:7]]))
            elif fields[0] == "cell":
                cells.append((float(fields[1]), float(fields[2])))
            else:
                raise SystemExit(f"spare_plan: unreadable line: {line.strip()}")
    if core is None or not macros or not cells:
        raise SystemExit("spare_plan: core, macros or cells missing")
    return core, macros, numpy.array(cells)


def zones(core, macros, halo):
    fft = [m for m in macros if m[0].startswith("u_fft.")]
    matrix = [m for m in macros if not m[0].startswith("u_fft.")]
    if not fft or not matrix:
        raise SystemExit("spare_plan: expected an FFT column and a matrix column of SRAMs")
    fft_left = min(m[2] for m in fft) - halo
    fft_right = max(m[4] for m in fft) + halo
    matrix_left = min(m[2] for m in matrix) - halo
    matrix_right = max(m[4] for m in matrix) + halo
    return [("ingress", core[0], fft_left), ("column", fft_left, fft_right),
            ("datapath", fft_right, matrix_left), ("column", matrix_left, matrix_right),
            ("link", matrix_right, core[2])]


def channels(macros):
    # Facing pairs share the channel under each upright (R0) macro.
    found = []
    for name, orient, left, bottom, right, top in macros:
        if orient == "R0":
            found.append((name, left, bottom - CHANNEL_DEPTH, right, bottom))
    return sorted(found, key=lambda item: (item[1], item[2]))


def zone_grid(left, right, bottom, top, reach):
    # Columns of sites, every other one shifted by half a row pitch. The
    # smallest lattice whose worst point of the zone lies within reach is
    # taken, judged on a 5 um raster of the zone.
    xs, ys = numpy.meshgrid(numpy.arange(left, right + 0.1, 5.0), numpy.arange(bottom, top + 0.1, 5.0))
    raster = numpy.column_stack([xs.ravel(), ys.ravel()])
    width, height = right - left, top - bottom
    best = None
    for columns in range(1, 8):
        for rows in range(1, 40):
            if best is not None and columns * rows >= len(best):
                break
            for shifted in (False, True):
                pitch_x, pitch_y = width / columns, height / rows
                sites = []
                for i in range(columns):
                    offset = 0.5 * pitch_y if shifted and i % 2 else 0.0
                    count = rows - 1 if shifted and i % 2 else rows
                    for j in range(count):
                        sites.append((left + pitch_x * (i + 0.5), bottom + pitch_y * (j + 0.5) + offset))
                points = numpy.array(sites)
                distance = numpy.min(numpy.abs(raster[:, None, 0] - points[None, :, 0])
                                     + numpy.abs(raster[:, None, 1] - points[None, :, 1]), axis=1)
                if distance.max() <= reach and (best is None or len(sites) < len(best)):
                    best = sites
    if best is None:
        raise SystemExit(f"spare_plan: no lattice reaches {reach} um in a zone of {width:.0f} um")
    return best


def blocked(x, y, macros, halo):
    for _, _, left, bottom, right, top in macros:
        if left - halo <= x <= right + halo and bottom - halo <= y <= top + halo:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--halo", type=float, required=True)
    args = parser.parse_args()

    core, macros, cells = read_input(args.input)
    zone_list = zones(core, macros, args.halo)
    channel_list = channels(macros)

    # Zone and reach of each cell; channel cells are served by gate-only clusters.
    reach = numpy.zeros(len(cells))
    in_channel = numpy.zeros(len(cells), dtype=bool)
    for kind, left, right in zone_list:
        inside = (cells[:, 0] >= left) & (cells[:, 0] < right)
        reach[inside] = REACH[kind] - MARGIN
    for _, left, bottom, right, top in channel_list:
        in_channel |= ((cells[:, 0] >= left) & (cells[:, 0] <= right)
                       & (cells[:, 1] >= bottom) & (cells[:, 1] <= top))

    # Regular grids in the three logic zones
    sites = []
    for kind, left, right in zone_list:
        if kind != "column":
            for x, y in zone_grid(left, right, core[1], core[3], REACH[kind] - MARGIN):
                sites.append(("full", kind, x, y))

    # Column zones: greedy sites, each one where it serves most cells still out
    # of reach. Free rows that hold no cell yet count too, since repair and
    # tree buffers land there later.
    raster = []
    for kind, left, right in zone_list:
        if kind != "column":
            continue
        for x in numpy.arange(left + 5.0, right, 10.0):
            for y in numpy.arange(core[1] + 5.0, core[3], 10.0):
                if blocked(x, y, macros, args.halo):
                    continue
                if any(c[1] <= x <= c[3] and c[2] <= y <= c[4] for c in channel_list):
                    continue
                raster.append((x, y))
    cells = numpy.vstack([cells, numpy.array(raster)])
    reach = numpy.concatenate([reach, numpy.full(len(raster), REACH["column"] - MARGIN)])
    in_channel = numpy.concatenate([in_channel, numpy.zeros(len(raster), dtype=bool)])
    need = ~in_channel
    covered = numpy.zeros(len(cells), dtype=bool)
    for _, _, x, y in sites:
        covered |= (numpy.abs(cells[:, 0] - x) + numpy.abs(cells[:, 1] - y)) <= reach
    candidates = []
    for kind, left, right in zone_list:
        if kind != "column":
            continue
        for x in numpy.arange(left + PATCH_PITCH / 2, right, PATCH_PITCH):
            for y in numpy.arange(core[1] + PATCH_PITCH / 2, core[3], PATCH_PITCH):
                if not blocked(x, y, macros, args.halo):
                    candidates.append((x, y))
    candidates = numpy.array(candidates)
    while True:
        open_cells = numpy.nonzero(need & ~covered)[0]
        if len(open_cells) == 0:
            break
        points = cells[open_cells]
        limits = reach[open_cells]
        best, best_count = None, 0
        for index, (x, y) in enumerate(candidates):
            count = int(numpy.count_nonzero(
                (numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y)) <= limits))
            if count > best_count:
                best, best_count = index, count
        if best is None:
            raise SystemExit(f"spare_plan: {len(open_cells)} cells out of reach of every free site")
        x, y = candidates[best]
        sites.append(("full", "column", float(x), float(y)))
        covered |= (numpy.abs(cells[:, 0] - x) + numpy.abs(cells[:, 1] - y)) <= reach

    # One gate-only cluster in the middle of each channel
    for name, left, bottom, right, top in channel_list:
        sites.append(("gates", name, (left + right) / 2, (bottom + top) / 2))

    with open(args.output, "w") as handle:
        for kind, zone, x, y in sites:
            handle.write(f"{kind} {zone} {x:.2f} {y:.2f}\n")
    full = sum(1 for site in sites if site[0] == "full")
    print(f"spare_plan: {full} full clusters, {len(sites) - full} gate-only clusters, "
          f"{len(cells) - len(raster)} cells and {len(raster)} free raster points")


if __name__ == "__main__":
    main()
