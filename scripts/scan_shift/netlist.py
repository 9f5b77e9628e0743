# ============================================================================
# netlist.py               structural Verilog reader for the scan trace
# ============================================================================

import re

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<string>"[^"]*")
  | (?P<mark>[()\[\]{}.,;:=#@`])
  | (?P<other>\S)
""", re.S | re.X)

DECLARATION_NOISE = {"wire", "reg", "logic", "signed", "unsigned", "tri", "var"}
DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass


def tokenize(text, source):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        tokens.append(match.group(kind))
    if position != len(text):
        raise NetlistError(f"{source}: cannot read the end of the file")
    return tokens


def constant_bits(token):
    size, _, value = token.partition("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if any(c in "xXzZ?" for c in digits):
        return ["'x"] * width
    number = int(digits, base)
    return ["'1" if (number >> bit) & 1 else "'0" for bit in reversed(range(width))]


# ----------------------------------------------------------------------------
# Port directions of any module (cell models, macro models, netlists)
# ----------------------------------------------------------------------------
def port_directions(text, source):
    """Return {module: {port: (direction, msb, lsb or None)}}."""
    tokens = tokenize(text, source)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] not in ("module", "macromodule"):
            index += 1
            continue
        name = tokens[index + 1]
        ports = {}
        index += 2
        while index < len(tokens) and tokens[index] != "endmodule":
            if tokens[index] in ("function", "task"):
                index = tokens.index("end" + tokens[index], index)
            elif tokens[index] in DIRECTIONS:
                direction = tokens[index]
                index += 1
                while tokens[index] in DECLARATION_NOISE:
                    index += 1
                msb = lsb = None
                if tokens[index] == "[":
                    msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
                    index += 5
                while True:
                    ports[tokens[index].lstrip("\\")] = (direction, msb, lsb)
                    index += 1
                    if tokens[index] == "," and tokens[index + 1] not in DIRECTIONS \
                            and re.match(r"[A-Za-z_\\]", tokens[index + 1]):
                        index += 1
                        continue
                    break
            else:
                index += 1
        modules[name] = ports
        index += 1
    return modules


# ----------------------------------------------------------------------------
# Netlist modules
# ----------------------------------------------------------------------------
class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, msb=None, lsb=None):
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        return self.bits(name, msb, lsb)


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.source}: '{expected}' expected, '{token}' found near token {self.index}")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token
        if not re.match(r"[A-Za-z_]", token):
            raise NetlistError(f"{self.source}: name expected, '{token}' found")
        return token

    def expression(self, module):
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return module.bits(name, high, low)
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.buses:
            return module.bits(name, *module.buses[name])
        return [name]

    def declaration(self, module, direction):
        while self.peek() in DECLARATION_NOISE:
            self.take()
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = self.identifier()
            if msb is not None:
                module.buses[name] = (msb, lsb)
            if direction is not None:
                module.ports[name] = (direction, msb, lsb)
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.source}: parameters on {cell} are not expected in a netlist")
        instance = Instance(self.identifier(), cell)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS:
                self.declaration(module, token)
            elif token in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module, None)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, token)

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.peek() == "`":
                raise NetlistError(f"{self.source}: compiler directives are not expected in a netlist")
            module = self.module()
            result[module.name] = module
        return result


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text, path), path).modules()
