#!/usr/bin/env python3
"""Holds a placed or routed DEF and the flow's settings to the floorplan and
scan targets of the plan."""
import argparse
import os
import re
import sys

# PLAN TARGETS
UTILIZATION_MIN = 53.0          # percent, set at the floorplan
UTILIZATION_MAX = 65.0          # percent, after repair buffers
ASPECT_TOLERANCE = 0.02         # near-square core
HALO = 40.0                     # um around every macro edge but row 4's top
FROZEN_CORE = (1999.68, 1999.62)   # um, the outline fixed at RTL freeze
FROZEN_DIE = (2730.24, 2732.94)
OUTLINE_TOLERANCE = 0.005       # um
ROW_HEIGHT = 3.78
STRIP_ROWS = 12                 # full-width rows above row 4, 45.36 um
ROW4_TOP_HALO = 2.0             # um over row 4's top edge, which has no pins
ROW4_DEPTH = (STRIP_ROWS * ROW_HEIGHT + ROW4_TOP_HALO,
              STRIP_ROWS * ROW_HEIGHT + ROW4_TOP_HALO + ROW_HEIGHT)  # row 4's top under the core edge
CHAINS = 4
CHAIN_SPREAD = 1                # flops between the longest and shortest chain
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
ORIENT_BY_ROW = ["FS", "N", "FS", "N"]   # MX, R0, MX, R0 from south to north
MACROS_BY_ROW = [
    {"history_sram0": 1, "history_sram1": 1},
    {"history_sram2": 1, "history_sram3": 1},
    {"coefficient_sram": 1, "replica_sram": 1, "bin_sram_*_low": 1},
    {"bin_sram_*_high": 2, "bin_sram_*_low": 1},
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units, "rows": [], "components": {}, "nets": {}, "routed_layers": set()}
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            design["components"][name] = (master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        else:
            design["components"][name] = (master, None, None, None)
    # Nets of the pad side are special nets; supply nets are left out
    for start, end in (("\nSPECIALNETS", "END SPECIALNETS"), ("\nNETS", "END NETS")):
        section = text[text.index(start):text.index(end)]
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
            name, rest = match.groups()
            if name in SUPPLY_PADS.values():
                continue
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
            if start == "\nNETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", rest):
                    design["routed_layers"].add(layer)
    return design


def unescape(name):
    return name.replace("\\", "")


def pad_order(rst_path):
    """Pad order per edge from the specification's pad table."""
    text = open(rst_path).read()
    table = text[text.index("Pads\n----"):text.index("Signal ports")]
    order = {}
    for edge in ("west", "east", "north", "south"):
        match = re.search(r"\* - %s\n\s+- (.*?)(?=\n   \* - |\n\n)" % edge, table, re.S)
        items = []
        for token in re.split(r",\s*", " ".join(match.group(1).split())):
            ranged = re.match(r"``(\w+)\[(\d+)\]`` to ``\w+\[(\d+)\]``", token)
            if ranged:
                base, first, last = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
                items += ["%s[%d]" % (base, bit) for bit in range(first, last + 1)]
            else:
                items.append(token.strip("`"))
        order[edge] = items
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    args = parser.parse_args()
    errors = []
    design = read_def(args.def_file)
    sizes = lef_sizes(args.lef)
    components = design["components"]

    # CORE AND UTILIZATION
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + sizes.get("CoreSite", (0, 3.78))[1])
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    cell_area = macro_area = 0.0
    macros = {}
    cells = []
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            errors.append("no LEF size for %s" % master)
            continue
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13_"):
            macro_area += width * height
            macros[unescape(name)] = (master, x, y, orient, width, height)
        elif master.startswith("sg13g2_") and not re.match(r"sg13g2_(IOPad|Corner|Filler\d|fill_|decap_)", master) \
                and not master.startswith("bondpad"):
            cell_area += width * height
            if orient in ("FS", "S", "FN", "N"):
                cells.append((x, y, width, height))
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    aspect = core_height / core_width
    print("core %.1f x %.1f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" %
          (core_width, core_height, cell_area, macro_area, utilization))
    if not UTILIZATION_MIN - 0.5 <= utilization <= UTILIZATION_MAX:
        errors.append("utilization %.1f%% outside %.0f to %.0f%%" % (utilization, UTILIZATION_MIN, UTILIZATION_MAX))
    if abs(aspect - 1.0) > ASPECT_TOLERANCE:
        errors.append("core aspect %.3f is not near square" % aspect)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", open(args.def_file).read())
    die_width = (int(die.group(3)) - int(die.group(1))) / design["units"]
    die_height = (int(die.group(4)) - int(die.group(2))) / design["units"]
    print("die %.2f x %.2f um" % (die_width, die_height))
    for what, built, frozen in (("core", (core_width, core_height), FROZEN_CORE),
                                ("die", (die_width, die_height), FROZEN_DIE)):
        if any(abs(a - b) > OUTLINE_TOLERANCE for a, b in zip(built, frozen)):
            errors.append("%s %.2f x %.2f um differs from the frozen %.2f x %.2f um" % ((what,) + built + frozen))

    # MACRO ROWS AND ORIENTATION
    if len(macros) != 10:
        errors.append("%d macros, not 10" % len(macros))
    ordered = sorted(macros.items(), key=lambda item: item[1][2] + item[1][5] / 2)
    start = 0
    for row, count in enumerate([2, 2, 3, 3]):
        members = ordered[start:start + count]
        start += count
        for pattern, expected in MACROS_BY_ROW[row].items():
            found = sum(1 for name, _ in members if re.search(pattern.replace("*", r"\w+"), name))
            if found != expected:
                errors.append("macro row %d holds %d of %s, not %d" % (row + 1, found, pattern, expected))
        for name, (master, x, y, orient, width, height) in members:
            if orient != ORIENT_BY_ROW[row]:
                errors.append("macro %s in row %d is %s, not %s (pins must face the channel)" %
                              (name, row + 1, orient, ORIENT_BY_ROW[row]))
    if ordered and abs(ordered[0][1][2] - core[1]) > 4.0:
        errors.append("row 1 does not sit on the south core edge")
    # Row 4 stands under the north strip: its top at the planned depth under
    # the core edge, and full-width rows above it
    row4_top = max((m[2] + m[5] for _, m in ordered[-3:]), default=core[3])
    depth = core[3] - row4_top
    print("row 4's top %.2f um under the core edge" % depth)
    if not ROW4_DEPTH[0] - 0.01 <= depth <= ROW4_DEPTH[1] + 0.01:
        errors.append("row 4's top is %.2f um under the core edge, not %.2f to %.2f um" % ((depth,) + ROW4_DEPTH))
    strip = [r for r in rows if r[1] >= row4_top + ROW4_TOP_HALO - 0.01
             and abs(r[0] - core[0]) < 0.01 and abs(r[2] - core_width) < 0.01]
    print("north strip: %d full-width rows" % len(strip))
    if len(strip) < STRIP_ROWS:
        errors.append("north strip holds %d full-width rows, not %d" % (len(strip), STRIP_ROWS))

    # HALOS
    intruders = 0
    row4 = {name for name, _ in ordered[-3:]}
    for name, (mx, my, mw, mh) in [(name, (m[1], m[2], m[4], m[5])) for name, m in macros.items()]:
        top_halo = ROW4_TOP_HALO if name in row4 else HALO
        left, bottom, right, top = mx - HALO, my - HALO, mx + mw + HALO, my + mh + top_halo
        for (x, y, width, height) in cells:
            if x < right - 0.01 and x + width > left + 0.01 and y < top - 0.01 and y + height > bottom + 0.01:
                intruders += 1
    if intruders:
        errors.append("%d cells inside the macro halos (%.0f um, %.0f um over row 4)" % (intruders, HALO, ROW4_TOP_HALO))

    # PAD ORDER
    port_pad = {}
    for net, pins in design["nets"].items():
        pin_ports = [pin for inst, pin in pins if inst == "PIN"]
        pads = [inst for inst, pin in pins if pin == "pad" and components.get(inst, ("",))[0].startswith("sg13g2_IOPad")]
        for port in pin_ports:
            for pad in pads:
                port_pad[unescape(port)] = pad
    edges = {"west": [], "east": [], "north": [], "south": []}
    for name, (master, x, y, orient) in components.items():
        if not master.startswith("sg13g2_IOPad"):
            continue
        width, height = sizes[master]
        if orient in ("N", "FN") and y < die_height / 2:
            edges["south"].append((x, name))
        elif orient in ("S", "FS"):
            edges["north"].append((x, name))
        elif x < die_width / 2:
            edges["west"].append((y, name))
        else:
            edges["east"].append((y, name))
    for edge, expected in pad_order(args.interface).items():
        placed = [name for _, name in sorted(edges[edge])]
        labels = []
        for name in placed:
            master = components[name][0]
            if master in SUPPLY_PADS:
                labels.append(SUPPLY_PADS[master])
            else:
                labels.append(next((port for port, pad in port_pad.items() if pad == name), name))
        if labels != expected:
            errors.append("%s edge pads %s, not %s" % (edge, labels, expected))

    # SCAN CHAINS
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    net_pins = design["nets"]
    scan_flops = {name for name, (master, *_rest) in components.items() if re.match(r"sg13g2_sdf", master)}
    lengths = []
    seen = set()
    for chain in range(CHAINS):
        net = pin_net.get(("u_pad_scan_in_%d" % chain, "p2c"))
        length = 0
        last = None
        for _ in range(len(scan_flops) + 1):
            # Follow the net, through buffers and inverters that repair
            # put in, to the next SCD pin or the scan-out pad
            frontier, visited, found, done = [net], set(), None, False
            while frontier and not found and not done:
                current = frontier.pop()
                if current is None or current in visited:
                    continue
                visited.add(current)
                for inst, pin in net_pins.get(current, []):
                    if (inst, pin) == ("u_pad_scan_out_%d" % chain, "c2p"):
                        done = True
                    elif pin == "SCD":
                        found = inst
                    elif pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", components.get(inst, ("",))[0]):
                        frontier.append(pin_net.get((inst, "X"), pin_net.get((inst, "Y"))))
            if done and not found:
                break
            if not found:
                errors.append("chain %d breaks after %d flops" % (chain, length))
                break
            if found in seen:
                errors.append("chain %d loops at %s" % (chain, found))
                break
            seen.add(found)
            length += 1
            last = found
            net = pin_net.get((found, "Q"))
        if last and re.search(r"sync\w*\.stage\\?\[0\\?\]|u_core_reset\.stage\\?\[0\\?\]", last):
            errors.append("chain %d ends on the synchronizer stage %s" % (chain, unescape(last)))
        lengths.append(length)
    print("scan chains: %s flops, %d scan flops in all" % (lengths, len(scan_flops)))
    if sum(lengths) != len(scan_flops):
        errors.append("chains hold %d of %d scan flops" % (sum(lengths), len(scan_flops)))
    if lengths and max(lengths) - min(lengths) > CHAIN_SPREAD:
        errors.append("chains are not balanced: %s" % lengths)

    # ROUTING LAYERS
    layers = [os.environ.get("MIN_ROUTING_LAYER"), os.environ.get("MAX_ROUTING_LAYER")]
    if layers != [SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]]:
        errors.append("flow routes signals on %s to %s, not %s to %s" % (layers[0], layers[1], SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))
    stray = sorted(layer for layer in design["routed_layers"] if layer not in SIGNAL_LAYERS and not layer.startswith("Via"))
    if stray:
        errors.append("signal wires on %s" % ", ".join(stray))

    for error in errors:
        print("check_floorplan: %s" % error)
    print("check_floorplan: %s" % ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
