import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.X)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name, pins, line):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.line = line


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        line = 1
        position = 0
        text = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text)
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
            kind = match.lastgroup
            value = match.group(0)
            if kind == "space":
                line += value.count("\n")
            else:
                if kind == "escaped":
                    value = value[1:]
                    if not SIMPLE_NAME.match(value):
                        value = "\\" + value
                    kind = "name"
                self.tokens.append((kind, value, line))
            position = match.end()
        self.index = 0

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def take_kind(self, kind):
        if self.index >= len(self.tokens) or self.tokens[self.index][0] != kind:
            self.fail(f"expected a {kind}")
        return self.take()

    def line(self):
        return self.tokens[self.index][2]

    # MODULES
    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            if module.name in found:
                self.fail(f"module {module.name} defined twice")
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take_kind("name"))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take_kind("name"))
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.assignment(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        span = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take_kind("number"))
            self.take(":")
            low = int(self.take_kind("number"))
            self.take("]")
            span = (high, low)
        while True:
            name = self.take_kind("name")
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.direction[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assignment(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.fail("assignment of unequal widths")
            module.assigns.extend(zip(left, right))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        line = self.line()
        cell = self.take_kind("name")
        if self.peek() == "#":
            self.fail(f"parameters on instance of {cell}")
        name = self.take_kind("name")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take_kind("name")
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins, line))

    # EXPRESSIONS, AS LISTS OF BITS FROM THE MOST SIGNIFICANT
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind == "constant":
            return constant_bits(self.take(), self)
        name = self.take_kind("name")
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take_kind("number"))
        if self.peek() == ":":
            self.take(":")
            low = int(self.take_kind("number"))
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


def constant_bits(text, parser):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base != "b":
        if any(digit in "xz?" for digit in digits):
            parser.fail(f"constant {text} with unknown digits")
        number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        digits = format(number, "b")
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


def read(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(text, path).modules()


def standard_cells(module):
    """Instances of kit cells with a Vt flavour, physical-only cells left out."""
    cells = []
    for instance in module.instances:
        flavour = VT.search(instance.cell)
        if flavour and not PHYSICAL.match(instance.cell):
            cells.append((instance, flavour.group(1)))
    return cells
