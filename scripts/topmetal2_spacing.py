#!/usr/bin/env python3
"""The kit's recommended TopMetal2 space beside wide lines (TM2.bR): where
at least one of two TopMetal2 lines is wider than 5.0 um and they run side
by side for more than 50.0 um, they stand at least 5.0 um apart.

The kit's own deck derives the wide lines from TopMetal2 and checks the
separation of the two layers, and the KLayout here then takes every wide
line as shielded by its own copy on TopMetal2 and reports nothing. The
check is made here with shielding off, on the drawing layer as the deck
reads it."""
import argparse
import os
import sys

import klayout.db as db

RULE = "TM2.bR"
TOPMETAL2 = (134, 0)  # drawing
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--shown", type=int, default=10, help="markers listed by place")
args = parser.parse_args()

if not os.path.isfile(args.gds):
    sys.exit(f"{RULE}: no GDS {args.gds}: FAIL")
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{RULE}: no cell {args.top} in {args.gds}: FAIL")
layer = layout.find_layer(*TOPMETAL2)
if layer is None:
    sys.exit(f"{RULE}: no TopMetal2 layer in {args.gds}: FAIL")

# WIDE LINES
lines = db.Region(top.begin_shapes_rec(layer))
lines.merge()
half = round(WIDE_UM / 2 / layout.dbu)
wide = lines.sized(-half).sized(half)

# SPACE BESIDE THEM
markers = lines.separation_check(wide, round(SPACE_UM / layout.dbu), False, db.Metrics.Euclidian, None,
                                 round(RUN_UM / layout.dbu) + 1, None, False)
places = sorted({(round(pair.bbox().center().x * layout.dbu, 2), round(pair.bbox().center().y * layout.dbu, 2))
                 for pair in markers.each()})
for x, y in places[:args.shown]:
    print(f"{RULE}: marker at ({x:.2f}, {y:.2f}) um")
verdict = "PASS" if not places else "FAIL"
print(f"{RULE}: {len(places)} markers on {lines.count()} TopMetal2 shapes ({wide.count()} wider than "
      f"{WIDE_UM} um) in {args.top}: {verdict}")
sys.exit(0 if not places else 1)
