import re
from collections import defaultdict

from gate_models import CheckError

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:#])
""", re.X | re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"netlist line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group()
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"netlist line {line}: cannot read {text[position:position + 40]!r}")


def constant_bits(literal):
    if "'" in literal:
        size, rest = literal.split("'")
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    else:
        size, base, digits = "", "d", literal
    width = int(size) if size else 32
    if base == "d":
        bits = digits * width if digits in ("x", "z", "?") else format(int(digits), "b")
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * step if digit in "xz?" else format(int(digit, 16), f"0{step}b")
                       for digit in digits)
    bits = bits.replace("?", "z").rjust(width, "0")[-width:]
    return [f"const:{bit}" for bit in bits]


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.ranges = {}
        self.directions = {}
        self.masters = {}
        self.pins = {}
        self.aliases = []
        try:
            self._parse(path.read_text())
        except (IndexError, ValueError) as error:
            raise CheckError(f"netlist {path} cannot be read ({error})")
        self._index()

    def _parse(self, text):
        stream = list(tokens(text))
        stream.append(("end", "end of file"))
        index = 0
        found = False
        while index < len(stream) - 1:
            kind, value = stream[index]
            if value != "module":
                raise CheckError(f"netlist: expected a module, found {value!r}")
            name = stream[index + 1][1]
            index += 2
            depth = 0
            while not (stream[index][1] == ";" and depth == 0):
                depth += {"(": 1, ")": -1}.get(stream[index][1], 0)
                index += 1
            index += 1
            if name != self.top:
                while stream[index][1] != "endmodule":
                    index += 1
                index += 1
                continue
            found = True
            while stream[index][1] != "endmodule":
                if stream[index][0] == "end":
                    raise CheckError("netlist: the file ends inside a module")
                index = self._statement(stream, index)
            index += 1
        if not found:
            raise CheckError(f"netlist: no module {self.top}")

    def _range(self, stream, index):
        if stream[index][1] != "[":
            return None, index
        high = int(stream[index + 1][1])
        low = int(stream[index + 3][1])
        return (high, low), index + 5

    def _statement(self, stream, index):
        keyword = stream[index][1]
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            index += 1
            span, index = self._range(stream, index)
            while True:
                name = stream[index][1]
                self.ranges[name] = span
                if keyword in ("input", "output", "inout"):
                    self.directions[name] = keyword
                index += 1
                if stream[index][1] == ";":
                    return index + 1
                index += 1
        if keyword == "assign":
            left, index = self._expression(stream, index + 1)
            index += 1
            right, index = self._expression(stream, index)
            if len(left) != len(right):
                raise CheckError(f"netlist: assign of {len(right)} bits to {len(left)}")
            self.aliases.extend(zip(left, right))
            return index + 1
        master = keyword
        index += 1
        if stream[index][1] == "#":
            depth = 0
            index += 1
            while True:
                depth += {"(": 1, ")": -1}.get(stream[index][1], 0)
                index += 1
                if depth == 0:
                    break
        name = stream[index][1]
        index += 1
        if stream[index][1] != "(":
            raise CheckError(f"netlist: instance {name} of {master} has no pin list")
        index += 1
        pins = {}
        while stream[index][1] != ")":
            if stream[index][1] == ",":
                index += 1
                continue
            if stream[index][1] != ".":
                raise CheckError(f"netlist: instance {name} connects pins by position")
            pin = stream[index + 1][1]
            index += 3
            if stream[index][1] == ")":
                bits = []
            else:
                bits, index = self._expression(stream, index)
            pins[pin] = bits
            index += 1
        if stream[index + 1][1] != ";":
            raise CheckError(f"netlist: instance {name} is not closed")
        self.masters[name] = master
        self.pins[name] = pins
        return index + 2

    def _expression(self, stream, index):
        kind, value = stream[index]
        if value == "{":
            bits = []
            index += 1
            while True:
                part, index = self._expression(stream, index)
                bits.extend(part)
                if stream[index][1] == "}":
                    return bits, index + 1
                index += 1
        if kind == "number":
            return constant_bits(value), index + 1
        name = value
        index += 1
        if stream[index][1] == "[":
            high = int(stream[index + 1][1])
            if stream[index + 2][1] == ":":
                low = int(stream[index + 3][1])
                return self._slice(name, high, low), index + 5
            return [f"{name}[{high}]"], index + 3
        span = self.ranges.get(name)
        if span is None:
            return [name], index
        return self._slice(name, *span), index

    @staticmethod
    def _slice(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def _index(self):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in self.aliases:
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        self.find = find
        self.loads = defaultdict(list)
        self.port_bits = {}
        for name, direction in self.directions.items():
            span = self.ranges.get(name)
            bits = [name] if span is None else self._slice(name, *span)
            for bit in bits:
                self.port_bits[find(bit)] = self.port_bits.get(find(bit), []) + [(bit, direction)]
        for instance, pins in self.pins.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads[find(bit)].append((instance, pin, position))

    def net(self, instance, pin):
        bits = self.pins[instance].get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise CheckError(f"netlist: pin {pin} of {instance} has {len(bits)} bits")
        return self.find(bits[0])

    def write_simulation_copy(self, target):
        # openroad names some repair buffers after the net that they drive,
        # which verilog forbids, so those instances get a suffix
        taken = set(self.masters) | set(self.ranges)
        clashes = set(self.masters) & set(self.ranges)
        renamed = {}
        for name in clashes:
            suffix = 0
            while True:
                new = f"{name}_cell{suffix or ''}"
                if new not in taken:
                    break
                suffix += 1
            taken.add(new)
            renamed[name] = new

        def header(match):
            name = match.group(4)
            if name not in renamed:
                return match.group(0)
            return match.group(1) + match.group(2) + match.group(3) + renamed[name] + match.group(5)

        text = self.path.read_text()
        pattern = re.compile(r"(?m)^(\s*)(\w+)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()")
        target.write_text(pattern.sub(header, text))
        return len(renamed)
