"""The hand-off GDS and LEF read back in KLayout, against the routed DEF's die."""
import argparse
import re
import sys

import klayout.db as db


def die_area(def_path):
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                words = line.split()
                return float(words[6]) / units, float(words[7]) / units
    raise SystemExit(f"handoff_layout: no DIEAREA in {def_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--pads", type=int, required=True)
    parser.add_argument("--bond-pad", default="bondpad_70x70")
    args = parser.parse_args()
    die = die_area(args.def_file)
    faults = []

    # GDS
    gds = db.Layout()
    gds.read(args.gds)
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [args.top]:
        faults.append(f"GDS top cells {tops}, not {args.top}")
    top = gds.cell(args.top)
    if top is None:
        raise SystemExit("handoff_layout: FAIL, no top cell in the GDS")
    outline = top.dbbox()
    gds_pads = []
    for instance in top.each_inst():
        if instance.cell.name == args.bond_pad:
            gds_pads.append(instance.dbbox().center())
    print(f"handoff_layout: GDS top cell {','.join(tops)}, outline {outline.width():.2f} x {outline.height():.2f} um, "
          f"{len(gds_pads)} bond pads")
    if abs(outline.width() - die[0]) > 0.005 or abs(outline.height() - die[1]) > 0.005:
        faults.append(f"GDS outline {outline}, die {die[0]} x {die[1]}")

    # LEF
    # The bond pads are the pin squares of the bond pad's size
    lef = db.Layout()
    lef.read(args.lef)
    abstract = lef.cell(args.top)
    if abstract is None:
        raise SystemExit(f"handoff_layout: FAIL, no macro {args.top} in the LEF")
    bond_size = gds.cell(args.bond_pad).dbbox() if gds.cell(args.bond_pad) else None
    layers = {lef.get_info(layer).name: layer for layer in lef.layer_indexes()}
    lef_pads = {}
    for name, layer in layers.items():
        if not name.endswith(".PIN"):
            continue
        labels = layers.get(name.replace(".PIN", ".LABEL"))
        for shape in abstract.shapes(layer).each():
            box = shape.dbbox()
            if bond_size is None or abs(box.width() - bond_size.width()) > 0.001 or abs(box.height() - bond_size.height()) > 0.001:
                continue
            names = [] if labels is None else \
                [text.text.string for text in abstract.shapes(labels).each_touching(shape.bbox()) if text.is_text()]
            lef_pads[(round(box.center().x, 3), round(box.center().y, 3))] = names[0] if names else "?"
    size = abstract.dbbox()
    print(f"handoff_layout: LEF macro {args.top}, size {size.width():.2f} x {size.height():.2f} um, "
          f"{len(lef_pads)} bond-pad pins, {len(set(lef_pads.values()))} pin names")
    if abs(size.width() - die[0]) > 0.005 or abs(size.height() - die[1]) > 0.005:
        faults.append(f"LEF size {size.width()} x {size.height()}, die {die[0]} x {die[1]}")
    if len(lef_pads) != args.pads:
        faults.append(f"{len(lef_pads)} bond-pad pins in the LEF, not {args.pads}")
    if len(gds_pads) != args.pads:
        faults.append(f"{len(gds_pads)} bond pads in the GDS, not {args.pads}")

    # Each LEF pin square must sit on a bond pad of the GDS
    gds_centres = {(round(point.x, 3), round(point.y, 3)) for point in gds_pads}
    for centre, name in sorted(lef_pads.items()):
        if centre not in gds_centres:
            faults.append(f"LEF pin {name} at {centre} is on no bond pad of the GDS")
    unnamed = [centre for centre, name in lef_pads.items() if not re.fullmatch(r"[\w\[\]]+", name)]
    if unnamed:
        faults.append(f"{len(unnamed)} LEF bond-pad pins without a name")

    if faults:
        print("\n".join(f"handoff_layout: {fault}" for fault in faults))
        print("handoff_layout: FAIL")
        return 1
    print("handoff_layout: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
