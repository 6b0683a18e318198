"""Functional patch of a routed layout from the netlists of the old and the new RTL.

Registers, clock gates, pads and macros keep their names between the two
syntheses, while gates and nets do not. Every input pin of these cells is a
compare point. A point whose logic differs between the two synthesized
netlists, judged by simulating both on the same random values of every
register output and macro or pad output, gets the new netlist's fan-in cone.
The result is a Tcl file of lists that eco/patch.tcl applies to the layout
database. New cells and nets take a prefix of their own for each ECO, so that
a second ECO on a patched layout names nothing twice.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

PATTERN_WORDS = 256         # random patterns, 64 a word
MATCH_MARGIN = 64           # least count of ones and of zeros of a reused net
BUFFER_CELL = re.compile(r"sg13g2_buf_\d+$")
CLOCK_TREE_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
TIE_CELLS = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
SCAN_PINS = {"SCD", "SCE"}
ANTENNA_CELL = "sg13g2_antennanp"


# NETLIST
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def base_name(instance):
    """Register name without the synthesis suffix ($_DFF_P_ and the like)."""
    return instance.split("$")[0]


class Netlist:
    def __init__(self, path):
        self.cells = {}                     # instance -> master
        self.pins = {}                      # instance -> {pin: net}
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            keyword = statement.split()[0]
            if keyword in ("wire", "assign", "reg"):
                if keyword == "assign":
                    raise SystemExit(f"cone_patch: assign statements are not handled: {statement[:80]}")
                continue
            if keyword in ("input", "output", "inout"):
                names = statement.split(None, 1)[1]
                names = re.sub(r"\[\d+:\d+\]", "", names)
                target = self.inputs if keyword == "input" else self.outputs
                for name in names.split(","):
                    target.add(clean(name))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"cone_patch: unread statement in {path}: {statement[:120]}")
            master, instance, connections = match.groups()
            instance = clean(instance)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            pins[f"{pin}[{index}]"] = bit.replace(" ", "")
                    continue
                net = clean(net).replace(" ", "")
                if net:
                    pins[pin] = net
            self.cells[instance] = master
            self.pins[instance] = pins


# LIBERTY
class Library:
    """Pin directions and functions of the standard cells; every other cell is a boundary."""

    def __init__(self, paths):
        self.functions = {}                 # master -> {output pin: function}
        self.directions = {}                # master -> {pin: direction}
        self.sequential = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in open(path):
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", stripped)
            if match:
                cell = match.group(1)
                cell_depth = depth
                self.functions.setdefault(cell, {})
                self.directions.setdefault(cell, {})
            elif cell and re.match(r"(ff|latch|statetable)\s*\(", stripped):
                self.sequential.add(cell)
            elif cell and re.match(r"clock_gating_integrated_cell", stripped):
                self.sequential.add(cell)
            match = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", stripped)
            if cell and match:
                pin = match.group(1)
                pin_depth = depth
            if cell and pin:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match:
                    self.directions[cell][pin] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match:
                    self.functions[cell][pin] = match.group(1)
            depth += stripped.count("{") - stripped.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if cell and depth <= cell_depth:
                cell = None

    def combinational(self, master):
        return master in self.functions and master not in self.sequential and bool(self.functions[master]) \
            and master not in TIE_CELLS and not master.startswith("sg13g2_IOPad")

    def direction(self, master, pin):
        """A pin's direction; the bits of a bus take the bus's."""
        pins = self.directions.get(master, {})
        return pins.get(pin, pins.get(pin.split("[")[0]))

    def output_pins(self, master):
        return [pin for pin, direction in self.directions.get(master, {}).items() if direction == "output"]

    def input_pins(self, master):
        return [pin for pin, direction in self.directions.get(master, {}).items() if direction == "input"]


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval("lambda v, mask: (" + expression + ") & mask")


# SIMULATION
class Simulator:
    """Bit-parallel evaluation of a netlist's combinational logic from named leaves."""

    def __init__(self, netlist, library, leaf_values, mask):
        self.netlist = netlist
        self.library = library
        self.leaf_values = leaf_values
        self.mask = mask
        self.driver = {}
        self.values = {}
        self.leaf_sets = {}
        self.compiled = {}
        for instance, master in netlist.cells.items():
            for pin, net in netlist.pins[instance].items():
                if library.direction(master, pin) == "output":
                    self.driver[net] = (instance, pin)

    def leaves(self, net):
        """Names of the leaves in a net's fan-in cone."""
        if net in self.leaf_sets:
            return self.leaf_sets[net]
        driver = self.driver.get(net)
        if driver is None:
            result = frozenset() if net.startswith("1'") else frozenset([f"net:{net}"])
        else:
            instance, pin = driver
            master = self.netlist.cells[instance]
            if master in TIE_CELLS:
                result = frozenset()
            elif self.library.combinational(master):
                result = frozenset().union(*[self.leaves(self.netlist.pins[instance].get(name, "1'b0"))
                                             for name in self.library.input_pins(master)])
            else:
                result = frozenset([self.leaf_key(instance, pin)])
        self.leaf_sets[net] = result
        return result

    def leaf_key(self, instance, pin):
        return f"{base_name(instance)}:{pin}"

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        if net not in self.driver:
            key = f"net:{net}"
        else:
            instance, pin = self.driver[net]
            master = self.netlist.cells[instance]
            if master in TIE_CELLS:
                result = self.mask if TIE_CELLS[master] else 0
                self.values[net] = result
                return result
            if self.library.combinational(master):
                function = self.library.functions[master][pin]
                compiled = self.compiled.get(function)
                if compiled is None:
                    compiled = self.compiled[function] = compile_function(function)
                inputs = {name: self.value(self.netlist.pins[instance].get(name, "1'b0"))
                          for name in self.library.input_pins(master)}
                result = compiled(inputs, self.mask)
                self.values[net] = result
                return result
            key = self.leaf_key(instance, pin)
        if key not in self.leaf_values:
            self.leaf_values[key] = random.getrandbits(64 * PATTERN_WORDS)
        self.values[net] = self.leaf_values[key]
        return self.values[net]


def compare_points(netlist, library):
    """Input pins of registers, clock gates, pads and macros, keyed by base name and pin."""
    points = {}
    for instance, master in netlist.cells.items():
        if library.combinational(master) or master in TIE_CELLS:
            continue
        if master.startswith("bondpad") or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        for pin, net in netlist.pins[instance].items():
            direction = library.direction(master, pin)
            if direction is None and master in library.directions:
                continue
            if direction == "output" or pin in SCAN_PINS or pin.startswith("CLK") or pin in ("A_CLK", "B_CLK"):
                continue
            if master == "sg13g2_slgcp_1" and pin == "CLK":
                continue
            points.setdefault(f"{base_name(instance)}:{pin}", []).append((instance, pin, net))
    return points


# LAYOUT PATCH
class Patch:
    def __init__(self, old, new, layout, library, prefix):
        self.old, self.new, self.layout, self.library = old, new, layout, library
        self.prefix = prefix
        self.layout_driver = {}
        self.layout_loads = defaultdict(list)
        for instance, master in layout.cells.items():
            for pin, net in layout.pins[instance].items():
                if library.direction(master, pin) == "output":
                    self.layout_driver[net] = (instance, pin)
                else:
                    self.layout_loads[net].append((instance, pin))
        self.layout_by_base = defaultdict(list)
        self.layout_copies = defaultdict(list)
        for instance in layout.cells:
            self.layout_by_base[base_name(instance)].append(instance)
            match = re.match(r"(.*)_leaf_\d+$", instance)
            if match:
                self.layout_copies[match.group(1)].append(instance)
        self.new_driver = {}
        for instance, master in new.cells.items():
            for pin, net in new.pins[instance].items():
                if library.direction(master, pin) == "output":
                    self.new_driver[net] = (instance, pin)
        self.reuse = {}                     # signature -> layout net of the old logic
        self.reused = set()
        self.new_sim = None
        self.layout_sim = None
        self.cells = {}                     # new layout cell -> master
        self.connections = []               # (instance, pin, kind, value)
        self.nets = {}                      # new netlist net -> layout net name
        self.tie_count = 0

    def layout_instances(self, instance):
        """The layout's cells for a register, clock gate, pad or macro of the new netlist, copies included."""
        base = base_name(instance)
        found = list(self.layout_by_base.get(base, []))
        found += self.layout_copies.get(base, [])
        # tie cells of the layout carry their register's name with a number
        return [name for name in found if self.layout.cells[name] not in TIE_CELLS
                and not self.library.combinational(self.layout.cells[name])]

    def leaf_net(self, instance, pin):
        """The layout net that a boundary cell's output drives, or None for a new register."""
        for candidate in self.layout_by_base.get(base_name(instance), []):
            net = self.layout.pins[candidate].get(pin)
            if net:
                return net
        return None

    def copy_net(self, net):
        """Layout signal for a net of the new netlist, copying its cone as needed."""
        if net in self.nets:
            return self.nets[net]
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"cone_patch: constant {net} reaches a copied pin")
        driver = self.new_driver.get(net)
        if driver is None:
            raise SystemExit(f"cone_patch: net {net} of the new netlist has no driver")
        instance, pin = driver
        master = self.new.cells[instance]
        named = not re.match(r"_\d+_$", instance) and instance in self.layout.cells
        if self.library.combinational(master) and not named and self.new_sim is not None:
            reused = None
            for candidate in self.reuse.get(self.new_sim.value(net), []):
                if self.layout_sim.leaves(candidate) == self.new_sim.leaves(net):
                    reused = candidate
                    break
            if reused is not None:
                self.reused.add(reused)
                self.nets[net] = ("root", reused)
                return self.nets[net]
        if self.library.combinational(master) and not named:
            name = self.prefix + instance.strip("_").replace(".", "_")
            layout_net = self.prefix + net.strip("_")
            self.nets[net] = ("new", layout_net)
            self.cells[name] = master
            self.connections.append((name, pin, "new", layout_net))
            for input_pin in self.library.input_pins(master):
                source = self.new.pins[instance].get(input_pin)
                self.connect_input(name, input_pin, source)
            return self.nets[net]
        existing = self.leaf_net(instance, pin)
        if existing is not None:
            self.nets[net] = ("root", existing)
        else:
            self.nets[net] = ("new", self.new_register_net(instance, pin, net))
        return self.nets[net]

    def new_register_net(self, instance, pin, net):
        name = net if net not in self.layout_driver and net not in self.layout_loads else self.prefix + net
        return name

    def connect_input(self, instance, pin, source):
        driver = self.new_driver.get(source)
        if driver and self.new.cells[driver[0]] in TIE_CELLS:
            self.tie(instance, pin, self.new.cells[driver[0]])
        elif source in ("1'b0", "1'b1"):
            self.tie(instance, pin, "sg13g2_tiehi" if source == "1'b1" else "sg13g2_tielo")
        else:
            kind, value = self.copy_net(source)
            self.connections.append((instance, pin, kind, value))

    def tie(self, instance, pin, master):
        self.tie_count += 1
        name = f"{self.prefix}tie_{self.tie_count}"
        output = "L_HI" if master == "sg13g2_tiehi" else "L_LO"
        self.cells[name] = master
        self.connections.append((name, output, "new", name + "_net"))
        self.connections.append((instance, pin, "new", name + "_net"))


def sweep(patch, disconnect):
    """Cells of the layout that drive nothing once the changed pins leave their old nets."""
    layout, library = patch.layout, patch.library
    gone_pins = set(disconnect)
    removed = []
    removed_set = set()
    queue = [layout.pins[instance][pin] for instance, pin in disconnect if pin in layout.pins[instance]]
    ports = layout.inputs | layout.outputs
    while queue:
        net = queue.pop()
        if re.sub(r"\[\d+\]$", "", net) in ports or net not in patch.layout_driver or net in patch.reused:
            continue
        loads = [load for load in patch.layout_loads.get(net, [])
                 if load not in gone_pins and load[0] not in removed_set]
        if any(layout.cells[instance] != ANTENNA_CELL for instance, pin in loads):
            continue
        instance, pin = patch.layout_driver[net]
        master = layout.cells[instance]
        if instance in removed_set or not (library.combinational(master) or master in TIE_CELLS):
            continue
        for diode, diode_pin in loads:
            if diode not in removed_set:
                removed.append(diode)
                removed_set.add(diode)
        removed.append(instance)
        removed_set.add(instance)
        for input_pin, input_net in layout.pins[instance].items():
            if library.direction(master, input_pin) != "output":
                queue.append(input_net)
    return removed


def clock_source(netlist, library, driver_of, net):
    """The first cell ahead of a clock pin that is not a buffer or an inverter, as a base key."""
    seen = 0
    while net in driver_of and seen < 64:
        instance, pin = driver_of[net]
        master = netlist.cells[instance]
        if CLOCK_TREE_CELL.match(master):
            inputs = library.input_pins(master)
            net = netlist.pins[instance].get(inputs[0])
            seen += 1
            continue
        name = re.sub(r"_leaf_\d+$", "", instance)
        return f"{name}:{pin}"
    return f"net:{net}"


def write_frozen(path, removed_cells, new_flops, change):
    with open(path, "w") as out:
        out.write("# generated by eco/cone_patch.py: the cells that the functional patch removes\n")
        out.write("# from the layout it starts from, and its new registers, which are new clock sinks\n")
        out.write("[frozen]\nexcept = [\n")
        out.write("    # the old fan-in cones of the changed registers and pins, which drive nothing once\n")
        out.write("    # the new cones take their pins\n")
        for instance in sorted(removed_cells):
            out.write(f'    "{instance}",\n')
        out.write(f"    # the new registers of the {change}, each a new sink of the clock tree\n")
        for instance in new_flops:
            escaped = instance.replace("[", "\\\\[").replace("]", "\\\\]")
            out.write(f'    "{escaped}",\n')
        out.write("]\n")


def tcl_list(items):
    def word(value):
        value = str(value)
        return "{" + value + "}" if re.search(r"[\s\[\]$\\{}\";]", value) or value == "" else value
    return " ".join(word(item) for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist synthesized from the old RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--layout", required=True, help="netlist of the layout to patch")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scan-map", nargs="+", required=True, help="plain and scan flop pairs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frozen-out", help="the except list of the sign-off configuration's [frozen] table")
    parser.add_argument("--cells-out", help="names of the new cells, one a line")
    parser.add_argument("--prefix", default="eco_", help="first part of the name of every new cell and net")
    parser.add_argument("--change", default="re-centring", help="the change, as the except list names it")
    args = parser.parse_args()
    random.seed(args.seed)

    library = Library(args.lib)
    old = Netlist(args.old)
    new = Netlist(args.new)
    layout = Netlist(args.layout)
    scan_map = dict(zip(args.scan_map[0::2], args.scan_map[1::2]))

    # CHANGED POINTS
    mask = (1 << (64 * PATTERN_WORDS)) - 1
    leaves = {}
    old_sim = Simulator(old, library, leaves, mask)
    new_sim = Simulator(new, library, leaves, mask)
    old_points = compare_points(old, library)
    new_points = compare_points(new, library)
    changed, added = [], []
    old_outputs = {f"{base_name(instance)}:{pin}" for instance, master in old.cells.items()
                   for pin in old.pins[instance] if library.direction(master, pin) == "output"}
    new_leaves = {f"{base_name(instance)}:{pin}" for instance, master in new.cells.items()
                  for pin in new.pins[instance] if library.direction(master, pin) == "output"} - old_outputs
    for key, entries in sorted(new_points.items()):
        instance, pin, net = entries[0]
        if key not in old_points:
            added.append(key)
            continue
        old_net = old_points[key][0][2]
        if new_sim.leaves(net) & new_leaves or new_sim.value(net) != old_sim.value(old_net):
            changed.append(key)
    removed = sorted(key for key in old_points if key not in new_points)
    old_names = {base_name(name) for name in old.cells}
    new_names = {base_name(name) for name in new.cells}
    new_registers = sorted({base_name(instance) for instance, master in new.cells.items()
                            if master in library.sequential and master != "sg13g2_slgcp_1"
                            and base_name(instance) not in old_names})
    removed_registers = sorted({base_name(instance) for instance, master in old.cells.items()
                                if master in library.sequential and master != "sg13g2_slgcp_1"
                                and base_name(instance) not in new_names})
    for register in removed_registers:
        print(f"cone_patch: register {register} is gone from the new netlist")
    if removed_registers:
        raise SystemExit("cone_patch: removed registers are not handled")

    patch = Patch(old, new, layout, library, args.prefix)

    # OLD LOGIC TO REUSE
    # A net of the new cones whose values equal those of a net of the layout,
    # simulated on the same leaf values, is taken from the layout instead of
    # copied. The layout is simulated itself, because its repairs moved
    # inversions between nets that kept their synthesized names. Nets that
    # the random values leave nearly constant are never matched, a match must
    # also read the same leaves, since a function that differs from another
    # only on rare values can agree on every random one, and nets that a cell
    # drives come before buffered copies. Sign-off's equivalence proof checks
    # the result.
    layout_sim = Simulator(layout, library, leaves, mask)
    bits = 64 * PATTERN_WORDS
    for buffered in (False, True):
        for net, (instance, pin) in layout_sim.driver.items():
            master = layout.cells[instance]
            if not library.combinational(master) or bool(BUFFER_CELL.match(master) or "dlygate" in master) != buffered:
                continue
            value = layout_sim.value(net)
            ones = bin(value).count("1")
            if MATCH_MARGIN <= ones <= bits - MATCH_MARGIN:
                patch.reuse.setdefault(value, []).append(net)
    patch.new_sim = new_sim
    patch.layout_sim = layout_sim

    # NEW REGISTERS
    new_flops = []
    for instance, master in sorted(new.cells.items()):
        if base_name(instance) not in new_registers:
            continue
        if master not in scan_map:
            raise SystemExit(f"cone_patch: new register {instance} is a {master}, which has no scan twin")
        patch.cells[instance] = scan_map[master]
        new_flops.append(instance)
        for pin in library.output_pins(master):
            net = new.pins[instance].get(pin)
            if net:
                layout_net = patch.new_register_net(instance, pin, net)
                patch.nets[net] = ("new", layout_net)
                patch.connections.append((instance, pin, "new", layout_net))

    # CONES OF CHANGED AND NEW POINTS
    disconnect = []
    for key in changed + added:
        instance, pin, net = new_points[key][0]
        if instance in new_flops:
            targets = [instance]
        else:
            targets = patch.layout_instances(instance)
            if not targets:
                raise SystemExit(f"cone_patch: no layout cell for {key}")
            for target in targets:
                disconnect.append((target, pin))
        for target in targets:
            patch.connect_input(target, pin, net)

    removed_cells = sweep(patch, disconnect)

    # CLOCKS OF NEW REGISTERS
    new_clock_driver = dict(patch.new_driver)
    layout_sources = defaultdict(list)
    for net, loads in patch.layout_loads.items():
        flops = [load for load in loads if load[1] == "CLK" and layout.cells[load[0]] in library.sequential
                 and layout.cells[load[0]] != "sg13g2_slgcp_1"]
        if flops:
            source = clock_source(layout, library, patch.layout_driver, net)
            layout_sources[source].append((net, len(loads)))
    clocks = []
    for instance in new_flops:
        source = clock_source(new, library, new_clock_driver, new.pins[instance]["CLK"])
        candidates = layout_sources.get(source)
        if not candidates:
            raise SystemExit(f"cone_patch: no leaf clock net in the layout for {instance} ({source})")
        clocks.append((instance, source, [net for net, loads in candidates]))

    with open(args.out, "w") as out:
        out.write("# generated by eco/cone_patch.py: the functional patch, as lists for eco/patch.tcl\n")
        out.write(f"# compare points: {len(new_points)} in the new netlist, {len(changed)} changed, {len(added)} new, "
                  f"{len(removed)} gone\n")
        out.write("set eco_changed_points [list \\\n")
        for key in changed:
            out.write(f"    {{{key}}} \\\n")
        out.write("]\nset eco_disconnect [list \\\n")
        for target, pin in disconnect:
            out.write(f"    [list {tcl_list([target, pin])}] \\\n")
        out.write("]\nset eco_cells [list \\\n")
        for name, master in sorted(patch.cells.items()):
            out.write(f"    [list {tcl_list([name, master])}] \\\n")
        out.write("]\nset eco_connections [list \\\n")
        for instance, pin, kind, value in patch.connections:
            out.write(f"    [list {tcl_list([instance, pin, kind, value])}] \\\n")
        out.write("]\nset eco_removed_cells [list \\\n")
        for instance in removed_cells:
            out.write(f"    {{{instance}}} \\\n")
        out.write("]\nset eco_new_flops [list \\\n")
        for instance in new_flops:
            out.write(f"    {{{instance}}} \\\n")
        out.write("]\nset eco_clocks [list \\\n")
        for instance, source, nets in clocks:
            out.write(f"    [list {tcl_list([instance, source])} [list {tcl_list(nets)}]] \\\n")
        out.write("]\n")

    if args.frozen_out:
        write_frozen(args.frozen_out, removed_cells, new_flops, args.change)
    if args.cells_out:
        with open(args.cells_out, "w") as out:
            out.write("".join(f"{name}\n" for name in sorted(patch.cells)))

    print(f"cone_patch: {len(new_points)} compare points, {len(changed)} changed, {len(added)} new, {len(removed)} gone")
    for key in changed:
        print(f"  changed {key}")
    print(f"cone_patch: {len(new_flops)} new registers, {len(patch.cells) - len(new_flops)} new cells "
          f"({patch.tie_count} tie cells), {len(patch.reused)} old nets reused, {len(disconnect)} pins reconnected, "
          f"{len(removed_cells)} cells removed")


if __name__ == "__main__":
    main()
