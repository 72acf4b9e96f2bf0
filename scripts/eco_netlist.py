import hashlib
import os
import random
import re
import subprocess
from pathlib import Path

# NAMES
# Nets and instances are kept as the released DEF spells them: an escaped Verilog name has its
# brackets escaped with a backslash (u_core.g_lane\[1\].x), and a bit of a declared bus keeps plain
# brackets (ahb_hrdata[0]).
DEF_ESCAPES = str.maketrans({"[": "\\[", "]": "\\]", "/": "\\/"})


def def_name(escaped):
    return escaped.translate(DEF_ESCAPES)


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            end = position + 2
            while end < count and tokens[end] not in (";", "}"):
                if end > position + 2 and end + 1 < count and tokens[end + 1] in (":", "("):
                    break
                end += 1
            value = " ".join(token.strip('"') for token in tokens[position + 2:end])
            stack[-1].attributes[name] = value
            position = end
            continue
        if following == "(":
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < count and tokens[position] == "{":
                group = Group(name, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, arguments)
            continue
        raise ValueError(f"{path}: unexpected Liberty token '{token}' after {tokens[max(0, position - 5):position]}")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []        # pin bits
        self.outputs = {}       # pin bit -> function or None
        self.clocks = set()
        self.area = 0.0
        self.register = None    # (state names, next_state, clear, preset)
        self.latch = False
        self.clock_gate = False
        self.buses = {}         # bus pin -> bits, in Verilog connection order (first is the left one)

    @property
    def black_box(self):
        return bool(self.outputs) and all(function is None for function in self.outputs.values()) and not self.clock_gate

    @property
    def combinational(self):
        return not self.register and not self.latch and not self.clock_gate and not self.black_box


def read_cells(paths):
    cells = {}
    for path in paths:
        root = read_liberty(path)
        libraries = root.find("library")
        if len(libraries) != 1:
            raise ValueError(f"{path}: expected one library group")
        library = libraries[0]
        types = {}
        for group in library.find("type"):
            types[group.arguments[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
        for group in library.find("cell"):
            cell = Cell(group.arguments[0])
            cell.area = float(group.attributes.get("area", 0.0))
            cell.clock_gate = "clock_gating_integrated_cell" in group.attributes
            for flop in group.find("ff"):
                cell.register = (flop.arguments, flop.attributes.get("next_state"), flop.attributes.get("clear"),
                                 flop.attributes.get("preset"))
            cell.latch = bool(group.find("latch")) or (bool(group.find("statetable")) and not cell.clock_gate)
            pins = [(pin, [pin.arguments[0]]) for pin in group.find("pin")]
            for bus in group.find("bus"):
                low, high = types[bus.attributes["bus_type"]]
                step = -1 if low > high else 1
                bits = [f"{bus.arguments[0]}[{bit}]" for bit in range(low, high + step, step)]
                cell.buses[bus.arguments[0]] = bits
                pins.append((bus, bits))
            for pin, bits in pins:
                direction = pin.attributes.get("direction")
                for bit in bits:
                    if direction == "input":
                        cell.inputs.append(bit)
                        if pin.attributes.get("clock") == "true":
                            cell.clocks.add(bit)
                    elif direction in ("output", "inout"):
                        cell.outputs[bit] = pin.attributes.get("function") or pin.attributes.get("state_function")
            cells[cell.name] = cell
    return cells


# BOOLEAN FUNCTIONS
# A Liberty function becomes a Python expression on integers that carry one pattern a bit; MASK
# stands for all ones, so that a negation is MASK ^ x.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]|\s)")


def function_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
        token = match.group(1)
        position = match.end()
        if token.strip():
            tokens.append(token)
        elif tokens and tokens[-1] not in "(!*&+|^":
            tokens.append("space")
    while tokens and tokens[-1] == "space":
        tokens.pop()
    return tokens


def function_expression(text, variable):
    """Python source of a Liberty function; variable(pin) gives the source of one input."""
    tokens = function_tokens(text)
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
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        elif token in ("space", ")", "*", "&", "+", "|", "^", "'", None):
            raise ValueError(f"cannot read function '{text}'")
        else:
            result = variable(token)
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "&", "space") and peek() is not None:
            if take() == "space" and peek() in ("+", "|", "^", ")", None):
                break
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return result


def function_inputs(text):
    return sorted({token for token in function_tokens(text) if re.match(r"[A-Za-z_]", token) and token != "space"})


def verilog_expression(text, variable):
    """Verilog source of a Liberty function, for the patch module."""
    source = function_expression(text, variable)
    return source.replace("MASK ^ ", "~").replace("MASK", "1'b1")


# FLAT NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)")


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins        # pin bit -> net


class Netlist:
    def __init__(self, path, cells, assigns=False):
        self.path = path
        self.cells = cells
        self.assigns = [] if assigns else None   # (target, source) bits
        self.ports = {}         # port bit -> direction
        self.instances = {}
        self.drivers = {}       # net -> (instance, pin) or ("", port)
        self.loads = {}         # net -> [(instance, pin)]
        self.read(path)

    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = VERILOG_TOKEN.findall(text)
        if tokens.count("module") != 1:
            raise ValueError(f"{path}: expected one flat module")
        ranges = {}
        start = tokens.index("module")
        position = tokens.index(";", start) + 1
        count = len(tokens)
        while position < count:
            if tokens[position] == "endmodule":
                break
            try:
                end = tokens.index(";", position)
            except ValueError:
                raise ValueError(f"{path}: statement without an end at token {position}") from None
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                self.read_declaration(statement, ranges)
            elif keyword == "assign":
                if self.assigns is None:
                    raise ValueError(f"{path}: assign statements are not expected in a mapped netlist")
                equal = statement.index("=")
                targets = self.read_expression(statement[1:equal], ranges)
                sources = self.read_expression(statement[equal + 1:], ranges)
                if len(targets) != len(sources):
                    raise ValueError(f"{path}: assign of {len(sources)} bits to {len(targets)}")
                self.assigns += list(zip(targets, sources))
            else:
                self.read_instance(statement, ranges)
        self.index()

    def index(self):
        self.drivers = {}
        self.loads = {}
        for name, instance in self.instances.items():
            cell = self.cells[instance.cell]
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    if net in self.drivers:
                        raise ValueError(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                if port in self.drivers:
                    raise ValueError(f"{self.path}: input {port} is driven inside")
                self.drivers[port] = ("", port)
            else:
                self.loads.setdefault(port, []).append(("", port))

    def edited(self, label, added, connections):
        """A copy with instances added and pins moved: added is [Instance], connections is [(instance, pin, net)]."""
        copy = Netlist.__new__(Netlist)
        copy.path = label
        copy.cells = self.cells
        copy.assigns = None
        copy.ports = self.ports
        copy.instances = dict(self.instances)
        for instance in added:
            if instance.name in copy.instances:
                raise ValueError(f"{label}: instance {instance.name} exists already")
            if instance.cell not in self.cells:
                raise ValueError(f"{label}: cell {instance.cell} is in no Liberty file given")
            copy.instances[instance.name] = instance
        for name, pin, net in connections:
            if name not in copy.instances:
                raise ValueError(f"{label}: no instance {name}")
            original = copy.instances[name]
            cell = self.cells[original.cell]
            if pin not in cell.inputs and pin not in cell.outputs:
                raise ValueError(f"{label}: {original.cell} has no pin {pin}")
            pins = dict(original.pins)
            pins[pin] = net
            copy.instances[name] = Instance(name, original.cell, pins)
        copy.index()
        return copy

    def read_declaration(self, statement, ranges):
        keyword = statement[0]
        words = statement[1:]
        if words and words[0] in ("wire", "reg"):
            words = words[1:]
        bits = None
        if words and words[0] == "[":
            close = words.index("]")
            msb, lsb = int(words[1]), int(words[3])
            bits = (msb, lsb)
            words = words[close + 1:]
        for word in words:
            if word == ",":
                continue
            name = def_name(word[1:]) if word.startswith("\\") else word
            if bits:
                ranges[name] = bits
            if keyword in ("input", "output", "inout"):
                for bit in self.expand(name, ranges):
                    self.ports[bit] = keyword

    def expand(self, name, ranges):
        if name not in ranges:
            return [name]
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def read_expression(self, tokens, ranges):
        """Nets of one connection, left to right."""
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            constant = CONSTANT.fullmatch(token)
            if constant:
                width, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3).replace("_", "")
                value = int(digits.lower().replace("x", "0").replace("z", "0"), {"b": 2, "h": 16, "d": 10}[base])
                nets += [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
                position += 1
                continue
            name = def_name(token[1:]) if token.startswith("\\") else token
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                close = tokens.index("]", position)
                select = tokens[position + 2:close]
                position = close + 1
                if len(select) == 1:
                    nets.append(f"{name}[{select[0]}]")
                else:
                    msb, lsb = int(select[0]), int(select[2])
                    step = -1 if msb >= lsb else 1
                    nets += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                continue
            nets += self.expand(name, ranges)
            position += 1
        return nets

    def read_instance(self, statement, ranges):
        cell_name = statement[0]
        if cell_name not in self.cells:
            raise ValueError(f"{self.path}: cell {cell_name} is in no Liberty file given")
        cell = self.cells[cell_name]
        position = 1
        if statement[position] == "#":
            raise ValueError(f"{self.path}: parameters on {cell_name} are not expected")
        name = statement[position]
        name = def_name(name[1:]) if name.startswith("\\") else name
        pins = {}
        position += 2
        while position < len(statement) - 1:
            if statement[position] != ".":
                position += 1
                continue
            pin = statement[position + 1]
            depth = 0
            end = position + 2
            while True:
                token = statement[end]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            nets = self.read_expression(statement[position + 3:end], ranges)
            position = end + 1
            if not nets:
                continue
            bits = cell.buses.get(pin, [pin])
            if len(bits) != len(nets):
                raise ValueError(f"{self.path}: {name} pin {pin} has {len(nets)} nets for {len(bits)} bits")
            for bit, net in zip(bits, nets):
                pins[bit] = net
        self.instances[name] = Instance(name, cell_name, pins)


# REGISTER NAMES
# A register is matched by its name without the mapping suffix ($_DFFE_PN0P_ and the like), which
# changes when synthesis finds another enable or reset form for the same register.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_$")


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# RANDOM PATTERNS
# Every cut point gets its own patterns, drawn from its name, so that a point of the same name has the
# same values in both netlists. Blocks of patterns carry different weights, so that a wide AND or OR
# is seen both ways and is not taken for a constant.
BLOCK_BITS = 256
WEIGHTS = [(1, 2), (1, 2), (1, 4), (3, 4), (1, 16), (15, 16), (1, 2), (1, 8), (7, 8), (1, 2)]


class Patterns:
    def __init__(self, blocks, seed, forced=()):
        self.blocks = blocks
        self.forced = list(forced)      # counterexamples: {key: bit}, one pattern each
        self.width = blocks * BLOCK_BITS + len(self.forced)
        self.mask = (1 << self.width) - 1
        self.seed = seed

    def value(self, key):
        digest = hashlib.blake2b(f"{self.seed}|{key}".encode(), digest_size=16).digest()
        generator = random.Random(digest)
        value = 0
        for block in range(self.blocks):
            numerator, denominator = WEIGHTS[generator.randrange(len(WEIGHTS))] if block else (1, 2)
            bits = self.weighted(generator, numerator, denominator)
            value |= bits << (block * BLOCK_BITS)
        for index, pattern in enumerate(self.forced):
            bit = pattern[key] if key in pattern else generator.getrandbits(1)
            value |= bit << (self.blocks * BLOCK_BITS + index)
        return value

    @staticmethod
    def weighted(generator, numerator, denominator):
        low = numerator < denominator - numerator
        share = numerator if low else denominator - numerator
        if share * 2 == denominator:
            return generator.getrandbits(BLOCK_BITS)
        draws = denominator.bit_length() - 1
        bits = (1 << BLOCK_BITS) - 1
        for _ in range(draws):
            bits &= generator.getrandbits(BLOCK_BITS)
        if not low:
            bits ^= (1 << BLOCK_BITS) - 1
        return bits


# CUT POINTS
# Registers are matched by name (alias gives the register that a stand-in flop replaces), clock gate
# copies by the name of the gate they copy, macros and latches by instance name.
GATE_COPY = re.compile(r"_leaf_\d+$")


def gate_key(name):
    return GATE_COPY.sub("", name)


def cut_key(netlist, name, pin, alias):
    cell = netlist.cells[netlist.instances[name].cell]
    if cell.register:
        return ("state", alias.get(name) or register_key(name))
    if cell.clock_gate:
        return ("cut", gate_key(name), pin)
    return ("cut", name, pin)


# SIMULATION
# Combinational cells are evaluated in order from the cut points: inputs, register and latch outputs,
# macro outputs and clock gate outputs. Held inputs take a constant.
class Simulation:
    def __init__(self, netlist, patterns, held, alias=None):
        self.netlist = netlist
        self.patterns = patterns
        self.alias = alias or {}
        self.values = {}
        self.sources = {}       # cut net -> (key, inverted), or constant 0 or 1
        self.order = []
        self.compiled = {}
        mask = patterns.mask
        values = self.values
        for port, direction in netlist.ports.items():
            if direction == "input":
                if port in held:
                    self.sources[port] = held[port]
                    values[port] = mask if held[port] else 0
                else:
                    self.sources[port] = (("port", port), False)
                    values[port] = patterns.value(("port", port))
        values["1'b0"] = 0
        values["1'b1"] = mask
        self.sources["1'b0"] = 0
        self.sources["1'b1"] = 1
        order = []
        for name, instance in netlist.instances.items():
            cell = netlist.cells[instance.cell]
            if not cell.outputs:
                continue
            if not cell.combinational:
                for pin, net in instance.pins.items():
                    if pin in cell.outputs:
                        key, inverted = self.cut_source(name, cell, pin)
                        self.sources[net] = (key, inverted)
                        value = patterns.value(key)
                        values[net] = mask ^ value if inverted else value
                continue
            order.append(name)
        # TOPOLOGICAL ORDER
        waiting = {}
        pending = {}
        ready = []
        for name in order:
            instance = netlist.instances[name]
            cell = netlist.cells[instance.cell]
            needed = 0
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is None:
                    raise ValueError(f"{netlist.path}: input {pin} of {name} is unconnected")
                if net not in values:
                    waiting.setdefault(net, []).append(name)
                    needed += 1
            pending[name] = needed
            if needed == 0:
                ready.append(name)
        while ready:
            name = ready.pop()
            self.evaluate(name)
            self.order.append(name)
            instance = netlist.instances[name]
            cell = netlist.cells[instance.cell]
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                for follower in waiting.pop(net, []) if net is not None else []:
                    pending[follower] -= 1
                    if pending[follower] == 0:
                        ready.append(follower)
        if len(self.order) != len(order):
            stuck = sorted(name for name, needed in pending.items() if needed)[:5]
            undriven = sorted(net for net in waiting if net not in netlist.drivers)[:5]
            raise ValueError(f"{netlist.path}: {len(order) - len(self.order)} cells not evaluated (a loop or an "
                             f"undriven net): {stuck}, undriven {undriven}")

    def cut_source(self, name, cell, pin):
        key = cut_key(self.netlist, name, pin, self.alias)
        if cell.register and cell.outputs[pin]:
            state = cell.register[0]
            function = cell.outputs[pin].strip()
            if function in (state[0], f"({state[0]})"):
                return key, False
            if len(state) > 1 and function in (state[1], f"({state[1]})", f"!{state[0]}"):
                return key, True
            raise ValueError(f"{self.netlist.path}: output {pin} of {name} is neither state nor its complement")
        return key, False

    def function(self, cell_name, pin_function):
        key = (cell_name, pin_function)
        if key not in self.compiled:
            inputs = function_inputs(pin_function)
            source = function_expression(pin_function, lambda pin: f"v[{inputs.index(pin)}]")
            self.compiled[key] = (inputs, eval(f"lambda v, MASK: {source}"))
        return self.compiled[key]

    def evaluate(self, name):
        instance = self.netlist.instances[name]
        cell = self.netlist.cells[instance.cell]
        for pin, function in cell.outputs.items():
            net = instance.pins.get(pin)
            if net is None:
                continue
            if function is None:
                raise ValueError(f"{self.netlist.path}: output {pin} of {instance.cell} has no function")
            inputs, compiled = self.function(instance.cell, function)
            self.values[net] = compiled([self.values[instance.pins[input_pin]] for input_pin in inputs], self.patterns.mask)

    def expression(self, instance_name, text):
        """Value of a Liberty expression over the pins of one instance (next_state, clear)."""
        instance = self.netlist.instances[instance_name]
        inputs, compiled = self.function(instance.cell, text)
        return compiled([self.values[instance.pins[pin]] for pin in inputs], self.patterns.mask)


# COMPARE POINTS
class CompareError(Exception):
    pass


def truth_table(cell):
    """Outputs of a one-input, one-output combinational cell for inputs 0 and 1, or None."""
    if not cell.combinational or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    function = next(iter(cell.outputs.values()))
    if function_inputs(function) != cell.inputs:
        return None
    compiled = eval(f"lambda v, MASK=1: {function_expression(function, lambda pin: 'v[0]')}")
    return (compiled([0]) & 1, compiled([1]) & 1)


def single_input(cell):
    """Input pin of a buffer or delay cell, or None."""
    return cell.inputs[0] if truth_table(cell) == (0, 1) else None


def clock_path(netlist, instance_name):
    """Clock port of a register, with ~ before it for the falling edge, and the clock gate instances on the way."""
    gates = []
    inverted = False
    net = netlist.instances[instance_name].pins.get("CLK")
    for _ in range(10000):
        if net is None or net not in netlist.drivers:
            raise CompareError(f"{netlist.path}: clock of {instance_name} is undriven")
        driver, pin = netlist.drivers[net]
        if driver == "":
            return f"{'~' if inverted else ''}{pin}", tuple(gates)
        cell = netlist.cells[netlist.instances[driver].cell]
        if cell.clock_gate:
            gates.append(driver)
            net = netlist.instances[driver].pins.get("CLK")
            continue
        # The clock tree may use inverter pairs as well as buffers; only the count of inversions matters.
        table = truth_table(cell)
        if table not in ((0, 1), (1, 0)):
            raise CompareError(f"{netlist.path}: clock of {instance_name} comes from logic at {driver}")
        inverted ^= table == (1, 0)
        net = netlist.instances[driver].pins[cell.inputs[0]]
    raise CompareError(f"{netlist.path}: clock loop at {instance_name}")


def enable_pins(netlist, instance_name):
    # A clock gate passes the clock when any of its enables is high (GATE or the scan enable SCE).
    instance = netlist.instances[instance_name]
    cell = netlist.cells[instance.cell]
    return [pin for pin in cell.inputs if pin not in cell.clocks]


class Side:
    def __init__(self, netlist, simulation, alias=None):
        self.netlist = netlist
        self.simulation = simulation
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.clocks = {}
        alias = alias or {}
        for name, instance in netlist.instances.items():
            cell = netlist.cells[instance.cell]
            if SPARE.match(name) and name not in alias:
                continue
            if cell.register:
                key = alias.get(name) or register_key(name)
                if key in self.registers:
                    raise CompareError(f"{netlist.path}: two registers named {key}")
                self.registers[key] = name
            elif cell.clock_gate:
                self.gates.setdefault(gate_key(name), []).append(name)
            elif cell.black_box:
                self.macros[name] = name

    def clock(self, name):
        if name not in self.clocks:
            self.clocks[name] = clock_path(self.netlist, name)
        return self.clocks[name]

    def enable_value(self, gate):
        value = 0
        instance = self.netlist.instances[gate]
        for pin in enable_pins(self.netlist, gate):
            value |= self.simulation.values[instance.pins[pin]]
        return value

    def next_value(self, name, gated):
        """Next state of a register, with gated as the register sees it: its clock gates' enables hold the old state."""
        cell = self.netlist.cells[self.netlist.instances[name].cell]
        value = self.simulation.expression(name, cell.register[1])
        if not gated:
            return value
        key, inverted = self.simulation.cut_source(name, cell, next(iter(cell.outputs)))
        state = self.simulation.patterns.value(key)
        for gate in self.clock(name)[1]:
            enable = self.enable_value(gate)
            value = (value & enable) | (state & (self.simulation.patterns.mask ^ enable))
        return value


SPARE = re.compile(r"^spare_")


class Point:
    def __init__(self, kind, name, changed, gold, gate):
        self.kind = kind        # register, reset, output, macro, enable
        self.name = name
        self.changed = changed
        self.gold = gold        # where in the gold (patched) netlist
        self.gate = gate        # where in the netlist under change


def compare_points(gold, gate, ignored_outputs, same_gates):
    """Compare points of a patched netlist (gold) against a released or changed one (gate)."""
    points = []
    problems = []
    gold_net, gate_net = gold.netlist, gate.netlist

    for key in sorted(set(gold.registers) & set(gate.registers)):
        gold_name, gate_name = gold.registers[key], gate.registers[key]
        gold_cell = gold_net.cells[gold_net.instances[gold_name].cell]
        gate_cell = gate_net.cells[gate_net.instances[gate_name].cell]
        gold_clock, gate_clock = gold.clock(gold_name), gate.clock(gate_name)
        gold_gates = tuple(gate_key(name) for name in gold_clock[1])
        gate_gates = tuple(gate_key(name) for name in gate_clock[1])
        if gold_clock[0] != gate_clock[0] or (same_gates and gold_gates != gate_gates):
            problems.append(f"register {key} moves from clock {gate_clock[0]} {gate_gates} to {gold_clock[0]} "
                            f"{gold_gates}; only a new register can be built on another clock")
            continue
        # With the same clock gates on both sides the enables are compare points of their own, so D alone
        # is compared; otherwise the next state as each register sees it.
        changed = gold.next_value(gold_name, not same_gates) != gate.next_value(gate_name, not same_gates)
        points.append(Point("register", key, changed, gold_name, gate_name))
        if gold_cell.register[3] or gate_cell.register[3]:
            problems.append(f"register {key} has a set input, which the stage does not handle")
        gold_clear = gold.simulation.expression(gold_name, gold_cell.register[2]) if gold_cell.register[2] else 0
        gate_clear = gate.simulation.expression(gate_name, gate_cell.register[2]) if gate_cell.register[2] else 0
        points.append(Point("reset", key, gold_clear != gate_clear, gold_name, gate_name))

    for port, direction in sorted(gold_net.ports.items()):
        if direction != "output" or any(port.startswith(prefix) for prefix in ignored_outputs):
            continue
        if gate_net.ports.get(port) != "output":
            problems.append(f"output {port} is not an output of {gate_net.path}")
            continue
        changed = gold.simulation.values[port] != gate.simulation.values[port]
        points.append(Point("output", port, changed, port, port))

    for name in sorted(gold.macros):
        if name not in gate.macros:
            problems.append(f"macro {name} is not in {gate_net.path}")
            continue
        gold_instance, gate_instance = gold_net.instances[name], gate_net.instances[name]
        cell = gold_net.cells[gold_instance.cell]
        for pin in cell.inputs:
            if pin in cell.clocks:
                continue
            gold_pin, gate_pin = gold_instance.pins.get(pin), gate_instance.pins.get(pin)
            if gold_pin is None and gate_pin is None:
                continue
            if gold_pin is None or gate_pin is None:
                problems.append(f"macro pin {name}/{pin} is connected in one netlist only")
                continue
            changed = gold.simulation.values[gold_pin] != gate.simulation.values[gate_pin]
            points.append(Point("macro", f"{name}/{pin}", changed, (name, pin), (name, pin)))

    for key in sorted(gold.gates):
        if key not in gate.gates:
            problems.append(f"clock gate {key} is new; the stage builds no clock gate")
            continue
        gold_value = gold.enable_value(gold.gates[key][0])
        for copy in gate.gates[key]:
            points.append(Point("enable", copy, gate.enable_value(copy) != gold_value, gold.gates[key][0], copy))
    for key in sorted(set(gate.gates) - set(gold.gates)):
        problems.append(f"clock gate {key} is gone from the patched netlist")
    return points, problems


# PROOF
# Both netlists are written as combinational models, cut at the registers (paired by name), macros,
# latches and clock gates, into one BLIF miter with an output for each compare point, and yosys-abc
# proves every output constant 0. A failed proof gives one pattern of the cut points on which a
# point differs. Equal patterns only make a candidate patch: it is taken only once this proof passes,
# and the routed result must pass the sign-off equivalence check against the patched netlist as well.
def cover(function, inputs):
    """BLIF rows of a function of inputs, given as a Python function of a list of bits."""
    rows = []
    for assignment in range(1 << len(inputs)):
        bits = [(assignment >> (len(inputs) - 1 - position)) & 1 for position in range(len(inputs))]
        if function(bits):
            rows.append("".join(str(bit) for bit in bits) + " 1")
    return rows


class Model:
    def __init__(self, side, prefix, registry, lines):
        self.side = side
        self.prefix = prefix
        self.registry = registry
        self.lines = lines
        self.names = {}
        self.count = 0
        self.tables = {}
        simulation = side.simulation
        netlist = side.netlist
        for net, source in simulation.sources.items():
            if source in (0, 1):
                self.names[net] = f"const{source}"
                continue
            key, inverted = source
            port = registry.setdefault(key, f"i{len(registry)}")
            self.names[net] = self.node([port], lambda bits: 1 - bits[0]) if inverted else port
        for name in simulation.order:
            instance = netlist.instances[name]
            cell = netlist.cells[instance.cell]
            for pin, function in cell.outputs.items():
                net = instance.pins.get(pin)
                if net is not None:
                    self.names[net] = self.liberty_node(function, instance)

    def node(self, inputs, function):
        name = f"{self.prefix}{self.count}"
        self.count += 1
        self.lines.append(f".names {' '.join(inputs)} {name}")
        self.lines += cover(function, inputs)
        return name

    def liberty_node(self, text, instance):
        pins = function_inputs(text)
        if text not in self.tables:
            source = function_expression(text, lambda pin: f"v[{pins.index(pin)}]")
            self.tables[text] = eval(f"lambda v, MASK=1: ({source}) & 1")
        return self.node([self.names[instance.pins[pin]] for pin in pins], self.tables[text])

    def state(self, name):
        cell = self.side.netlist.cells[self.side.netlist.instances[name].cell]
        key, inverted = self.side.simulation.cut_source(name, cell, next(iter(cell.outputs)))
        return self.registry.setdefault(key, f"i{len(self.registry)}")

    def enable(self, gate):
        instance = self.side.netlist.instances[gate]
        inputs = [self.names[instance.pins[pin]] for pin in enable_pins(self.side.netlist, gate)]
        return self.node(inputs, lambda bits: int(any(bits)))

    def point(self, kind, where):
        netlist = self.side.netlist
        if kind == "register":
            cell = netlist.cells[netlist.instances[where].cell]
            value = self.liberty_node(cell.register[1], netlist.instances[where])
            state = self.state(where)
            for gate in self.side.clock(where)[1]:
                value = self.node([self.enable(gate), value, state], lambda bits: bits[1] if bits[0] else bits[2])
            return value
        if kind == "reset":
            cell = netlist.cells[netlist.instances[where].cell]
            return self.liberty_node(cell.register[2], netlist.instances[where]) if cell.register[2] else "const0"
        if kind == "output":
            return self.names[where]
        if kind == "macro":
            return self.names[netlist.instances[where[0]].pins[where[1]]]
        if kind == "enable":
            return self.enable(where)
        raise CompareError(f"unknown compare point {kind}")


def prove(gold, gate, points, equal_nets, work):
    """None when every point is proved equal, else (a counterexample {cut key: bit}, the point that differs)."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    registry = {}
    lines = [".names const0", ".names const1", "1"]
    gold_model = Model(gold, "g", registry, lines)
    gate_model = Model(gate, "h", registry, lines)
    outputs = []
    labels = {}
    for index, point in enumerate(points):
        pair = [gold_model.point(point.kind, point.gold), gate_model.point(point.kind, point.gate)]
        lines.append(f".names {pair[0]} {pair[1]} o{index}")
        lines += ["10 1", "01 1"]
        outputs.append(f"o{index}")
        labels[f"o{index}"] = f"{point.kind} {point.name}"
    for index, (first, second) in enumerate(equal_nets):
        lines.append(f".names {gate_model.names[first]} {gate_model.names[second]} e{index}")
        lines += ["10 1", "01 1"]
        outputs.append(f"e{index}")
        labels[f"e{index}"] = f"candidate nets {first} and {second}"
    inputs = sorted(set(registry.values()), key=lambda port: int(port[1:]))
    text = [".model miter", ".inputs " + " ".join(inputs), ".outputs " + " ".join(outputs)] + lines + [".end", ""]
    (work / "miter.blif").write_text("\n".join(text))
    (work / "cex.txt").unlink(missing_ok=True)
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys-abc", "-c", "read_blif miter.blif; strash; iprove; write_cex -n cex.txt"],
                            cwd=work, env=environment, capture_output=True, text=True)
    (work / "abc.log").write_text(result.stdout + result.stderr)
    if "UNSATISFIABLE" in result.stdout:
        return None
    if "SATISFIABLE" not in result.stdout or not (work / "cex.txt").exists():
        raise CompareError(f"proof did not finish, see {work / 'abc.log'}")
    keys = {port: key for key, port in registry.items()}
    pattern = {}
    failing = None
    for line in (work / "cex.txt").read_text().splitlines():
        match = re.fullmatch(r"(\S+)@0=([01])", line.strip())
        if match and match.group(1) in keys:
            pattern[keys[match.group(1)]] = int(match.group(2))
        if line.startswith("# FALSIFYING OUTPUTS:"):
            failing = labels.get(line.split(":", 1)[1].split()[0])
    if not pattern:
        raise CompareError(f"proof failed without a readable counterexample, see {work / 'abc.log'}")
    return pattern, failing


# DEF
class Layout:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.components = {}    # name -> (master, x, y) in microns, lower left corner
        self.pins = {}          # port -> (x, y)
        self.nets = {}          # net -> [(instance or "PIN", pin)]
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1] == "DISTANCE":
                    self.units = int(words[3])
                if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                    if statement:
                        self.statement(section, statement)
                    section = None
                    statement = []
                    continue
                if words[0] in ("COMPONENTS", "NETS", "PINS") and len(words) == 3:
                    section = words[0]
                    continue
                if section is None:
                    continue
                if words[0] == "-":
                    if statement:
                        self.statement(section, statement)
                    statement = words
                elif statement and (section != "NETS" or "+" not in statement):
                    statement += words
        if not self.components:
            raise ValueError(f"{path}: no COMPONENTS read")
        self.instance_pins = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                if instance != "PIN":
                    self.instance_pins[(instance, pin)] = net

    def statement(self, section, words):
        name = words[1]
        if section == "COMPONENTS":
            master = words[2]
            x = y = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    x, y = int(words[index + 2]) / self.units, int(words[index + 3]) / self.units
            self.components[name] = (master, x, y)
        elif section == "PINS":
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    self.pins[name] = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
        elif section == "NETS":
            pins = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                pins.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[name] = pins
