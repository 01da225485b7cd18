"""one gate under a Metal2 plate, for the strict antenna check

Writes a GDS whose top cell antenna_plate holds a 1 um2 gate joined by a contact, Metal1 and
Via1 to a Metal2 plate of 300 um2, a ratio of 300. With --diode an n+ diffusion of 1 um2 joins
the same Metal1, and the plate counts no more.
"""
import argparse
import os

import klayout.db as kdb

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--diode", action="store_true")
args = parser.parse_args()

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_plate")


def box(layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    top.shapes(index).insert(kdb.DBox(x0, y0, x1, y1))


# gate: poly across the diffusion, with a landing pad on field
box(ACTIV, 0.0, 0.0, 3.0, 1.0)
box(GATPOLY, 1.0, -0.5, 2.0, 2.5)
box(CONT, 1.38, 1.88, 1.62, 2.12)
box(METAL1, 1.2, 1.7, 4.8, 2.3)
box(VIA1, 4.38, 1.88, 4.62, 2.12)
# plate
box(METAL2, 4.0, 1.5, 64.0, 6.5)
if args.diode:
    box(ACTIV, 6.0, 0.0, 7.0, 1.0)
    box(CONT, 6.38, 0.38, 6.62, 0.62)
    box(METAL1, 4.6, 0.2, 6.8, 0.8)
    box(METAL1, 4.6, 0.2, 5.2, 2.3)
os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
layout.write(args.out)
