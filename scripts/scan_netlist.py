# -----------------------------------------------------------------------------
# scan_netlist.py : structural netlist reader for the scan checks
# -----------------------------------------------------------------------------

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\(\*|\*\)|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
DIRECTIONS = ("input", "output", "inout")
BLOCK_WORDS = {"endmodule", "endprimitive", "endspecify", "endtable", "endfunction", "endtask", "endgenerate",
               "begin", "end", "specify", "table"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction, msb, lsb); msb None for a scalar
        self.ranges = {}         # declared vectors: name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bit, ...]})
        self.assigns = []        # (target bit, source bit)
        self.drivers = None

    def port_bits(self, port):
        for name, _, msb, lsb in self.ports:
            if name == port:
                return expand_range(name, msb, lsb)
        raise NetlistError(f"{self.name} has no port {port}")


def expand_range(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if any(c in "xXzZ" for c in digits):
        raise NetlistError(f"unknown constant {text}")
    number = int(digits, base)
    width = int(width)
    return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


# ---------------------------------------------------------------- statements
def statements(text):
    text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]
    statement = []
    depth = 0
    for token in tokens:
        if token in BLOCK_WORDS:
            if statement:
                yield statement
            yield [token]
            statement = []
            continue
        if token == "module" and statement:
            yield statement
            statement = []
        if token == "(*":
            depth += 1
            continue
        if token == "*)":
            depth -= 1
            continue
        if depth:
            continue
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def name_of(token):
    return token.rstrip() if token.startswith("\\") else token


class Expression:
    def __init__(self, tokens, module):
        self.tokens = tokens
        self.position = 0
        self.module = module

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def bits(self):
        token = self.take()
        if token == "{":
            result = []
            while True:
                result += self.bits()
                token = self.take()
                if token == "}":
                    return result
                if token != ",":
                    raise NetlistError(f"unexpected {token} in a concatenation")
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            token = self.take()
            if token == ":":
                low = int(self.take())
                self.take()
                return expand_range(name, high, low)
            return [f"{name}[{high}]"]
        if name in self.module.ranges:
            return expand_range(name, *self.module.ranges[name])
        return [name]


def parse_range(statement, position):
    if position < len(statement) and statement[position] == "[":
        msb = int(statement[position + 1])
        lsb = int(statement[position + 3])
        return msb, lsb, position + 5
    return None, None, position


def read_modules(paths, modules=None, structural=True):
    """Modules of each file; a model that is not structural gives only its ports."""
    modules = {} if modules is None else modules
    for path in paths:
        module = None
        for statement in statements(Path(path).read_text()):
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "module":
                module = Module(name_of(statement[1]))
                modules[module.name] = module
                ansi_ports(module, statement)
            elif keyword == "endmodule":
                module = None
            elif module is None:
                continue
            elif keyword in DIRECTIONS:
                declaration(module, statement)
            elif not structural:
                continue
            elif keyword in ("wire", "logic", "reg", "tri", "supply0", "supply1"):
                declaration(module, statement)
            elif keyword == "assign":
                split = statement.index("=")
                targets = Expression(statement[1:split], module).bits()
                sources = Expression(statement[split + 1:], module).bits()
                if len(targets) != len(sources):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                module.assigns += list(zip(targets, sources))
            elif len(statement) > 2 and re.match(r"\\|[A-Za-z_]", keyword) and statement[2] == "(":
                instance(module, statement)
            else:
                raise NetlistError(f"{path}: {module.name}: cannot read '{' '.join(statement[:6])}'")
    return modules


def ansi_ports(module, header):
    # Only ANSI headers carry directions; the netlists declare theirs in the body.
    direction = None
    position = 2
    while position < len(header):
        token = header[position]
        if token in DIRECTIONS:
            direction = token
            position += 1
            continue
        if token in ("logic", "wire", "reg", "signed"):
            position += 1
            continue
        if token == "[" and direction:
            msb, lsb, position = parse_range(header, position)
            while position < len(header) and header[position] not in (",", ")"):
                name = name_of(header[position])
                module.ports.append((name, direction, msb, lsb))
                if msb is not None:
                    module.ranges[name] = (msb, lsb)
                position += 1
                if position < len(header) and header[position] == "[":
                    position += 5
            continue
        if direction and re.match(r"\\|[A-Za-z_]", token):
            module.ports.append((name_of(token), direction, None, None))
        position += 1


def declaration(module, statement):
    keyword = statement[0]
    position = 1
    while position < len(statement) and statement[position] in ("wire", "logic", "reg", "signed"):
        position += 1
    msb, lsb, position = parse_range(statement, position)
    names = [name_of(t) for t in statement[position:] if t != ","]
    if "=" in statement:
        names = [name_of(statement[position])]
    for name in names:
        if not re.match(r"\\|[A-Za-z_]", name):
            continue
        if msb is not None:
            module.ranges[name] = (msb, lsb)
        if keyword in DIRECTIONS:
            module.ports = [p for p in module.ports if p[0] != name]
            module.ports.append((name, keyword, msb, lsb))


def instance(module, statement):
    cell = name_of(statement[0])
    position = 1
    if statement[position] == "#":
        raise NetlistError(f"{module.name}: parameterized instance of {cell}")
    name = name_of(statement[position])
    position += 1
    if statement[position] == "[":
        raise NetlistError(f"{module.name}: instance array {name}")
    body = statement[position + 1:-1]
    pins = {}
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != ".":
            raise NetlistError(f"{module.name}: {name} connects by position")
        pin = name_of(body[index + 1])
        depth = 0
        start = index + 3
        end = start
        while True:
            token = body[end]
            if token == "(":
                depth += 1
            elif token == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        pins[pin] = Expression(body[start:end], module).bits() if end > start else []
        index = end + 1
    module.instances.append((cell, name, pins))


# ---------------------------------------------------------------- models
def cell_models(model_dir, work):
    """The kit's RVT models, with an LVT copy made at run time.

    The kit ships RVT models only. The copy renames the modules and keeps the primitives, whose guards let
    them be defined once."""
    files = sorted(Path(model_dir).glob("asap7sc7p5t_*RVT*.v")) + [Path(model_dir) / "empty.v"]
    if not all(f.exists() for f in files) or len(files) < 2:
        raise NetlistError(f"no cell models in {model_dir}")
    copies = []
    for source in files:
        text = source.read_text()
        copies.append(source)
        low = work / (source.name.replace("RVT", "LVT") if "RVT" in source.name else f"lvt_{source.name}")
        low.write_text(re.sub(r"(module \w+?_ASAP7_75t_)R\b", r"\1L", text))
        copies.append(low)
    return copies


# ---------------------------------------------------------------- drivers
def cell_directions(modules, cell):
    """Pin directions of a cell, taking an LVT or SLVT cell's from its RVT model."""
    for candidate in (cell, re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)):
        if candidate in modules:
            return {name: direction for name, direction, _, _ in modules[candidate].ports}
    raise NetlistError(f"no model of cell {cell}")


def build_drivers(module, modules):
    drivers = {}

    def claim(bit, driver):
        if bit.startswith("1'b"):
            return
        if bit in drivers:
            raise NetlistError(f"{module.name}: net {bit} has two drivers")
        drivers[bit] = driver

    for name, direction, msb, lsb in module.ports:
        if direction == "input":
            for bit in expand_range(name, msb, lsb):
                claim(bit, ("input", name))
    for target, source in module.assigns:
        claim(target, ("assign", source))
    for index, (cell, name, pins) in enumerate(module.instances):
        directions = cell_directions(modules, cell)
        for pin, bits in pins.items():
            if directions.get(pin) == "output":
                for position, bit in enumerate(bits):
                    claim(bit, ("cell", index, pin, position))
    module.drivers = drivers
    return drivers
