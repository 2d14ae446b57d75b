import gzip
import re


class CheckError(Exception):
    pass


# liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.sequential = False


LIBERTY_GROUP = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*)"?[^)]*\)\s*\{')
LIBERTY_KEY = re.compile(r'^\s*(direction|function|next_state)\s*:\s*"?([^";]*)"?\s*;')
KEYS = ("direction", "function", "next_state")


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as text:
            lines = text.read().splitlines()
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in lines:
            opens = line.count("{")
            closes = line.count("}")
            if opens:
                match = LIBERTY_GROUP.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                        cell_depth = depth
                    elif cell is not None and kind in ("pin", "bus") and pin_depth is None:
                        pin = name
                        pin_depth = depth
                    elif cell is not None and kind in ("ff", "latch", "statetable"):
                        cell.sequential = True
                        if kind == "ff":
                            cell.state = [part.strip() for part in name.split(",")]
            elif cell is not None and ":" in line and line.lstrip().startswith(KEYS):
                match = LIBERTY_KEY.match(line)
                if match:
                    key, value = match.groups()
                    value = value.strip()
                    if key == "direction" and pin is not None:
                        cell.directions[pin] = value
                    elif key == "function" and pin is not None:
                        cell.functions[pin] = value
                    elif key == "next_state" and cell.state:
                        cell.state.append(value)
            if opens or closes:
                depth += opens - closes
                if pin_depth is not None and depth <= pin_depth:
                    pin = pin_depth = None
                if cell_depth is not None and depth <= cell_depth:
                    cell = cell_depth = None
    if not cells:
        raise CheckError("no cells read from the liberty files")
    return cells


# three-valued boolean functions, None standing for unknown

def _and(a, b):
    if a == 0 or b == 0:
        return 0
    if a is None or b is None:
        return None
    return 1


def _or(a, b):
    if a == 1 or b == 1:
        return 1
    if a is None or b is None:
        return None
    return 0


def _not(a):
    return None if a is None else 1 - a


def _xor(a, b):
    if a is None or b is None:
        return None
    return a ^ b


def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = _not(primary())
        elif token == "(":
            value = expression()
            if take() != ")":
                raise CheckError(f"bad function {function}")
        elif token in ("0", "1"):
            value = int(token)
        else:
            if token not in values:
                raise CheckError(f"function {function} names {token}, which has no value")
            value = values[token]
        while peek() == "'":
            take()
            value = _not(value)
        return value

    def product():
        value = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                value = _and(value, primary())
            elif token is not None and token not in ("+", "|", "^", ")"):
                value = _and(value, primary())
            else:
                return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = _xor(value, product())
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = _or(value, exclusive())
        return value

    value = expression()
    if position != len(tokens):
        raise CheckError(f"bad function {function}")
    return value


# structural verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=#])
""", re.VERBOSE)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"unreadable netlist text near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


def number_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(32))]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].lower()
    width = int(width) if width else 32
    if any(digit in "xz?" for digit in digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(width))]


CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'bx": None}


class Instance:
    __slots__ = ("type", "name", "pins")

    def __init__(self, type_name, name):
        self.type = type_name
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def find(self, net):
        parent = self.parent
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if second in CONSTANTS:
            first, second = second, first
        if first in CONSTANTS and second in CONSTANTS:
            raise CheckError(f"{self.name}: constants {first} and {second} joined")
        self.parent[second] = first


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise CheckError("netlist ends early")
        if expected is not None and token[1] != expected:
            raise CheckError(f"netlist: expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def skip_balanced(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.position += 1
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value in ("input", "output", "inout"):
                    direction = value
                    while self.peek()[1] in ("wire", "logic", "reg"):
                        self.take()
                    bounds = self.range() if self.peek()[1] == "[" else None
                    name = self.take()
                    module.ports[name] = direction
                    if bounds:
                        module.ranges[name] = bounds
                    module.port_order.append(name)
                elif value != ",":
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "name":
                self.instance(module)
            else:
                raise CheckError(f"{module.name}: unexpected {value!r} in netlist")

    def declaration(self, module):
        kind = self.take()
        while self.peek()[1] in ("wire", "logic", "reg", "signed"):
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
                if name not in module.port_order:
                    module.port_order.append(name)
            if bounds:
                module.ranges[name] = bounds
            if self.peek()[1] == "=":
                self.take()
                right = self.expression(module)
                module.assigns.append((module.bits_of(name), right))
            if self.take() == ";":
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            if self.peek(1)[1] == "{" and self.peek()[0] == "number":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return number_bits(value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits_of(name)

    def instance(self, module):
        type_name = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        instance = Instance(type_name, self.take())
        self.take("(")
        while self.peek()[1] != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as text:
            modules.update(Parser(tokenize(text.read())).modules())
    return modules


class Design:
    """One module of a netlist, resolved into nets with drivers and loads."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.cells = cells
        self.modules = modules
        for left, right in module.assigns:
            right = (["1'b0"] * len(left) + right)[-len(left):]
            for target, source in zip(left, right):
                module.join(source, target)
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        self.instances = {}
        for name, direction in module.ports.items():
            for bit in module.bits_of(name):
                net = module.find(bit)
                if direction == "input":
                    self._drive(net, ("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for instance in module.instances:
            self.instances[instance.name] = instance
            for pin, bits in instance.pins.items():
                direction = self.direction(instance.type, pin)
                names = [pin] if len(bits) == 1 and not self.is_bus(instance.type, pin) else \
                    [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
                for pin_bit, bit in zip(names, bits):
                    net = module.find(bit)
                    self.pin_net[(instance.name, pin_bit)] = net
                    if direction == "output":
                        self._drive(net, (instance.name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin_bit))

    def _drive(self, net, driver):
        if net in CONSTANTS:
            return
        if net in self.drivers:
            raise CheckError(f"{self.module.name}: net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def is_bus(self, type_name, pin):
        if type_name in self.modules:
            return pin in self.modules[type_name].ranges
        return False

    def direction(self, type_name, pin):
        if type_name in self.cells:
            cell = self.cells[type_name]
            if pin not in cell.directions:
                raise CheckError(f"cell {type_name} has no pin {pin}")
            return cell.directions[pin]
        if type_name in self.modules:
            ports = self.modules[type_name].ports
            if pin not in ports:
                raise CheckError(f"module {type_name} has no port {pin}")
            return ports[pin]
        raise CheckError(f"no liberty cell or module for {type_name}")

    def net_of_port(self, bit):
        return self.module.find(bit)


def plain_name(name):
    return name.replace("\\", "").replace("/", ".")
