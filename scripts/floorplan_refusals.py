#!/usr/bin/env python3
"""Shows that the floorplan check refuses a layout that breaks one of the
rules of the north strip: each case changes one thing in a copy of a good
placed DEF, and the check must fail with that rule's message.

  outline   the die one site column narrower, as release 1.0 was built
  row4      the north macro row back on the core edge
  halo      a strip cell 1 um over row 4's top edge, inside its top halo
  strip     the strip's full-width rows taken out
"""
import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")
ROW4_PATTERN = r"u_bin_sram_(even_high|odd_high|odd_low)\.u_macro"


def row4_top(text, units, heights):
    top = 0
    for match in re.finditer(r"^\s*- (\S+) (RM_\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if re.search(ROW4_PATTERN, match.group(1).replace("\\", "")):
            top = max(top, int(match.group(4)) + round(heights[match.group(2)] * units))
    return top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    heights = {}
    name = None
    for path in args.lef:
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                heights[name] = float(words[3])
    top = row4_top(text, units, heights)
    if not top:
        print("floorplan_refusals: no north macro row in %s" % args.def_file)
        return 1

    cases = {}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    narrower = "DIEAREA ( %s %s ) ( %d %s )" % (die.group(1), die.group(2), int(die.group(3)) - round(0.48 * units), die.group(4))
    cases["outline"] = (text.replace(die.group(0), narrower, 1), "differs from the frozen")

    def lift(match):
        head, name, x, y = match.groups()
        if re.search(ROW4_PATTERN, name.replace("\\", "")):
            return "%s( %s %d )" % (head, x, int(y) + round(45.36 * units))
        return match.group(0)
    lifted = re.sub(r"^(\s*- (\S+) RM_\S+ \+ (?:FIXED|FIRM|PLACED) )\( (-?\d+) (-?\d+) \)", lift, text, flags=re.M)
    cases["row4"] = (lifted, "row 4's top is")

    cell = None
    for match in re.finditer(r"^\s*- (\S+) (sg13g2_(?:buf|inv|nand|nor|and|or|dfr|sdf)\S*) \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        if int(match.group(4)) >= top + 2 * units:
            cell = match
            break
    if cell is None:
        print("floorplan_refusals: no placed cell in the north strip")
        return 1
    moved = "%s+ PLACED ( %s %d ) %s ;" % (cell.group(0)[:cell.group(0).index("+ PLACED")], cell.group(3), top + units, cell.group(5))
    cases["halo"] = (text.replace(cell.group(0), moved, 1), "inside the macro halos")

    cases["strip"] = (re.sub(r"^ROW STRIP_ROW_\d+ .*\n", "", text, flags=re.M), "north strip holds")

    failed = []
    for case, (changed, message) in cases.items():
        if changed == text:
            failed.append("%s: the copy is unchanged" % case)
            continue
        path = os.path.join(args.out, "%s.def" % case)
        open(path, "w").write(changed)
        result = subprocess.run([sys.executable, CHECK, path, "--lef"] + args.lef, capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if message in line]
        verdict = "refused" if result.returncode != 0 and lines else "NOT refused"
        print("floorplan_refusals: %-8s %s%s" % (case, verdict, (": " + lines[0].replace("check_floorplan: ", "")) if lines else ""))
        if verdict != "refused":
            failed.append(case)
        os.remove(path)
    print("floorplan_refusals: %s" % ("FAIL " + ", ".join(failed) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
