"""Gate-level netlists of the base database and the ECO synthesis, and their simulation by signatures."""

import hashlib
import random
import re

# Liberty

TOKEN = re.compile(r"\s*([A-Za-z_][\w]*|[01]|[!'*&+|^()])")


class Function:
    """A Liberty function, compiled to a Python expression over bit-parallel integers."""

    def __init__(self, text):
        self.text = text
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.inputs = []
        body = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse Liberty function '{text}'")
        arguments = ", ".join(["mask"] + [f"v_{name}" for name in self.inputs])
        self.evaluate = eval(f"lambda {arguments}: ({body}) & mask")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_unary())
        return "(" + " & ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return f"(~{self.parse_unary()} & mask)"
        term = self.parse_primary()
        while self.peek() == "'":
            self.take()
            term = f"(~{term} & mask)"
        return term

    def parse_primary(self):
        token = self.take()
        if token == "(":
            body = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"unbalanced parentheses in '{self.text}'")
            return body
        if token == "0":
            return "0"
        if token == "1":
            return "mask"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected '{token}' in '{self.text}'")
        if token not in self.inputs:
            self.inputs.append(token)
        return f"v_{token}"


def read_liberty(paths):
    """Cells as {name: {"pins": {pin: direction}, "functions": {pin: Function}, "state": kind, "area": um2}}."""
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        with open(path) as liberty:
            for line in liberty:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', stripped)
                if match and cell is None:
                    cell = {"pins": {}, "functions": {}, "state": None, "area": 0.0}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', stripped)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                    elif pin is not None:
                        match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                        if match and match.group(1) != "internal":
                            cell["pins"][pin] = match.group(1)
                        match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                        if match:
                            cell["functions"][pin] = match.group(1)
                    else:
                        if re.match(r"(ff|ff_bank)\s*\(", stripped):
                            cell["state"] = "flop"
                        elif re.match(r"(latch|latch_bank)\s*\(", stripped):
                            cell["state"] = cell["state"] or "latch"
                        elif re.match(r"(statetable|clock_gating_integrated_cell)\b", stripped):
                            cell["state"] = "gate"
                        match = re.match(r"area\s*:\s*([\d.]+)", stripped)
                        if match:
                            cell["area"] = float(match.group(1))
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        cell["functions"] = {pin: Function(text) for pin, text in cell["functions"].items()}
    return cells


def is_buffer(cell):
    """A cell whose only output follows its only input."""
    functions = cell["functions"]
    if cell["state"] or len(functions) != 1:
        return False
    function = next(iter(functions.values()))
    return function.inputs == [name for name in cell["pins"] if cell["pins"][name] == "input"] \
        and len(function.inputs) == 1 and function.text.strip().strip("()") == function.inputs[0]


# Netlists

ANONYMOUS = re.compile(r"^(_[\d_]+|net\d+|clknet\S*)$")


def plain(name):
    """A name without Verilog or database escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self):
        self.instances = {}   # name: [cell, {pin: net}, x, y, status]
        self.ports = {}       # name: [direction, net]
        self.drivers = {}     # net: (instance, pin) or ("port", name)
        self.loads = {}       # net: [(instance, pin)]
        self.port_places = {} # name: (x, y)

    def connect(self, library, directions=None):
        """Index drivers and loads. Pins of cells without Liberty, the macros, take their direction
        from 'directions'."""
        directions = directions or {}
        self.drivers = {}
        self.loads = {}
        for name, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "input":
                self.drivers[net] = ("port", name)
            else:
                self.loads.setdefault(net, []).append(("port", name))
        for name, entry in self.instances.items():
            cell, pins = entry[0], entry[1]
            for pin, net in pins.items():
                if cell in library:
                    direction = library[cell]["pins"].get(pin)
                else:
                    direction = directions.get((cell, pin))
                if direction is None:
                    raise ValueError(f"{cell}/{pin} of {name} has no known direction")
                if direction == "output":
                    if net in self.drivers:
                        raise ValueError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def read_dump(path):
    """A database dump: 'port NAME DIRECTION NET X Y' and 'inst NAME CELL X Y STATUS PIN:DIRECTION:NET...'."""
    netlist = Netlist()
    directions = {}
    with open(path) as dump:
        for line in dump:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                netlist.ports[fields[1]] = [fields[2].lower(), fields[3] or None]
                netlist.port_places[fields[1]] = (int(fields[4]), int(fields[5]))
            elif fields[0] == "inst":
                pins = {}
                for field in fields[6:]:
                    pin, direction, net = field.split(":", 2)
                    pins[pin] = net
                    directions[(fields[2], pin)] = direction.lower()
                netlist.instances[fields[1]] = [fields[2], pins, int(fields[3]), int(fields[4]), fields[5]]
    return netlist, directions


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
ELEMENT = re.compile(r"\\\S+|[^\s,{}]+")
CONSTANT = re.compile(r"^(\d+)'([bh])([0-9a-fA-F_xz]+)$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")


def constant_bits(text):
    """A sized constant as its bits, most significant first."""
    width, base, digits = CONSTANT.match(text).groups()
    value = int(digits.replace("_", ""), 2 if base == "b" else 16)
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(width)))]


def connection_bits(text):
    """The nets of a pin connection, most significant first."""
    text = text.strip()
    elements = ELEMENT.findall(text[1:-1]) if text.startswith("{") else [text]
    bits = []
    for element in elements:
        if CONSTANT.match(element):
            bits.extend(constant_bits(element))
        else:
            bits.append(plain(element))
    return bits


def read_verilog(path):
    """A flat structural netlist as Yosys writes it, with one pin for each bit of a bus pin."""
    netlist = Netlist()
    with open(path) as verilog:
        lines = iter(verilog)
        for line in lines:
            match = DECLARATION.match(line)
            if match:
                direction, high, low, name = match.groups()
                name = plain(name)
                if high is None:
                    netlist.ports[name] = [direction, name]
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        netlist.ports[f"{name}[{bit}]"] = [direction, f"{name}[{bit}]"]
                continue
            if re.match(r"^\s*assign\b", line):
                raise ValueError(f"{path}: assign statements are not read: {line.strip()}")
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "wire", "input", "output", "inout"):
                continue
            cell, name = match.group(1), plain(match.group(2))
            body = []
            for line in lines:
                body.append(line)
                if line.strip().startswith(");"):
                    break
            pins = {}
            for pin, text in CONNECTION.findall(" ".join(body)):
                if not text.strip():
                    continue
                bits = connection_bits(text)
                if len(bits) == 1 and not text.strip().startswith("{"):
                    pins[pin] = bits[0]
                else:
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            netlist.instances[name] = [cell, pins, 0, 0, "NONE"]
    return netlist


# Registers

def register_name(instance, q_net):
    """Yosys names a flop after its register and cell kind, and an anonymous flop goes by its Q net."""
    name = plain(instance).split("$")[0]
    if not ANONYMOUS.match(name):
        return name
    if q_net is None or ANONYMOUS.match(plain(q_net)):
        return None
    return plain(q_net)


def registers(netlist, library):
    """{register name: instance} for every flop."""
    found = {}
    for name, entry in netlist.instances.items():
        cell = library.get(entry[0])
        if cell is None or cell["state"] != "flop":
            continue
        register = register_name(name, entry[1].get("Q"))
        if register is None:
            register = "instance:" + plain(name)
        found[register] = name
    return found


# Simulation

class Stimulus:
    """Random words for each source, the same for a name in every netlist. Some words are
    biased towards 0 or 1, so that wide ANDs and ORs differ from constants."""

    def __init__(self, words, seed):
        self.words = words
        self.width = 64 * words
        self.mask = (1 << self.width) - 1
        self.seed = seed

    def value(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        generator = random.Random(digest)
        value = 0
        for word in range(self.words):
            bits = generator.getrandbits(64)
            kind = word % 4
            if kind == 2:
                bits &= generator.getrandbits(64) & generator.getrandbits(64)
            elif kind == 3:
                bits |= generator.getrandbits(64) | generator.getrandbits(64)
            value |= bits << (64 * word)
        return value


def source_keys(netlist, library, register_of):
    """Nets that simulation takes as free inputs, each with the name-based key of its value:
    input ports, register states, clock-gate outputs and macro outputs. A flop's Q_N gets the
    key of its register with a leading '!'."""
    keys = {}
    for name, (direction, net) in netlist.ports.items():
        if direction == "input" and net is not None:
            keys[net] = "port:" + name
    for name, entry in netlist.instances.items():
        cell_name, pins = entry[0], entry[1]
        cell = library.get(cell_name)
        if cell is None:
            for pin, net in pins.items():
                if netlist.drivers.get(net) == (name, pin):
                    keys[net] = f"macro:{plain(name)}/{pin}"
        elif cell["state"] == "flop":
            key = "register:" + register_of.get(name, plain(name))
            for pin, function in cell["functions"].items():
                if pin in pins:
                    keys[pins[pin]] = key if function.text.replace(" ", "") == "IQ" else "!" + key
        elif cell["state"] is not None:
            for pin, direction in cell["pins"].items():
                if direction == "output" and pin in pins:
                    keys[pins[pin]] = f"state:{plain(name)}/{pin}"
    return keys


def simulate(netlist, library, stimulus, register_of=None):
    """Signatures of every net, from the same values for the same source names in every netlist."""
    mask = stimulus.mask
    values = {"1'b0": 0, "1'b1": mask}
    register_of = register_of or {}
    for net, key in source_keys(netlist, library, register_of).items():
        if key.startswith("!"):
            values[net] = ~stimulus.value(key[1:]) & mask
        else:
            values[net] = stimulus.value(key)

    pending = {}
    ready = []
    for name, entry in netlist.instances.items():
        cell_name, pins = entry[0], entry[1]
        cell = library.get(cell_name)
        if cell is None or cell["state"] is not None:
            continue
        outputs = [pin for pin in cell["functions"] if pin in pins]
        if not outputs:
            continue
        inputs = {net for pin, net in pins.items() if cell["pins"].get(pin) == "input"}
        pending[name] = len(inputs)
        if not inputs:
            ready.append(name)

    waiting = {}
    for name, count in pending.items():
        if count == 0:
            continue
        pins = netlist.instances[name][1]
        cell = library[netlist.instances[name][0]]
        for net in {net for pin, net in pins.items() if cell["pins"].get(pin) == "input"}:
            waiting.setdefault(net, []).append(name)
    # Nets that nothing drives read 0
    for net in waiting:
        if net not in values and net not in netlist.drivers:
            values[net] = 0
    remaining = dict(pending)
    for net in list(waiting):
        if net in values:
            for name in waiting[net]:
                remaining[name] -= 1
                if remaining[name] == 0:
                    ready.append(name)
    done = set()
    while ready:
        name = ready.pop()
        if name in done:
            continue
        done.add(name)
        cell_name, pins = netlist.instances[name][0], netlist.instances[name][1]
        cell = library[cell_name]
        for pin, function in cell["functions"].items():
            if pin not in pins:
                continue
            arguments = [values[pins[input_pin]] if input_pin in pins else 0 for input_pin in function.inputs]
            net = pins[pin]
            values[net] = function.evaluate(mask, *arguments)
            for load in waiting.get(net, []):
                remaining[load] -= 1
                if remaining[load] == 0:
                    ready.append(load)
    stuck = [name for name, count in remaining.items() if count > 0]
    if stuck:
        raise ValueError(f"{len(stuck)} cells are in a combinational loop or read an undriven net, "
                         f"for example {stuck[:5]}")
    return values


class Supports:
    """Structural support of nets, the sources in their fan-in cones, as bit sets over source
    keys that are shared between netlists."""

    def __init__(self, netlist, library, register_of, index):
        self.netlist = netlist
        self.library = library
        self.keys = source_keys(netlist, library, register_of)
        self.index = index
        self.memo = {}

    def bit(self, key):
        key = key.lstrip("!")
        if key not in self.index:
            self.index[key] = len(self.index)
        return 1 << self.index[key]

    def inputs(self, net):
        driver = self.netlist.drivers.get(net)
        if net in self.keys or driver is None or driver[0] == "port":
            return []
        entry = self.netlist.instances[driver[0]]
        cell = self.library.get(entry[0])
        return [input_net for pin, input_net in entry[1].items() if cell["pins"].get(pin) == "input"]

    def __call__(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            missing = [input_net for input_net in self.inputs(current) if input_net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            if current in self.keys:
                self.memo[current] = self.bit(self.keys[current])
            else:
                support = 0
                for input_net in self.inputs(current):
                    support |= self.memo[input_net]
                self.memo[current] = support
        return self.memo[net]
