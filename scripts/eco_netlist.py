"""Flat gate netlists of the block, the kit's cell functions, and bit-parallel simulation of both."""

import hashlib
import re
from collections import defaultdict

# cells that are taken apart at their pins rather than simulated
FLOP = re.compile(r"^(DFFHQN|SDFH)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^fakeregfile_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}


def read_liberty(paths):
    """Pins and output functions of every cell, read line by line."""
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        direction = None
        function = None
        with open(path) as lib:
            for line in lib:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
                if match and cell is None:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    cell_depth = depth
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                if match and cell is not None and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                    direction = None
                    function = None
                if pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        direction = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match and depth == pin_depth + 1:
                        function = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs[pin] = function
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over a dict of pin values, with the masks applied by the
    caller. Liberty binds ! before ^, ^ before *, and * before +."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^&|()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "!":
            return f"(~{atom()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            value = f"({inner})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "mask"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def xor():
        value = atom()
        while peek() == "^":
            take()
            value = f"({value} ^ {atom()})"
        return value

    def conjunction():
        value = xor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {xor()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return eval(f"lambda v, mask: ({expression}) & mask")


class Netlist:
    """Instances with their pin connections, and ports, under the database's names."""

    def __init__(self):
        self.insts = {}
        self.ports = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def read_dump(path):
    """The database as written by the late change's script: port, inst and pin lines."""
    netlist = Netlist()
    inst = None
    with open(path) as dump:
        for line in dump:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                netlist.ports[fields[1]] = (fields[2], fields[3] or None)
            elif fields[0] == "inst":
                inst = fields[1]
                netlist.insts[inst] = (fields[2], {})
            elif fields[0] == "pin":
                netlist.insts[inst][1][fields[1]] = fields[2]
    return netlist


def database_name(name):
    """An escaped Verilog name as OpenROAD keeps it: brackets inside the name are escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)(\s*\[\s*(\d+)\s*\])?|(\d+)'([bdh])([0-9a-fA-FxXzZ_]+)|([(){},.;=:\[\]])")


def read_verilog(path):
    """A flat netlist from Yosys's write_verilog, one module, bits split."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    buses = {}

    def tokens(statement):
        result = []
        for match in TOKEN.finditer(statement):
            escaped, word, select, index, width, base, digits, symbol = match.groups()
            if escaped is not None:
                result.append(("name", database_name(escaped)))
            elif word is not None:
                result.append(("name", f"{word}[{index}]" if select else word))
            elif width is not None:
                value = int(digits.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base])
                for bit in reversed(range(int(width))):
                    result.append(("const", (value >> bit) & 1))
            else:
                result.append(("symbol", symbol))
        return result

    def bits(items):
        """Expression tokens to a list of bits, most significant first."""
        result = []
        for kind, value in items:
            if kind == "name":
                if value in buses:
                    high, low = buses[value]
                    step = -1 if high >= low else 1
                    result.extend(f"{value}[{i}]" for i in range(high, low + step, step))
                else:
                    result.append(value)
            elif kind == "const":
                result.append(f"1'b{value}")
        return result

    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule")):
            statement = statement.replace("endmodule", "").strip()
            if not statement or statement.startswith("module"):
                continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            names = [n.strip() for n in match.group(4).split(",")]
            for name in names:
                name = database_name(name[1:]) if name.startswith("\\") else name
                if match.group(2) is not None:
                    high, low = int(match.group(2)), int(match.group(3))
                    buses[name] = (high, low)
                    members = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    members = [name]
                if keyword != "wire":
                    for member in members:
                        netlist.ports[member] = (keyword.upper(), member)
            continue
        if keyword == "assign":
            items = tokens(statement[len("assign"):])
            split = next(i for i, t in enumerate(items) if t == ("symbol", "="))
            left, right = bits(items[:split]), bits(items[split + 1:])
            for target, source in zip(left, right):
                if target != source:
                    netlist.aliases[target] = source
            continue
        items = tokens(statement)
        master, name = items[0][1], items[1][1]
        pins = {}
        position = 2
        while position < len(items):
            if items[position] == ("symbol", "."):
                pin = items[position + 1][1]
                depth = 0
                start = position + 2
                end = start
                while True:
                    if items[end] == ("symbol", "("):
                        depth += 1
                    elif items[end] == ("symbol", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                connected = bits(items[start + 1:end])
                if len(connected) == 1:
                    pins[pin] = connected[0]
                else:
                    for index, bit in enumerate(reversed(connected)):
                        pins[f"{pin}[{index}]"] = bit
                position = end + 1
            else:
                position += 1
        netlist.insts[name] = (master, pins)

    # aliases resolved at every pin
    for name, (master, pins) in netlist.insts.items():
        for pin, net in pins.items():
            pins[pin] = netlist.net(net)
    for name, (direction, net) in list(netlist.ports.items()):
        netlist.ports[name] = (direction, netlist.net(net))
    return netlist


class Model:
    """A netlist cut at flops, clock gates and macros, with its gates in topological order."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        self.flops = {}
        self.gates = {}
        self.macros = {}
        self.sources = {}
        for name, (direction, net) in netlist.ports.items():
            if direction == "INPUT" and net is not None:
                self.sources[net] = ("port", name)
        self.sources["1'b0"] = ("const", 0)
        self.sources["1'b1"] = ("const", 1)
        for name, (master, pins) in netlist.insts.items():
            if FLOP.match(master):
                self.flops[name] = (master, pins)
                if "QN" in pins:
                    self.sources[pins["QN"]] = ("flop", name)
                    self.drivers[pins["QN"]] = (name, "QN")
            elif CLOCK_GATE.match(master):
                self.gates[name] = (master, pins)
                if "GCLK" in pins:
                    self.sources[pins["GCLK"]] = ("clock", name)
                    self.drivers[pins["GCLK"]] = (name, "GCLK")
            elif MACRO.match(master):
                self.macros[name] = (master, pins)
                for pin, net in pins.items():
                    if pin.startswith("rdata_out"):
                        self.sources[net] = ("macro", f"{name}/{pin}")
                        self.drivers[net] = (name, pin)
            elif master in cells:
                cell = cells[master]
                for pin, function in cell.outputs.items():
                    if pin in pins:
                        self.drivers[pins[pin]] = (name, pin)
            else:
                raise ValueError(f"no function for {master} ({name})")
            for pin, net in pins.items():
                self.loads[net].append((name, pin))
        self.order = self.sort()

    def is_output(self, master, pin):
        cell = self.cells.get(master)
        if cell is not None:
            return pin in cell.outputs
        return pin.startswith("rdata_out")

    def sort(self):
        """Combinational gates, each after its drivers."""
        order = []
        state = {}
        functions = {}
        for name, (master, pins) in self.netlist.insts.items():
            if name in self.flops or name in self.gates or name in self.macros:
                continue
            cell = self.cells[master]
            for pin, text in cell.outputs.items():
                if pin in pins and text is not None:
                    key = (master, pin)
                    if key not in functions:
                        functions[key] = compile_function(text)
        self.functions = functions
        for net, (name, pin) in self.drivers.items():
            if net in self.sources:
                continue
            if state.get(name) is not None:
                continue
            stack = [(name, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    if state.get(current) != 2:
                        state[current] = 2
                        order.append(current)
                    continue
                if state.get(current) == 2:
                    continue
                if state.get(current) == 1:
                    continue
                state[current] = 1
                stack.append((current, True))
                master, pins = self.netlist.insts[current]
                for pin_name in self.cells[master].inputs:
                    net_in = pins.get(pin_name)
                    if net_in is None or net_in in self.sources:
                        continue
                    driver = self.drivers.get(net_in)
                    if driver is not None and state.get(driver[0]) is None:
                        stack.append((driver[0], False))
        return order

    def support(self, net, limit):
        """The source nets of a net's cone, or None where there are more than limit."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.sources:
                leaves.add(current)
                if len(leaves) > limit:
                    return None
                continue
            driver = self.drivers.get(current)
            if driver is None:
                return None
            master, pins = self.netlist.insts[driver[0]]
            stack.extend(pins[pin] for pin in self.cells[master].inputs if pin in pins)
        return leaves

    def evaluate(self, net, leaf_values, mask):
        """The value of one net from the values of the source nets of its cone."""
        values = dict(leaf_values)
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            if current in values:
                continue
            name, pin = self.drivers[current]
            master, pins = self.netlist.insts[name]
            inputs = [pins[p] for p in self.cells[master].inputs if p in pins]
            if not ready:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in values)
                continue
            pin_values = {p: values[pins[p]] for p in self.cells[master].inputs if p in pins}
            values[current] = self.functions[(master, pin)](pin_values, mask)
        return values[net]

    def simulate(self, leaf_value, mask):
        """Values of every net, from a function that gives each source its value."""
        values = {}
        for net, source in self.sources.items():
            values[net] = leaf_value(source) & mask
        functions = self.functions
        insts = self.netlist.insts
        cells = self.cells
        for name in self.order:
            master, pins = insts[name]
            cell = cells[master]
            pin_values = {}
            for pin in cell.inputs:
                net = pins.get(pin)
                pin_values[pin] = values.get(net, 0) if net is not None else 0
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is not None:
                    values[net] = functions[(master, pin)](pin_values, mask)
        return values


def random_word(key, width):
    return int.from_bytes(hashlib.shake_128(key.encode()).digest(width // 8), "little")


def gate_name(name):
    """A clock gate's name without the clone marks of the tree stage (_cloneN) and of timing repair (clone_N_)."""
    return re.sub(r"_clone\d+$", "", re.sub(r"^(clone_\d+_)+", "", name))


def clock_root(model, net):
    """The clock port or clock gate above a clock pin, through the tree's buffers and inverters."""
    seen = 0
    while net is not None and seen < 100:
        seen += 1
        source = model.sources.get(net)
        if source is not None:
            if source[0] == "port":
                return ("port", source[1])
            if source[0] == "clock":
                return ("gate", gate_name(source[1]))
            return (source[0], source[1])
        driver = model.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        master, pins = model.netlist.insts[driver[0]]
        if BUFFER.match(master) or INVERTER.match(master):
            net = pins.get("A")
        else:
            return ("logic", driver[0])
    return ("loop", net)
