"""Gate-level netlist reader for the simulation scripts"""

import re

TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))")
BUS_PIN = re.compile(r"^(.*)\[(\d+)\]$")


class NetlistError(Exception):
    pass


def strip_comments(text):
    # One pass, so that a line comment of asterisks opens no block comment
    return re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif name is not None:
            tokens.append(("id", name))
        elif number is not None:
            tokens.append(("num", number))
        elif symbol is not None:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    """Bits of a sized constant, most significant first, as 1'b0 and 1'b1 names."""
    match = re.match(r"^(\d*)'[sS]?([bBoOdDhH])(.+)$", text)
    if not match:
        value = int(text)
        width = max(1, value.bit_length())
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    else:
        if any(digit in "xz?" for digit in digits):
            raise NetlistError(f"unknown digits in constant {text}")
        value = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def port_bits(self, port):
        if port in self.ranges:
            high, low = self.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        return [port]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "")

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise NetlistError(f"expected '{value}', found '{token[1]}' at token {self.index}")
        return token

    def skip_statement(self):
        while self.peek()[0] != "end" and self.peek()[1] != ";":
            self.take()
        self.take()

    def skip_balanced(self):
        depth = 0
        while True:
            kind, value = self.take()
            if kind == "end":
                raise NetlistError("unbalanced parentheses")
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def parse_range(self):
        self.expect("[")
        high = int(self.take()[1])
        self.expect(":")
        low = int(self.take()[1])
        self.expect("]")
        return high, low

    def parse_expression(self, module):
        """Bits of a connection or assignment side, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                    count = int(self.take()[1])
                    self.expect("{")
                    inner = self.parse_expression(module)
                    self.expect("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.parse_expression(module))
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.expect("}")
                return bits
        if kind == "num":
            self.take()
            return constant_bits(value)
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take()
                    low = int(self.take()[1])
                    self.expect("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                self.expect("]")
                return [f"{value}[{high}]"]
            if value in module.ranges:
                return module.port_bits(value)
            return [value]
        if value == ")":
            return []
        raise NetlistError(f"unexpected '{value}' in an expression of {module.name}")

    def parse_module(self):
        self.expect("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout", "wire", "reg", "logic"):
                    continue
                if value == "[":
                    self.index -= 1
                    self.parse_range()
                    continue
                if kind == "id":
                    module.ports.append(value)
            self.expect(")")
        self.expect(";")
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.parse_declaration(module)
            elif value == "assign":
                self.take()
                left = self.parse_expression(module)
                self.expect("=")
                right = self.parse_expression(module)
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"assignment of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            elif kind == "id" and self.peek(1)[0] == "id" and self.peek(2)[1] == "(":
                self.parse_instance(module)
            elif kind == "id" and self.peek(1)[1] == "#":
                self.parse_instance(module)
            else:
                self.skip_statement()

    def parse_declaration(self, module):
        direction = self.take()[1]
        width = None
        while self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        if self.peek()[1] == "[":
            width = self.parse_range()
        while True:
            kind, value = self.take()
            if kind == "id":
                if direction in ("input", "output", "inout"):
                    module.directions[value] = direction
                if width is not None:
                    module.ranges[value] = width
            if self.peek()[1] == "=":
                self.skip_statement()
                return
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"unexpected '{separator}' in a declaration of {module.name}")

    def parse_instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        instance = Instance(cell, self.take()[1])
        self.expect("(")
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            instance.pins[pin] = self.parse_expression(module)
            self.expect(")")
            if self.peek()[1] == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        module.instances.append(instance)


def read_modules(path, ports_only=False):
    """Modules of a file; with ports_only, their port directions and widths alone."""
    with open(path) as source:
        text = strip_comments(source.read())
    modules = {}
    if ports_only:
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.DOTALL):
            module = Module(match.group(1))
            body = match.group(2)
            # Port lists end at a semicolon, or in a header at the next direction or the closing parenthesis
            for declaration in re.finditer(
                    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?([^;()]*?)"
                    r"(?=;|\)|\b(?:input|output|inout)\b)", body):
                width = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", declaration.group(2) or "")
                for name in declaration.group(3).split(","):
                    name = name.strip()
                    if re.match(r"^[A-Za-z_]\w*$", name):
                        module.directions[name] = declaration.group(1)
                        module.ports.append(name)
                        if width:
                            module.ranges[name] = (int(width.group(1)), int(width.group(2)))
            modules[module.name] = module
        return modules
    parser = Parser(tokenize(text))
    while parser.peek()[0] != "end":
        if parser.peek()[1] == "module":
            module = parser.parse_module()
            modules[module.name] = module
        else:
            parser.take()
    return modules


class Connectivity:
    """Drivers and aliases of the bit nets of one module."""

    def __init__(self, module, libraries):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.drivers = {}
        for instance in module.instances:
            cell = libraries.get(instance.cell)
            if cell is None:
                raise NetlistError(f"no model for cell {instance.cell} of {instance.name}")
            for pin, bits in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    base = BUS_PIN.sub(r"\1", pin)
                    direction = cell.directions.get(base)
                if direction is None:
                    raise NetlistError(f"cell {instance.cell} has no pin {pin}")
                names = cell.port_bits(pin) if len(bits) > 1 else [pin]
                if len(names) != len(bits):
                    raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits for a {len(names)}-bit pin")
                if direction != "output":
                    continue
                for name, bit in zip(names, bits):
                    net = self.find(bit)
                    if net in self.drivers:
                        raise NetlistError(f"net {bit} has two drivers")
                    self.drivers[net] = (instance, name)
        self.input_ports = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.port_bits(port):
                    self.input_ports[self.find(bit)] = bit

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Keep a port or constant as the representative
        if second.startswith("1'b") or BUS_PIN.sub(r"\1", second) in self.module.directions:
            first, second = second, first
        self.parent[second] = first
