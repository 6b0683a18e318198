#!/usr/bin/env python3
"""Hold a block's hand-off LEF to a reference LEF: size, pins and pin shapes."""
import argparse
import sys


def read_abstract(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for raw in lef:
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE" and pin is None:
                size = (words[1], words[3].rstrip(";"))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is not None and keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif pin is not None and keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and keyword == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and keyword == "LAYER":
                layer = words[1]
            elif pin is not None and keyword == "RECT":
                corners = tuple(round(float(value), 3) for value in words[1:5])
                pins[pin]["shapes"].append((layer,) + corners)
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    if not pins:
        raise ValueError(f"{path}: no PIN")
    for record in pins.values():
        record["shapes"].sort()
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the LEF to check")
    parser.add_argument("reference", help="the LEF it must match")
    args = parser.parse_args()

    try:
        size, pins = read_abstract(args.lef)
        reference_size, reference_pins = read_abstract(args.reference)
    except (OSError, ValueError) as error:
        print(f"compare_lef: FAIL: {error}")
        return 1

    faults = []
    if size != reference_size:
        faults.append(f"size {size[0]} x {size[1]}, reference {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {name} not in the reference")
    for name in sorted(set(pins) & set(reference_pins)):
        for field in ("direction", "use", "shapes"):
            if pins[name][field] != reference_pins[name][field]:
                faults.append(f"pin {name}: {field} {pins[name][field]}, reference {reference_pins[name][field]}")

    shapes = sum(len(record["shapes"]) for record in pins.values())
    for fault in faults:
        print(f"compare_lef: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"compare_lef: {size[0]} x {size[1]} um, {len(pins)} pins, {shapes} pin shapes against {args.reference}: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
