#!/usr/bin/env python3
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def uncounted(cell):
    return cell.startswith(("RM_", "sg13g2_buf", "sg13g2_tie")) or "IOPad" in cell


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return re.sub(r"\[\d+\]", "", parts[1])
    return None


def main():
    parser = argparse.ArgumentParser(description="logic cells of each unit in a flat netlist")
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = [(pin, net.strip()) for pin, net in CONNECTION.findall(match.group(3))]
        cells[name] = (match.group(1), pins)
    if not cells:
        sys.exit(f"unit_sizes: no cells read from {args.netlist}")

    # DRIVERS
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = name

    # UNITS
    # Registers keep their unit's name. A gate takes the unit of the nearest
    # register that it feeds, found backwards from every register at once.
    units = {}
    queue = collections.deque()
    for name, (cell, pins) in cells.items():
        unit = unit_of(name)
        if unit and not uncounted(cell):
            units[name] = unit
            queue.append(name)
    while queue:
        name = queue.popleft()
        for pin, net in cells[name][1]:
            if pin in OUTPUT_PINS:
                continue
            driver = drivers.get(net)
            if driver and driver not in units:
                units[driver] = units[name]
                queue.append(driver)

    counts = collections.Counter()
    for name, (cell, pins) in cells.items():
        if not uncounted(cell):
            counts[units.get(name, "other")] += 1
    if sum(counts.values()) == 0:
        sys.exit("unit_sizes: no logic cells counted")
    for unit, count in counts.most_common():
        print(f"{count:8,d}  {unit}")
    print(f"{sum(counts.values()):8,d}  total logic cells, without buffers, ties, pads and macros")


if __name__ == "__main__":
    main()
