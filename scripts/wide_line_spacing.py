#!/usr/bin/env python3
"""The kit's space rules for lines beside a wide line: where at least one of
two lines on a layer is wider than a width and they run side by side for
more than a length, they stand at least a space apart.

The kit's own deck derives the wide lines from the layer and checks the
separation of the two, and the KLayout here then takes every wide line as
shielded by its own copy and reports nothing. The check is made here with
shielding off, on the drawing layer as the deck reads it."""
import argparse
import os
import sys

import klayout.db as db

# name: (GDS layer, datatype, width, space, parallel run), in um, from the
# kit's rule values
RULES = {
    "TM2.bR": (134, 0, 5.0, 5.0, 50.0),
    "M1.e": (8, 0, 0.3, 0.22, 1.0),
    "M1.f": (8, 0, 10.0, 0.6, 10.0),
}
for number, layer in zip((2, 3, 4, 5), (10, 30, 50, 67)):
    RULES[f"M{number}.e"] = (layer, 0, 0.39, 0.24, 1.0)
    RULES[f"M{number}.f"] = (layer, 0, 10.0, 0.6, 10.0)

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--rules", nargs="+", default=["TM2.bR"], choices=sorted(RULES))
parser.add_argument("--shown", type=int, default=10, help="markers listed by place")
args = parser.parse_args()

if not os.path.isfile(args.gds):
    sys.exit(f"{' '.join(args.rules)}: no GDS {args.gds}: FAIL")
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{' '.join(args.rules)}: no cell {args.top} in {args.gds}: FAIL")
store = db.DeepShapeStore()

failed = False
for rule in args.rules:
    gds_layer, datatype, width, space, run = RULES[rule]
    layer = layout.find_layer(gds_layer, datatype)
    if layer is None:
        print(f"{rule}: no layer {gds_layer}/{datatype} in {args.gds}: FAIL")
        failed = True
        continue

    # WIDE LINES
    lines = db.Region(top.begin_shapes_rec(layer), store)
    half = round(width / 2 / layout.dbu)
    wide = lines.sized(-half).sized(half)

    # SPACE BESIDE THEM
    markers = lines.separation_check(wide, round(space / layout.dbu), False, db.Metrics.Euclidian, None,
                                     round(run / layout.dbu) + 1, None, False)
    places = sorted({(round(pair.bbox().center().x * layout.dbu, 3), round(pair.bbox().center().y * layout.dbu, 3))
                     for pair in markers.each()})
    for x, y in places[:args.shown]:
        print(f"{rule}: marker at ({x:.3f}, {y:.3f}) um")
    verdict = "PASS" if not places else "FAIL"
    failed = failed or bool(places)
    print(f"{rule}: {len(places)} markers ({space} um beside lines wider than {width} um over more than "
          f"{run} um on {gds_layer}/{datatype}) in {args.top}: {verdict}")
sys.exit(1 if failed else 0)
