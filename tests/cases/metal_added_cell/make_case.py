#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Metal change count inputs with an added cell
# ============================================================================

# start.def holds two logic cells, a spare cluster and a fill cell. In
# final.def the spare NAND2 joins the logic by its wires, as a metal change
# would, but a buffer has also been added. With a folder as argument, the
# pair without the buffer is written there instead.
import sys
from pathlib import Path

CELLS = [("u_logic_a", "sg13g2_inv_1", 1000, 1000), ("u_logic_b", "sg13g2_inv_1", 3000, 1000),
         ("spare_f0_nand0", "sg13g2_nand2_1", 5000, 1000), ("spare_f0_lo2", "sg13g2_tielo", 7000, 1000),
         ("FILLER_0_0", "sg13g2_fill_2", 9000, 1000)]


def design(cells, nets):
    lines = ["VERSION 5.8 ;", "DESIGN case ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(cells)} ;"]
    for name, master, x, y in cells:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, pins, route in nets:
        lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins))
        lines.append(f"      + USE SIGNAL + ROUTED Metal2 ( {route} 1000 ) ( * 1500 ) ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


start_nets = [("n_a", [("u_logic_a", "Y"), ("u_logic_b", "A")], 1000),
              ("spare_f0_lo2_net", [("spare_f0_lo2", "L_LO"), ("spare_f0_nand0", "A"), ("spare_f0_nand0", "B")], 5000)]
final_nets = [("n_a", [("u_logic_a", "Y"), ("spare_f0_nand0", "A"), ("spare_f0_nand0", "B")], 1200),
              ("n_b", [("spare_f0_nand0", "Y"), ("u_logic_b", "A")], 3000),
              ("spare_f0_lo2_net", [("spare_f0_lo2", "L_LO")], 5000)]
added = CELLS + [("eco_buffer", "sg13g2_buf_1", 11000, 1000)]

here = Path(__file__).resolve().parent
target, cells = (Path(sys.argv[1]), CELLS) if len(sys.argv) > 1 else (here, added)
(target / "start.def").write_text(design(CELLS, start_nets))
(target / "final.def").write_text(design(cells, final_nets))
