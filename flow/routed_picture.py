#!/usr/bin/env python3
# ============================================================================
# routed_picture.py
# Picture of the routed block from its GDS
# ============================================================================

import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=640)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
box = view.cellview(0).layout().top_cell().dbbox()
view.save_image(args.out, args.width, int(args.width * box.height() / box.width()))
