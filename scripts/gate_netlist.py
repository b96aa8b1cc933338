"""Structural Verilog netlist reader shared by the netlist checks."""

import re
import sys
from pathlib import Path

KIT_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = ("FILLER", "FILLERxp5", "TAPCELL", "DECAP")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+)"
    r"|([0-9]*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|([0-9]+)"
    r"|([()\[\]{}.,;:=#])",
    re.S,
)


class NetlistError(Exception):
    pass


def kit_flavour(cell):
    match = KIT_CELL.match(cell)
    return match.group(1) if match else None


def is_physical_only(cell):
    return cell.startswith(PHYSICAL_ONLY)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        if match.lastindex is None:
            continue
        value = match.group(match.lastindex)
        if match.lastindex == 1:
            value = value[1:]
        tokens.append(value)
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' near token {self.index}")
        self.index += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def modules(self):
        found = {}
        while self.peek() is not None:
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    direction = self.take()
                    if self.peek() == "wire":
                        self.take()
                    width = self.range()
                    name = self.take()
                    module.directions[name] = direction
                    module.ranges[name] = width
                    module.ports.append(name)
                else:
                    module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            if self.peek() is None:
                raise NetlistError(f"{self.path}: the text ends inside module {module.name}")
            self.item(module)
        self.take("endmodule")
        return module

    def item(self, module):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.take()
            if self.peek() == "wire":
                self.take()
            width = self.range()
            while True:
                name = self.take()
                module.ranges[name] = width
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
                if keyword in ("supply0", "supply1"):
                    module.assigns.append(([(name, None)], [("1'b0" if keyword == "supply0" else "1'b1", None)]))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif keyword == "assign":
            self.take()
            while True:
                left = self.expression()
                self.take("=")
                right = self.expression()
                module.assigns.append((left, right))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        else:
            self.instance(module)

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameterized instance of {cell} is not a gate netlist")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() is None:
                raise NetlistError(f"{self.path}: the text ends inside instance {name}")
            if self.peek() != ".":
                raise NetlistError(f"{self.path}: instance {name} of {cell} connects by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return parts
        token = self.take()
        if "'" in token:
            return constant_bits(token, self.path)
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(token, bit) for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [(token, msb)]
        return [(token, None)]


def constant_bits(token, path):
    size, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else d.lower() * 4 for d in digits)
    elif base == "d" and digits.isdigit():
        bits = format(int(digits), "b")
    else:
        raise NetlistError(f"{path}: constant {token} is not read")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [("1'b" + bit.lower(), None) for bit in bits]


def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        modules.update(Parser(tokenize(text, path), path).modules())
    return modules


def pick_top(modules, top):
    if top:
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlist")
        return top
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise NetlistError(f"cannot tell the top module from {roots}: give --top")
    return roots[0]


class Design:
    """A netlist flattened down to kit cells and unknown modules (macros or partitions)."""

    def __init__(self, modules, top, blackboxes=()):
        self.modules = modules
        self.top = top
        self.blackboxes = set(blackboxes)
        self.parent = {}
        self.cells = []
        self.ports = {}
        top_module = modules[top]
        for port in top_module.ports:
            self.ports[port] = [self.node(f"{port}", bit) for bit in bit_range(top_module.ranges.get(port))]
        self.expand(top_module, "", {})

    def node(self, name, bit):
        return f"{name}[{bit}]" if bit is not None else name

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first

    def bits(self, module, prefix, expression, bindings):
        nets = []
        for name, bit in expression:
            if name.startswith("1'b"):
                nets.append(name)
                continue
            if bit is None:
                for index in bit_range(module.ranges.get(name)):
                    nets.append(self.local(prefix, name, index, bindings))
            else:
                nets.append(self.local(prefix, name, bit, bindings))
        return nets

    def local(self, prefix, name, bit, bindings):
        key = self.node(name, bit)
        if key in bindings:
            return bindings[key]
        return prefix + key

    def expand(self, module, prefix, bindings):
        for left, right in module.assigns:
            left_bits = self.bits(module, prefix, left, bindings)
            right_bits = self.bits(module, prefix, right, bindings)
            if len(right_bits) < len(left_bits):
                right_bits = ["1'b0"] * (len(left_bits) - len(right_bits)) + right_bits
            for target, source in zip(left_bits, right_bits[-len(left_bits):]):
                self.join(source, target)
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules and cell not in self.blackboxes:
                child = self.modules[cell]
                child_bindings = {}
                for pin, expression in pins.items():
                    if pin not in child.ranges:
                        raise NetlistError(f"{path}: module {cell} has no port {pin}")
                    outer = self.bits(module, prefix, expression, bindings)
                    inner = [self.node(pin, bit) for bit in bit_range(child.ranges[pin])]
                    if len(outer) != len(inner):
                        raise NetlistError(f"{path}.{pin}: {len(outer)} bits meet a port of {len(inner)}")
                    for inner_name, outer_net in zip(inner, outer):
                        child_bindings[inner_name] = outer_net
                self.expand(child, path + "/", child_bindings)
            else:
                connections = {pin: self.bits(module, prefix, expression, bindings) for pin, expression in pins.items()}
                self.cells.append((path, cell, connections))

    def port_nets(self, port):
        return [self.find(net) for net in self.ports[port]]

    def drivers_and_loads(self):
        drivers = {}
        loads = {}
        for index, (path, cell, pins) in enumerate(self.cells):
            kit = kit_flavour(cell) is not None
            for pin, nets in pins.items():
                for net in nets:
                    net = self.find(net)
                    if kit and pin in OUTPUT_PINS:
                        drivers.setdefault(net, []).append((index, pin))
                    else:
                        loads.setdefault(net, []).append((index, pin))
        return drivers, loads


def bit_range(width):
    if width is None:
        return [None]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def load_design(paths, top=None, blackboxes=()):
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"netlist {path} does not exist")
    modules = read_modules(paths)
    return Design(modules, pick_top(modules, top), blackboxes)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)
