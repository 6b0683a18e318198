#!/usr/bin/env python3
"""Two parallel TopMetal2 lines at a given space, as a GDS for testing the
TM2.bR check."""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--space", type=float, required=True, help="um between the lines")
parser.add_argument("--width", type=float, default=12.0)
parser.add_argument("--length", type=float, default=200.0)
parser.add_argument("--top", default="lines")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(args.top)
topmetal2 = layout.layer(134, 0)  # TopMetal2 drawing
top.shapes(topmetal2).insert(db.DBox(0, 0, args.length, args.width))
top.shapes(topmetal2).insert(db.DBox(0, args.width + args.space, args.length, 2 * args.width + args.space))
layout.write(args.out)
