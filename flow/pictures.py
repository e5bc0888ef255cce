#!/usr/bin/env python3
# ============================================================================
# pictures.py
# Layout, density and congestion pictures of the placed block
# ============================================================================

import argparse
import re
import struct
import zlib
from pathlib import Path

import numpy as np
import klayout.db as db
import klayout.lay as lay

BIN_UM = 10.0
WIDTH_PX = 1600


# ---------------------------------------------------------------- layout
def save_layout(def_path, lefs, out):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(p) for p in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.produce_placement_blockages = True
    view = lay.LayoutView()
    view.load_layout(str(def_path), options, True)
    view.max_hier()
    view.add_missing_layers()
    view.zoom_fit()
    view.set_config("background-color", "#ffffff")
    box = view.cellview(0).layout().top_cell().dbbox()
    view.save_image(str(out), WIDTH_PX, int(WIDTH_PX * box.height() / box.width()))


# ---------------------------------------------------------------- maps
def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    parts = {}
    for statement in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            parts[name] = (master, int(x) / units, int(y) / units)
    body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
    nets = [re.findall(r"\(\s*(\S+)\s+\S+\s*\)", s) for s in body.split(";")]
    return die, parts, nets


def read_sizes(lefs):
    sizes, name = {}, None
    for path in lefs:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def heat(values, mask):
    # Blue through yellow to red; macros in grey
    scaled = np.clip(values, 0.0, 1.0)
    red = np.clip(2.0 * scaled, 0, 1)
    green = np.clip(2.0 - 2.0 * scaled, 0, 1) * np.clip(2.0 * scaled, 0, 1)
    blue = np.clip(1.0 - 2.0 * scaled, 0, 1)
    image = np.stack([red, green, blue], axis=-1) * 255
    image[mask] = (160, 160, 160)
    return np.flipud(image.astype(np.uint8))


def write_png(path, image, scale=2):
    image = np.repeat(np.repeat(image, scale, axis=0), scale, axis=1)
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def save_maps(def_path, lefs, density_out, congestion_out):
    die, parts, nets = read_def(def_path)
    sizes = read_sizes(lefs)
    columns, rows = int(np.ceil(die[2] / BIN_UM)), int(np.ceil(die[3] / BIN_UM))
    density = np.zeros((rows, columns))
    blocked = np.zeros((rows, columns), dtype=bool)
    centres = {}
    for name, (master, x, y) in parts.items():
        width, height = sizes.get(master, (0.0, 0.0))
        centres[name] = (x + width / 2, y + height / 2)
        if master.startswith("RM_IHPSG13"):
            blocked[int(y // BIN_UM):int((y + height) // BIN_UM) + 1, int(x // BIN_UM):int((x + width) // BIN_UM) + 1] = True
        else:
            density[min(int((y + height / 2) // BIN_UM), rows - 1), min(int((x + width / 2) // BIN_UM), columns - 1)] += width * height
    density /= BIN_UM * BIN_UM
    write_png(density_out, heat(density, blocked))

    # RUDY: each net spreads (w + h) / (w * h) of wire over its bounding box
    rudy = np.zeros((rows, columns))
    for terms in nets:
        points = [centres[t] for t in terms if t in centres]
        if len(points) < 2 or len(points) > 2000:
            continue
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        x1, x2, y1, y2 = min(xs), max(xs) + BIN_UM / 4, min(ys), max(ys) + BIN_UM / 4
        spread = (x2 - x1 + y2 - y1) / ((x2 - x1) * (y2 - y1))
        rudy[int(y1 // BIN_UM):int(y2 // BIN_UM) + 1, int(x1 // BIN_UM):int(x2 // BIN_UM) + 1] += spread
    # Wire capacity of Metal2 to Metal5 at their pitches, in um of wire per um2
    capacity = 2 / 0.48 + 2 / 0.42
    write_png(congestion_out, heat(rudy / capacity, blocked))
    open_bins = rudy[~blocked] / capacity
    return float(np.percentile(open_bins, 99)), float(open_bins.max())


def main():
    parser = argparse.ArgumentParser(description="Pictures of the placed block.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    save_layout(args.def_path, args.lef, out / "placed.png")
    high, peak = save_maps(args.def_path, args.lef, out / "placed_density.png", out / "placed_congestion.png")
    print("RUDY demand against Metal2 to Metal5 capacity: 99th percentile %.2f, peak %.2f" % (high, peak))


if __name__ == "__main__":
    main()
