#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
KIT_CELL = re.compile(r"(\w+)_ASAP7_75t_(R|L|SL)$")
EMPTY_CELL = re.compile(r"(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"(BUFx|HB\dx)")
INVERTER = re.compile(r"(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"ICGx")
SCAN_FLOP = {"SDFH": "rise", "SDFL": "fall"}
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL)")
MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
MODEL_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                        r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")


class TraceError(Exception):
    pass


def fail(text):
    sys.exit(f"scan chains: {text}")


# CELL MODELS
# Port directions and widths by module, from the kit's cell models and the SRAM models.
def read_models(paths):
    models = {}
    for path in paths:
        if not os.path.isfile(path):
            raise TraceError(f"missing model file {path}")
        text = open(path, errors="replace").read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        found = 0
        for match in MODEL_MODULE.finditer(text):
            name, header, body = match.groups()
            ports = {}
            for declaration in MODEL_PORT.finditer(header + ";" + body):
                direction, msb, lsb, names = declaration.groups()
                width = None if msb is None else (int(msb), int(lsb))
                for port in re.split(r"\s*,\s*", names.strip()):
                    ports[port] = (direction, width)
            order = [port for port in re.findall(r"[A-Za-z_]\w*", header) if port in ports]
            models[name] = {"ports": ports, "order": order}
            found += 1
        if not found:
            raise TraceError(f"no module in model file {path}")
    return models


# NETLIST PARSER
class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Parser:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def error(self, text):
        if self.position >= len(self.tokens):
            raise TraceError(f"{self.path}: unexpected end of file")
        near = " ".join(self.tokens[self.position:self.position + 6])
        raise TraceError(f"{self.path}: {text} near '{near}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.error("unexpected end of file")
        if expected is not None and token != expected:
            self.error(f"expected '{expected}'")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            body = token[1:]
            return body if SIMPLE_NAME.match(body) else token
        if not SIMPLE_NAME.match(token):
            self.position -= 1
            self.error("expected a name")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.position -= 1
            self.error("expected a number")
        return int(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            if module.name in found:
                raise TraceError(f"{self.path}: module {module.name} defined twice")
            found[module.name] = module
        return found

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def module(self):
        module = Module(self.identifier(), self.path)
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                break
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                if keyword in ("input", "output", "inout") and self.peek() == "wire":
                    self.take()
                width = self.range()
                while True:
                    name = self.identifier()
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                        module.ranges[name] = width
                    elif name not in module.ranges:
                        module.ranges[name] = width
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.error("assign of unequal widths")
                module.aliases.extend(zip(left, right))
            else:
                module.instances.append(self.instance(module))
        for port in module.ports:
            if port not in module.directions:
                raise TraceError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.error("parameters on an instance")
        name = self.identifier()
        if name.startswith("\\"):
            name = name[1:]
        connections = []
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.error("connection by position")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            connections.append((pin, bits))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return (cell, name, connections)

    # Bits of an expression, most significant first; constants become '0, '1, 'x or 'z.
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if token is not None and "'" in token:
            self.take()
            size, _, value = token.partition("'")
            value = value.lstrip("sS")
            base, digits = value[:1].lower(), value[1:].replace("_", "").lower()
            per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
            if per_digit is None or not size or not digits:
                self.position -= 1
                self.error("unsupported constant")
            bits = []
            for digit in digits:
                if digit in "xz?":
                    bits.extend(["'" + ("z" if digit == "?" else digit)] * per_digit)
                else:
                    bits.extend("'" + bit for bit in format(int(digit, 16), f"0{per_digit}b"))
            size = int(size)
            bits = ["'0"] * max(0, size - len(bits)) + bits[-size:]
            return bits
        name = self.identifier()
        if name not in module.ranges:
            self.position -= 1
            self.error(f"undeclared net {name}")
        width = module.ranges[name]
        if self.peek() == "[":
            if width is None:
                self.error(f"bit select of scalar {name}")
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            if not all(min(width) <= index <= max(width) for index in (high, low)):
                self.error(f"{name}[{high}:{low}] outside [{width[0]}:{width[1]}]")
            return port_bits(name, (high, low))
        return port_bits(name, width)


def port_bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    indices = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
    return [f"{name}[{index}]" for index in indices]


# CONNECTIVITY
class Design:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.driver = {}
        self.loads = {}
        self.cells = {}
        self.pins = {}
        self.empty = 0
        for name, direction in module.directions.items():
            for bit in port_bits(name, module.ranges[name]):
                net = self.find(bit)
                if direction == "input":
                    self.drive(net, ("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for cell, name, connections in module.instances:
            ports = library.ports(cell)
            if ports is None:
                raise TraceError(f"{module.path}: unknown cell {cell} ({name})")
            if name in self.cells:
                raise TraceError(f"{module.path}: instance {name} appears twice")
            self.cells[name] = cell
            if not ports:
                if connections:
                    raise TraceError(f"{module.path}: {name} ({cell}) has connections but no logic")
                self.empty += 1
                continue
            pins = self.pins[name] = {}
            for pin, bits in connections:
                if pin not in ports:
                    raise TraceError(f"{module.path}: {cell} has no pin {pin} ({name})")
                if not bits:
                    continue
                direction, width = ports[pin]
                expected = port_bits(pin, width)
                if len(bits) != len(expected):
                    raise TraceError(f"{module.path}: {name} pin {pin} takes {len(expected)} bits, given {len(bits)}")
                for pin_bit, bit in zip(expected, bits):
                    if bit.startswith("'"):
                        pins[pin_bit] = bit
                        continue
                    net = self.find(bit)
                    pins[pin_bit] = net
                    if direction == "output":
                        self.drive(net, (name, pin_bit))
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin_bit))
                    else:
                        raise TraceError(f"{module.path}: inout pin {pin} on {name}")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def join(self, left, right):
        if left.startswith("'") or right.startswith("'"):
            raise TraceError(f"{self.module.path}: assign of a constant")
        self.parent[self.find(left)] = self.find(right)

    def drive(self, net, source):
        if net in self.driver:
            raise TraceError(f"{self.module.path}: net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source


class Library:
    def __init__(self, models, modules):
        self.models = models
        self.modules = modules
        self.wrapped = set()
        self.emptied = set()

    # Pins of a cell, {} for a cell without logic, None for an unknown cell.
    def ports(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {name: (direction, module.ranges[name]) for name, direction in module.directions.items()}
        if EMPTY_CELL.match(cell) and KIT_CELL.match(cell):
            self.emptied.add(cell)
            return {}
        if cell in self.models:
            return self.models[cell]["ports"]
        kit = KIT_CELL.match(cell)
        if kit and kit.group(2) != "R":
            regular = f"{kit.group(1)}_ASAP7_75t_R"
            if regular in self.models:
                self.wrapped.add(cell)
                return self.models[regular]["ports"]
        return None


def base_name(cell):
    kit = KIT_CELL.match(cell)
    return kit.group(1) if kit else cell


def flop_edge(cell):
    return SCAN_FLOP.get(base_name(cell)[:4])


# TRACING
class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.edges = []
        self.inversions = 0
        self.clocks = set()

    @property
    def length(self):
        return len(self.edges)


class Tracer:
    def __init__(self, design, subchains, tile_map, clock_buffers):
        self.design = design
        self.clock_buffers = clock_buffers
        self.subchains = subchains
        self.tile_map = tile_map
        self.visited = {}
        self.tiles_used = {}
        self.gated = {}

    def index_of(self, pin, port):
        match = re.fullmatch(re.escape(port) + r"\[(\d+)\]", pin)
        return int(match.group(1)) if match else None

    # Chain sinks reached from a net through buffers and inverters: (kind, instance, pin, inversions).
    def sinks(self, net):
        design = self.design
        found = []
        stack = [(net, 0)]
        seen = {net}
        while stack:
            current, parity = stack.pop()
            for instance, pin in design.loads.get(current, []):
                if instance == "port":
                    if self.index_of(pin, "scan_out") is not None:
                        found.append(("out", None, pin, parity))
                    continue
                cell = design.cells[instance]
                if cell in self.subchains:
                    if self.index_of(pin, "scan_in") is not None:
                        found.append(("tile", instance, pin, parity))
                    continue
                base = base_name(cell)
                if flop_edge(cell) and pin == "SI":
                    found.append(("flop", instance, pin, parity))
                elif (BUFFER.match(base) or INVERTER.match(base)) and pin == "A":
                    output = design.pins[instance].get("Y")
                    if output is None or output.startswith("'"):
                        continue
                    step = 1 if INVERTER.match(base) else 0
                    if output not in seen:
                        seen.add(output)
                        stack.append((output, parity ^ step))
        return found

    # Root of a clock net, back through buffers, inverters and clock gates (GCLK
    # to CLK), or the name of a clock buffer passed on the way. The gates passed
    # are added to gates.
    def clock_root(self, net, gates=None):
        design = self.design
        steps = 0
        while net is not None and not net.startswith("'"):
            source = design.driver.get(net)
            if source is None:
                return f"undriven net {net}"
            instance, pin = source
            if instance == "port":
                return pin
            if instance in self.clock_buffers:
                return self.clock_buffers[instance]
            base = base_name(design.cells[instance])
            if steps > 1000:
                return f"{instance}/{pin}"
            if CLOCK_GATE.match(base) and pin == "GCLK":
                if gates is not None:
                    gates.add(instance)
                net = design.pins[instance].get("CLK")
            elif BUFFER.match(base) or INVERTER.match(base):
                net = design.pins[instance].get("A")
            else:
                return f"{instance}/{pin}"
            steps += 1
        return "unconnected" if net is None else f"constant {net}"

    def trace(self, index):
        design = self.design
        chain = Chain(index)
        net = design.find(f"scan_in[{index}]")
        where = f"scan_in[{index}]"
        while True:
            sinks = self.sinks(net)
            if not sinks:
                raise TraceError(f"chain {index} is cut: no scan input or scan_out past {where} (net {net}) "
                                 f"after {chain.length} flops")
            if len(sinks) > 1:
                names = ", ".join(f"{sink[1] or 'port'}/{sink[2]}" for sink in sinks[:4])
                raise TraceError(f"chain {index} forks past {where}: {names}")
            kind, instance, pin, parity = sinks[0]
            chain.inversions += parity
            if kind == "out":
                if pin != f"scan_out[{index}]":
                    raise TraceError(f"chain {index} ends at {pin} after {chain.length} flops")
                break
            if kind == "flop":
                if instance in self.visited:
                    raise TraceError(f"chain {index} reaches {instance}, already on chain {self.visited[instance]}")
                self.visited[instance] = index
                cell = design.cells[instance]
                chain.elements.append(instance)
                chain.edges.append(flop_edge(cell))
                chain.inversions += 1
                gates = set()
                chain.clocks.add(self.clock_root(design.pins[instance].get("CLK"), gates))
                if gates:
                    self.gated[instance] = gates
                net = design.pins[instance].get("QN")
                where = instance
            else:
                inner = self.index_of(pin, "scan_in")
                key = (instance, inner)
                if key in self.tiles_used:
                    raise TraceError(f"chain {index} reaches {instance}/{pin}, already on chain {self.tiles_used[key]}")
                self.tiles_used[key] = index
                expected = self.tile_map(index) if self.tile_map else None
                if expected is not None and expected != key:
                    raise TraceError(f"chain {index} enters {instance}/{pin}, not {expected[0]}/scan_in[{expected[1]}]")
                sub = self.subchains[design.cells[instance]][inner]
                chain.elements.append(f"{instance} chain {inner}")
                chain.edges.extend(sub.edges)
                chain.inversions += sub.inversions
                partition = design.library.modules[design.cells[instance]]
                for clock in sub.clocks:
                    if partition.directions.get(clock) == "input":
                        chain.clocks.add(self.clock_root(design.pins[instance].get(clock)))
                    else:
                        chain.clocks.add(f"{instance}/{clock}")
                net = design.pins[instance].get(f"scan_out[{inner}]")
                where = f"{instance}/scan_out[{inner}]"
            if net is None or net.startswith("'"):
                raise TraceError(f"chain {index} is cut: {where} drives {net or 'nothing'}")
        return chain


# Shift latency in clock cycles: scan_in changes and scan_out is sampled a quarter
# period before each rising edge, and a falling-edge flop takes the next falling edge.
def latency(edges):
    time = -1
    for edge in edges:
        time += 1
        if time % 2 != (0 if edge == "rise" else 1):
            time += 1
    return time // 2 + 1


def read_exclusions(path):
    if not os.path.isfile(path):
        raise TraceError(f"missing settings file {path}")
    match = re.search(r"^\s*set\s+scan_exclude\s+\{([^}]*)\}", open(path).read(), re.M)
    if not match:
        raise TraceError(f"{path} sets no scan_exclude")
    return match.group(1).split()


def trace_module(module, library, chains, subchains, tile_map, exclusions, clock_buffers):
    design = Design(module, library)
    tracer = Tracer(design, subchains, tile_map, clock_buffers)
    for port in ("scan_in", "scan_out"):
        width = module.ranges.get(port)
        count = 1 if width is None else abs(width[0] - width[1]) + 1
        if port not in module.directions or count != chains:
            raise TraceError(f"{module.name} has no {port} of {chains} bits")
    for instance in clock_buffers:
        if instance not in design.cells:
            raise TraceError(f"{module.name} has no clock buffer {instance}")
    traced = [tracer.trace(index) for index in range(chains)]

    scan_flops = sorted(name for name, cell in design.cells.items() if flop_edge(cell))
    plain = sorted(name for name, cell in design.cells.items()
                   if SEQUENTIAL.match(base_name(cell)) and not flop_edge(cell))
    missing = [name for name in scan_flops if name not in tracer.visited]
    if missing:
        raise TraceError(f"{module.name}: {len(missing)} scan flops on no chain, such as {', '.join(missing[:3])}")
    excluded_scan = [name for name in scan_flops if any(fnmatch.fnmatchcase(name, glob) for glob in exclusions)]
    if excluded_scan:
        raise TraceError(f"{module.name}: scan flops meant to stay off the chains: {', '.join(excluded_scan[:3])}")
    unlisted = [name for name in plain if not any(fnmatch.fnmatchcase(name, glob) for glob in exclusions)]
    if unlisted:
        raise TraceError(f"{module.name}: plain registers outside the exclusion list: {', '.join(unlisted[:3])}")
    tiles = {name: cell for name, cell in design.cells.items() if cell in subchains}
    unused = [(name, index) for name, cell in tiles.items() for index in range(len(subchains[cell]))
              if (name, index) not in tracer.tiles_used]
    if unused:
        raise TraceError(f"{module.name}: tile chains on no chain, such as {unused[0][0]} chain {unused[0][1]}")
    for chain in traced:
        if chain.length == 0:
            raise TraceError(f"{module.name}: chain {chain.index} holds no flop")
    flops = len(scan_flops) + sum(sum(sub.length for sub in subchains[cell]) for cell in tiles.values())
    if sum(chain.length for chain in traced) != flops:
        raise TraceError(f"{module.name}: chains hold {sum(chain.length for chain in traced)} flops of {flops}")
    return design, traced, flops, len(scan_flops), plain, tracer.gated


def gating_line(name, design, gated):
    passed = {gate for gates in gated.values() for gate in gates}
    present = sum(1 for cell in design.cells.values() if CLOCK_GATE.match(base_name(cell)))
    return f"{name}: {len(gated)} scan flops clocked through {len(passed)} of its {present} clock gates"


# OUTPUTS
def write_table(path, title, traced, lines):
    header = ("chain", "clock", "length", "inversions", "polarity", "cycles", "first", "last")
    rows = []
    for chain in traced:
        clock = ", ".join(sorted(chain.clocks))
        polarity = "inverted" if chain.inversions % 2 else "true"
        rows.append((str(chain.index), clock, str(chain.length), str(chain.inversions), polarity,
                     str(latency(chain.edges)), chain.elements[0], chain.elements[-1]))
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    text = [title, ""] + ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                          for row in [header] + rows]
    text += [""] + lines
    with open(path, "w") as output:
        output.write("\n".join(text) + "\n")


def write_includes(folder, module, traced, flops, margin, clock, mode):
    for port in ["scan_en", clock] + (["scan_mode"] if mode else []):
        if module.directions.get(port) != "input":
            raise TraceError(f"{module.name} has no input {port}")

    # Functional inputs are held at their inactive level: active-low ones high, the rest low.
    connections = []
    for port in module.ports:
        if port == clock:
            value = "core_clk"
        elif port in ("scan_en", "scan_in", "scan_out") or port == "scan_mode" and mode:
            value = port
        elif module.directions[port] == "output":
            value = ""
        elif port.endswith("_n"):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"  .{port} ({value})")
    instance = [f"// Written by scripts/scan_chains.py from {module.path}.", f"{module.name} dut ("]
    instance += [line + "," for line in connections[:-1]] + [connections[-1], ");"]
    with open(os.path.join(folder, "scan_dut.svh"), "w") as output:
        output.write("\n".join(instance) + "\n")

    cycles = [latency(chain.edges) for chain in traced]
    parameters = [
        f"// Written by scripts/scan_chains.py from {module.path}.",
        f"localparam int CHAINS = {len(traced)};",
        f"localparam int FLOPS = {flops};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain.length) for chain in traced)}}};",
        f"localparam int INVERSIONS [CHAINS] = '{{{', '.join(str(chain.inversions) for chain in traced)}}};",
        f"localparam int LATENCY [CHAINS] = '{{{', '.join(map(str, cycles))}}};",
        f"localparam int SHIFT_CYCLES = {max(cycles) + margin};",
    ]
    with open(os.path.join(folder, "scan_chains.svh"), "w") as output:
        output.write("\n".join(parameters) + "\n")


def write_cells(path, library):
    lines = ["// Written by scripts/scan_chains.py: other thresholds of the kit's regular-threshold models,",
             "// and cells without logic.", "`timescale 1ns/10ps", ""]
    for cell in sorted(library.wrapped):
        regular = f"{base_name(cell)}_ASAP7_75t_R"
        model = library.models[regular]
        lines.append(f"module {cell} ({', '.join(model['order'])});")
        for port in model["order"]:
            direction, width = model["ports"][port]
            size = "" if width is None else f" [{width[0]}:{width[1]}]"
            lines.append(f"  {direction}{size} {port};")
        lines.append(f"  {regular} regular ({', '.join(f'.{port}({port})' for port in model['order'])});")
        lines += ["endmodule", ""]
    for cell in sorted(library.emptied):
        lines += [f"module {cell};", "endmodule", ""]
    with open(path, "w") as output:
        output.write("\n".join(lines))


def run(options):
    models = read_models(options.models)
    modules = {}
    for path in options.netlist:
        if not os.path.isfile(path):
            raise TraceError(f"missing netlist {path}")
        for name, module in Parser(path).modules().items():
            if name in modules or name in models:
                raise TraceError(f"{path}: module {name} defined twice")
            modules[name] = module
    if options.top not in modules:
        raise TraceError(f"no module {options.top} in {options.netlist[0]}")
    library = Library(models, modules)
    exclusions = read_exclusions(options.exclusions) if options.exclusions else []
    clock_buffers = {}
    for item in options.clock_buffer:
        name, equals, instance = item.partition("=")
        if not equals or not name or not instance:
            raise TraceError(f"--clock-buffer {item} is not CLOCK=INSTANCE")
        clock_buffers[instance] = name

    # PARTITIONS FIRST
    lines = []
    subchains = {}
    partitions = [name for name in modules if name != options.top]
    for name in partitions:
        if not options.partition_chains:
            raise TraceError(f"partition {name} given without --partition-chains")
        design, traced, flops, _, plain, gated = trace_module(modules[name], library, options.partition_chains, {},
                                                              None, [], {})
        subchains[name] = traced
        lines.append(f"{name}: {options.partition_chains} chains, {flops} flops, {len(plain)} registers off the chains")
        lines.append(gating_line(name, design, gated))

    def tile_map(index):
        if index < options.first_partition_chain or not partitions:
            return None
        offset = index - options.first_partition_chain
        return (options.partition_instance % (offset // options.partition_chains), offset % options.partition_chains)

    # TOP
    top = modules[options.top]
    design, traced, flops, own, plain, gated = trace_module(top, library, options.chains, subchains, tile_map,
                                                            exclusions, clock_buffers)
    cells = sum(1 for cell in design.cells.values() if not EMPTY_CELL.match(cell))
    lines.append(f"{options.top}: {options.chains} chains, {flops} flops, {own} of them in {options.top} itself, "
                 f"{cells} cells and {design.empty} without logic")
    lines.append(f"off the chains: {len(plain)} registers" + (f" ({', '.join(plain)})" if plain else ""))
    lines.append(gating_line(options.top, design, gated))
    lines.append(f"scan chains: {options.chains} chains, {flops} flops, every scan flop on exactly one chain")

    # OUTPUTS
    os.makedirs(options.out, exist_ok=True)
    table = os.path.join(options.out, "chains.txt")
    write_table(table, f"Scan chains of {options.top}", traced, lines)
    write_cells(os.path.join(options.out, "scan_cells.v"), library)
    write_includes(options.out, top, traced, flops, options.margin, options.clock, options.scan_mode)
    print("\n".join(lines + [f"chain table: {table}"]))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="top netlist first, then its partitions")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--partition-chains", type=int, default=0)
    parser.add_argument("--first-partition-chain", type=int, default=0)
    parser.add_argument("--partition-instance", default="u_tile%d")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--exclusions", help="settings file that sets scan_exclude")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--clock-buffer", action="append", default=[], metavar="CLOCK=INSTANCE")
    parser.add_argument("--scan-mode", action="store_true")
    parser.add_argument("--margin", type=int, default=200)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        run(options)
    except TraceError as error:
        fail(str(error))
    except (OSError, UnicodeDecodeError, RecursionError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
