import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.X | re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction[port] == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            yield kind, value


class Reader:
    def __init__(self, text):
        self.stream = tokens(text)
        self.ahead = next(self.stream, None)

    def peek(self):
        return self.ahead[1] if self.ahead else None

    def take(self, expected=None):
        if self.ahead is None:
            raise NetlistError("unexpected end of file")
        kind, value = self.ahead
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}'")
        self.ahead = next(self.stream, None)
        return value

    def take_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection, most significant first; constants as '1'b0' and '1'b1'."""
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        value = self.take()
        if "'" in value:
            width, digits = value.split("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            if base != "b":
                raise NetlistError(f"constant {value} is not binary")
            return [f"1'b{digit.lower()}" for digit in digits.zfill(int(width or len(digits)))]
        if self.peek() == "[":
            self.take("[")
            index = int(self.take())
            self.take("]")
            return [f"{value}[{index}]"]
        return module.bits(value)


def read(path):
    """Modules of a netlist file by name."""
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.take())
        reader.take("(")
        while reader.peek() != ")":
            module.ports.append(reader.take())
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")

        while reader.peek() != "endmodule":
            word = reader.take()
            if word in ("input", "output", "inout", "wire"):
                span = reader.take_range() if reader.peek() == "[" else None
                names = [reader.take()]
                while reader.peek() == ",":
                    reader.take(",")
                    names.append(reader.take())
                reader.take(";")
                for name in names:
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.direction[name] = word
            elif word == "assign":
                target = reader.expression(module)
                reader.take("=")
                source = reader.expression(module)
                reader.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{module.name}: assign of {len(source)} bits to {len(target)}")
                module.assigns += zip(target, source)
            else:
                instance = Instance(word, reader.take())
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    bits = reader.expression(module) if reader.peek() != ")" else []
                    reader.take(")")
                    instance.pins[pin] = bits
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                if instance.name in module.instances:
                    raise NetlistError(f"{module.name}: instance {instance.name} appears twice")
                module.instances[instance.name] = instance
        reader.take("endmodule")
        missing = [port for port in module.ports if port not in module.direction]
        if missing:
            raise NetlistError(f"{module.name}: ports without a direction: {missing[:5]}")
        modules[module.name] = module
    return modules
