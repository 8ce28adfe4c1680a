"""Structural Verilog reader"""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def root(self, bit):
        path = []
        while bit in self.aliases:
            path.append(bit)
            bit = self.aliases[bit]
        for item in path:
            self.aliases[item] = bit
        return bit

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first == second:
            return
        # Keep a port bit or a constant as the name of the joined net
        if second.startswith("1'b") or second.split("[")[0] in self.ports:
            self.aliases[first] = second
        else:
            self.aliases[second] = first

    def bits(self, name):
        """Bit names of a whole signal, most significant first"""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens(text, path):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        value = match.group()
        if match.lastgroup == "space":
            line += value.count("\n")
        else:
            # An escaped name ends at white space and keeps its backslash,
            # so that it never meets a bit select of the same text
            found.append((match.lastgroup, value, line))
    return found


class Parser:
    def __init__(self, text, path):
        self.items = tokens(text, path)
        self.path = path
        self.at = 0

    def fail(self, message):
        line = self.items[min(self.at, len(self.items) - 1)][2] if self.items else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            self.fail("unexpected end of file")
        kind, value, _ = self.items[self.at]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.at += 1
        return value

    def identifier(self):
        kind, value, _ = self.items[self.at]
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found '{value}'")
        self.at += 1
        return value

    def integer(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def range_(self):
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of an expression, most significant first"""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value, _ = self.items[self.at]
        if kind == "number":
            self.at += 1
            return constant_bits(value, self)
        name = self.identifier()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = self.integer()
        if self.peek() == ":":
            self.take(":")
            low = self.integer()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def declaration(self, module, kind):
        bus = self.range_() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if bus:
                module.ranges[name] = bus
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, master):
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            self.fail(f"instance {name} is declared twice in {module.name}")
        module.instances[name] = (master, pins)

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                self.fail(f"module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.take()
                self.declaration(module, word)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail(f"assignment of {len(right)} bits to {len(left)}")
                for first, second in zip(left, right):
                    module.join(first, second)
            else:
                self.instance(module, self.identifier())

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                self.fail(f"expected 'module', found '{self.peek()}'")
            module = self.module()
            found[module.name] = module
        return found


def constant_bits(text, parser):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b")
                       for digit in digits)
    size = int(size) if size else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"1'b{bit}" for bit in bits]


def read(paths):
    """Modules of all files by name, each defined once"""
    modules = {}
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice, again in {path}")
            modules[name] = module
    return modules
