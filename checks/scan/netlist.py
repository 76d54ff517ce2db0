# Flat structural Verilog reader for Yosys and OpenROAD netlists, with pin directions from Liberty

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE)


def read_liberty(paths):
    """Cells by name, each with its pin directions and output functions."""
    cells = {}
    item = re.compile(r'\b(cell|pin|bus|direction|function|clock_gating_integrated_cell)\s*(\(\s*"?([^")]*?)"?\s*\)|:\s*"?([^";]*?)"?\s*;)')
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in item.finditer(text):
            keyword = match.group(1)
            if keyword == "cell" and match.group(3) is not None:
                cell = {"pins": {}, "functions": {}, "clock_gate": False}
                cells[match.group(3)] = cell
                pin = None
            elif keyword in ("pin", "bus") and match.group(3) is not None and cell is not None:
                name = match.group(3)
                if keyword == "pin" and "[" in name:
                    continue
                pin = name
            elif keyword == "direction" and cell is not None and pin is not None:
                cell["pins"][pin] = match.group(4).strip()
            elif keyword == "function" and cell is not None and pin is not None:
                cell["functions"][pin] = match.group(4).strip()
            elif keyword == "clock_gating_integrated_cell" and cell is not None:
                cell["clock_gate"] = True
    return cells


def buffer_kind(cell):
    """'buffer', 'inverter' or None, from the Liberty function of a one-input cell."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["functions"].get(outputs[0], "")
    function = function.replace(" ", "").replace("(", "").replace(")", "")
    if function == inputs[0]:
        return "buffer"
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return "inverter"
    return None


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.order = []
        self._parse(path)

    # Tokens
    def _tokens(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value))
        return tokens

    def _parse(self, path):
        self.tokens = self._tokens(path)
        self.position = 0
        while self._peek() != "module":
            self._next()
        self._next()
        self.module = self._next()
        self._skip_to(";")
        while True:
            word = self._next()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout"):
                self._declaration(word)
            elif word in ("wire", "supply0", "supply1", "tri"):
                self._declaration(None)
            elif word == "assign":
                self._assign()
            else:
                self._instance(word)
        if any(value == "module" for _, value in self.tokens[self.position:]):
            raise ValueError("netlist: more than one module, a flat netlist is needed")
        del self.tokens

    def _peek(self):
        return self.tokens[self.position][1]

    def _next(self):
        value = self.tokens[self.position][1]
        self.position += 1
        return value

    def _expect(self, value):
        found = self._next()
        if found != value:
            raise ValueError(f"netlist: expected '{value}', found '{found}' in module {self.module}")

    def _skip_to(self, value):
        while self._next() != value:
            pass

    # Declarations
    def _range(self):
        if self._peek() != "[":
            return None
        self._next()
        high = int(self._next())
        self._expect(":")
        low = int(self._next())
        self._expect("]")
        return (high, low)

    def _declaration(self, direction):
        if self._peek() in ("wire", "reg"):
            self._next()
        span = self._range()
        while True:
            name = self._next()
            self.widths[name] = span
            if direction:
                self.ports[name] = (direction, span)
            separator = self._next()
            if separator == ";":
                return

    # Expressions, as lists of bit names, most significant first
    def _bits_of(self, name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def _constant(self, text):
        if "'" in text:
            size, rest = text.split("'")
            rest = rest.lstrip("sS")
            base, digits = rest[0].lower(), rest[1:]
        else:
            size, base, digits = "", "d", text
        width = int(size) if size else 32
        digits = digits.replace("_", "").lower()
        if base == "d":
            bits = "x" * width if any(c in "xz?" for c in digits) else format(int(digits), "b")
        else:
            per_digit = {"b": 1, "o": 3, "h": 4}[base]
            bits = "".join(c * per_digit if c in "xz?" else format(int(c, 16), f"0{per_digit}b") for c in digits)
        bits = bits[-width:].rjust(width, "0")
        return [f"1'b{c}" if c in "01" else "1'bx" for c in bits]

    def _expression(self):
        token = self._peek()
        if token == "{":
            self._next()
            if self.tokens[self.position][0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = int(self._next())
                inner = self._expression()
                self._expect("}")
                return inner * count
            bits = []
            while True:
                bits += self._expression()
                separator = self._next()
                if separator == "}":
                    return bits
        if self.tokens[self.position][0] == "number":
            return self._constant(self._next())
        name = self._next()
        if self._peek() == "[":
            self._next()
            high = int(self._next())
            if self._peek() == ":":
                self._next()
                low = int(self._next())
                self._expect("]")
                return self._bits_of(name, (high, low))
            self._expect("]")
            return [f"{name}[{high}]"]
        return self._bits_of(name, self.widths.get(name))

    def _assign(self):
        target = self._expression()
        self._expect("=")
        source = self._expression()
        self._expect(";")
        source = source[-len(target):]
        for left, right in zip(target, source):
            self.aliases[left] = right

    def _instance(self, cell):
        name = self._next()
        self._expect("(")
        pins = {}
        while self._peek() != ")":
            self._expect(".")
            pin = self._next()
            self._expect("(")
            bits = [] if self._peek() == ")" else self._expression()
            self._expect(")")
            pins[pin] = bits
            if self._peek() == ",":
                self._next()
        self._expect(")")
        self._expect(";")
        self.instances[name] = (cell, pins)
        self.order.append(name)

    # Connectivity
    def canonical(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def connect(self, library):
        """Drivers and loads of every net; cells missing from Liberty are left out and returned."""
        self.drivers = {}
        self.loads = {}
        unknown = set()
        for port, (direction, span) in self.ports.items():
            for bit in self._bits_of(port, span):
                net = self.canonical(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for name, (cell, pins) in self.instances.items():
            if cell not in library:
                unknown.add(cell)
                continue
            directions = library[cell]["pins"]
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.canonical(bits[0])
                if directions.get(pin) == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
                elif directions.get(pin) == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        return unknown

    def net_of(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return self.canonical(bits[0]) if len(bits) == 1 else None


def edit_pin(text, cell, instance, pin, connection):
    """Netlist text with one pin of one instance connected to connection, and the pin's old connection."""
    header = re.compile(r"\b" + re.escape(cell) + r"\s+\\?" + re.escape(instance) + r"\s*\(")
    found = header.search(text)
    if not found:
        raise ValueError(f"instance {instance} of {cell} not found")
    end = text.index(";", found.end())
    body = text[found.end():end]
    pin_pattern = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\((.*?)\)(?=\s*[,)])", re.S)
    match = pin_pattern.search(body)
    if not match:
        raise ValueError(f"pin {pin} of {instance} not connected")
    # An escaped name ends at white space
    if connection.startswith("\\"):
        connection += " "
    body = body[:match.start(1)] + connection + body[match.end(1):]
    return text[:found.end()] + body + text[end:], match.group(1).strip()
