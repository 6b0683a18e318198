#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SCALE = 1.25            # peak workload margin
SHARE = 0.70            # of the LEF's DC limit
BUCKET_UM = 10.0
WINDOW_UM = 10.0        # metal wider than twice this counts as twice this wide


class CheckError(Exception):
    pass


def run(command, folder, timeout, environment=None):
    """Output of a command, killing its whole process group on a time-out."""
    try:
        process = subprocess.Popen(command, cwd=folder, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
    except OSError as error:
        raise CheckError(f"{command[0]} did not start: {error}")
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    return process.returncode, output


# TECHNOLOGY LEF
def read_technology(path):
    """Layers in stack order with their type, pitch and DC current limit."""
    layers = []
    current = None
    properties = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS" or words == ["END", "PROPERTYDEFINITIONS"]:
            properties = words[0] == "PROPERTYDEFINITIONS"
            continue
        if properties:
            continue
        if words[0] == "LAYER" and current is None:
            current = {"name": words[1], "type": None, "pitch": None, "limit": None}
        elif words[0] == "END" and current is not None and words[1:2] == [current["name"]]:
            layers.append(current)
            current = None
        elif current is not None and words[0] == "TYPE":
            current["type"] = words[1]
        elif current is not None and words[0] == "PITCH":
            current["pitch"] = float(words[1])
        elif current is not None and words[0] == "DCCURRENTDENSITY":
            if words[1:2] != ["AVERAGE"] or len(words) != 4 or words[3] != ";":
                raise CheckError(f"{path}:{number}: DCCURRENTDENSITY form not read: {line.strip()}")
            current["limit"] = float(words[2])
    layers = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    while layers and layers[0]["type"] != "ROUTING":
        layers.pop(0)
    return layers


# LAYOUT SHAPES
class Shapes:
    def __init__(self):
        self.metal = {}      # (net, layer): {bucket: [rect]}
        self.grid = {}       # the same without the pins of standard cells
        self.vias = {}       # (net, cut layer): {bucket: [via]}
        self.via_list = []

    @staticmethod
    def buckets(x0, y0, x1, y1):
        for i in range(math.floor(x0 / BUCKET_UM), math.floor(x1 / BUCKET_UM) + 1):
            for j in range(math.floor(y0 / BUCKET_UM), math.floor(y1 / BUCKET_UM) + 1):
                yield i, j

    def add_metal(self, net, layer, rect, grid):
        tables = [self.metal.setdefault((net, layer), {})]
        if grid:
            tables.append(self.grid.setdefault((net, layer), {}))
        for bucket in self.buckets(*rect):
            for table in tables:
                table.setdefault(bucket, []).append(rect)

    def on_grid(self, net, layer, x, y):
        table = self.grid.get((net, layer), {})
        return any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                   for rect in self.near(table, x, y, x, y))

    def add_via(self, net, layer, rect, cuts):
        via = {"net": net, "layer": layer, "rect": rect, "cuts": cuts, "current": 0.0}
        self.via_list.append(via)
        table = self.vias.setdefault((net, layer), {})
        for bucket in self.buckets(*rect):
            table.setdefault(bucket, []).append(via)

    def near(self, table, x0, y0, x1, y1):
        found = {}
        for bucket in self.buckets(x0, y0, x1, y1):
            for item in table.get(bucket, []):
                found[id(item)] = item
        return found.values()

    def extent(self, net, layer, x, y, axis):
        """Length of metal through (x, y) along one axis, clipped to the window."""
        table = self.metal.get((net, layer), {})
        position = (x, y)[axis]
        other = (x, y)[1 - axis]
        if axis == 0:
            window = (x - WINDOW_UM, y, x + WINDOW_UM, y)
        else:
            window = (x, y - WINDOW_UM, x, y + WINDOW_UM)
        spans = sorted((max(rect[axis], position - WINDOW_UM), min(rect[axis + 2], position + WINDOW_UM))
                       for rect in self.near(table, *window)
                       if rect[1 - axis] <= other <= rect[3 - axis])
        merged = []
        for start, end in spans:
            if end < start:
                continue
            if merged and start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        for start, end in merged:
            if start <= position <= end:
                return end - start
        return None

    def width(self, net, layer, points):
        """Narrowest cross-section of the metal at the first covered point, and
        whether that point lies on the grid rather than in a cell's own pin."""
        for x, y in points:
            along_x = self.extent(net, layer, x, y, 0)
            along_y = self.extent(net, layer, x, y, 1)
            if along_x is not None and along_y is not None:
                return min(along_x, along_y), self.on_grid(net, layer, x, y)
        return None, False


def dump_shapes(options, nets, folder):
    lefs = options.lef or (os.environ.get("TECH_LEF", "").split() + os.environ.get("SC_LEF", "").split()
                           + os.environ.get("ADDITIONAL_LEFS", "").split())
    if not lefs:
        raise CheckError("no LEF given (--lef, or TECH_LEF, SC_LEF and ADDITIONAL_LEFS)")
    for path in lefs + [options.layout]:
        if not Path(path).is_file():
            raise CheckError(f"missing input {path}")
    output = folder / "supply_shapes.txt"
    if output.exists():
        output.unlink()
    lefs = [str(Path(path).resolve()) for path in lefs]
    environment = dict(os.environ, SUPPLY_LEFS=" ".join(lefs), SUPPLY_DEF=str(Path(options.layout).resolve()),
                       SUPPLY_NETS=" ".join(nets), SUPPLY_SHAPES=str(output))
    command = shlex.split(options.openroad) + ["-exit", "-no_init", str(ROOT / "scripts" / "supply_shapes.tcl")]
    log = folder / "supply_shapes.log"
    returncode, output_text = run(command, folder, options.timeout, environment)
    log.write_text(output_text)
    if returncode != 0 or "supply_shapes: ERROR" in output_text or not output.is_file():
        raise CheckError(f"reading the layout failed, see {log}")

    shapes = Shapes()
    with open(output) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            try:
                if words[0] in ("metal", "cell") and len(words) == 7:
                    shapes.add_metal(words[1], words[2], tuple(float(value) for value in words[3:7]),
                                     words[0] == "metal")
                elif words[0] == "via" and len(words) == 8:
                    shapes.add_via(words[1], words[2], tuple(float(value) for value in words[3:7]), int(words[7]))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"{output}:{number}: unparsed line: {line.strip()}")
    return shapes


# CURRENT FILES
def read_currents(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise CheckError(f"{path}: header is not {','.join(HEADER)}")
        for number, fields in enumerate(reader, 2):
            try:
                if len(fields) != 7:
                    raise ValueError
                row = (fields[0].strip(), float(fields[1]), float(fields[2]),
                       fields[3].strip(), float(fields[4]), float(fields[5]), float(fields[6]))
                if not all(math.isfinite(value) for value in row[1:3] + row[4:7]):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {','.join(fields)}")
            rows.append((number, row))
    if not rows:
        raise CheckError(f"{path} holds no segments")
    return rows


def main():
    parser = argparse.ArgumentParser(
        description="Supply current density from the sign-off current files against the technology LEF.")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files, or a folder holding them")
    parser.add_argument("--layout", default=str(ROOT / "build" / "drs_chip" / "final.def"),
                        help="DEF that the current files were computed on")
    parser.add_argument("--lef", action="append", help="LEF to read with the DEF, technology first (repeatable)")
    parser.add_argument("--tech-lef", default=None, help="LEF whose DCCURRENTDENSITY sets the limits")
    parser.add_argument("--openroad", default="openroad", help="command that reads the layout")
    parser.add_argument("--out", default=str(ROOT / "build" / "scripts" / "current_density"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for reading the layout")
    options = parser.parse_args()

    folder = Path(options.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    try:
        files = []
        for item in options.currents:
            path = Path(item)
            if path.is_dir():
                files += sorted(path.glob("*.current.csv"))
            elif path.is_file():
                files.append(path)
            else:
                raise CheckError(f"missing input {item}")
        if not files:
            raise CheckError("no current files found")
        nets = {}
        for path in files:
            match = re.fullmatch(r"(.+)\.current\.csv", path.name)
            if not match:
                raise CheckError(f"{path} is not named NET.current.csv")
            nets[match.group(1)] = path

        if options.tech_lef is None:
            if "PDK_ROOT" not in os.environ:
                raise CheckError("PDK_ROOT is not set")
            options.tech_lef = str(Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
                                   / "lef" / "sg13g2_tech.lef")
        if not Path(options.tech_lef).is_file():
            raise CheckError(f"missing input {options.tech_lef}")
        layers = read_technology(Path(options.tech_lef))
        by_name = {layer["name"]: layer for layer in layers}
        names = [layer["name"] for layer in layers]
        routing = [layer["name"] for layer in layers if layer["type"] == "ROUTING"]
        missing = [layer["name"] for layer in layers if layer["limit"] is None]
        if missing:
            raise CheckError(f"no DCCURRENTDENSITY for {', '.join(missing)}")

        currents = {net: read_currents(path) for net, path in nets.items()}
        shapes = dump_shapes(options, list(nets), folder)
    except CheckError as error:
        print(f"current_density: ERROR {error}")
        return 1

    # SEGMENTS AND VIAS
    # A wire segment is rated on the narrowest cross-section of the metal at
    # its middle. Inside the pin of a standard cell the solver joins nodes that
    # it has merged, so a segment there can carry rail current through a pin
    # finger. Those segments are reported apart and not judged, because the
    # cell's own metal is the library's to rate.
    worst = {}
    inside_cells = {}
    errors = []

    def record(layer, density, where, table=worst):
        if layer not in table or density > table[layer][0]:
            table[layer] = (density, where)

    for net, rows in currents.items():
        for number, (layer0, x0, y0, layer1, x1, y1, amperes) in rows:
            milliamperes = abs(amperes) * 1000.0 * SCALE
            where = f"{net} ({x0:.2f}, {y0:.2f})"
            if layer0 not in by_name or layer1 not in by_name:
                errors.append(f"{nets[net]}:{number}: unknown layer {layer0 if layer0 not in by_name else layer1}")
                continue
            if layer0 == layer1:
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                width, grid = shapes.width(net, layer0, [middle, (x0, y0), (x1, y1)])
                if width is None or width <= 0:
                    errors.append(f"{nets[net]}:{number}: no {layer0} metal of {net} at the segment {where}")
                    continue
                record(layer0, milliamperes / width, where, worst if grid else inside_cells)
                continue

            # The solver merges vias closer than its node pitch, so the
            # current of a via segment is shared over every via near both of
            # its ends in proportion to their cuts.
            low, high = sorted((routing.index(layer0), routing.index(layer1))) \
                if layer0 in routing and layer1 in routing else (None, None)
            if low is None or high != low + 1:
                errors.append(f"{nets[net]}:{number}: {layer0} to {layer1} is not one via layer")
                continue
            cut = names[names.index(routing[low]) + 1]
            reach = {name: min(10.0, 10.0 * (by_name[name]["pitch"] or 1.0)) for name in (layer0, layer1)}
            table = shapes.vias.get((net, cut), {})
            box = (min(x0, x1) - max(reach.values()), min(y0, y1) - max(reach.values()),
                   max(x0, x1) + max(reach.values()), max(y0, y1) + max(reach.values()))
            candidates = []
            for via in shapes.near(table, *box):
                rect = via["rect"]
                distances = [math.hypot(max(rect[0] - x, 0, x - rect[2]), max(rect[1] - y, 0, y - rect[3]))
                             for x, y in ((x0, y0), (x1, y1))]
                if distances[0] <= reach[layer0] and distances[1] <= reach[layer1]:
                    candidates.append(via)
            if not candidates:
                errors.append(f"{nets[net]}:{number}: no {cut} via of {net} near {where}")
                continue
            cuts = sum(via["cuts"] for via in candidates)
            for via in candidates:
                via["current"] += milliamperes * via["cuts"] / cuts

    for via in shapes.via_list:
        if via["current"] > 0:
            record(via["layer"], via["current"] / via["cuts"],
                   f"{via['net']} ({(via['rect'][0] + via['rect'][2]) / 2:.2f}, "
                   f"{(via['rect'][1] + via['rect'][3]) / 2:.2f})")

    # VERDICT
    for error in errors[:10]:
        print(f"current_density: ERROR {error}")
    if len(errors) > 10:
        print(f"current_density: ERROR and {len(errors) - 10} more segments not matched")
    failed = bool(errors)
    rows = sum(len(rows) for rows in currents.values())
    print(f"current_density: {rows} segments of {', '.join(nets)}, currents times {SCALE:g}, "
          f"limits {SHARE:.0%} of {options.tech_lef}")
    for layer in layers:
        if layer["name"] not in worst:
            continue
        density, where = worst[layer["name"]]
        limit = SHARE * layer["limit"]
        unit = "mA/um" if layer["type"] == "ROUTING" else "mA/cut"
        ratio = density / limit
        verdict = "PASS" if ratio <= 1.0 else "FAIL"
        failed |= ratio > 1.0
        print(f"current_density {layer['name']}: {density:.4g} {unit} at {where}, limit {limit:.4g} {unit}, "
              f"ratio {ratio:.3f}: {verdict}")
    for layer, (density, where) in inside_cells.items():
        print(f"current_density {layer} inside cell pins: {density:.4g} mA/um at {where}, not judged")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
