# Reader for the flat gate-level netlists that openroad and yosys write

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)|\S", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = start
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def port_bits(self, port):
        return expand_name(port, self.ranges)

    def connections(self):
        """Net bit to list of (instance, pin, bit index) with assigns merged."""
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in self.aliases:
            parent[find(left)] = find(right)
        loads = {}
        for inst in self.instances.values():
            for pin, bits in inst.pins.items():
                for index, net in enumerate(bits):
                    if net is None or is_constant(net):
                        continue
                    loads.setdefault(find(net), []).append((inst, pin, index))
        return find, loads


def is_constant(net):
    return "'" in net


def net_key(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.match(name) else token
    return token


def expand_name(name, ranges, select=None):
    if select is not None:
        msb, lsb = select
    elif name in ranges:
        msb, lsb = ranges[name]
    else:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    size, value = token.split("'")
    radix = value[0].lower() if value[0].lower() in "bodh" else value[1].lower()
    digits = value[1:] if value[0].lower() in "bodh" else value[2:]
    digits = digits.replace("_", "")
    width = int(size) if size else 32
    if set(digits.lower()) <= set("01") and radix == "b":
        bits = digits.rjust(width, "0")[-width:]
    else:
        bits = format(int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[radix]), "b").rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text, source):
        self.text = text
        self.source = source
        self.tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)
                       if not match.group(0).startswith(("/*", "//", "(*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        token, offset = self.tokens[self.position]
        if expected is not None and token != expected:
            line = self.text.count("\n", 0, offset) + 1
            raise NetlistError(f"{self.source}:{line}: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def offset(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else len(self.text)

    def skip_to(self, end):
        while self.take() != end:
            pass

    def integer(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        name = net_key(token)
        if self.peek() == "[":
            self.take()
            first = self.integer()
            if self.peek() == ":":
                self.take()
                second = self.integer()
                self.take("]")
                return expand_name(name, {}, (first, second))
            self.take("]")
            return [f"{name}[{first}]"]
        return expand_name(name, module.ranges)

    def module(self):
        self.take("module")
        module = Module(net_key(self.take()))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(net_key(token))
            self.take(")")
        self.take(";")
        while True:
            start = self.offset()
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                select = self.range() if self.peek() == "[" else None
                while True:
                    name = net_key(self.take())
                    if select is not None:
                        module.ranges[name] = select
                    if token in ("input", "output", "inout"):
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)}")
                module.aliases += list(zip(left, right))
            else:
                cell = net_key(token)
                if self.peek() == "#":
                    self.take()
                    self.take("(")
                    depth = 1
                    while depth:
                        inner = self.take()
                        depth += {"(": 1, ")": -1}.get(inner, 0)
                name = net_key(self.take())
                inst = Instance(cell, name, start)
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    inst.pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                inst.end = self.offset()
                if name in module.instances:
                    raise NetlistError(f"{self.source}: instance {name} twice")
                module.instances[name] = inst

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                self.skip_to(";")
                continue
            module = self.module()
            found[module.name] = module
        return found


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(text, path).modules(), text
