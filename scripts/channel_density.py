#!/usr/bin/env python3
"""Cell density of each logic band of a placed or routed DEF: the area of
the standard cells (fill cells and tie-off fillers left out) whose centre lies
in the band, over the area of the band's placement rows. The bands lie
between the macro rows: channel 1-2, channel 3-4 and, above row 4, the north
strip."""
import argparse
import re
import sys

FILLERS = re.compile(r"sg13g2_(fill_|decap_|Filler|IOPad|Corner)|bondpad")


def lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = lef_sizes(args.lef)
    rows = [(int(x) / units, int(y) / units, int(n) * int(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)]
    if not rows:
        sys.exit("channel_density: no rows in %s" % args.def_file)
    row_height = sizes["CoreSite"][1] if "CoreSite" in sizes else 3.78
    core_top = max(y for _, y, _ in rows) + row_height
    macros, cells = [], []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section, re.M):
        if master not in sizes:
            sys.exit("channel_density: no LEF size for %s" % master)
        width, height = sizes[master]
        x, y = int(x) / units, int(y) / units
        if master.startswith("RM_IHPSG13_"):
            macros.append((y, y + height))
        elif not FILLERS.search(master):
            cells.append((y + height / 2, width * height))
    # Macro rows by their vertical extent, south to north
    bands_y = sorted(set(macros))
    merged = []
    for bottom, top in bands_y:
        if merged and bottom <= merged[-1][1] + 45.0:
            merged[-1] = (min(merged[-1][0], bottom), max(merged[-1][1], top))
        else:
            merged.append((bottom, top))
    if len(merged) != 3:
        sys.exit("channel_density: %d macro bands, not 3 (row 1, rows 2 and 3, row 4)" % len(merged))
    bands = [("channel 1-2", merged[0][1], merged[1][0]), ("channel 3-4", merged[1][1], merged[2][0]),
             ("north strip", merged[2][1], core_top)]
    print("%-12s %9s %12s %12s %8s" % ("band", "height", "row area", "cell area", "density"))
    for name, low, high in bands:
        row_area = sum(width * row_height for _, y, width in rows if low <= y and y + row_height <= high + 0.01)
        cell_area = sum(area for centre, area in cells if low <= centre <= high)
        density = 100.0 * cell_area / row_area if row_area else 0.0
        print("%-12s %7.1f um %9.0f um2 %9.0f um2 %7.1f%%" % (name, high - low, row_area, cell_area, density))
    return 0


if __name__ == "__main__":
    sys.exit(main())
