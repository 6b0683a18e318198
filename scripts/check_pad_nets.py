#!/usr/bin/env python3
"""Routed length of each named pad's core-side net, from the pad cell's core
pin to the first cell, read from a routed DEF and held to a limit.

An input pad's net runs from its p2c pin to the cells it drives, an output
pad's from its driver to its c2p pin. The length is the sum of the net's
routed segments on every layer, vias left out."""
import argparse
import re
import sys


def net_of_pin(text, pad, pin):
    """Name, pins and wiring of the net that holds pad/pin."""
    section = text[text.index("\nNETS"):text.index("END NETS")]
    pattern = re.compile(r"^\s*- (\S+)((?:(?!^\s*- ).)*?);\s*$", re.M | re.S)
    for match in pattern.finditer(section):
        name, rest = match.groups()
        head = rest.split("+")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        if (pad, pin) in pins:
            return name, [p for p in pins if p != (pad, pin)], rest
    return None, [], ""


def routed_length(rest, units):
    """Sum of the segment lengths of a DEF net's regular wiring, in um."""
    total = 0.0
    for part in re.split(r"\+ ROUTED|\bNEW\b", rest)[1:]:
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part.split("RECT")[0]):
            last = points[-1] if points else (None, None)
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            points.append((px, py))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            total += abs(x2 - x1) + abs(y2 - y1)
    return total / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--inputs", nargs="*", default=[], help="input pads, net on p2c")
    parser.add_argument("--outputs", nargs="*", default=[], help="output pads, net on c2p")
    parser.add_argument("--limit", type=float, required=True, help="um")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    errors = []
    print("%-16s %-22s %-34s %9s" % ("pad", "net", "first cell", "length"))
    for pad, pin in [(p, "p2c") for p in args.inputs] + [(p, "c2p") for p in args.outputs]:
        name, others, rest = net_of_pin(text, pad, pin)
        if name is None:
            errors.append("no net on %s/%s" % (pad, pin))
            continue
        if "ROUTED" not in rest:
            errors.append("net %s of %s/%s is not routed" % (name, pad, pin))
            continue
        length = routed_length(rest, units)
        cells = ", ".join(inst for inst, _ in others) or "none"
        print("%-16s %-22s %-34s %7.1f um" % (pad, name, cells, length))
        if len(others) != 1:
            errors.append("%s/%s reaches %d cells, not one" % (pad, pin, len(others)))
        if length > args.limit:
            errors.append("%s/%s: %.1f um of wire to its first cell, over %.0f um" % (pad, pin, length, args.limit))
    for error in errors:
        print("check_pad_nets: %s" % error)
    print("check_pad_nets: %s" % ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
