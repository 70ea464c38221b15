# -----------------------------------------------------------------------------
# patch.py : B1 cones against A0, and their spare cells
# -----------------------------------------------------------------------------
# python3 flow/b1/patch.py cone   --a0 A0.v --b1 B1.v --def A0.def --lef LEF.. --lib LIB.. [--anchor NET..] --out DIR
# python3 flow/b1/patch.py spares --a0 A0.v --def A0.def --lef LEF.. --lib LIB.. --mapped CONE.v --boundary TSV --out DIR

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1

# The spare flop that takes a new register. The cone step writes a new register's state port as the inverted state,
# which holds because this flop's one output is QN; spares() stops on a flop kind of any other form.
SPARE_FLOP = "SDFHx1_ASAP7_75t_R"
REPEATER = "BUFx2_ASAP7_75t_R"
REPEATER_REACH = 50.0


def fail(message):
    print("patch: FAIL " + message)
    sys.exit(1)


# ---------------------------------------------------------------- libraries
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False


def read_lef_pins(paths, cells):
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = cells.setdefault(words[1], Cell(words[1]))
                elif words[0] == "PIN" and master is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    kind = words[1].rstrip(";")
                    if kind == "OUTPUT" and pin not in master.outputs:
                        master.outputs.append(pin)
                    elif kind == "INPUT" and pin not in master.inputs:
                        master.inputs.append(pin)
                elif words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                    for group in (master.inputs, master.outputs):
                        if pin in group:
                            group.remove(pin)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and master is not None and words[1] == master.name:
                    master = None
                    pin = None


def read_liberty(paths, cells):
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found.group(1), Cell(found.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|statetable)\s*\(", line):
                    cell.sequential = True
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin is not None:
                    cell.functions[pin] = found.group(1)


def python_expression(function, pins):
    """Liberty function to a Python expression over pin values and the mask M."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']|0|1", function)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "'":
            # postfix negation applies to the operand just written
            operand = []
            depth = 0
            while out:
                item = out.pop()
                operand.insert(0, item)
                depth += item.count(")") - item.count("(")
                if depth <= 0 and item not in ("~",):
                    break
            out.append("(~" + "".join(operand) + ")")
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("M")
        elif token in ("(", ")"):
            out.append(token)
        else:
            if token not in pins:
                return None
            out.append("v[%d]" % pins.index(token))
    return "(" + " ".join(out) + ") & M"


# ---------------------------------------------------------------- netlist
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for escaped, plain, number, symbol in TOKEN.findall(text + " "):
        if escaped:
            yield ("id", escaped)
        elif plain:
            yield ("id", plain)
        elif number:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.ports_in = []
        self.ports_out = []
        self.instances = {}  # name: (master, {pin: [bits]})
        self.assigns = []
        tokens = list(tokens_of(open(path).read()))
        self.parse(tokens)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]

    def expression(self, tokens, i):
        kind, value = tokens[i]
        if kind == "sym" and value == "{":
            bits = []
            i += 1
            while not (tokens[i] == ("sym", "}")):
                more, i = self.expression(tokens, i)
                bits.extend(more)
                if tokens[i] == ("sym", ","):
                    i += 1
            return bits, i + 1
        if kind == "num":
            literal = value
            if "'" in literal:
                width, rest = literal.split("'")
                base = rest[0].lower()
                digits = rest[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10}[base]) if not re.search("[xXzZ]", digits) else 0
                return ["1'b%d" % ((number >> k) & 1) for k in reversed(range(int(width)))], i + 1
            return ["1'b%d" % (int(literal) & 1)], i + 1
        name = value
        i += 1
        if tokens[i] == ("sym", "["):
            first = int(tokens[i + 1][1])
            if tokens[i + 2] == ("sym", ":"):
                second = int(tokens[i + 3][1])
                step = -1 if first >= second else 1
                return ["%s[%d]" % (name, k) for k in range(first, second + step, step)], i + 5
            return ["%s[%d]" % (name, first)], i + 3
        return self.bits(name), i

    def parse(self, tokens):
        i = 0
        count = len(tokens)
        # module header
        while tokens[i] != ("sym", ";"):
            i += 1
        i += 1
        while i < count:
            kind, value = tokens[i]
            if kind == "id" and value == "endmodule":
                break
            if kind == "id" and value in ("input", "output", "wire", "inout"):
                i += 1
                bounds = None
                if tokens[i] == ("sym", "["):
                    bounds = (int(tokens[i + 1][1]), int(tokens[i + 3][1]))
                    i += 5
                while tokens[i] != ("sym", ";"):
                    if tokens[i][0] == "id":
                        name = tokens[i][1]
                        if bounds:
                            self.ranges[name] = bounds
                        if value == "input":
                            self.ports_in.extend(self.bits(name))
                        elif value == "output":
                            self.ports_out.extend(self.bits(name))
                    i += 1
                i += 1
                continue
            if kind == "id" and value == "assign":
                left, i = self.expression(tokens, i + 1)
                i += 1  # =
                right, i = self.expression(tokens, i)
                self.assigns.extend(zip(left, right))
                i += 1
                continue
            if kind == "id":
                master = value
                i += 1
                if tokens[i] == ("sym", "#"):
                    depth = 0
                    while True:
                        if tokens[i] == ("sym", "("):
                            depth += 1
                        elif tokens[i] == ("sym", ")"):
                            depth -= 1
                            if depth == 0:
                                i += 1
                                break
                        i += 1
                name = tokens[i][1]
                i += 2  # name (
                pins = {}
                while tokens[i] != ("sym", ")"):
                    if tokens[i] == ("sym", "."):
                        pin = tokens[i + 1][1]
                        i += 3  # . pin (
                        if tokens[i] == ("sym", ")"):
                            bits = []
                        else:
                            bits, i = self.expression(tokens, i)
                        pins[pin] = bits
                        i += 1  # )
                    else:
                        i += 1
                i += 2  # ) ;
                self.instances[name] = (master, pins)
                continue
            i += 1


# ---------------------------------------------------------------- connectivity
class Graph:
    """Bit-level view: drivers and loads of every net, with pin names resolved against the cell views."""

    def __init__(self, netlist, cells, anchors):
        self.netlist = netlist
        self.cells = cells
        self.anchors = set(anchors)
        self.driver = {}  # net: (instance, pin)
        self.loads = defaultdict(list)  # net: [(instance, pin)]
        self.pin_net = {}  # (instance, pin): net
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail("no view of cell %s (instance %s)" % (master, name))
            for pin, bits in pins.items():
                for k, net in enumerate(bits):
                    bit_pin = pin if len(bits) == 1 and pin in cell.inputs + cell.outputs else "%s[%d]" % (pin, len(bits) - 1 - k)
                    self.pin_net[(name, bit_pin)] = net
                    if pin in cell.outputs or bit_pin in cell.outputs:
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads[net].append((name, bit_pin))
        for port in netlist.ports_in:
            self.driver[port] = (None, port)
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right

    def master(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def is_register(self, instance):
        return instance is not None and self.master(instance).sequential

    def is_logic(self, instance):
        if instance is None:
            return False
        cell = self.master(instance)
        return not cell.sequential and bool(cell.functions) and all(pin in cell.functions for pin in cell.outputs)


class Simulation:
    """Random patterns on every boundary: ports, register and macro outputs, and the anchor nets."""

    def __init__(self, graph, seed_names):
        self.graph = graph
        self.value = {}
        self.endpoint = {}
        self.compiled = {}
        self.seed_names = seed_names
        self.run()

    def variable(self, key):
        generator = random.Random(key)
        return generator.getrandbits(PATTERNS)

    def boundary_key(self, instance, pin):
        """The variable behind a boundary pin, whether the pin inverts it, or None for a constant zero."""
        graph = self.graph
        if instance is None:
            return None if pin in self.seed_names.get("zero", ()) else ("port:" + pin, False)
        cell = graph.master(instance)
        function = cell.functions.get(pin)
        if cell.sequential and function in ("IQ", "IQN"):
            return ("register:" + instance, function == "IQN")
        return ("pin:%s/%s" % (instance, pin), False)

    def boundary(self, instance, pin):
        key = self.boundary_key(instance, pin)
        if key is None:
            return 0
        value = self.variable(key[0])
        return value ^ MASK if key[1] else value

    def cone_of(self, net):
        """Boundary variables and logic cells in the fan-in of a net."""
        support = set()
        cells = set()
        stack = [net]
        seen = set()
        while stack:
            net = self.resolve(stack.pop())
            if net in seen or net is None or net in ("1'b0", "1'b1"):
                continue
            seen.add(net)
            if net in self.graph.anchors:
                support.add("anchor:" + net)
                continue
            driver = self.graph.driver.get(net)
            if driver is None:
                continue
            if self.graph.is_logic(driver[0]):
                cells.add(driver[0])
                cell = self.graph.master(driver[0])
                stack.extend(self.graph.pin_net.get((driver[0], pin)) for pin in cell.inputs)
            else:
                key = self.boundary_key(*driver)
                if key is not None:
                    support.add(key[0])
        return support, cells

    def evaluate(self, net, values, mask, memo):
        """Value of a net for the given boundary values (bit vectors under mask)."""
        net = self.resolve(net)
        if net in memo:
            return memo[net]
        if net is None or net == "1'b0":
            return 0
        if net == "1'b1":
            return mask
        if net in self.graph.anchors:
            result = values["anchor:" + net]
        else:
            driver = self.graph.driver.get(net)
            if driver is None:
                result = 0
            elif self.graph.is_logic(driver[0]):
                cell = self.graph.master(driver[0])
                inputs = [self.evaluate(self.graph.pin_net.get((driver[0], pin)), values, mask, memo) for pin in cell.inputs]
                result = self.function_of(cell.name, driver[1])(inputs, mask)
            else:
                key = self.boundary_key(*driver)
                result = 0 if key is None else (values[key[0]] ^ mask if key[1] else values[key[0]])
        memo[net] = result
        return result

    def function_of(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.graph.cells[master]
            text = python_expression(cell.functions[pin], cell.inputs)
            if text is None:
                fail("cannot read the function of %s/%s" % (master, pin))
            self.compiled[key] = eval("lambda v, M: " + text)
        return self.compiled[key]

    def run(self):
        graph = self.graph
        order = []
        state = {}
        # iterative depth-first order over the logic cells
        logic = [name for name in graph.netlist.instances if graph.is_logic(name)]
        input_nets = {}
        for name in logic:
            cell = graph.master(name)
            input_nets[name] = [graph.pin_net.get((name, pin)) for pin in cell.inputs]
        for start in logic:
            if start in state:
                continue
            stack = [(start, 0)]
            state[start] = 1
            while stack:
                name, index = stack.pop()
                nets = input_nets[name]
                while index < len(nets):
                    net = self.resolve(nets[index])
                    index += 1
                    if net is None or net in graph.anchors:
                        continue
                    driver = graph.driver.get(net)
                    if driver and graph.is_logic(driver[0]) and driver[0] not in state:
                        stack.append((name, index))
                        stack.append((driver[0], 0))
                        state[driver[0]] = 1
                        break
                else:
                    order.append(name)
        self.order = order
        for name in order:
            cell = graph.master(name)
            values = [self.net_value(net) for net in input_nets[name]]
            for pin in cell.outputs:
                net = graph.pin_net.get((name, pin))
                if net is None:
                    continue
                result = self.function_of(cell.name, pin)(values, MASK)
                if net in graph.anchors:
                    self.endpoint["net:" + net] = result
                else:
                    self.value[net] = result

    def resolve(self, net):
        seen = 0
        while net in self.graph.alias and seen < 100:
            net = self.graph.alias[net]
            seen += 1
        return net

    def net_value(self, net):
        net = self.resolve(net)
        if net is None:
            return 0
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net in self.graph.anchors:
            return self.variable("anchor:" + net)
        if net in self.value:
            return self.value[net]
        driver = self.graph.driver.get(net)
        if driver is None:
            value = 0
        elif self.graph.is_logic(driver[0]):
            fail("net %s was read before its driver %s was evaluated" % (net, driver[0]))
        else:
            value = self.boundary(*driver)
        self.value[net] = value
        return value

    def endpoints(self):
        """Register data pins, macro and block inputs, output ports and the anchors' drivers."""
        graph = self.graph
        found = dict(self.endpoint)
        for name, (master, pins) in graph.netlist.instances.items():
            cell = graph.cells[master]
            if graph.is_logic(name) or not (cell.inputs or cell.outputs):
                continue
            for pin in cell.inputs:
                net = graph.pin_net.get((name, pin))
                if net is None:
                    continue
                if cell.sequential and pin not in ("D",):
                    continue
                key = "register:%s" % name if cell.sequential else "pin:%s/%s" % (name, pin)
                found[key] = self.net_value(net)
        for port in graph.netlist.ports_out:
            found["port:" + port] = self.net_value(port)
        return found


# ---------------------------------------------------------------- placement
def read_def_places(path):
    places = {}
    units = 1000.0
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                found = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    places[words[1].replace("\\", "")] = (int(found.group(1)) / units, int(found.group(2)) / units,
                                                          words[2], found.group(3))
            elif section == "PINS" and words[0] == "-":
                pending = words[1]
                places.setdefault("port:" + pending, None)
                last_pin = pending
            elif section == "PINS":
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    places["port:" + last_pin] = (int(found.group(1)) / units, int(found.group(2)) / units, None, None)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [p for p in points if p is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ---------------------------------------------------------------- cone
def reached_from_new_registers(b1, a0):
    """Endpoint keys of B1 that a register absent from A0 reaches through logic cells."""
    reached = set()
    frontier = []
    for name in b1.netlist.instances:
        if b1.is_register(name) and name not in a0.netlist.instances:
            frontier.extend(b1.pin_net.get((name, pin)) for pin in b1.master(name).outputs)
    seen = set()
    outputs = set(b1.netlist.ports_out)
    copies = defaultdict(list)  # net: the nets assigned from it
    for left, right in b1.alias.items():
        copies[right].append(left)
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        frontier.extend(copies.get(net, []))
        if net in b1.anchors:
            reached.add("net:" + net)
            continue
        if net in outputs:
            reached.add("port:" + net)
        for instance, pin in b1.loads.get(net, []):
            if b1.is_logic(instance):
                frontier.extend(b1.pin_net.get((instance, out)) for out in b1.master(instance).outputs)
            elif b1.master(instance).sequential:
                if pin == "D":
                    reached.add("register:" + instance)
            else:
                reached.add("pin:%s/%s" % (instance, pin))
    return reached


def cone(args):
    cells = {}
    read_lef_pins(args.lef, cells)
    read_liberty(args.lib, cells)

    a0 = Graph(Netlist(args.a0), cells, args.anchor)
    b1 = Graph(Netlist(args.b1), cells, args.anchor)
    zero = {"zero": set(args.zero)}
    a0_sim = Simulation(a0, zero)
    b1_sim = Simulation(b1, zero)
    places = read_def_places(args.def_file)

    # Endpoints whose function changes, and registers that A0 lacks
    a0_ends = a0_sim.endpoints()
    b1_ends = b1_sim.endpoints()
    for anchor in args.anchor:
        for ends, name in ((a0_ends, "A0"), (b1_ends, "B1")):
            if "net:" + anchor not in ends:
                fail("anchor net %s has no driving logic in the %s netlist" % (anchor, name))
    # Scan ends differ by construction: the chains are stitched in layout.
    changed = set(key for key, value in b1_ends.items() if key not in a0_ends or a0_ends[key] != value
                  if not any(fnmatch.fnmatchcase(key, pattern) for pattern in args.ignore))
    # Random patterns miss an endpoint that sees a new register only under a wide decode (a register read at one
    # address), so every endpoint that a new register reaches through logic counts as changed.
    for key in reached_from_new_registers(b1, a0):
        if key in b1_ends and not any(fnmatch.fnmatchcase(key, pattern) for pattern in args.ignore):
            changed.add(key)
    changed = sorted(changed)
    print("patch: %d endpoints compared, %d changed" % (len(b1_ends), len(changed)))
    for key in changed:
        print("patch: changed %s%s" % (key, "" if key in a0_ends else " (new)"))
    if len(changed) > args.max_endpoints:
        fail("%d changed endpoints, more than the %d allowed" % (len(changed), args.max_endpoints))

    # Nets of A0 that the patch may read: none behind an anchor, and no constant
    behind = set()
    frontier = list(args.anchor)
    while frontier:
        net = frontier.pop()
        for instance, pin in a0.loads.get(net, []):
            if not a0.is_logic(instance):
                continue
            for output in a0.master(instance).outputs:
                out_net = a0.pin_net.get((instance, output))
                if out_net and out_net not in behind:
                    behind.add(out_net)
                    frontier.append(out_net)
    candidates = defaultdict(list)
    for net, value in a0_sim.value.items():
        if value in (0, MASK) or net in a0.anchors:
            continue
        candidates[value].append(net)

    def driver_place(graph, net):
        driver = graph.driver.get(net)
        if driver is None:
            return None
        if driver[0] is None:
            return places.get("port:" + driver[1])
        return places.get(driver[0])

    def pick(nets, target):
        def cost(net):
            place = driver_place(a0, net)
            far = distance(place, target) if place and target else 0.0
            driver = a0.driver.get(net)
            held = 1 if driver and driver[0] and a0.netlist.instances[driver[0]][0].startswith("HB") else 0
            return (held, far, net)
        return min(nets, key=cost)

    # A net of A0 stands for a B1 net only with the same support, and, where the support is small enough, the same
    # value for every assignment of it. Random patterns alone take a wide OR for a constant, and so for any net that
    # is nearly constant too.
    proofs = {}

    # Behind a register the cone may read nets that follow an anchor, and the anchor itself: the register breaks
    # the loop. In front of an anchor it may not.
    def usable(a0_net, registered):
        return registered or (a0_net not in behind and a0_net not in a0.anchors)

    def same_function(b1_net, a0_net, inverted):
        key = (b1_net, a0_net, inverted)
        if key not in proofs:
            b1_support, _ = b1_sim.cone_of(b1_net)
            a0_support, _ = a0_sim.cone_of(a0_net)
            if b1_support != a0_support:
                proofs[key] = False
            elif len(b1_support) <= args.exhaustive:
                names = sorted(b1_support)
                size = 1 << len(names)
                mask = (1 << size) - 1
                values = {}
                for k, name in enumerate(names):
                    block = (1 << (1 << k)) - 1
                    pattern = 0
                    for start in range(1 << k, size, 2 << k):
                        pattern |= block << start
                    values[name] = pattern
                left = b1_sim.evaluate(b1_net, values, mask, {})
                right = a0_sim.evaluate(a0_net, values, mask, {})
                proofs[key] = left == (right ^ mask if inverted else right)
            else:
                proofs[key] = True
                print("patch: %s taken as %s%s on equal support of %d variables and random patterns"
                      % (b1_net, "~" if inverted else "", a0_net, len(b1_support)))
        return proofs[key]

    # Inputs, logic and outputs of the cone
    inputs = {}  # A0 net: port name
    new_registers = {}  # B1 register: port name of its state
    body = []
    included = set()
    net_expression = {}
    outputs = []

    def ports_for(net, target, registered):
        """Expression for a B1 net, taken from A0 where a net of A0 carries its function."""
        net = b1_sim.resolve(net)
        if (net, registered) in net_expression:
            return net_expression[(net, registered)]
        if net in ("1'b0", "1'b1"):
            net_expression[(net, registered)] = net
            return net
        driver = b1.driver.get(net)
        if driver and driver[0] and b1.is_register(driver[0]) and ("register:" + driver[0]) not in a0_ends:
            register = driver[0]
            port = new_registers.setdefault(register, "state_%d" % len(new_registers))
            function = b1.master(register).functions.get(driver[1])
            # The new register goes on a spare scan flop (SPARE_FLOP, whose form spares() checks), which has only
            # QN: its state port carries the inverted state, and the data input stays the next state.
            expression = "~" + port if function == "IQ" else port
            net_expression[(net, registered)] = expression
            return expression
        value = b1_sim.value.get(net)
        if value is None:
            value = b1_sim.net_value(net)
        # A net that feeds the data pin of a register that A0 has, or that A0 has by name, is tried first: random
        # patterns tell nothing apart where a net is nearly constant.
        named = [b1_name for b1_name in [net] if b1_name in a0.driver]
        named += [a0.pin_net.get((instance, pin)) for instance, pin in b1.loads.get(net, [])
                  if pin == "D" and b1.is_register(instance) and (instance, pin) in a0.pin_net]
        for a0_net in named:
            if a0_net and usable(a0_net, registered) and a0_sim.net_value(a0_net) == value \
                    and same_function(net, a0_net, False):
                port = inputs.setdefault(a0_net, "in_%d" % len(inputs))
                net_expression[(net, registered)] = port
                return port
        if value not in (0, MASK):
            for polarity, key in (("", value), ("~", value ^ MASK)):
                proved = [a0_net for a0_net in candidates.get(key, [])
                          if usable(a0_net, registered) and same_function(net, a0_net, polarity == "~")]
                if proved:
                    source = pick(proved, target)
                    port = inputs.setdefault(source, "in_%d" % len(inputs))
                    net_expression[(net, registered)] = polarity + port
                    return polarity + port
        if driver is None or not b1.is_logic(driver[0]):
            fail("B1 net %s has no counterpart in A0 and no logic to build it from" % net)
        instance = driver[0]
        cell = b1.master(instance)
        included.add(instance)
        names = {}
        for pin in cell.outputs:
            out_net = b1.pin_net.get((instance, pin))
            if out_net is not None:
                names[pin] = "w_%d" % len(net_expression)
                net_expression[(b1_sim.resolve(out_net), registered)] = names[pin]
        operands = [ports_for(b1.pin_net.get((instance, pin), "1'b0"), target, registered) for pin in cell.inputs]
        for pin, name in names.items():
            body.append("  assign %s = %s;" % (name, verilog_expression(cell.functions[pin], cell.inputs, operands)))
        return net_expression[(net, registered)]

    boundary = []
    for key in changed:
        kind, name = key.split(":", 1)
        if kind == "net":
            target = centroid([places.get(instance) for instance, _ in a0.loads.get(name, [])])
            driver = b1.driver[name] if name in b1.driver else None
            if driver is None:
                fail("anchor %s has no driver in B1" % name)
            instance, pin = driver
            cell = b1.master(instance)
            operands = [ports_for(b1.pin_net.get((instance, p), "1'b0"), target, False) for p in cell.inputs]
            port = "out_%d" % len(outputs)
            body.append("  assign %s = %s;" % (port, verilog_expression(cell.functions[pin], cell.inputs, operands)))
            outputs.append(port)
            old = a0.driver.get(name)
            boundary.append(("output", port, "net", name, "%s/%s" % old if old and old[0] else "-"))
        elif kind == "register":
            register = name
            d_net = b1.pin_net.get((register, "D"))
            if register in a0.netlist.instances:
                target = places.get(register)
                boundary.append(("output", "out_%d" % len(outputs), "pin", "%s/D" % register,
                                 a0.pin_net.get((register, "D"), "-")))
            else:
                target = None
                boundary.append(("output", "out_%d" % len(outputs), "register", register, "-"))
            expression = ports_for(d_net, target, True)
            port = "out_%d" % len(outputs)
            body.append("  assign %s = %s;" % (port, expression))
            outputs.append(port)
        else:
            fail("a changed endpoint of kind %s (%s) cannot be patched with spares" % (kind, name))

    # New registers' own data pins are endpoints too, and come out above as changed registers.
    for register, port in new_registers.items():
        if not any(row[3] == register for row in boundary):
            fail("new register %s is read but its data input was not patched" % register)

    with open(args.out + "/cone.v", "w") as out:
        out.write("// generated by flow/b1/patch.py cone\n")
        ports = sorted(inputs.values(), key=port_order) + sorted(new_registers.values(), key=port_order) + outputs
        out.write("module b1_cone (%s);\n" % ", ".join(ports))
        for port in sorted(inputs.values(), key=port_order) + sorted(new_registers.values(), key=port_order):
            out.write("  input %s;\n" % port)
        for port in outputs:
            out.write("  output %s;\n" % port)
        wires = sorted(set(re.findall(r"\bw_\d+\b", "\n".join(body))), key=port_order)
        for wire in wires:
            out.write("  wire %s;\n" % wire)
        out.write("\n".join(body) + "\nendmodule\n")

    with open(args.out + "/boundary.tsv", "w") as out:
        out.write("# generated by flow/b1/patch.py\n# side\tport\tkind\tname\told\n")
        for net, port in sorted(inputs.items(), key=lambda item: port_order(item[1])):
            out.write("input\t%s\tnet\t%s\t-\n" % (port, net))
        for register, port in sorted(new_registers.items(), key=lambda item: port_order(item[1])):
            out.write("input\t%s\tregister\t%s\t-\n" % (port, register))
        for row in boundary:
            out.write("\t".join(row) + "\n")
    print("patch: cone of %d B1 cells, %d inputs from A0, %d new registers, %d outputs"
          % (len(included) + len(outputs), len(inputs), len(new_registers), len(outputs)))


def port_order(name):
    prefix, number = name.rsplit("_", 1)
    return (prefix, int(number))


def verilog_expression(function, pins, operands):
    text = python_expression(function, pins)
    if text is None:
        fail("cannot read the function " + function)
    text = text[:-len(" & M")]
    text = re.sub(r"v\[(\d+)\]", lambda m: "(%s)" % operands[int(m.group(1))], text)
    return text.replace("M", "1'b1").replace("~(~", "(")


# ---------------------------------------------------------------- spares
def spares(args):
    cells = {}
    read_lef_pins(args.lef, cells)
    read_liberty(args.lib, cells)
    flop = cells.get(SPARE_FLOP)
    if flop is None or flop.outputs != ["QN"] or flop.functions.get("QN") != "IQN":
        fail("spare flop %s must have QN, the inverted state, as its only output; the libraries give outputs %s "
             "with functions %s, and the cone step's inverted state port would be wrong"
             % (SPARE_FLOP, flop.outputs if flop else None, flop.functions if flop else None))
    a0 = Graph(Netlist(args.a0), cells, [])
    places = read_def_places(args.def_file)
    mapped = Graph(Netlist(args.mapped), cells, [])

    boundary = {}
    outputs = []
    with open(args.boundary) as table:
        for line in table:
            if line.startswith("#"):
                continue
            side, port, kind, name, old = line.rstrip("\n").split("\t")
            boundary[port] = (side, kind, name, old)
            if side == "output":
                outputs.append(port)

    # Free spares by kind, and the tie net of each spare input
    free = defaultdict(list)
    for instance, (master, _) in a0.netlist.instances.items():
        if instance.startswith("spare_") and master != "TIELOx1_ASAP7_75t_R":
            free[master].append(instance)
    for master in free:
        free[master].sort(key=lambda name: [int(x) for x in re.findall(r"\d+", name)])

    def place_of(net):
        """Where an A0 net is driven."""
        driver = a0.driver.get(net)
        if driver is None:
            return None
        if driver[0] is None:
            return places.get("port:" + driver[1])
        return places.get(driver[0])

    # New registers first: each takes the spare flop nearest the readers and the logic of its data input.
    gates = [name for name in mapped.netlist.instances]
    gate_master = {name: mapped.netlist.instances[name][0] for name in gates}
    for name in gates:
        if gate_master[name] not in free:
            fail("the mapped cone uses %s, which no spare set holds" % gate_master[name])

    port_place = {}
    for port, (side, kind, name, old) in boundary.items():
        if side == "input" and kind == "net":
            port_place[port] = place_of(name)
        elif side == "output" and kind == "net":
            port_place[port] = centroid([places.get(i) for i, _ in a0.loads.get(name, [])])
        elif side == "output" and kind == "pin":
            port_place[port] = places.get(name.rsplit("/", 1)[0])

    def net_sources(net):
        driver = mapped.driver.get(net)
        if driver is None:
            return []
        if driver[0] is None:
            return [("port", driver[1])]
        return [("gate", driver[0])]

    assignment = {}
    register_spare = {}

    def where(kind, name):
        if kind == "port":
            return port_place.get(name)
        if kind == "gate":
            spare = assignment.get(name)
            return places[spare][:2] if spare else None
        return None

    def take(master, target, taken):
        pool = [s for s in free[master] if s not in taken]
        if not pool:
            fail("no free spare %s left" % master)
        if target is None:
            return pool[0]
        return min(pool, key=lambda s: (distance(places[s], target), s))

    # A gate that reads only A0 nets stands by their drivers, which are A0's own sizes and already loaded. Every other
    # gate stands halfway between its sources and its readers, so that a chain across the level is spread out like
    # repeaters rather than gathered at the middle of its sources. The places settle within a few rounds.
    order = topological(mapped)
    taken = set()
    for round_number in range(6):
        taken = set(register_spare.values())
        previous = dict(assignment)
        assignment.clear()
        # new registers sit by the logic that reads them
        for port, (side, kind, name, old) in sorted(boundary.items()):
            if side == "input" and kind == "register":
                points = [places[previous[i]][:2] for i, _ in mapped.loads.get(port, []) if previous.get(i)]
                target = centroid(points) or centroid([port_place.get(p) for p, b in boundary.items()
                                                       if b[0] == "input" and b[1] == "net"])
                taken.discard(register_spare.get(name))
                spare = take(SPARE_FLOP, target, taken)
                register_spare[name] = spare
                port_place[port] = places[spare][:2]
                taken.add(spare)
                for out_port, row in boundary.items():
                    if row[:3] == ("output", "register", name):
                        port_place[out_port] = places[spare][:2]
        for gate in order:
            sources = []
            readers = []
            inner = False
            master, pins = mapped.netlist.instances[gate]
            cell = cells[master]
            for pin in cell.inputs:
                for source in net_sources(mapped.pin_net[(gate, pin)]):
                    sources.append(where(*source))
                    inner = inner or source[0] == "gate"
            for pin in cell.outputs:
                net = mapped.pin_net.get((gate, pin))
                for instance, _ in mapped.loads.get(net, []):
                    if round_number and previous.get(instance):
                        readers.append(places[previous[instance]][:2])
                if net in outputs:
                    readers.append(port_place.get(net))
            source_point = centroid(sources)
            reader_point = centroid(readers)
            if not inner and source_point:
                target = source_point
            elif source_point and reader_point:
                target = centroid([source_point, reader_point])
            else:
                target = source_point or reader_point
            spare = take(master, target, taken)
            assignment[gate] = spare
            taken.add(spare)

    # Nets of the patch: A0 nets at the inputs, A0 nets or pins at the outputs, new nets inside
    def a0_net_of_port(port):
        side, kind, name, old = boundary[port]
        if kind == "net":
            return name
        if kind == "register":
            spare = register_spare[name]
            net = a0.pin_net.get((spare, "QN"))
            if net is None:
                fail("spare flop %s has no net on QN" % spare)
            return net
        return None

    edits = []
    net_name = {}
    for net in sorted(set(mapped.pin_net.values()), key=str):
        if net in boundary and boundary[net][0] == "input":
            net_name[net] = a0_net_of_port(net)
        elif net in outputs and boundary[net][1] == "net":
            net_name[net] = boundary[net][2]
        elif net in ("1'b0", "1'b1"):
            fail("the mapped cone needs a constant on %s" % net)
        else:
            net_name[net] = "b1_patch_%d" % len([n for n in net_name.values() if n.startswith("b1_patch_")])

    # The old driver of an anchor net lets go of it; a register's data pin moves to the cone's output.
    for port in outputs:
        side, kind, name, old = boundary[port]
        driver = mapped.driver.get(port)
        if kind == "net" and old != "-":
            instance, pin = old.rsplit("/", 1)
            edits.append(("disconnect", instance, pin, name))
        if kind == "pin":
            instance, pin = name.rsplit("/", 1)
            edits.append(("disconnect", instance, pin, old))
            edits.append(("connect", instance, pin, net_name[port]))
        if kind == "register":
            spare = register_spare[name]
            edits.append(("disconnect", spare, "D", a0.pin_net.get((spare, "D"), "-")))
            edits.append(("connect", spare, "D", net_name[port]))
        if driver is not None and driver[0] is None:
            fail("cone output %s is a plain copy of input %s; not handled" % (port, driver[1]))

    rows = []
    for gate in order:
        spare = assignment[gate]
        master, pins = mapped.netlist.instances[gate]
        cell = cells[master]
        for pin in cell.inputs:
            edits.append(("disconnect", spare, pin, a0.pin_net.get((spare, pin), "-")))
            edits.append(("connect", spare, pin, net_name[mapped.pin_net[(gate, pin)]]))
        for pin in cell.outputs:
            edits.append(("connect", spare, pin, net_name[mapped.pin_net[(gate, pin)]]))
        x, y = places[spare][:2]
        reads = " ".join(net_name[mapped.pin_net[(gate, pin)]] for pin in cell.inputs)
        rows.append((gate, master, spare, "%.3f" % x, "%.3f" % y, net_name[mapped.pin_net[(gate, cell.outputs[0])]], reads))
    for register, spare in sorted(register_spare.items()):
        x, y = places[spare][:2]
        port = [p for p, b in boundary.items() if b[:3] == ("output", "register", register)][0]
        rows.append((register, SPARE_FLOP, spare, "%.3f" % x, "%.3f" % y,
                     a0.pin_net.get((spare, "QN")), net_name[port]))

    # A patch net driven by a spare gate of drive x1 or less feeds a reader more than REPEATER_REACH from the driver,
    # in Manhattan distance, through spare buffers spaced evenly along the way, one for each further reach, so that
    # no pin sees the slew of a long x1 wire (repair places no buffer in a metal-only change). Stronger drivers, such
    # as the scratchpad's LVT inverters, drive their nets alone.
    outputs_of = {}
    for gate in order:
        spare = assignment[gate]
        outputs_of[spare] = set(cells[mapped.netlist.instances[gate][0]].outputs)
    for register, spare in register_spare.items():
        outputs_of[spare] = {"QN"}

    def drive_of(master):
        """The drive strength in a cell name: 1 for x1, 0.75 for xp75, 2 for x2."""
        found = re.search(r"x(p?)(\d+)_ASAP7", master)
        if not found:
            return 1.0
        return float("0." + found.group(2)) if found.group(1) else float(found.group(2))

    def point_of(instance):
        place = places.get(instance)
        return place[:2] if place else None

    taken = set(assignment.values()) | set(register_spare.values())
    repeaters = 0
    for net in sorted(set(e[3] for e in edits if e[0] == "connect" and e[3].startswith("b1_patch_"))):
        drivers = [(e[1], e[2]) for e in edits if e[0] == "connect" and e[3] == net and e[2] in outputs_of.get(e[1], ())]
        readers = [i for i, e in enumerate(edits) if e[0] == "connect" and e[3] == net and e[2] not in outputs_of.get(e[1], ())]
        if len(drivers) != 1 or drive_of(a0.netlist.instances[drivers[0][0]][0]) > 1.0:
            continue
        start = point_of(drivers[0][0])
        far = [i for i in readers if point_of(edits[i][1]) and distance(start, point_of(edits[i][1])) > REPEATER_REACH]
        if not start or not far:
            continue
        end = centroid([point_of(edits[i][1]) for i in far])
        count = int(distance(start, end) // REPEATER_REACH)
        feed = net
        for k in range(1, count + 1):
            point = (start[0] + (end[0] - start[0]) * k / (count + 1), start[1] + (end[1] - start[1]) * k / (count + 1))
            buffer = take(REPEATER, point, taken)
            taken.add(buffer)
            out_net = "b1_repeat_%d" % repeaters
            repeaters += 1
            edits.append(("disconnect", buffer, "A", a0.pin_net.get((buffer, "A"), "-")))
            edits.append(("connect", buffer, "A", feed))
            edits.append(("connect", buffer, "Y", out_net))
            x, y = places[buffer][:2]
            rows.append((out_net, REPEATER, buffer, "%.3f" % x, "%.3f" % y, out_net, feed))
            feed = out_net
        for i in far:
            edits[i] = (edits[i][0], edits[i][1], edits[i][2], feed)

    with open(args.out + "/spares.tsv", "w") as out:
        out.write("# generated by flow/b1/patch.py spares\n")
        out.write("# gate\tkind\tspare\tx_um\ty_um\tdrives\treads\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    with open(args.out + "/edits.tsv", "w") as out:
        out.write("# generated by flow/b1/patch.py spares\n# action\tinstance\tpin\tnet\n")
        for row in edits:
            out.write("\t".join(row) + "\n")
    print("patch: %d gates, %d repeaters and %d flops on spares, %d connections changed"
          % (len(order), repeaters, len(register_spare), len([e for e in edits if e[0] == "connect"])))


def topological(graph):
    order = []
    done = set()
    names = sorted(graph.netlist.instances)

    def visit(name):
        if name in done:
            return
        done.add(name)
        cell = graph.master(name)
        for pin in cell.inputs:
            driver = graph.driver.get(graph.pin_net.get((name, pin)))
            if driver and driver[0]:
                visit(driver[0])
        order.append(name)

    for name in names:
        visit(name)
    return order


# ---------------------------------------------------------------- command line
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["cone", "spares"])
    parser.add_argument("--a0", required=True)
    parser.add_argument("--b1")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--lib", nargs="+", default=[])
    parser.add_argument("--anchor", nargs="*", default=[])
    parser.add_argument("--zero", nargs="*", default=["scan_en"])
    parser.add_argument("--ignore", nargs="*", default=["port:scan_out*"])
    parser.add_argument("--max-endpoints", type=int, default=8)
    parser.add_argument("--exhaustive", type=int, default=16)
    parser.add_argument("--mapped")
    parser.add_argument("--boundary")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    if args.step == "cone":
        cone(args)
    else:
        spares(args)


if __name__ == "__main__":
    main()
