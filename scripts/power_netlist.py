"""Netlist and cell library for the power scripts"""

import re
from collections import Counter, defaultdict

CLOCK_PORTS = ("core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3")

KINDS = ("sequential", "clock", "combinational", "macro")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
TOP_OWN_CELL = re.compile(r"^_\d+_$|\$_")
INDEX = re.compile(r"\[\d+\]")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")


class Library:
    """Pin directions and kinds of the cells, from their Liberty files"""

    def __init__(self):
        self.directions = {}
        self.sequential = set()
        self.clock_gates = set()
        self.macros = set()

    def read(self, path, macro=False):
        header = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\"()]*?)\"?\s*\)\s*\{")
        direction = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
        stack = []
        cell = None
        with open(path) as liberty:
            for line in liberty:
                code = re.sub(r'"[^"]*"', '""', line.split("/*")[0])
                match = header.match(line)
                if match:
                    stack.append((match.group(1), match.group(2)))
                    code = code[code.index("{") + 1:]
                    if match.group(1) == "cell" and len(stack) == 2:
                        cell = match.group(2)
                        self.directions.setdefault(cell, {})
                        if macro:
                            self.macros.add(cell)
                    elif match.group(1) in ("ff", "latch") and len(stack) == 3:
                        self.sequential.add(cell)
                elif cell and len(stack) == 2 and "clock_gating_integrated_cell" in code:
                    self.clock_gates.add(cell)
                elif cell and len(stack) == 3 and stack[-1][0] in ("pin", "bus"):
                    found = direction.match(line)
                    if found:
                        self.directions[cell][stack[-1][1]] = found.group(1)
                stack.extend([("", "")] * code.count("{"))
                del stack[len(stack) - code.count("}"):]
                if len(stack) < 2:
                    cell = None

    def direction(self, cell, pin):
        return self.directions.get(cell, {}).get(pin.split("[")[0])

    def kind_of_cell(self, cell):
        if cell in self.macros or cell not in self.directions:
            return "macro"
        if cell in self.sequential:
            return "sequential"
        return None


class Tokens:
    """Tokens of a Verilog netlist, one at a time"""

    def __init__(self, text):
        self.matches = TOKEN.finditer(text)
        self.ahead = None

    def _next(self):
        for match in self.matches:
            escaped, word, constant, number, mark = match.groups()
            if escaped is not None:
                return ("id", escaped)
            if word is not None:
                return ("id", word)
            if constant is not None:
                return ("const", constant)
            if number is not None:
                return ("num", int(number))
            return ("mark", mark)
        return (None, None)

    def peek(self):
        if self.ahead is None:
            self.ahead = self._next()
        return self.ahead

    def take(self):
        token = self.peek()
        self.ahead = None
        return token

    def skip_to(self, mark):
        while True:
            kind, value = self.take()
            if kind is None or value == mark:
                return

    def skip_group(self):
        depth = 0
        while True:
            kind, value = self.take()
            depth += (value == "(") - (value == ")")
            if kind is None or (depth == 0 and value == ")"):
                return


class Netlist:
    """A flat gate-level netlist with its nets' drivers and loads"""

    def __init__(self, library):
        self.library = library
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = []
        self.outputs = []

    def read(self, path, top=None):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
        tokens = Tokens(text)
        ranges = {}
        aliases = {}

        def bits(name, bit_range):
            if bit_range is None:
                return [name]
            msb, lsb = bit_range
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

        def expression():
            kind, value = tokens.take()
            if value == "{":
                nets = []
                while True:
                    nets.extend(expression())
                    if tokens.take()[1] == "}":
                        return nets
            if kind == "const":
                width = value.split("'")[0]
                return [None] * (int(width) if width else 1)
            if kind == "num":
                return [None]
            if tokens.peek()[1] != "[":
                return bits(value, ranges.get(value))
            tokens.take()
            msb = tokens.take()[1]
            if tokens.peek()[1] == ":":
                tokens.take()
                lsb = tokens.take()[1]
                tokens.take()
                return bits(value, (msb, lsb))
            tokens.take()
            return [f"{value}[{msb}]"]

        # Find the module
        while True:
            kind, value = tokens.take()
            if kind is None:
                raise ValueError(f"{path}: no module {top or ''}")
            if value == "module":
                name = tokens.take()[1]
                if top is None or name == top:
                    self.top = name
                    break
        tokens.skip_to(";")

        # Read its declarations and instances
        while True:
            kind, value = tokens.take()
            if kind is None or value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "supply0", "supply1"):
                if tokens.peek()[1] in ("wire", "logic", "reg"):
                    tokens.take()
                bit_range = None
                if tokens.peek()[1] == "[":
                    tokens.take()
                    msb = tokens.take()[1]
                    tokens.take()
                    lsb = tokens.take()[1]
                    tokens.take()
                    bit_range = (msb, lsb)
                while True:
                    name = tokens.take()[1]
                    ranges[name] = bit_range
                    if value == "input":
                        self.inputs.extend(bits(name, bit_range))
                    elif value == "output":
                        self.outputs.extend(bits(name, bit_range))
                    if tokens.take()[1] == ";":
                        break
            elif value == "assign":
                left = expression()
                tokens.take()
                right = expression()
                tokens.take()
                for target, source in zip(left, right):
                    if target and source:
                        aliases[target] = source
            elif kind == "id":
                cell = value
                if tokens.peek()[1] == "#":
                    tokens.take()
                    tokens.skip_group()
                name = tokens.take()[1]
                tokens.take()
                connections = []
                while tokens.peek()[1] != ")":
                    if tokens.take()[1] == ",":
                        continue
                    pin = tokens.take()[1]
                    tokens.take()
                    nets = [] if tokens.peek()[1] == ")" else expression()
                    tokens.take()
                    if len(nets) == 1:
                        connections.append((pin, nets[0]))
                    else:
                        connections.extend((f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets))
                tokens.take()
                tokens.skip_to(";")
                self.cells[name] = cell
                self.pins[name] = connections
            elif value != ";":
                tokens.skip_to(";")

        # Connect drivers and loads
        def resolve(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net

        for net in self.inputs:
            self.drivers[net] = (None, net)
        for net in self.outputs:
            self.loads[resolve(net)].append((None, net))
        for name, connections in self.pins.items():
            cell = self.cells[name]
            resolved = []
            for pin, net in connections:
                if net is None:
                    continue
                net = resolve(net)
                resolved.append((pin, net))
                direction = self.library.direction(cell, pin)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction in ("input", "inout"):
                    self.loads[net].append((name, pin))
            self.pins[name] = resolved

    def output_nets(self, name):
        cell = self.cells[name]
        return [net for pin, net in self.pins[name] if self.library.direction(cell, pin) == "output"]

    def input_nets(self, name):
        cell = self.cells[name]
        return [net for pin, net in self.pins[name] if self.library.direction(cell, pin) in ("input", "inout")]

    def clock_nets(self, clock_ports=CLOCK_PORTS):
        """Nets that carry a clock, each with the clocks it carries"""
        carried = defaultdict(set)
        work = []
        for port in clock_ports:
            if port in self.drivers:
                carried[port].add(port)
                work.append(port)
        while work:
            net = work.pop()
            for name, pin in self.loads.get(net, ()):
                if name is None or self.library.kind_of_cell(self.cells[name]):
                    continue
                for output in self.output_nets(name):
                    if not carried[net] <= carried[output]:
                        carried[output] |= carried[net]
                        work.append(output)
        return carried

    def kinds(self, clock_ports=CLOCK_PORTS):
        """Power group of each instance, as the timer forms them"""
        clocks = self.clock_nets(clock_ports)
        kinds = {}
        for name, cell in self.cells.items():
            kind = self.library.kind_of_cell(cell)
            if kind is None:
                outputs = self.output_nets(name)
                kind = "clock" if any(net in clocks for net in outputs) else "combinational"
            kinds[name] = kind
        return kinds, clocks


def unit_of(name, cell_kind=None):
    """The top's unit that an instance name belongs to, or None for a cell added by the layout"""
    parts = name.split(".")
    if len(parts) == 1:
        if cell_kind == "macro" or TOP_OWN_CELL.search(name):
            return name if cell_kind == "macro" else "top"
        return None
    first = parts[0]
    if first.startswith("g_"):
        first = INDEX.sub("[*]", first)
        if len(parts) > 2 and re.match(r"[ug]_", parts[1]):
            return f"{first}.{parts[1]}"
    return first


def register_of(name):
    """RTL register name of a flip-flop or latch, without its bit and entry indices"""
    return TRAILING_INDEX.sub("", name.split("$")[0])


def added_class(name):
    """Class of a cell added by the layout, from its name"""
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
    return match.group(0) if match else name


class Attribution:
    """Leaf loads of the cells that the layout added, found through other added cells"""

    def __init__(self, netlist, units):
        self.netlist = netlist
        self.units = units
        self.fanout = {}
        self.fanin = {}

    def leaves(self, name):
        if name in self.fanout:
            return self.fanout[name]
        self.fanout[name] = Counter()
        found = Counter()
        nets = self.netlist.output_nets(name) or self.netlist.input_nets(name)
        for net in nets:
            for load, pin in self.netlist.loads.get(net, ()):
                if load == name:
                    continue
                if load is None:
                    found["<port>"] += 1
                elif self.units.get(load):
                    found[load] += 1
                else:
                    found.update(self.leaves(load))
        self.fanout[name] = found
        return found

    def sources(self, name):
        if name in self.fanin:
            return self.fanin[name]
        self.fanin[name] = Counter()
        found = Counter()
        for net in self.netlist.input_nets(name):
            driver, pin = self.netlist.drivers.get(net, (None, None))
            if driver is None:
                continue
            if self.units.get(driver):
                found[driver] += 1
            else:
                found.update(self.sources(driver))
        self.fanin[name] = found
        return found

    def shares(self, name):
        """Share of each leaf instance in an added cell's power"""
        leaves = Counter({leaf: count for leaf, count in self.leaves(name).items() if leaf != "<port>"})
        if not leaves:
            leaves = self.sources(name)
        total = sum(leaves.values())
        return {leaf: count / total for leaf, count in leaves.items()} if total else {}


class ClockSinks:
    """Clock sinks of each clock, those on the free-running trees and those behind each clock gate"""

    def __init__(self, netlist, clocks):
        library = netlist.library
        self.free = defaultdict(list)
        self.gates = {}
        self.behind = defaultdict(list)
        self.clock_of_gate = {}

        def walk(start_nets, gate):
            seen = set(start_nets)
            work = list(start_nets)
            while work:
                net = work.pop()
                for load, pin in netlist.loads.get(net, ()):
                    if load is None:
                        continue
                    cell = netlist.cells[load]
                    is_gate = cell in library.clock_gates
                    if is_gate or library.kind_of_cell(cell):
                        if gate is None:
                            self.free["+".join(sorted(clocks.get(net, ())))].append(load)
                        else:
                            self.behind[gate].append(load)
                        if is_gate:
                            self.gates.setdefault(load, net)
                    else:
                        for output in netlist.output_nets(load):
                            if output not in seen:
                                seen.add(output)
                                work.append(output)

        walk([net for net in clocks if netlist.drivers.get(net, (None,))[0] is None], None)
        done = set()
        while len(done) < len(self.gates):
            for gate in [gate for gate in self.gates if gate not in done]:
                done.add(gate)
                self.clock_of_gate[gate] = "+".join(sorted(clocks.get(self.gates[gate], ())))
                walk(netlist.output_nets(gate), gate)
