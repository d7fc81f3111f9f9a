import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>\(\*|\*\)|.)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "reg", "tri", "supply0", "supply1", "wand", "wor", "logic")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    starts = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append(value)
        starts.append(match.start())
    return tokens, starts


def constant_bits(literal):
    literal = literal.replace("_", "").replace(" ", "")
    if "'" not in literal:
        value = int(literal)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base in "oh":
        step = 3 if base == "o" else 4
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend([digit.replace("?", "z")] * step)
            else:
                bits.extend(format(int(digit, 16 if step == 4 else 8), "0%db" % step))
    else:
        bits = list(format(int(digits), "b"))
    bits = [bit.replace("?", "z") for bit in bits]
    if len(bits) < width:
        pad = bits[0] if bits and bits[0] in "xz" else "0"
        bits = [pad] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


class Instance:
    __slots__ = ("cell", "name", "pins", "start", "end")

    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = start


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}          # name -> direction
        self.ranges = {}         # name -> (msb, lsb) or None
        self.instances = []
        self.assigns = []        # (left bits, right bits)

    def bits_of(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self, name):
        return self.bits_of(name)


class Parser:
    def __init__(self, text):
        self.tokens, self.starts = tokenize(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        self.position += 1
        return token

    def expect(self, value):
        token = self.take()
        if token != value:
            raise NetlistError("expected '%s', found '%s' at offset %d"
                               % (value, token, self.starts[self.position - 1]))

    def skip_attribute(self):
        while self.peek() == "(*":
            while self.take() != "*)":
                pass

    def skip_statement(self):
        depth = 0
        while True:
            token = self.take()
            if token in ("(", "{", "["):
                depth += 1
            elif token in (")", "}", "]"):
                depth -= 1
            elif token == ";" and depth <= 0:
                return

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take()
        msb = int(self.take())
        self.expect(":")
        lsb = int(self.take())
        self.expect("]")
        return (msb, lsb)

    def parse_expression(self, module):
        # MSB first, and [] for an open pin
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                if self.peek() == "}":
                    self.take()
                    break
                # replication {n{...}}
                if re.fullmatch(r"\d+", self.peek() or "") and self.peek(1) == "{":
                    count = int(self.take())
                    inner = self.parse_expression(module)
                    bits.extend(inner * count)
                else:
                    bits.extend(self.parse_expression(module))
                if self.peek() == ",":
                    self.take()
            return bits
        if token in (")", ","):
            return []
        token = self.take()
        if re.match(r"\d", token) or token.startswith("'"):
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                second = int(self.take())
                self.expect("]")
                step = -1 if first >= second else 1
                return ["%s[%d]" % (token, index) for index in range(first, second + step, step)]
            self.expect("]")
            return ["%s[%d]" % (token, first)]
        return module.bits_of(token)

    def parse_declaration(self, module, keyword):
        direction = keyword if keyword in DIRECTIONS else None
        while self.peek() in NET_KINDS or self.peek() == "signed":
            self.take()
        span = self.parse_range()
        while True:
            name = self.take()
            if direction:
                module.ports[name] = direction
                module.ranges[name] = span
            elif name not in module.ranges or span is not None:
                module.ranges[name] = span
            if self.peek() == "=":
                self.take()
                left = module.bits_of(name)
                module.assigns.append((left, self.parse_expression(module)))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError("bad declaration of %s in %s" % (name, module.name))

    def parse_header(self, module):
        if self.peek() == "#":
            self.take()
            self.skip_parenthesised()
        if self.peek() != "(":
            self.expect(";")
            return
        self.take()
        direction = None
        span = None
        while True:
            token = self.take()
            if token == ")":
                break
            if token == ",":
                continue
            if token in DIRECTIONS:
                direction = token
                while self.peek() in NET_KINDS or self.peek() == "signed":
                    self.take()
                span = self.parse_range()
                continue
            module.port_order.append(token)
            if direction:
                module.ports[token] = direction
                module.ranges[token] = span
        self.expect(";")

    def skip_parenthesised(self):
        self.expect("(")
        depth = 1
        while depth:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1

    def parse_instance(self, module, cell):
        start = self.starts[self.position - 1]
        if self.peek() == "#":
            self.take()
            self.skip_parenthesised()
        name = self.take()
        instance = Instance(cell, name, start)
        self.expect("(")
        while True:
            token = self.take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise NetlistError("positional connections are not supported (%s %s)" % (cell, name))
            pin = self.take()
            self.expect("(")
            instance.pins[pin] = self.parse_expression(module)
            self.expect(")")
        self.expect(";")
        instance.end = self.starts[self.position - 1] + 1
        module.instances.append(instance)

    def parse_module(self):
        module = Module(self.take())
        self.parse_header(module)
        while True:
            self.skip_attribute()
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token in NET_KINDS:
                self.parse_declaration(module, token)
            elif token == "assign":
                while True:
                    left = self.parse_expression(module)
                    self.expect("=")
                    right = self.parse_expression(module)
                    module.assigns.append((left, right))
                    token = self.take()
                    if token == ";":
                        break
                    if token != ",":
                        raise NetlistError("bad assign in %s" % module.name)
            elif token in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise NetlistError("%s in %s: not a structural netlist" % (token, module.name))
            else:
                self.parse_instance(module, token)

    def parse(self):
        modules = {}
        while self.peek() is not None:
            self.skip_attribute()
            token = self.take()
            if token == "module":
                module = self.parse_module()
                modules[module.name] = module
            elif token.startswith("`"):
                continue
            else:
                raise NetlistError("unexpected '%s' outside a module" % token)
        return modules


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = Parser(text).parse()
    if not modules:
        raise NetlistError("%s holds no module" % path)
    return modules, text


def read_port_directions(path):
    # Reads behavioural files too, since only the port declarations are looked at.
    with open(path) as handle:
        tokens, _ = tokenize(handle.read())
    found = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        name = tokens[index + 1]
        ports = {}
        index += 2
        while tokens[index] != "endmodule":
            if tokens[index] not in DIRECTIONS or tokens[index - 1] not in (";", "(", ","):
                index += 1
                continue
            direction = tokens[index]
            index += 1
            while tokens[index] in NET_KINDS or tokens[index] == "signed":
                index += 1
            span = None
            if tokens[index] == "[":
                span = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while True:
                ports[tokens[index]] = (direction, span)
                index += 1
                if tokens[index] != "," or tokens[index + 1] in DIRECTIONS:
                    break
                index += 1
        found[name] = ports
        index += 1
    return found


def pin_bits(pin, span):
    if span is None:
        return [pin]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (pin, index) for index in range(msb, lsb + step, step)]


class Connectivity:
    def __init__(self, module, directions):
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                self.alias[target] = source
        self.driver = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits_of(name):
                    self.driver[bit] = ("port", bit, None)
        for instance in module.instances:
            pins = directions.get(instance.cell)
            if pins is None:
                continue
            for pin, bits in instance.pins.items():
                entry = pins.get(pin)
                if entry is None:
                    continue
                direction, span = entry
                if direction != "output":
                    continue
                for bit, pin_bit in zip(bits, pin_bits(pin, span)):
                    self.driver[self.resolve(bit)] = ("cell", instance, pin_bit)

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and seen < 64:
            bit = self.alias[bit]
            seen += 1
        return bit

    def source(self, bit):
        bit = self.resolve(bit)
        if bit in ("0", "1", "x", "z"):
            return ("constant", bit, None)
        return self.driver.get(bit, ("undriven", bit, None))
