#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
               "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
               "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
               "RM_IHPSG13_2P_512x16_c2_bm_bist.v"]
PERIOD_NS = 40.0
STROBE_NS = 5.0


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


def kit_folder():
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"


# LIBERTY
# Only what the trace needs: pin directions, single-pin functions and the
# names of each flip-flop's state variables.
def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;)')
    stack = []
    position = 0
    cell = None
    pin = None
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}: unparsed Liberty text at line {line}")
        position = match.end()
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"pins": {}, "state": []})
            elif kind == "pin" and cell is not None and len(stack) == 3:
                pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
            elif kind in ("ff", "latch") and cell is not None and len(stack) == 3:
                cell["state"] = [item.strip().strip('"') for item in match.group(2).split(",")]
                cell["clocked_on"] = None
        elif match.group(3):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "pin" and len(stack) == 2:
                pin = None
            elif kind == "cell" and len(stack) == 1:
                cell = None
        elif match.group(4) and pin is not None and len(stack) == 3:
            value = match.group(5).strip().strip('"')
            if match.group(4) in ("direction", "function"):
                pin[match.group(4)] = value
        elif match.group(4) == "clocked_on" and cell is not None and stack[-1] == "ff":
            cell["clocked_on"] = match.group(5).strip().strip('"').replace(" ", "")
    return cells


def pass_through(cell):
    """Input pin and inversion of a one-input buffer, inverter or pad, else None."""
    outputs = [(name, pin) for name, pin in cell["pins"].items() if pin["direction"] in ("output", "inout")]
    driven = [(name, pin) for name, pin in outputs if pin["function"]]
    if len(driven) != 1:
        return None
    function = driven[0][1]["function"].replace(" ", "")
    inverted = False
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    if function.startswith("!"):
        inverted = True
        function = function[1:].strip("()")
    elif function.endswith("'"):
        inverted = True
        function = function[:-1].strip("()")
    if function not in cell["pins"] or function == driven[0][0]:
        return None
    return function, driven[0][0], inverted


# NETLIST
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{};,.:=#])")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"unparsed netlist text at line {line}: {text[position:position + 40]!r}")
            return tokens
        tokens.append(match.group(1))
        position = match.end()


class Netlist:
    def __init__(self, path, top):
        self.ports = {}       # name: (direction, msb, lsb)
        self.ranges = {}
        self.instances = {}   # name: (cell, {pin: net})
        self.alias = {}
        tokens = tokenize(path.read_text())
        self.tokens = tokens
        self.position = 0
        found = False
        while self.position < len(tokens):
            if tokens[self.position] == "module":
                name = self.name(tokens[self.position + 1])
                if name == top:
                    self.position += 2
                    self.module()
                    found = True
                    break
            self.position += 1
        if not found:
            raise CheckError(f"{path} has no module {top}")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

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

    def statement(self):
        tokens = []
        while self.peek() != ";":
            tokens.append(self.take())
        self.take(";")
        return tokens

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
        header = self.statement()
        if any(word in ("input", "output", "inout") for word in header):
            raise CheckError("netlist: ANSI port lists are not read")
        while True:
            word = self.peek()
            if word is None:
                raise CheckError("netlist: no endmodule")
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        bits = self.range()
        while True:
            name = self.name(self.take())
            if bits:
                self.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                self.ports[name] = (kind, *(bits or (None, None)))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def bits(self):
        """One connection expression as a list of nets, most significant first."""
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
            match = re.fullmatch(r"(\d*)'[sS]?([bB])([01xXzZ_]+)", token)
            if not match:
                raise CheckError(f"netlist: constant {token} is not read")
            digits = match.group(3).replace("_", "")
            width = int(match.group(1)) if match.group(1) else len(digits)
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
        name = self.name(token)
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

    @staticmethod
    def span(msb, lsb):
        return range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)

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
        cell = self.name(self.take())
        if self.peek() == "#":
            raise CheckError(f"netlist: parameters on instance of {cell} are not read")
        name = self.name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name(self.take())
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
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


# CHAIN TRACE
class Tracer:
    def __init__(self, netlist, cells, clock, scan_out, settings):
        self.netlist = netlist
        self.cells = cells
        self.clock = clock
        self.scan_out = scan_out
        self.settings = settings
        self.loads = {}
        self.drivers = {}
        self.port_of = {}
        for name, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            for pin, net in pins.items():
                net = netlist.resolve(net)
                direction = library["pins"].get(pin, {}).get("direction") if library else None
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, msb, lsb) in netlist.ports.items():
            bits = [port] if msb is None else [f"{port}[{bit}]" for bit in Netlist.span(msb, lsb)]
            for bit in bits:
                self.port_of.setdefault(netlist.resolve(bit), []).append(bit)
        self.scan_cells = {name for name, (cell, _) in netlist.instances.items()
                           if cell in cells and {"SCD", "SCE"} <= set(cells[cell]["pins"])}

    def successors(self, net, inverted):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        found = []
        pending = [(self.netlist.resolve(net), inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                if port.split("[")[0] == self.scan_out:
                    found.append(("port", port, inverted))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.netlist.instances[name]
                if name in self.scan_cells and pin == "SCD":
                    found.append(("flop", name, inverted))
                    continue
                if cell not in self.cells:
                    continue
                through = pass_through(self.cells[cell])
                if through and through[0] == pin and through[1] in pins:
                    pending.append((self.netlist.resolve(pins[through[1]]), inverted ^ through[2]))
        return found

    def backward(self, net):
        """Driver of a net through buffers and inverters: (kind, name, pins, inverted)."""
        inverted = False
        for _ in range(10000):
            net = self.netlist.resolve(net)
            if re.fullmatch(r"1'b[01]", net):
                return "constant", net[-1], None, inverted
            ports = [port for port in self.port_of.get(net, [])
                     if self.netlist.ports[port.split("[")[0]][0] == "input"]
            if ports:
                return "port", ports[0], None, inverted
            if net not in self.drivers:
                return None, net, None, inverted
            name, pin = self.drivers[net]
            cell, pins = self.netlist.instances[name]
            through = pass_through(self.cells[cell])
            if not through or through[1] != pin or through[0] not in pins:
                return "cell", name, pins, inverted
            net = pins[through[0]]
            inverted ^= through[2]
        return None, net, None, inverted

    def static_value(self, net):
        kind, name, pins, inverted = self.backward(net)
        value = None
        if kind == "constant":
            value = int(name)
        elif kind == "port" and name in self.settings:
            value = int(self.settings[name][-1])
        elif kind == "cell":
            function = self.cells[self.netlist.instances[name][0]]["pins"]
            driven = [info["function"] for info in function.values() if info["direction"] == "output"]
            if driven in (["0"], ["1"]):
                value = int(driven[0])
        return None if value is None else value ^ inverted

    def clock_edge(self, flop):
        """'rise' or 'fall' of the clock port at which a flop shifts, else None."""
        cell, pins = self.netlist.instances[flop]
        clocked_on = self.cells[cell].get("clocked_on") or "CLK"
        inverted = clocked_on.startswith("!")
        net = pins.get(clocked_on.lstrip("!"))
        for _ in range(100):
            if net is None:
                return None
            kind, name, driver_pins, flip = self.backward(net)
            inverted ^= flip
            if kind == "port":
                return ("fall" if inverted else "rise") if name == self.clock else None
            if kind != "cell":
                return None
            library = self.cells[self.netlist.instances[name][0]]["pins"]
            if {"GCLK", "CLK"} <= set(library):
                net = driver_pins.get("CLK")
            elif set(library) == {"A0", "A1", "S", "X"}:
                select = self.static_value(driver_pins.get("S"))
                if select is None:
                    return None
                net = driver_pins.get("A1" if select else "A0")
            else:
                return None
        return None

    def chain(self, start, end):
        """Flops from an input port to an output port, or the fault that stops the trace."""
        flops = []
        found = self.successors(start, False)
        while True:
            if not found:
                where = f"after {flops[-1][0]}" if flops else f"at {start}"
                return flops, f"broken {where}: no scan input or output port is reached"
            if len(found) > 1:
                where = flops[-1][0] if flops else start
                targets = ", ".join(item[1] for item in found[:4])
                return flops, f"fork after {where} to {targets}"
            kind, name, inverted = found[0]
            if kind == "port":
                if name != end:
                    return flops, f"reaches {name}, not {end}"
                return flops + [(name, inverted)], None
            if any(name == flop for flop, _ in flops):
                return flops, f"loop at {name}"
            flops.append((name, inverted))
            cell, pins = self.netlist.instances[name]
            state = self.cells[cell]["state"]
            found = []
            for pin, info in self.cells[cell]["pins"].items():
                if info["direction"] != "output" or pin not in pins:
                    continue
                function = (info["function"] or "").replace(" ", "")
                if len(state) == 2 and function == state[1]:
                    flip = True
                elif state and function == state[0]:
                    flip = False
                else:
                    continue
                found += self.successors(pins[pin], inverted ^ flip)


# SHIFT BENCH
def bench_text(netlist, top, clock, scan_in, scan_out, settings, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for port, (direction, msb, lsb) in netlist.ports.items():
        width = "" if msb is None else f" [{msb}:{lsb}]"
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind}{width} {port};")
    connections = ",\n".join(f"    .{port} ({port})" for port in netlist.ports)
    lines += ["", f"  {top} dut (", connections, "  );", ""]
    lines += [f"  initial {clock} = 1'b0;", f"  always #{PERIOD_NS / 2} {clock} = ~{clock};", ""]
    lines += ["  initial begin"]
    for port, (direction, msb, lsb) in netlist.ports.items():
        if direction == "input" and port not in (clock, scan_in):
            lines.append(f"    {port} = {settings.get(port, 0)};")
    lines.append(f"    {scan_in} = '0;")
    lines += [f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              f"      @(posedge {clock});",
              f"      #{STROBE_NS} {scan_in} = {{$bits({scan_in}){{^cycle}}}};",
              f"      #{PERIOD_NS - 2 * STROBE_NS} $display(\"SHIFT %0d %b\", cycle, {scan_out});",
              "    end",
              "    $display(\"SHIFT END\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def simulate(netlist_path, netlist, options, cycles, folder):
    kit = kit_folder()
    models = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
              kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
              kit / "sg13g2_io" / "verilog" / "sg13g2_io.v"]
    models += [kit / "sg13g2_sram" / "verilog" / name for name in SRAM_MODELS]

    # Physical-only cells such as bond pads have no simulation model.
    dropped = [name for name, (cell, _) in netlist.instances.items()
               if any(fnmatch.fnmatch(cell, pattern) for pattern in options.drop_cells)]
    if dropped:
        text = netlist_path.read_text()
        for pattern in options.drop_cells:
            cell = re.escape(pattern).replace(r"\*", r"\S*").replace(r"\?", r"\S")
            text = re.sub(r"^\s*" + cell + r"\s+\S+\s*\([^;]*\)\s*;", "", text, flags=re.M)
        netlist_path = folder / "netlist.v"
        netlist_path.write_text(text)

    settings = dict(item.split("=", 1) for item in options.set)
    bench = folder / "scan_shift_tb.sv"
    bench.write_text(bench_text(netlist, options.top, options.clock, options.scan_in, options.scan_out,
                                settings, cycles))
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in models + [netlist_path, bench]))
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        raise CheckError("missing model " + ", ".join(missing))

    command = shlex.split(options.simulator) + ["-f", str(file_list), "--top", "scan_shift_tb"]
    log = folder / "simulation.log"
    returncode, output = run(command, folder, options.timeout)
    log.write_text(output)
    if returncode != 0:
        raise CheckError(f"simulator exited with {returncode}, see {log}")

    order = list(Netlist.span(*netlist.ports[options.scan_out][1:]))
    samples = []
    ended = False
    for line in output.splitlines():
        if not line.startswith("SHIFT"):
            continue
        if line.strip() == "SHIFT END":
            ended = True
            continue
        match = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]+)", line.strip())
        if not match or int(match.group(1)) != len(samples) or len(match.group(2)) != len(order):
            raise CheckError(f"unparsed bench line: {line}")
        samples.append({bit: value for bit, value in zip(order, match.group(2).lower())})
    if not ended or len(samples) != cycles:
        raise CheckError(f"bench gave {len(samples)} of {cycles} samples, see {log}")
    return samples


def pattern(cycle):
    return bin(cycle).count("1") & 1


def shift_seen(samples, chain, inverted, length, pattern_length):
    """True when the pattern leaves the chain exactly length cycles after it enters."""
    for cycle in range(pattern_length):
        if length + cycle >= len(samples):
            return False
        if samples[length + cycle][chain] != str(pattern(cycle) ^ inverted):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(
        description="Scan shift simulation through every chain of a gate netlist.")
    parser.add_argument("netlist", help="final netlist with the scan chains")
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command; it gets -f FILES --top TOP")
    parser.add_argument("--top", default="drs_chip")
    parser.add_argument("--chains", type=int, default=4, help="number of chains the design must have")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--set", action="append", default=None,
                        help="PORT=VALUE held during the shift (default rst_n=1 test_mode=1 scan_en=1)")
    parser.add_argument("--drop-cells", action="append", default=None,
                        help="cell pattern left out of the simulation (default bondpad_*)")
    parser.add_argument("--out", default=str(ROOT / "build" / "scripts" / "scan_shift"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    options = parser.parse_args()
    if options.set is None:
        options.set = ["rst_n=1'b1", "test_mode=1'b1", "scan_en=1'b1"]
    if options.drop_cells is None:
        options.drop_cells = ["bondpad_*"]

    folder = Path(options.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    try:
        netlist_path = Path(options.netlist).resolve()
        if not netlist_path.is_file():
            raise CheckError(f"missing input {options.netlist}")
        kit = kit_folder()
        cells = {}
        read_liberty(kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib", cells)
        read_liberty(kit / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib", cells)
        netlist = Netlist(netlist_path, options.top)
        for port in (options.clock, options.scan_in, options.scan_out):
            if port not in netlist.ports:
                raise CheckError(f"{options.top} has no port {port}")
        for item in options.set:
            if "=" not in item or item.split("=", 1)[0] not in netlist.ports:
                raise CheckError(f"--set {item} names no port of {options.top}")
        scan_in_bits = list(Netlist.span(*netlist.ports[options.scan_in][1:])) \
            if netlist.ports[options.scan_in][1] is not None else []
        scan_out_bits = list(Netlist.span(*netlist.ports[options.scan_out][1:])) \
            if netlist.ports[options.scan_out][1] is not None else []
        if sorted(scan_in_bits) != sorted(scan_out_bits) or len(scan_in_bits) != options.chains:
            raise CheckError(f"expected {options.chains} chains, found {options.scan_in} and "
                             f"{options.scan_out} of {len(scan_in_bits)} and {len(scan_out_bits)} bits")
    except CheckError as error:
        print(f"scan_shift: ERROR {error}")
        return 1

    # TRACE
    # A flop on the falling edge that follows one on the rising edge takes its
    # bit in the same cycle, so each such step shortens the shift by a cycle.
    settings = {name: value for name, value in (item.split("=", 1) for item in options.set)}
    tracer = Tracer(netlist, cells, options.clock, options.scan_out, settings)
    traces = {}
    for chain in sorted(scan_in_bits):
        flops, fault = tracer.chain(f"{options.scan_in}[{chain}]", f"{options.scan_out}[{chain}]")
        inverted = flops[-1][1] if not fault else False
        flops = [flop for flop, _ in flops if not flop.startswith(options.scan_out)]
        shift = len(flops)
        falling = 0
        previous = "rise"
        for flop in flops:
            edge = tracer.clock_edge(flop)
            if edge is None and not fault:
                fault = f"clock of {flop} not traced to {options.clock}"
            if edge == "fall":
                falling += 1
                if previous == "rise":
                    shift -= 1
            previous = edge
        traces[chain] = (len(flops), shift, falling, inverted, fault)
    on_chain = sum(trace[0] for trace in traces.values())
    off_chain = len(tracer.scan_cells) - on_chain

    # SHIFT
    longest = max(trace[0] for trace in traces.values())
    pattern_length = longest + 16
    cycles = longest + pattern_length
    failed = 0
    try:
        samples = simulate(netlist_path, netlist, options, cycles, folder)
    except CheckError as error:
        print(f"scan_shift: ERROR {error}")
        samples = None
        failed += 1

    for chain, (length, shift, falling, inverted, fault) in sorted(traces.items()):
        label = f"scan_shift chain {chain}"
        flops = f"{length} flops" + (f" ({falling} on the falling edge)" if falling else "")
        seen = None
        if samples is not None:
            for delay in range(0, cycles - pattern_length + 1):
                if shift_seen(samples, chain, inverted, delay, pattern_length) or \
                        shift_seen(samples, chain, not inverted, delay, pattern_length):
                    seen = delay
                    break
        shifted = "no shift seen" if seen is None else f"shifts through in {seen} cycles"
        if fault:
            print(f"{label}: {flops} traced, {fault}; {shifted}: FAIL")
            failed += 1
        elif samples is None:
            print(f"{label}: {flops} traced, not simulated: FAIL")
        elif not shift_seen(samples, chain, inverted, shift, pattern_length):
            print(f"{label}: {flops} traced, {shift} cycles expected, {shifted}: FAIL")
            failed += 1
        else:
            print(f"{label}: {flops}, pattern of {pattern_length} bits out after exactly "
                  f"{shift} cycles: PASS")
    verdict = "PASS" if off_chain == 0 else "FAIL"
    print(f"scan_shift unchained scan flops: {off_chain} of {len(tracer.scan_cells)}: {verdict}")
    if off_chain:
        failed += 1
    return 1 if failed else 0

if __name__ == "__main__":
    sys.exit(main())
