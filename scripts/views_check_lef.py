#!/usr/bin/env python3
# ============================================================================
# views_check_lef.py
# Abstract LEF pins against the GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb

OBSTRUCTION_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    use = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin, use, layer = words[1], "SIGNAL", None
                macro["pins"][pin] = {"use": use, "shapes": [], "direction": None, "antenna": {}}
            elif keyword == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif keyword == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
                try:
                    macro["pins"][pin]["antenna"][keyword] = float(words[1])
                except (IndexError, ValueError):
                    sys.exit(f"FAIL {path}:{number}: unreadable {keyword}")
            elif keyword == "OBS":
                in_obs, layer = True, None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None or len(words) != 5:
                    sys.exit(f"FAIL {path}:{number}: unreadable RECT")
                box = tuple(float(value) for value in words[1:])
                if in_obs:
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif pin:
                    macro["pins"][pin]["shapes"].append((layer, box))
                else:
                    sys.exit(f"FAIL {path}:{number}: RECT outside a PIN or OBS")
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif keyword in ("POLYGON", "VIA"):
                sys.exit(f"FAIL {path}:{number}: {keyword} is not read by this check")
    if not macro["name"] or not macro["size"] or not macro["pins"]:
        sys.exit(f"FAIL {path}: no MACRO with SIZE and PINs")
    return macro


# Drawing, pin and label purposes of each routing layer, from the kit's map.
def read_layer_map(path):
    layers = {}
    with open(path) as mapping:
        for line in mapping:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, number, datatype = words
            if name == "NAME":
                layer = purposes.split("/")[0]
                layers.setdefault(layer, {})["label"] = (int(number), int(datatype))
                continue
            purposes = purposes.split(",")
            if "NET" in purposes:
                layers.setdefault(name, {})["drawing"] = (int(number), int(datatype))
            elif purposes == ["PIN", "LEFPIN"]:
                layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="GDS layer map of the kit")
    args = parser.parse_args()

    macro = read_lef(args.lef)
    layers = read_layer_map(args.map)
    layout = kdb.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    top = layout.cell(macro["name"])
    failures = []
    if top is None:
        sys.exit(f"FAIL {args.gds}: no cell {macro['name']}")

    def index(layer, purpose):
        number, datatype = layers[layer][purpose]
        return layout.find_layer(number, datatype)

    def to_box(box):
        return kdb.Box(*(round(value / dbu) for value in box))

    # ------------------------------------------------------------ outline
    width, height = macro["size"]
    outline = top.bbox()
    if abs(outline.width() * dbu - width) > dbu or abs(outline.height() * dbu - height) > dbu:
        failures.append(f"SIZE {width} x {height} um, GDS {outline.width() * dbu} x {outline.height() * dbu} um")

    # ------------------------------------------------------------ obstructions
    found = sorted(macro["obstructions"])
    if found != sorted(OBSTRUCTION_LAYERS):
        failures.append(f"obstructions on {', '.join(found)}, expected exactly {', '.join(OBSTRUCTION_LAYERS)}")

    # ------------------------------------------------------------ labels
    labels = {}
    for layer, purposes in layers.items():
        for purpose in ("label", "pin"):
            if purpose not in purposes:
                continue
            layer_index = index(layer, purpose)
            if layer_index is None:
                continue
            for shape in top.shapes(layer_index).each():
                if shape.is_text():
                    labels.setdefault(shape.text.string, []).append((layer, shape.text.trans.disp))

    # ------------------------------------------------------------ pins
    checked = 0
    antenna_pins = 0
    for name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            failures.append(f"{name}: no shapes")
            continue
        supply = pin["use"] in ("POWER", "GROUND")
        for layer, box in pin["shapes"]:
            if supply and layer != SUPPLY_LAYER:
                failures.append(f"{name}: supply pin on {layer}, expected {SUPPLY_LAYER}")
            if not supply and layer not in OBSTRUCTION_LAYERS[1:]:
                failures.append(f"{name}: signal pin on {layer}")
            if layer not in layers or "drawing" not in layers[layer]:
                failures.append(f"{name}: layer {layer} not in the layer map")
                continue
            target = kdb.Region(to_box(box))
            metal = kdb.Region()
            for purpose in ("drawing", "pin"):
                layer_index = index(layer, purpose)
                if layer_index is not None:
                    metal.insert(kdb.RecursiveShapeIterator(layout, top, layer_index, to_box(box)))
            uncovered = target - metal
            if not uncovered.is_empty():
                failures.append(f"{name}: {layer} {box} not covered in the GDS ({uncovered.area() * dbu * dbu:.3f} um2 missing)")
            checked += 1

        # Antenna values of the cells behind each signal pin: gate area on an
        # input, diffusion area on an output.
        if not supply:
            needed = {"INPUT": "ANTENNAGATEAREA", "OUTPUT": "ANTENNADIFFAREA"}.get(pin["direction"])
            if needed is None:
                failures.append(f"{name}: direction {pin['direction']}, expected INPUT or OUTPUT")
            elif pin["antenna"].get(needed, 0.0) <= 0.0:
                failures.append(f"{name}: {pin['direction'].lower()} without {needed}")
            else:
                antenna_pins += 1

        # At least one label of the pin's name on a pin layer, inside the pin.
        placed = False
        for layer, point in labels.get(name, []):
            for pin_layer, box in pin["shapes"]:
                if pin_layer == layer and to_box(box).contains(point):
                    placed = True
        if not placed:
            failures.append(f"{name}: no label inside its shapes in the GDS")

    # ------------------------------------------------------------ above the obstructions
    # Every shape drawn above the obstruction layers must be a pin.
    for layer in sorted(set(layers) - set(OBSTRUCTION_LAYERS)):
        if "drawing" not in layers[layer] or not layer.startswith("TopMetal"):
            continue
        layer_index = index(layer, "drawing")
        if layer_index is None:
            continue
        drawn = kdb.Region(kdb.RecursiveShapeIterator(layout, top, layer_index))
        pins = kdb.Region()
        for pin in macro["pins"].values():
            for pin_layer, box in pin["shapes"]:
                if pin_layer == layer:
                    pins.insert(to_box(box))
        loose = drawn - pins
        if not loose.is_empty():
            failures.append(f"{layer}: {loose.count()} shapes in the GDS that are neither pins nor obstructions, first at {loose.bbox()}")

    for name in sorted(set(labels) - set(macro["pins"])):
        failures.append(f"{name}: labelled in the GDS, no pin in the LEF")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL LEF check: {len(failures)} problems in {len(macro['pins'])} pins")
        sys.exit(1)
    print(f"PASS LEF check: {len(macro['pins'])} pins, {checked} shapes covered and labelled in the GDS, "
          f"obstructions on {', '.join(OBSTRUCTION_LAYERS)}, antenna values on {antenna_pins} signal pins")


if __name__ == "__main__":
    main()
