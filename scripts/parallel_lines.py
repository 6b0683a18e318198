#!/usr/bin/env python3
"""Two parallel lines on one layer at a given space, as a GDS for testing the
checks of the space beside wide lines."""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--space", type=float, required=True, help="um between the lines")
parser.add_argument("--width", type=float, default=12.0)
parser.add_argument("--length", type=float, default=200.0)
parser.add_argument("--layer", default="134/0", help="GDS layer/datatype, TopMetal2 drawing by default")
parser.add_argument("--top", default="lines")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(args.top)
layer = layout.layer(*(int(part) for part in args.layer.split("/")))
top.shapes(layer).insert(db.DBox(0, 0, args.length, args.width))
top.shapes(layer).insert(db.DBox(0, args.width + args.space, args.length, 2 * args.width + args.space))
layout.write(args.out)
