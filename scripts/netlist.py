"""Reader of structural Verilog netlists: ports, wires, cell instances and
assignments, with every connection taken down to single bits.

A bit is named as in the netlist ("scan_in[3]", "clk"); an escaped name loses
its backslash, so "\\u_a.q[3] " and bit 3 of a vector u_a.q name one net. A
constant bit is one of "1'b0", "1'b1", "1'bx" and "1'bz".
"""

import re

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{}:;,.=#])"
)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        return expand(port, self.ranges.get(port))

    def inputs(self):
        return [port for port in self.port_order if self.directions.get(port) == "input"]

    def outputs(self):
        return [port for port in self.port_order if self.directions.get(port) == "output"]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def expand(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text)
    if not match:
        value = int(text)
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(31, -1, -1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 1, "o": 3, "h": 4}.get(match.group(2).lower())
    digits = match.group(3).replace("_", "").lower()
    if base is None:
        value = int(digits)
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(width - 1, -1, -1)]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += ["1'b" + ("z" if digit == "?" else digit)] * base
        else:
            bits += ["1'b1" if int(digit, 16) >> bit & 1 else "1'b0" for bit in range(base - 1, -1, -1)]
    bits = bits[-width:] if len(bits) >= width else [bits[0] if bits[0] in ("1'bx", "1'bz") else "1'b0"] * (width - len(bits)) + bits
    return bits


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unexpected text {gap.strip()[:40]!r}")
        position = match.end()
        if match.group("escaped"):
            result.append(("name", match.group("escaped")))
        elif match.group("number"):
            result.append(("number", match.group("number")))
        elif match.group("name"):
            result.append(("name", match.group("name")))
        else:
            result.append(("symbol", match.group("symbol")))
    if text[position:].strip():
        raise NetlistError(f"unexpected text {text[position:].strip()[:40]!r}")
    return result


class Parser:
    def __init__(self, text, source):
        self.items = tokens(text)
        self.index = 0
        self.source = source

    def peek(self, offset=0):
        index = self.index + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError(f"{self.source}: unexpected end")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        result = []
        while self.peek()[0] is not None:
            if self.take() == "module":
                result.append(self.module())
        return result

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.source}: module {module.name} has parameters")
        self.take("(")
        direction = None
        bounds = None
        while self.peek()[1] != ")":
            word = self.take()
            if word in ("input", "output", "inout"):
                direction, bounds = word, None
            elif word in ("wire", "logic", "reg", "signed"):
                pass
            elif word == "[":
                self.index -= 1
                bounds = self.range()
            elif word == ",":
                pass
            else:
                module.port_order.append(word)
                if direction:
                    module.directions[word] = direction
                    if bounds:
                        module.ranges[word] = bounds
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            elif self.peek()[0] == "name" or self.peek()[1] == "#":
                self.instance(module, word)
            else:
                self.skip_statement()

    def declaration(self, module, kind):
        while self.peek()[1] in ("wire", "logic", "reg", "signed"):
            self.take()
        bounds = self.range()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if bounds:
                module.ranges[name] = bounds
            if kind in ("supply0", "supply1"):
                module.assigns.append(([name], ["1'b0" if kind == "supply0" else "1'b1"]))
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append((expand(name, bounds), self.expression(module)))
            if self.take() == ";":
                return

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.source}: parameters on an instance of {cell}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return expand(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        return expand(name, module.ranges.get(name))


def read(paths):
    """Modules of every file by name; a later definition of a name is refused."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in Parser(text, path).modules():
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined twice")
            modules[module.name] = module
    return modules
