#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from pathlib import Path

# TARGETS
# Registers that load a host memory command at its accept edge, and the clock
# gate whose enable is the accept itself. The command then meets the
# datapath's reads at the request registers of the coefficient SRAM and at
# the pin registers of the replica and coefficient wrappers.
REGISTER_SCOPE = "u_core.u_registers"
WRAPPER_PINS = ["macro_enable", "macro_write", "macro_address", "macro_write_data"]
ACCEPT_REGISTERS = {
    REGISTER_SCOPE: ["memory_busy", "memory_read", "host_write", "replica_request", "coefficient_request",
                     "bin_request", "host_address", "host_write_data", "bin_bank"],
    "u_core.u_polyphase_bank": ["sram_enable", "sram_write", "sram_address", "sram_write_data"],
    "u_core.u_dechirp.u_replica_sram": WRAPPER_PINS,
    "u_core.u_polyphase_bank.u_coefficient_sram": WRAPPER_PINS,
}
ACCEPT_GATES = ["u_host_gate"]

# Handshake registers of the units that take the host request to an SRAM
HANDSHAKE_REGISTERS = {
    "u_core.u_polyphase_bank": ["host_busy", "host_delay", "host_acknowledge"],
    "u_core.u_dechirp": ["host_busy", "host_delay"],
    "u_core.u_sliding_dft": ["host_busy", "host_delay"],
}

STATE_GROUPS = ("ff", "latch", "statetable", "memory")


class CheckError(Exception):
    pass


# LIBERTY
# The SRAM views end some attributes at the line without a semicolon
LIBERTY_TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)[ \t]*:[ \t]*("[^"]*"|[^;{}"\n]*?)[ \t]*(?:;|(?=\n)|(?=\}))'
                           r'|(\w+)\s*\(([^)]*)\)[ \t]*(?:;|(?=\n)|(?=\})))')


def read_liberty(path, cells):
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    pin = None
    state = None
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}: unparsed Liberty text at line {line}")
        position = match.end()
        kinds = [kind for kind, _ in stack]
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"pins": {}, "buses": {}, "state": [], "test_state": [],
                                               "gating": False})
            elif cell is None:
                continue
            elif kind == "pin":
                if "test_cell" in kinds:
                    continue
                pin = cell["pins"].setdefault(name, {"direction": None, "function": None, "enable": False})
                bus = [bus for group, bus in stack if group == "bus"]
                if bus:
                    pin["direction"] = cell["buses"].get(bus[0])
            elif kind in STATE_GROUPS:
                state = {"kind": kind}
                (cell["test_state"] if "test_cell" in kinds else cell["state"]).append(state)
        elif match.group(3):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
            elif kind == "pin":
                pin = None
            elif kind in STATE_GROUPS:
                state = None
        elif match.group(4) and cell is not None:
            attribute = match.group(4)
            value = match.group(5).strip().strip('"')
            if state is not None and stack[-1][0] == state["kind"]:
                state[attribute] = value
            elif pin is not None and stack[-1][0] == "pin":
                if attribute in ("direction", "function"):
                    pin[attribute] = value
                elif attribute == "clock_gate_enable_pin":
                    pin["enable"] = value == "true"
            elif stack[-1][0] == "bus" and attribute == "direction":
                cell["buses"][stack[-1][1]] = value
            elif stack[-1][0] == "cell" and attribute == "clock_gating_integrated_cell":
                cell["gating"] = True
    if stack:
        raise CheckError(f"{path}: unbalanced braces")
    return cells


# BOOLEAN FUNCTIONS
# Liberty's operators: ! and ' for not, * & and a space for and, ^ for
# exclusive or, + and | for or
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&^+|()])")


def parse_function(text):
    tokens = []
    position = 0
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise CheckError(f"unparsed Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def conjunction():
        node = negation()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, negation())
        return node

    def negation():
        if peek() == "!":
            take()
            return ("not", negation())
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            node = ("var", token)
        else:
            raise CheckError(f"unparsed Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = either()
    if peek() is not None:
        raise CheckError(f"unparsed Liberty function '{text}'")
    return node


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def evaluate(node, values):
    """0 or 1, or None where an unknown input decides"""
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values.get(node[1])
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


def deciding_inputs(node, known):
    """Inputs that can still change the function with the known inputs held"""
    unknown = sorted(variables(node) - set(known))
    if len(unknown) > 12:
        return unknown
    deciding = []
    for name in unknown:
        others = [other for other in unknown if other != name]
        for values in itertools.product((0, 1), repeat=len(others)):
            assignment = dict(known)
            assignment.update(zip(others, values))
            assignment[name] = 0
            low = evaluate(node, assignment)
            assignment[name] = 1
            if low != evaluate(node, assignment):
                deciding.append(name)
                break
    return deciding


# NETLIST
NETLIST_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{};,.:=#])")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"unparsed netlist text at line {line}: {text[position:position + 40]!r}")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def plain_name(token):
    """An escaped identifier without its backslash and the escapes of the layout writer"""
    if token.startswith("\\"):
        return re.sub(r"\\(.)", r"\1", token[1:])
    return token


class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}
        try:
            self.tokens = tokenize(path.read_text())
        except OSError as error:
            raise CheckError(f"{path}: {error.strerror}")
        self.position = 0
        modules = []
        while self.peek() is not None:
            self.take("module")
            name = plain_name(self.take())
            modules.append(name)
            if name == top:
                self.module()
            else:
                self.skip_module()
            self.take("endmodule")
        if top not in modules:
            raise CheckError(f"{path} has no module {top}")
        if len(modules) > 1:
            raise CheckError(f"{path} is not flat: modules {', '.join(modules)}")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError("netlist ends inside a statement")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def skip_module(self):
        while self.peek() not in ("endmodule", None):
            self.position += 1

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    raise CheckError("netlist: ANSI port lists are not read")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word is None:
                raise CheckError("netlist: no endmodule")
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            elif re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", word):
                self.instance()
            else:
                raise CheckError(f"netlist: statement starting with '{word}' is not read")

    def declaration(self):
        kind = self.take()
        if kind != "wire" and self.peek() == "wire":
            self.take()
        bits = self.range()
        while True:
            name = plain_name(self.take())
            if bits:
                self.ranges[name] = bits
            if kind != "wire":
                self.ports[name] = (kind, bits)
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    @staticmethod
    def span(msb, lsb):
        return range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)

    def bits(self):
        """One connection as a list of nets, most significant first"""
        token = self.take()
        if token == "{":
            result = []
            while True:
                result += self.bits()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return result
        if "'" in token:
            match = re.fullmatch(r"(\d*)'[sS]?([bBhH])([0-9a-fA-F_]+)", token)
            if not match:
                raise CheckError(f"netlist: constant {token} is not read")
            digits = match.group(3).replace("_", "")
            if match.group(2) in "hH":
                digits = "".join(format(int(digit, 16), "04b") for digit in digits)
            width = int(match.group(1)) if match.group(1) else len(digits)
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
        name = plain_name(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return [f"{name}[{bit}]" for bit in self.span(msb, lsb)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in self.ranges:
            return [f"{name}[{bit}]" for bit in self.span(*self.ranges[name])]
        return [name]

    def assignment(self):
        self.take("assign")
        left = self.bits()
        self.take("=")
        right = self.bits()
        self.take(";")
        if len(left) != len(right):
            raise CheckError(f"netlist: assign of unequal widths to {left[0]}")
        for target, source in zip(left, right):
            self.alias[target] = source

    def instance(self):
        cell = plain_name(self.take())
        if self.peek() == "#":
            raise CheckError(f"netlist: parameters on an instance of {cell} are not read")
        name = plain_name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = plain_name(self.take())
            self.take("(")
            nets = [] if self.peek() == ")" else self.bits()
            self.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise CheckError(f"netlist: instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


# DESIGN GRAPH
class Design:
    def __init__(self, netlist, cells, constants, loads_only):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.functions = {}
        self.constant = {}

        for port, (direction, bits) in netlist.ports.items():
            names = [port] if bits is None else [f"{port}[{bit}]" for bit in Netlist.span(*bits)]
            for bit in names:
                net = netlist.resolve(bit)
                if direction == "input":
                    self.add_driver(net, ("port", bit))

        for name, (cell, pins) in netlist.instances.items():
            if cell not in cells:
                if pins and cell not in loads_only:
                    raise CheckError(f"{name}: cell {cell} has no Liberty view")
                continue
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if self.direction(cell, pin, name) == "output":
                    self.add_driver(net, ("cell", name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

        for port, value in constants.items():
            if port not in netlist.ports or netlist.ports[port][0] != "input":
                raise CheckError(f"no input port {port} to hold at {value}")
            self.constant[netlist.resolve(port)] = value
        self.propagate_constants()

    def add_driver(self, net, driver):
        if net in self.drivers:
            first = self.describe(self.drivers[net])
            raise CheckError(f"net {net} has two drivers: {first} and {self.describe(driver)}")
        self.drivers[net] = driver

    def direction(self, cell, pin, name):
        """A pin's direction, a bus bit's from its bus"""
        library = self.cells[cell]
        if pin in library["pins"]:
            return library["pins"][pin]["direction"]
        bus = pin.split("[")[0]
        if bus in library["buses"]:
            return library["buses"][bus]
        raise CheckError(f"{name}: cell {cell} has no pin {pin}")

    @staticmethod
    def describe(driver):
        return driver[1] if driver[0] == "port" else f"{driver[1]}/{driver[2]}"

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            text = self.cells[cell]["pins"][pin]["function"]
            self.functions[key] = parse_function(text) if text else None
        return self.functions[key]

    def combinational(self, cell):
        library = self.cells[cell]
        if library["state"] or library["gating"]:
            return False
        outputs = [info for info in library["pins"].values() if info["direction"] in ("output", "inout")]
        return bool(outputs) and all(info["function"] for info in outputs)

    def value(self, net):
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        return self.constant.get(net)

    def known_inputs(self, pins):
        known = {}
        for pin, net in pins.items():
            value = self.value(self.netlist.resolve(net))
            if value is not None:
                known[pin] = value
        return known

    def propagate_constants(self):
        """Nets held constant in function mode: tie cells, constants and the held ports"""
        candidates = [name for name, (cell, _) in self.netlist.instances.items()
                      if cell in self.cells and self.combinational(cell)]
        while True:
            touched = set()
            for name in candidates:
                self.evaluate_instance(name, touched)
            if not touched:
                break
            candidates = sorted({load for net in touched for load, _ in self.loads.get(net, [])
                                 if self.netlist.instances[load][0] in self.cells
                                 and self.combinational(self.netlist.instances[load][0])})

    def evaluate_instance(self, name, touched):
        cell, pins = self.netlist.instances[name]
        known = self.known_inputs(pins)
        for pin, net in pins.items():
            if self.direction(cell, pin, name) != "output":
                continue
            net = self.netlist.resolve(net)
            if net in self.constant:
                continue
            value = evaluate(self.function(cell, pin), known)
            if value is not None:
                self.constant[net] = value
                touched.add(net)

    def net_of(self, name, pin):
        net = self.netlist.instances[name][1].get(pin)
        return None if net is None else self.netlist.resolve(net)

    def data_pins(self, name):
        """The functional data inputs of a register, or the enable of a clock gate"""
        cell, pins = self.netlist.instances[name]
        library = self.cells[cell]
        if library["gating"]:
            enables = [pin for pin, info in library["pins"].items() if info["enable"]]
            if not enables:
                raise CheckError(f"{name}: clock gate {cell} has no enable pin in its Liberty view")
            return enables
        # A scan flop's functional view leaves out its scan pins
        groups = library["test_state"] or library["state"]
        functions = [group[attribute] for group in groups
                     for attribute in ("next_state", "data_in") if attribute in group]
        if not functions:
            raise CheckError(f"{name}: cell {cell} has no next state or data input in its Liberty view")
        known = self.known_inputs(pins)
        found = []
        for text in functions:
            found += [pin for pin in deciding_inputs(parse_function(text), known) if pin not in found]
        return found

    def cone(self, starts):
        """Registers and input ports behind some nets, through combinational cells"""
        sources = set()
        ports = set()
        cells = set()
        seen = set()
        pending = [net for net in starts if net is not None]
        while pending:
            net = pending.pop()
            if net in seen or self.value(net) is not None:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                raise CheckError(f"net {net} has no driver")
            if driver[0] == "port":
                ports.add(driver[1])
                continue
            _, name, pin = driver
            cell, pins = self.netlist.instances[name]
            if not self.combinational(cell):
                sources.add(name)
                continue
            cells.add(name)
            known = self.known_inputs(pins)
            for input_pin in deciding_inputs(self.function(cell, pin), known):
                if pins.get(input_pin) is None:
                    raise CheckError(f"{name}: input {input_pin} is not connected")
                pending.append(self.netlist.resolve(pins[input_pin]))
        return sources, ports, cells

    def asynchronous_pins(self, name):
        """Clear and preset pins of a register that are not held inactive"""
        cell, pins = self.netlist.instances[name]
        library = self.cells[cell]
        known = self.known_inputs(pins)
        active = []
        for group in library["state"]:
            for attribute in ("clear", "preset"):
                if attribute not in group:
                    continue
                node = parse_function(group[attribute])
                if evaluate(node, known) == 0:
                    continue
                for pin in sorted(variables(node) - set(known)):
                    if pins.get(pin) is None:
                        active.append((attribute, pin, "unconnected"))
                    else:
                        active.append((attribute, pin, self.origin(self.net_of(name, pin))))
        return active

    def origin(self, net):
        """The registers or ports that drive a reset net"""
        sources, ports, _ = self.cone([net])
        names = sorted(ports) + sorted(sources)
        if not names:
            return "nothing"
        return ", ".join(names[:2]) + (f" and {len(names) - 2} more" if len(names) > 2 else "")


# TARGETS IN THE NETLIST
def register_instances(design, scope, register):
    pattern = re.compile(re.escape(f"{scope}.{register}") + r"(\[\d+\])*(\$\S*)?")
    return sorted((name for name, (cell, _) in design.netlist.instances.items()
                   if pattern.fullmatch(name) and cell in design.cells and not design.combinational(cell)),
                  key=natural)


def gate_instances(design, scope, gate):
    prefix = f"{scope}.{gate}."
    return sorted(name for name, (cell, _) in design.netlist.instances.items()
                  if name.startswith(prefix) and cell in design.cells and design.cells[cell]["gating"])


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(
        description="Hold the registers that take a host memory command, and their fan-in, free of "
                    "asynchronous resets and ports")
    parser.add_argument("netlist", help="flat gate netlist, synthesized or routed")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="drs_chip")
    parser.add_argument("--hold", nargs="*", default=["test_mode=0", "scan_en=0"], metavar="PORT=VALUE",
                        help="input ports held constant in function mode")
    parser.add_argument("--allow-port", nargs="*", default=[], help="input ports that may enter a cone")
    parser.add_argument("--loads-only", nargs="*", default=[],
                        help="cells without a Liberty view that only take nets, such as bond pads")
    args = parser.parse_args()

    failures = []
    try:
        cells = {}
        for path in args.liberty:
            read_liberty(Path(path), cells)
        constants = {}
        for item in args.hold:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"--hold {item}: the value must be 0 or 1")
            constants[port] = int(value)
        design = Design(Netlist(Path(args.netlist), args.top), cells, constants, set(args.loads_only))

        # TARGETS
        targets = {}
        for scope, registers in ACCEPT_REGISTERS.items():
            for register in registers:
                label = register if scope == REGISTER_SCOPE else f"{scope.split('.')[-1]}.{register}"
                targets[label] = register_instances(design, scope, register)
                if not targets[label]:
                    failures.append(f"missing target: no register {scope}.{register}")
        for gate in ACCEPT_GATES:
            targets[f"{gate} enable"] = gate_instances(design, REGISTER_SCOPE, gate)
            if not targets[f"{gate} enable"]:
                failures.append(f"missing target: no clock gate in {REGISTER_SCOPE}.{gate}")
        handshake = []
        for scope, registers in HANDSHAKE_REGISTERS.items():
            for register in registers:
                names = register_instances(design, scope, register)
                if not names:
                    failures.append(f"missing handshake register: no register {scope}.{register}")
                handshake += names

        # CONES
        reached = {}
        entering = {}
        cone_sizes = {}
        cone_cells = set()
        for label, names in targets.items():
            starts = [design.net_of(name, pin) for name in names for pin in design.data_pins(name)]
            sources, ports, cells_seen = design.cone(starts)
            cone_sizes[label] = len(sources)
            cone_cells |= cells_seen
            for source in sources | set(names):
                reached.setdefault(source, set()).add(label)
            for port in ports:
                if port.split("[")[0] not in args.allow_port:
                    entering.setdefault(port, set()).add(label)
        for port in sorted(entering, key=natural):
            failures.append(f"port {port} enters combinationally, reaches {', '.join(sorted(entering[port]))}")

        # ASYNCHRONOUS CLEAR AND PRESET
        for name in sorted(reached, key=natural):
            reaches = ", ".join(sorted(reached[name]))
            for attribute, pin, origin in design.asynchronous_pins(name):
                failures.append(f"{name}: asynchronous {attribute} on {pin} from {origin}, reaches {reaches}")
        for name in handshake:
            for attribute, pin, origin in design.asynchronous_pins(name):
                failures.append(f"{name}: handshake register with asynchronous {attribute} on {pin} from {origin}")
    except CheckError as error:
        failures.append(str(error))

    for line in failures:
        print(f"accept edge: {line}")
    if failures:
        print(f"accept edge: FAIL, {len(failures)} finding{'s' if len(failures) > 1 else ''} in {args.netlist}")
        return 1

    gates = sum(len(targets[f"{gate} enable"]) for gate in ACCEPT_GATES)
    registers = sum(len(names) for names in targets.values()) - gates
    in_cones = len(set(reached) - {name for names in targets.values() for name in names})
    sizes = ", ".join(f"{label} {size}" for label, size in cone_sizes.items())
    print(f"accept edge: PASS, {registers} registers and {gates} clock gate{'s' if gates > 1 else ''} "
          f"take the command, cones of {in_cones} further registers through {len(cone_cells)} cells ({sizes}), "
          f"no port, {len(handshake)} handshake registers without asynchronous reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
