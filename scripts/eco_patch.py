#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import json
import math
import random
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

PATTERNS = 65536
MASK = (1 << PATTERNS) - 1
CONSTANTS = {"1'b0": 0, "1'b1": MASK}
SPARE = re.compile(r"spare_(\d+)_\w+$")
# The spare types drive these pins, and clock buffers and inverters drive Y.
OUTPUT_PINS = {"Y", "QN", "H", "L"}


class Failure(Exception):
    pass


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# LIBERTY FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = either()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def both():
        node = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    return either()


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(part) for part in node[1:]))


def render(node, operand, verilog=False):
    """Python or Verilog text of an expression, with operand(name) for each variable."""
    kind = node[0]
    if kind == "var":
        return operand(node[1])
    if kind == "const":
        return ("1'b1" if node[1] else "1'b0") if verilog else ("MASK" if node[1] else "0")
    if kind == "not":
        inner = render(node[1], operand, verilog)
        if not verilog:
            return f"(MASK ^ {inner})"
        return f"~({inner})" if inner.startswith("~") else f"~{inner}"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({render(node[1], operand, verilog)} {symbol} {render(node[2], operand, verilog)})"


def compile_function(node, names):
    return eval(f"lambda {', '.join(['MASK', *names])}: {render(node, lambda name: name)}")


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.bits = {}
        self.functions = {}
        self.clock_pins = set()
        self.ff = None
        self.stateful = False

    def direction(self, pin):
        return self.directions.get(pin) or self.directions.get(pin.split("[")[0])

    def classify(self):
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if self.ff and not self.stateful:
            self.kind = "flop"
            self.clock_pins |= variables(self.ff["clocked_on"])
            self.data_pins = {"D"}.union(*(variables(self.ff[key]) for key in ("clear", "preset") if key in self.ff))
            next_state = self.ff["next_state"]
            names = sorted(variables(next_state))
            self.positive = compile_function(next_state, names)(1, *(int(name == "D") for name in names)) == 1
        elif outputs and not self.stateful and all(pin in self.functions for pin in outputs):
            self.kind = "logic"
        else:
            self.kind = "box"
        self.entries = []
        for pin, node in sorted(self.functions.items()):
            names = sorted(variables(node))
            self.entries.append((pin, compile_function(node, names), names))
        return self


# An assign of a netlist is simulated and rebuilt as a buffer.
ASSIGN = Cell("assign")
ASSIGN.directions, ASSIGN.functions = {"A": "input", "Y": "output"}, {"Y": ("var", "A")}
ASSIGN.classify()


LIB_CELL = re.compile(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
LIB_TYPE = re.compile(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}")
LIB_KEY = re.compile(
    r"\b(pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*[,)]"
    r"|\b(direction|function|next_state|clocked_on|clear|preset|clock|clock_gate_clock_pin|bus_type"
    r"|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in LIB_CELL.finditer(text)]
        types = {}
        for match in LIB_TYPE.finditer(text[:starts[0][0]] if starts else text):
            fields = dict(re.findall(r"(\w+)\s*:\s*(\w+)", match.group(2)))
            types[match.group(1)] = span(int(fields["bit_from"]), int(fields["bit_to"]))
        for index, (start, name) in enumerate(starts):
            if name in wanted and name not in cells:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                cells[name] = parse_cell(name, text[start:end], types)
    return cells


def parse_cell(name, body, types):
    cell, current = Cell(name), None
    for group, argument, attribute, value in LIB_KEY.findall(body):
        if group in ("pin", "bus"):
            current = argument.strip()
        elif group == "ff":
            state, inverse = [part.strip() for part in argument.split(",")]
            cell.ff, current = {"state": state, "inverse": inverse}, "ff"
        elif group:
            cell.stateful, current = True, None
        elif attribute == "clock_gating_integrated_cell":
            cell.stateful = True
        elif current == "ff":
            cell.ff[attribute] = parse_function(value)
        elif current:
            if attribute == "direction":
                cell.directions[current] = value.strip()
            elif attribute == "function":
                cell.functions[current] = parse_function(value)
            elif attribute in ("clock", "clock_gate_clock_pin") and value.strip() == "true":
                cell.clock_pins.add(current)
            elif attribute == "bus_type":
                cell.bits[current] = types.get(value.strip())
    return cell.classify()


# VERILOG
def span(high, low):
    """Bit indexes from left to right, as a concatenation lists them."""
    return list(range(high, low - 1, -1) if high >= low else range(high, low + 1))


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def def_name(token):
    if token.startswith("\\"):
        return re.sub(r"([\[\]/])", r"\\\1", token[1:])
    return token


class Netlist:
    def __init__(self, path, top):
        self.path = path
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", Path(path).read_text(), flags=re.S)
        self.tokens = VERILOG_TOKEN.findall(text)
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        try:
            start = next(index for index, token in enumerate(self.tokens)
                         if token == "module" and self.tokens[index + 1] in (top, "\\" + top))
        except StopIteration:
            raise Failure(f"{path}: no module {top}")
        self.position = self.tokens.index(";", start) + 1
        try:
            self.read_body()
        except (IndexError, ValueError):
            near = self.tokens[min(self.position, len(self.tokens)) - 1]
            raise Failure(f"{path}: cannot read the netlist near token {self.position} ({near})")

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.take()
        if found != token:
            raise Failure(f"{self.path}: expected '{token}' but found '{found}' near token {self.position}")

    def read_body(self):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                declared = None
                if self.peek() == "[":
                    self.take()
                    high = int(self.take())
                    self.expect(":")
                    low = int(self.take())
                    self.expect("]")
                    declared = (high, low)
                while True:
                    name = def_name(self.take())
                    if declared:
                        self.ranges[name] = declared
                    if token != "wire":
                        for bit in self.bits_of(name):
                            self.ports[bit] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise Failure(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            else:
                name = def_name(self.take())
                if name == "#":
                    raise Failure(f"{self.path}: parameters on instance of {token} are not supported")
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    if self.take() != ".":
                        raise Failure(f"{self.path}: instance {name} is connected by position")
                    pin = self.take()
                    self.expect("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression()
                    self.expect(")")
                    if self.peek() == ",":
                        self.take()
                self.take()
                self.expect(";")
                self.instances[name] = (token, pins)

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        return [f"{name}[{index}]" for index in span(*self.ranges[name])]

    def expression(self):
        token = self.take()
        if token == "{":
            if self.tokens[self.position + 1] == "{" and self.peek().isdigit():
                count = int(self.take())
                self.take()
                inner = self.expression()
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, digits = token.split("'")
            digits = digits.lstrip("sS")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            digits = digits[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise Failure(f"{self.path}: unknown constant {token}")
            value = int(digits, base)
            width = int(width) if width else max(1, value.bit_length())
            return ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(width - 1, -1, -1)]
        name = def_name(token)
        if self.peek() == "[":
            self.take()
            high = low = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.expect("]")
            return [f"{name}[{index}]" for index in span(high, low)]
        return self.bits_of(name)


# DESIGN MODEL
class Design:
    """A flat netlist bound to its Liberty cells, with each pin bit on one net."""

    def __init__(self, netlist, cells, path):
        self.ports = netlist.ports
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = (None, bit)
            else:
                self.loads[bit].append((None, bit))
        for name, (master, connections) in netlist.instances.items():
            if not any(connections.values()):
                continue
            cell = cells.get(master)
            if cell is None:
                raise Failure(f"{path}: cell {master} of {name} is in no Liberty file given")
            pins = {}
            for pin, nets in connections.items():
                if len(nets) == 1 and pin not in cell.bits:
                    pins[pin] = nets[0]
                    continue
                indexes = cell.bits.get(pin) or span(len(nets) - 1, 0)
                if len(indexes) != len(nets):
                    raise Failure(f"{path}: {name} pin {pin} has {len(nets)} bits, the Liberty has {len(indexes)}")
                pins.update((f"{pin}[{index}]", net) for index, net in zip(indexes, nets))
            self.add(name, cell, pins)
        for number, (left, right) in enumerate(netlist.assigns):
            self.add(f"assign#{number}", ASSIGN, {"A": right, "Y": left})

    def add(self, name, cell, pins):
        self.cells[name], self.pins[name] = cell, pins
        for pin, net in pins.items():
            direction = cell.direction(pin)
            if direction == "output":
                if net in self.driver or net in CONSTANTS:
                    raise Failure(f"net {net} has two drivers ({name}/{pin})")
                self.driver[net] = (name, pin)
            elif direction == "input":
                self.loads[net].append((name, pin))

    def kind(self, name):
        return self.cells[name].kind if name else None

    def inputs(self, name):
        cell = self.cells[name]
        return [(pin, net) for pin, net in self.pins[name].items() if cell.direction(pin) == "input"]

    # CLOCKS
    def clock_nets(self):
        """Nets that reach a clock pin, through buffers, inverters and clock gates."""
        stack = [net for name, cell in self.cells.items() for pin, net in self.pins[name].items()
                 if pin in cell.clock_pins]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in CONSTANTS:
                continue
            seen.add(net)
            name = self.driver.get(net, (None,))[0]
            if name:
                stack += [net for _, net in self.clock_inputs(name)]
        return seen

    def clock_inputs(self, name):
        """The inputs through which a clock passes a buffer, an inverter or a clock gate."""
        cell, inputs = self.cells[name], self.inputs(name)
        if cell.kind == "logic" and len(inputs) == 1:
            return inputs
        return [(pin, net) for pin, net in inputs if pin in cell.clock_pins] if cell.kind == "box" else []

    def clock_source(self, net):
        """The port that clocks a net, and the first clock gate on the way."""
        gate = None
        while True:
            name, pin = self.driver.get(net, (None, None))
            if name is None:
                return pin, gate
            inputs = self.clock_inputs(name)
            if not inputs:
                return None, gate
            if self.kind(name) == "box":
                gate = gate or name
            net = inputs[0][1]

    # SIMULATION
    def order(self):
        combinational = [name for name in self.cells if self.kind(name) == "logic"]
        waiting = {name: sum(1 for _, net in self.inputs(name) if self.kind_of_driver(net) == "logic")
                   for name in combinational}
        ready = [name for name in combinational if waiting[name] == 0]
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            for pin, net in self.pins[name].items():
                if self.driver.get(net) == (name, pin):
                    for load, _ in self.loads[net]:
                        if load in waiting:
                            waiting[load] -= 1
                            if waiting[load] == 0:
                                ready.append(load)
        if len(result) != len(combinational):
            stuck = sorted(name for name in combinational if waiting[name] > 0)
            raise Failure(f"combinational loop through {len(stuck)} cells, such as {', '.join(stuck[:5])}")
        return result

    def kind_of_driver(self, net):
        return self.kind(self.driver.get(net, (None,))[0])

    def simulate(self, value_of, held):
        values = dict(CONSTANTS)
        for bit, direction in self.ports.items():
            if direction == "input":
                values[bit] = held[bit] if bit in held else value_of(bit)
        self.states = {}
        for name, cell in self.cells.items():
            pins = self.pins[name]
            if cell.kind == "flop":
                state = self.states[name] = value_of(name)
                stored = state if cell.positive else MASK ^ state
                known = {cell.ff["state"]: stored, cell.ff["inverse"]: MASK ^ stored}
                for pin, function, names in cell.entries:
                    if pin in pins:
                        values[pins[pin]] = function(MASK, *(known[name] for name in names))
            elif cell.kind == "box":
                for pin, net in pins.items():
                    if self.driver.get(net) == (name, pin):
                        values[net] = value_of(f"{name}/{pin}")
        for name in self.order():
            pins = self.pins[name]
            for pin, function, names in self.cells[name].entries:
                if pin in pins:
                    values[pins[pin]] = function(MASK, *(values.get(pins.get(arg), 0) for arg in names))
        self.values = values

    # ENDPOINTS
    def endpoints(self, clocks, scan_pins):
        result = {}
        for name, cell in self.cells.items():
            if cell.kind == "flop":
                result.update(((name, pin), net) for pin, net in self.pins[name].items() if pin in cell.data_pins)
            elif cell.kind == "box":
                result.update(((name, pin), net) for pin, net in self.pins[name].items()
                              if cell.direction(pin) == "input" and net not in clocks and pin not in cell.clock_pins
                              and not scan(pin, scan_pins))
        for bit, direction in self.ports.items():
            if direction == "output" and not scan(bit, scan_pins):
                result[(None, bit)] = bit
        return result


def scan(pin, patterns):
    return any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)


def tied(design, net):
    name, pin = design.driver.get(net, (None, None))
    cell = design.cells.get(name) if name else None
    return net in CONSTANTS or bool(cell) and cell.functions.get(pin, ("",))[0] == "const"


def random_source(seed):
    """Patterns of one source: a quarter at half density, the rest at one eighth and seven eighths."""
    def value_of(name):
        generator = random.Random(f"{seed}:{name}")
        half, sparse = PATTERNS // 4, PATTERNS * 3 // 8
        dense = PATTERNS - half - sparse
        low = generator.getrandbits(sparse) & generator.getrandbits(sparse) & generator.getrandbits(sparse)
        high = generator.getrandbits(dense) | generator.getrandbits(dense) | generator.getrandbits(dense)
        return generator.getrandbits(half) | low << half | high << (half + sparse)
    return value_of


def counted(number, word):
    return f"{number} {word}{'' if number == 1 else 's'}"


def endpoint_text(key):
    name, pin = key
    return pin if name is None else f"{name}/{pin}"


# EXTRACT
def changed_index(changed, clocks_changed):
    """A net of the changed netlist for each simulated value, the first by name."""
    index = {}
    for net in sorted(changed.values, reverse=True):
        if net not in clocks_changed:
            index[changed.values[net]] = net
    return index


def partner_choices(released, clocks_released):
    """Released nets of each simulated value, best first: logic drivers, then flops, then the rest."""
    outputs = {bit for bit, direction in released.ports.items() if direction == "output"}
    choices = defaultdict(list)
    for net in sorted(released.values):
        value = released.values[net]
        name = released.driver.get(net, (None,))[0]
        if value in (0, MASK) or net in clocks_released or net in outputs or net not in released.driver:
            continue
        if name is not None and SPARE.match(name):
            continue
        choices[value].append((net, {"logic": 0, "flop": 1}.get(released.kind(name), 2)))
    for entries in choices.values():
        entries.sort(key=lambda entry: entry[1])
    return choices


class Patcher:
    """Nets of the changed netlist rebuilt over released nets, leaving out the nets that a patch drives or moves."""

    def __init__(self, released, changed, choices, clocks_changed, excluded=frozenset(), index=None):
        self.released, self.changed = released, changed
        self.clocks_changed = clocks_changed
        self.partners = {value: entries[0][0] for value, entries in choices.items()}
        for net in excluded:
            value = released.values.get(net)
            if value in choices and self.partners.get(value) == net:
                others = [other for other, _ in choices[value] if other not in excluded]
                if others:
                    self.partners[value] = others[0]
                else:
                    del self.partners[value]
        self.resolved = {}
        self.changed_index = index
        self.simulated_constants = set()

    def resolve(self, net):
        """How a net of the changed netlist is rebuilt: constant, released net, new register or its own cell."""
        if net in self.resolved:
            return self.resolved[net]
        name, pin = self.changed.driver.get(net, (None, None))
        value = CONSTANTS.get(net, self.changed.values.get(net, 0))
        if value in (0, MASK):
            if not tied(self.changed, net):
                self.simulated_constants.add(net)
            result = ("const", 1 if value else 0)
        elif self.changed.kind(name) == "flop" and name not in self.released.cells:
            result = ("register", name, value != self.changed.states[name])
        elif value in self.partners:
            result = ("net", self.partners[value], False)
        elif value ^ MASK in self.partners:
            result = ("net", self.partners[value ^ MASK], True)
        elif self.changed.kind(name) == "logic":
            result = ("cell", name)
        else:
            raise Failure(f"net {net} of the changed netlist ({endpoint_text((name, pin))}) matches no released "
                          "net and is not driven by logic")
        self.resolved[net] = result
        return result

    def cone(self, net):
        cells, stack = set(), [net]
        while stack:
            found = self.resolve(stack.pop())
            if found[0] == "cell" and found[1] not in cells:
                cells.add(found[1])
                stack += [net for _, net in self.changed.inputs(found[1])]
        return cells

    def size(self, cells):
        return sum(1 for name in cells if self.changed.cells[name] is not ASSIGN)

    def weight(self, form):
        """Two-input gates that a patch form needs, roughly: a cell of n inputs counts n - 1."""
        (kind, _, term), cells, _ = form
        gates = sum(max(1, len(self.changed.inputs(name)) - 1) for name in cells
                    if self.changed.cells[name] is not ASSIGN)
        return gates + (0 if kind == "cone" else 2 if term[0] == "and2" else 1)

    def difference_term(self, difference):
        """A net whose value is the difference or its complement: released first, else a net of the changed netlist."""
        for value, inverted in ((difference, False), (difference ^ MASK, True)):
            if value in self.partners:
                return ("net", self.partners[value], inverted), set()
        if self.changed_index is None:
            self.changed_index = changed_index(self.changed, self.clocks_changed)
        for value, inverted in ((difference, False), (difference ^ MASK, True)):
            if value in self.changed_index:
                net = self.changed_index[value]
                try:
                    return ("cone", net, inverted), self.cone(net)
                except Failure:
                    return None, None

        # An AND of two released nets, either inverted, among the nets that
        # hold the difference with the fewest other patterns
        candidates = []
        for value, net in self.partners.items():
            for inverted, covered in ((False, value), (True, value ^ MASK)):
                if covered & difference == difference:
                    candidates.append((covered.bit_count(), net, inverted, covered))
        candidates = sorted(candidates)[:400]
        for index, first in enumerate(candidates):
            for second in candidates[index + 1:]:
                if first[3] & second[3] == difference:
                    return ("and2", first[1], first[2], second[1], second[2]), set()
        return None, None


def patch_form(patcher, old_value, net, inverted=False):
    """The cheaper of a net's own cone and the released net of the old value corrected by one gate."""
    cells = patcher.cone(net)
    best = (("cone", net, inverted), cells, patcher.size(cells))
    if not cells or old_value not in patcher.partners:
        return best
    new_value = patcher.changed.values[net] ^ (MASK if inverted else 0)
    difference = old_value ^ new_value
    term, term_cells = patcher.difference_term(difference)
    cost = 2 if term and term[0] == "and2" else 1
    if term and patcher.size(term_cells) + cost <= best[2]:
        operation = "or" if old_value & difference == 0 else "and" if new_value & difference == 0 else "xor"
        best = ((operation, patcher.partners[old_value], term), term_cells, patcher.size(term_cells) + cost)
    return best


def plan_form(plan, patcher, value):
    """A patch for a driven net: a net of the changed netlist, or the old value and a released net through one gate."""
    if plan[0] == "target":
        return patch_form(patcher, value, *plan[1:])
    operation, net, inverted = plan[1:]
    if value not in patcher.partners or patcher.partners.get(patcher.released.values[net]) != net:
        raise Failure(f"released net {net} is in the fanout of a driven net")
    return (operation, patcher.partners[value], ("net", net, inverted)), set(), 1


# NETS WHERE THE CHANGE ENTERS
# A released net N may be driven by a patch that computes a new value T.
# Since N holds either its old value v or its complement in each pattern, an
# endpoint then reads e(v) where T equals v and e(~v) elsewhere, so one
# simulation of N's fanout with N inverted gives every endpoint's
# sensitivity, and from it the flips of N that correct the changed endpoints
# without moving the others. T is looked for among the nets of the changed
# netlist that agree with those flips wherever an endpoint can see N.
SHORT = (1 << 2048) - 1
TARGETS = 12
ROUNDS = 4

# A net driven for one endpoint alone would only move that endpoint's patch
# away from its pin, where the spares were counted, so it must serve two.
SHARED = 2


class NetSearch:
    def __init__(self, released, changed, old, new, clocks_released, choices, make_patcher, endpoint_weight):
        self.released, self.changed, self.old = released, changed, old
        self.make_patcher = make_patcher
        self.endpoint_weight = endpoint_weight
        self.clocks = clocks_released
        self.rank = {name: index for index, name in enumerate(released.order())}
        self.values = dict(released.values)
        self.keys_of = defaultdict(list)
        for key, net in old.items():
            self.keys_of[net].append(key)
        self.wanted = {key: changed.values.get(new[key], 0) if key in new else released.values.get(net, 0)
                       for key, net in old.items()}
        self.outputs = {bit for bit, direction in released.ports.items() if direction == "output"}
        clocks_changed = changed.clock_nets()
        self.short = [(net, value & SHORT) for net, value in sorted(changed.values.items())
                      if value not in (0, MASK) and net not in clocks_changed]
        self.partner_shorts = [(entries[0][0], value & SHORT) for value, entries in choices.items()]
        self.cones = {}
        self.chosen = []
        self.excluded = set()
        self.tried = 0

    def value(self, net):
        return self.values.get(net, 0)

    def delta(self, key):
        return self.value(self.old[key]) ^ self.wanted[key]

    def usable(self, net):
        name, _ = self.released.driver.get(net, (None, None))
        if self.released.kind(name) != "logic" or name.startswith("assign#") or SPARE.match(name):
            return False
        if net in self.clocks or net in self.outputs or self.value(net) in (0, MASK):
            return False
        return bool(self.released.inputs(name)) and net not in self.excluded

    def fan_in(self, net):
        if net not in self.cones:
            nets, stack = set(), [net]
            while stack:
                net_in = stack.pop()
                name = self.released.driver.get(net_in, (None,))[0]
                if net_in in nets or self.released.kind(name) != "logic":
                    continue
                nets.add(net_in)
                stack += [other for _, other in self.released.inputs(name)]
            self.cones[net] = nets
        return self.cones[net]

    def fanout(self, net):
        cells, reached, stack = set(), {net}, [net]
        while stack:
            for name, _ in self.released.loads.get(stack.pop(), ()):
                if name is None or name in cells or self.released.kind(name) != "logic":
                    continue
                cells.add(name)
                for pin, out in self.released.pins[name].items():
                    if self.released.driver.get(out) == (name, pin) and out not in reached:
                        reached.add(out)
                        stack.append(out)
        return sorted(cells, key=self.rank.get), reached

    def resimulate(self, forced, cells):
        local = dict(forced)

        def level(net):
            return local[net] if net in local else self.values.get(net, 0)

        for name in cells:
            pins = self.released.pins[name]
            for pin, function, names in self.released.cells[name].entries:
                out = pins.get(pin)
                if out is not None and out not in forced:
                    local[out] = function(MASK, *(level(pins.get(arg)) for arg in names))
        return local

    def targets(self, wanted, care):
        """Nets of the changed netlist, or their complements, equal to the wanted value wherever it is cared for."""
        found = []
        short_wanted, short_care = wanted & SHORT, care & SHORT
        for net, short in self.short:
            for inverted in (False, True):
                if ((short ^ short_wanted ^ (SHORT if inverted else 0)) & short_care) == 0:
                    full = self.changed.values[net] ^ (MASK if inverted else 0)
                    if (full ^ wanted) & care == 0:
                        found.append((net, inverted))
        return found

    def attempt(self, net, remaining):
        """The best patch of one net for as many remaining endpoints as it can correct, or None."""
        cells, reached = self.fanout(net)
        keys = [key for other in reached for key in self.keys_of.get(other, ())]
        if not any(key in remaining for key in keys) or any(found["net"] in reached for found in self.chosen):
            return None
        self.tried += 1
        value = self.value(net)
        flipped = self.resimulate({net: MASK ^ value}, cells)
        sensitive = {key: flipped[self.old[key]] ^ self.value(self.old[key]) for key in keys}
        deltas = {key: self.delta(key) for key in keys}
        forbidden = 0
        for key in keys:
            if not deltas[key]:
                forbidden |= sensitive[key]
        fixed = [key for key in keys if key in remaining and deltas[key] & ~sensitive[key] == 0
                 and deltas[key] & forbidden == 0]
        while fixed:
            flips = 0
            for key in fixed:
                flips |= deltas[key]
            consistent = [key for key in fixed if flips & sensitive[key] == deltas[key]]
            if len(consistent) == len(fixed):
                break
            fixed = consistent
        if len(fixed) < SHARED:
            return None
        care = forbidden
        for key in fixed:
            care |= sensitive[key]

        # Each target is checked by simulation and costed as a patch
        patcher = self.make_patcher(self.excluded | (reached - {net}))
        wanted = value ^ flips
        plans = [("correct", *found) for found in self.corrections(value, wanted, care, patcher)]
        plans += [("target", *found) for found in self.targets(wanted, care)[:TARGETS]]
        best = None
        for plan in plans:
            result = self.resimulate({net: self.plan_value(plan, value)}, cells)
            if any(result[self.old[key]] != self.wanted[key] for key in fixed) or \
                    any(result[self.old[key]] != self.value(self.old[key]) for key in keys if not deltas[key]):
                continue
            try:
                form = plan_form(plan, patcher, value)
            except Failure:
                continue
            size = max(patcher.weight(form), 1)
            if size >= sum(self.endpoint_weight[key] for key in fixed):
                continue
            if best is None or size < best["size"]:
                best = {"net": net, "plan": plan, "size": size, "fixed": fixed, "result": result,
                        "reached": reached}
        return best

    def plan_value(self, plan, value):
        if plan[0] == "target":
            return self.changed.values[plan[1]] ^ (MASK if plan[2] else 0)
        operation, net, inverted = plan[1:]
        term = self.released.values[net] ^ (MASK if inverted else 0)
        return {"and": value & ~term, "or": value | term, "xor": value ^ term}[operation]

    def corrections(self, value, wanted, care, patcher):
        """Released nets that give the wanted value with the old one through a single AND, OR or XOR."""
        found = []
        short_value, short_wanted, short_care = value & SHORT, wanted & SHORT, care & SHORT
        for net, short in self.partner_shorts:
            for inverted in (False, True):
                term = short ^ (SHORT if inverted else 0)
                for operation, result in (("and", short_value & ~term), ("or", short_value | term),
                                          ("xor", short_value ^ term)):
                    if (result ^ short_wanted) & short_care == 0:
                        found.append((operation, net, inverted))
        checked = []
        for operation, net, inverted in found:
            full = self.plan_value(("correct", operation, net, inverted), value)
            if (full ^ wanted) & care == 0 and patcher.partners.get(self.released.values[net]) == net:
                checked.append((operation, net, inverted))
                if len(checked) == TARGETS:
                    break
        return checked

    def search(self, changes):
        remaining = {key for key in changes if key in self.old}
        while remaining and len(self.chosen) < ROUNDS:
            counts = defaultdict(int)
            for key in remaining:
                for net in self.fan_in(self.old[key]):
                    counts[net] += 1
            best = None
            for net in sorted((net for net in counts if self.usable(net)), key=lambda net: (-counts[net], net)):
                if best and counts[net] < len(best["fixed"]):
                    break
                found = self.attempt(net, remaining)
                if found and (best is None or (-len(found["fixed"]), found["size"]) <
                              (-len(best["fixed"]), best["size"])):
                    best = found
            if best is None:
                break
            self.values.update(best["result"])
            self.chosen.append(best)
            self.excluded |= best["reached"] - {best["net"]}
            remaining = {key for key in remaining if self.delta(key)}
            remaining |= {key for key in self.old if self.delta(key) and key in changes}
        moved = [key for key in self.old if self.delta(key) and key not in changes]
        if moved:
            raise Failure(f"the patch of internal nets moves {len(moved)} endpoints that did not change, "
                          f"such as {endpoint_text(moved[0])}")
        return remaining


def extract(args):
    started = time.time()
    held = {}
    for item in args.hold:
        name, _, level = item.partition("=")
        held[name] = MASK if level.strip() == "1" else 0

    netlists = {"released": Netlist(args.released, args.top), "changed": Netlist(args.changed, args.top)}
    masters = {master for netlist in netlists.values() for master, _ in netlist.instances.values()}
    cells = read_liberty(args.liberty, masters)
    released = Design(netlists["released"], cells, args.released)
    changed = Design(netlists["changed"], cells, args.changed)
    print(f"read {len(released.cells)} and {len(changed.cells)} cells in {time.time() - started:.1f} s")

    # SIMULATION
    value_of = random_source(args.seed)
    for design in (released, changed):
        design.simulate(value_of, held)
    clocks_released, clocks_changed = released.clock_nets(), changed.clock_nets()
    print(f"simulated {PATTERNS} patterns in {time.time() - started:.1f} s")

    # CHANGED ENDPOINTS
    old = released.endpoints(clocks_released, args.scan_pins)
    new = changed.endpoints(clocks_changed, args.scan_pins)
    changes = []
    for key in sorted(new, key=lambda key: (key[0] or "", key[1])):
        if key in old and released.values.get(old[key], 0) == changed.values.get(new[key], 0):
            continue
        if key not in old and not (changed.kind(key[0]) == "flop" and key[0] not in released.cells):
            raise Failure(f"endpoint {endpoint_text(key)} of the changed netlist is not in the released netlist")
        changes.append(key)
    print(f"compared {len(new)} endpoints, {len(changes)} changed")
    if not changes:
        raise Failure("no endpoint changed")

    # PATCH FOR EACH ENDPOINT
    # An endpoint takes its own cone, or the old net corrected by one gate where the difference is a known net.
    choices = partner_choices(released, clocks_released)
    index = changed_index(changed, clocks_changed)

    def make_patcher(excluded=frozenset()):
        return Patcher(released, changed, choices, clocks_changed, excluded, index)

    def endpoint_forms(patcher, keys, values):
        return {key: patch_form(patcher, None if key[0] is None else values.get(old.get(key)), new[key])
                for key in keys}

    patcher = make_patcher()
    chosen = endpoint_forms(patcher, changes, released.values)
    endpoint_weight = {key: patcher.weight(form) for key, form in chosen.items()}
    endpoint_size = sum(endpoint_weight.values())
    nets = []
    if args.method == "endpoint":
        reason = "the internal net method was turned off"
    else:
        # PATCH AT INTERNAL NETS
        search = NetSearch(released, changed, old, new, clocks_released, choices, make_patcher, endpoint_weight)
        reason = None
        try:
            remaining = search.search(changes)
        except Failure as failure:
            search.chosen, reason = [], f"the internal net search failed ({failure})"
        if search.chosen:
            # The patches are built again without every net that a driven net reaches
            fixed = [key for key in changes if key in old and key not in remaining]
            net_patcher = make_patcher(search.excluded)
            try:
                nets = [(found["net"], plan_form(found["plan"], net_patcher, released.values[found["net"]]),
                         found["fixed"]) for found in search.chosen]
                rest = [key for key in changes if key not in fixed]
                rest_forms = endpoint_forms(net_patcher, rest, search.values)
            except Failure as failure:
                nets, reason = [], f"the patch of the internal nets does not hold together ({failure})"
        elif reason is None:
            reason = (f"no internal net corrects {SHARED} or more changed endpoints with fewer gates than their "
                      f"own patches ({search.tried} nets simulated)")
        if nets:
            net_size = sum(max(net_patcher.weight(form), 1) for _, form, _ in nets) + \
                sum(net_patcher.weight(form) for form in rest_forms.values())
            described = f"{counted(len(nets), 'internal net')} for {counted(len(fixed), 'endpoint')}"
            if net_size < endpoint_size:
                reason = (f"{described}, {counted(net_size, 'gate')} against {endpoint_size} for each endpoint alone "
                          f"({search.tried} nets simulated)")
                patcher, chosen, changes = net_patcher, rest_forms, rest
            else:
                reason = (f"each endpoint alone takes {counted(endpoint_size, 'gate')}, {described} would take "
                          f"{net_size}")
                nets = []
    method = "endpoint" if not nets else "net and endpoint" if any(key in old for key in changes) else "net"
    print(f"method: {method}, {reason}")

    write_patch(args, patcher, changes, old, chosen, nets, method, reason)
    print(f"extract took {time.time() - started:.1f} s")


def write_patch(args, patcher, changes, old, chosen, nets, method, reason):
    changed = patcher.changed
    inputs, registers, local = {}, {}, {}

    def port_of(found):
        table, prefix = (inputs, "in") if found[0] == "net" else (registers, "reg")
        return table.setdefault(found[1], f"{prefix}_{len(table)}")

    def invert(text):
        return text[1:] if text.startswith("~") else f"~{text}"

    def operand(net):
        found = patcher.resolve(net)
        if found[0] == "const":
            return "1'b1" if found[1] else "1'b0"
        if found[0] == "net":
            return invert(port_of(found)) if found[2] else port_of(found)
        if found[0] == "register":
            # The port carries the spare flop's QN, the complement of the state.
            return port_of(found) if found[2] else invert(port_of(found))
        return local.setdefault(net, f"n_{len(local)}")

    def expression_of(form, net, term):
        if form == "cone":
            return invert(operand(net)) if term else operand(net)
        if term[0] == "and2":
            first = port_of(("net", term[1]))
            second = port_of(("net", term[3]))
            other = f"({invert(first) if term[2] else first} & {invert(second) if term[4] else second})"
        else:
            other = operand(term[1]) if term[0] == "cone" else port_of(term)
            other = invert(other) if term[2] else other
        base = port_of(("net", net))
        return {"xor": f"{base} ^ {other}", "or": f"{base} | {other}", "and": f"{base} & {invert(other)}"}[form]

    # OUTPUTS
    outputs, lines, all_cells = {}, [], set()
    for key in changes:
        form, cells, _ = chosen[key]
        all_cells |= cells
        port = f"out_{len(outputs)}"
        lines.append(f"  assign {port} = {expression_of(*form)};")
        name, pin = key
        if name is None:
            outputs[port] = {"port": pin, "driver": driver_text(patcher.released, old[key])}
        elif key in old:
            outputs[port] = {"instance": name, "pin": pin, "net": old[key]}
        else:
            outputs[port] = {"register": name, "pin": pin}

    # The patch drives each of these released nets in place of its old driver
    for net, (form, cells, _), _ in nets:
        all_cells |= cells
        port = f"out_{len(outputs)}"
        lines.append(f"  assign {port} = {expression_of(*form)};")
        outputs[port] = {"net": net, "driver": driver_text(patcher.released, net)}

    # CELLS
    body = []
    for name in sorted(all_cells):
        pins = changed.pins[name]
        for pin, node in sorted(changed.cells[name].functions.items()):
            if pin in pins and patcher.resolve(pins[pin]) == ("cell", name):
                expression = render(node, lambda arg: operand(pins[arg]) if arg in pins else "1'b0", verilog=True)
                body.append(f"  assign {operand(pins[pin])} = {expression};")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = list(inputs.values()) + list(registers.values())
    with open(out / "patch.v", "w") as stream:
        stream.write(f"module eco_patch ({', '.join(sources + list(outputs))});\n")
        stream.writelines(f"  input {port};\n" for port in sources)
        stream.writelines(f"  output {port};\n" for port in outputs)
        stream.writelines(f"  wire {net};\n" for net in local.values())
        stream.write("\n".join(body + lines) + "\nendmodule\n")

    # REGISTERS
    new_registers = {}
    for name in sorted({key[0] for key in changes if key[0] and key not in old} | set(registers)):
        clocks = changed.cells[name].clock_pins
        port, gate = changed.clock_source(next(net for pin, net in changed.pins[name].items() if pin in clocks))
        new_registers[name] = {"clock": port, "gate": gate, "master": changed.cells[name].name}

    forms = [chosen[key][0] for key in changes] + [form for _, (form, _, _), _ in nets]
    rectified = sum(1 for form in forms if form[0] != "cone")
    inverted = sum(1 for form in forms if form[0] == "cone" and form[2] and patcher.resolve(form[1])[0] == "cell")
    size = patcher.size(all_cells) + rectified + inverted
    driven = {net for net, _, _ in nets}
    corrected = sum(len(fixed) for _, _, fixed in nets)
    document = {
        "top": args.top,
        "inputs": {port: {"net": net, "driver": driver_text(patcher.released, net), **({"old": True} if net in driven
                                                                                        else {})}
                   for net, port in inputs.items()},
        "registers": new_registers,
        "outputs": outputs,
        "summary": {"method": method, "reason": reason, "changed_endpoints": len(changes) + corrected,
                    "nets": [{"net": net, "driver": driver_text(patcher.released, net), "endpoints": len(fixed),
                              "cells": count} for net, (_, _, count), fixed in nets],
                    "cells": size, "rectified": rectified, "new_registers": len(new_registers),
                    "patterns": PATTERNS, "simulated_constants": sorted(patcher.simulated_constants)},
    }
    document["inputs"].update({port: {"register": name, "pin": "QN"} for name, port in registers.items()})
    (out / "patch.json").write_text(json.dumps(document, indent=2) + "\n")

    for key in changes:
        (form, _, _), _, count = chosen[key]
        print(f"  {endpoint_text(key):60s} {'new' if key not in old else form:5s} {count:4d} cells")
    for net, ((form, _, _), _, count), fixed in nets:
        print(f"  net {net:56s} {form:5s} {count:4d} cells, corrects {counted(len(fixed), 'endpoint')}")
    print(f"{len(changes) + corrected} changed endpoints, {counted(len(nets), 'internal net')} driven, patch of "
          f"{counted(size, 'cell')} "
          f"({rectified} rectified), {len(inputs)} released nets in, {len(new_registers)} new registers")
    if patcher.simulated_constants:
        print(f"note: {len(patcher.simulated_constants)} nets of the patch were constant in every pattern "
              "and are taken as constants")


def driver_text(design, net):
    name, pin = design.driver.get(net, (None, None))
    return endpoint_text((name, pin)) if pin else None


# ASSIGN
PLACED = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Origins of the components and places of the pins, in um."""
    units, places, section, statement = 1000, {}, False, ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("COMPONENTS", "PINS")):
                section = True
            elif line.startswith("END COMPONENTS"):
                section = False
            elif line.startswith("END PINS"):
                break
            elif section:
                statement += line
                if ";" in line:
                    found = PLACED.search(statement)
                    if found:
                        places[statement.split()[1]] = (int(found.group(1)) / units, int(found.group(2)) / units)
                    statement = ""
    return places


class Released:
    """Pins and nets of the released netlist, with the kit's output pin names for directions."""

    def __init__(self, netlist):
        self.masters, self.pins, self.members = {}, {}, defaultdict(set)
        self.ports = netlist.ports
        for bit in self.ports:
            self.members[bit].add((None, bit))
        for name, (master, connections) in netlist.instances.items():
            self.masters[name] = master
            pins = self.pins[name] = {}
            for pin, nets in connections.items():
                bits = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                for bit, net in zip(bits, nets):
                    pins[bit] = net
                    self.members[net].add((name, bit))

    def clock_port(self, net):
        """The input port behind a chain of buffers and inverters, or None."""
        for _ in range(64):
            if self.ports.get(net) == "input":
                return net
            drivers = [name for name, pin in self.members[net] if name and pin in OUTPUT_PINS]
            if len(drivers) != 1:
                return None
            inputs = [net for pin, net in self.pins[drivers[0]].items() if pin not in OUTPUT_PINS]
            if len(inputs) != 1:
                return None
            net = inputs[0]
        return None


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# An inverter or buffer of the other drive serves where the mapped one is not
# free within reach
SAME_FUNCTION = {
    "INVx2_ASAP7_75t_L": ["INVx4_ASAP7_75t_L"], "INVx4_ASAP7_75t_L": ["INVx2_ASAP7_75t_L"],
    "BUFx2_ASAP7_75t_L": ["BUFx4_ASAP7_75t_L"], "BUFx4_ASAP7_75t_L": ["BUFx2_ASAP7_75t_L"],
}


def assign(args):
    started = time.time()
    patch = json.loads(Path(args.patch).read_text())
    released = Released(Netlist(args.released, patch["top"]))
    mapped = Netlist(args.mapped, "eco_patch")
    places = read_def(args.def_file)
    reach = args.reach

    def place_of(pin):
        name = pin.rsplit("/", 1)[0]
        if name not in places:
            raise Failure(f"{name} has no place in {args.def_file}")
        return places[name]

    # FREE SPARES
    spares, ties = defaultdict(list), {0: [], 1: []}
    for name in sorted(released.masters):
        found = SPARE.match(name)
        if not found:
            continue
        cluster, master, pins = found.group(1), released.masters[name], released.pins[name]
        low = f"spare_{cluster}_low"
        outputs = {pin: net for pin, net in pins.items() if pin in OUTPUT_PINS}
        inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}
        if master.startswith("TIE"):
            ties[int(master.startswith("TIEHI"))].append(name)
        elif master.startswith("SDF"):
            scan_only = all(name == other or pin == "SI" or other is None
                            for other, pin in released.members[outputs.get("QN")])
            if inputs.get("D") == low and scan_only:
                spares["flop", released.clock_port(inputs.get("CLK"))].append(name)
        elif all(net == low for net in inputs.values()) and \
                all(released.members[net] <= {(name, pin)} for pin, net in outputs.items()):
            spares[master].append(name)
    if not spares:
        raise Failure(f"no free spare cells in {args.released}")

    # PATCH NETS
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in mapped.assigns:
        parent[root(left)] = root(right)
    sources, sinks = {}, defaultdict(list)
    for port, entry in patch["inputs"].items():
        sources[root(port)] = ("net", entry["net"], entry["driver"], bool(entry.get("old"))) if "net" in entry \
            else ("register", entry["register"])
    for port, entry in patch["outputs"].items():
        if "port" in entry:
            sinks[root(port)].append(("port", entry["port"], entry["driver"]))
        elif "net" in entry and "instance" not in entry:
            sinks[root(port)].append(("drive", entry["net"], entry["driver"]))
        elif "register" in entry:
            sinks[root(port)].append(("register", entry["register"], "D"))
        else:
            sinks[root(port)].append(("endpoint", entry["instance"], entry["pin"]))
    for constant in CONSTANTS:
        sources[root(constant)] = ("const", int(constant == "1'b1"))
    cells = {}
    for name, (master, connections) in sorted(mapped.instances.items()):
        pins = {pin: root(nets[0]) for pin, nets in connections.items() if nets}
        if master.startswith("TIE"):
            sources.update((net, ("const", int(master.startswith("TIEHI")))) for net in pins.values())
            continue
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                sources[net] = ("cell", name, pin)
            else:
                sinks[net].append(("cell", name, pin))

    # SPARE CHOICE
    # Cells joined to released pins go first, then cells joined to those already placed.
    nodes = {name: (master, set(pins.values())) for name, (master, pins) in cells.items()}
    for name, entry in sorted(patch["registers"].items()):
        nets = {net for net, source in sources.items() if source[:2] == ("register", name)}
        nets |= {net for net, items in sinks.items() if ("register", name, "D") in items}
        nodes[name] = (("flop", entry["clock"]), nets)
    placed, used, lacking, short = {}, [], [], set()

    def points(node):
        found = []
        for net in sorted(nodes[node][1]):
            for item in [sources.get(net)] + sinks.get(net, []):
                if item is None or item[0] == "const" or item[1] == node:
                    continue
                if item[0] == "net":
                    found.append(place_of(item[2] or item[1]))
                elif item[0] in ("endpoint", "port"):
                    found.append(place_of(item[1]))
                elif item[0] == "drive":
                    found.append(place_of(item[2]))
                elif item[1] in placed:
                    found.append(places[placed[item[1]][0]])
        return found

    pending = sorted(nodes)
    for name, entry in sorted(patch["registers"].items()):
        if entry["gate"] or not entry["clock"]:
            lacking.append(f"new register {name} is clocked through {entry['gate'] or 'no port'}; "
                           "spare flops take an ungated clock")
            pending.remove(name)
    while pending:
        ready = [node for node in pending if points(node)]
        if not ready:
            lacking.append(f"cells {', '.join(pending)} join no placed pin")
            break
        for node in ready:
            pending.remove(node)
            target = centroid(points(node))
            free = [spare for master in [nodes[node][0]] + SAME_FUNCTION.get(nodes[node][0], [])
                    for spare in spares.get(master, []) if spare not in used]
            kind = nodes[node][0]
            kind = f"flop on {kind[1]}" if isinstance(kind, tuple) else kind
            if not free:
                short.add(kind)
                lacking.append(f"no free {kind} left for {node} at ({target[0]:.1f}, {target[1]:.1f})")
                continue
            spare = min(free, key=lambda spare: (distance(places[spare], target), spare))
            gap = distance(places[spare], target)
            if gap > reach:
                short.add(kind)
                lacking.append(f"no free {kind} within {reach:g} um of ({target[0]:.1f}, {target[1]:.1f}) "
                               f"for {node}, the nearest is {spare} at {gap:.1f} um")
                continue
            placed[node] = (spare, gap)
            used.append(spare)

    # EDITS
    edits, opens, new_nets, tie_nets = [], [], [], {}

    def new_net():
        new_nets.append(f"eco_{len(new_nets) + 1}")
        return new_nets[-1]

    def output_net(instance, pin):
        net = released.pins[instance].get(pin)
        if net is None or net not in released.members:
            net = new_net()
            edits.append((instance, pin, net))
        return net

    def constant_net(value, where, sink):
        tie = min(ties[value], key=lambda tie: (distance(places[tie], where), tie), default=None)
        if tie is None or distance(places[tie], where) > reach:
            lacking.append(f"no spare tie to {value} within {reach:g} um of {sink}")
            return None
        if value == 0:
            return f"spare_{SPARE.match(tie).group(1)}_low"
        if tie not in tie_nets:
            tie_nets[tie] = output_net(tie, "H")
        return tie_nets[tie]

    # A released net that now runs farther than half the reach to the patch
    # gets a free spare buffer near its driver, at most halfway to the
    # farthest patch pin, so that the driver's slew holds with the new wire.
    def long_net_buffer(source, items):
        if not source[2] or source[2].rsplit("/", 1)[0] not in places:
            return None
        where = place_of(source[2])
        far = [place_of(f"{placed[item[1]][0]}/{item[2]}") for item in items
               if item[0] == "cell" and item[1] in placed]
        longest = max((distance(where, point) for point in far), default=0.0)
        if longest <= reach / 2:
            return None
        free = [spare for master in ("BUFx4_ASAP7_75t_L", "BUFx2_ASAP7_75t_L")
                for spare in spares.get(master, []) if spare not in used]
        buffer = min(free, key=lambda spare: (distance(places[spare], where), spare), default=None)
        if buffer is None or distance(places[buffer], where) > min(reach, longest / 2):
            return None
        used.append(buffer)
        placed[f"buffer of {source[1]}"] = (buffer, distance(places[buffer], where))
        return buffer

    def longest_run(net):
        source = sources.get(net)
        if not source or source[0] != "net" or not source[2] or source[2].rsplit("/", 1)[0] not in places:
            return 0.0
        where = place_of(source[2])
        return max((distance(where, place_of(f"{placed[item[1]][0]}/{item[2]}")) for item in sinks.get(net, [])
                    if item[0] == "cell" and item[1] in placed), default=0.0)

    # The longest runs take the buffers first
    repeaters = {}
    for net in sorted(sources, key=lambda net: (-longest_run(net), net)):
        if longest_run(net) > reach / 2:
            buffer = long_net_buffer(sources[net], sinks.get(net, []))
            if buffer:
                repeaters[net] = buffer

    # A driven net's old driver moves to a new net where the patch reads the old value
    moved = {}

    def old_value_net(net, driver):
        if net not in moved:
            moved[net] = new_net()
            edits.append((*driver.rsplit("/", 1), moved[net]))
        return moved[net]

    for net in sorted(set(sources) | set(sinks)):
        source, items = sources.get(net), sinks.get(net, [])
        ports = [item for item in items if item[0] == "port"]
        drives = [item for item in items if item[0] == "drive"]
        if not items or source is None:
            continue
        if ports and (source[0] != "cell" or len(ports) > 1 or not ports[0][2] or drives):
            raise Failure(f"output {ports[0][1]} would need a buffer of its own, which the patch does not hold")
        if drives and (source[0] not in ("cell", "net", "register") or len(drives) > 1 or not drives[0][2]):
            raise Failure(f"released net {drives[0][1]} would need a buffer of its own, which the patch does not hold")
        opens += [tuple(item[2].rsplit("/", 1)) for item in drives]
        if drives and source[0] != "cell":
            where = place_of(drives[0][2])
            free = [spare for master in ("BUFx2_ASAP7_75t_L", "BUFx4_ASAP7_75t_L")
                    for spare in spares.get(master, []) if spare not in used]
            buffer = min(free, key=lambda spare: (distance(places[spare], where), spare), default=None)
            if buffer is None or distance(places[buffer], where) > reach:
                short.add("BUFx2_ASAP7_75t_L")
                lacking.append(f"no free buffer within {reach:g} um of {drives[0][2]} to drive {drives[0][1]}")
                continue
            used.append(buffer)
            placed[f"driver of {drives[0][1]}"] = (buffer, distance(places[buffer], where))
            edits.append((buffer, "Y", drives[0][1]))
            items = items + [("buffer", buffer, "A")]
        target = None
        if source[0] == "net":
            target = old_value_net(source[1], source[2]) if source[3] else source[1]
            repeater = repeaters.get(net)
            if repeater:
                edits.append((repeater, "A", target))
                target = output_net(repeater, "Y")
        elif source[0] == "register":
            target = output_net(placed[source[1]][0], "QN") if source[1] in placed else None
        elif source[0] == "cell" and source[1] in placed:
            spare = placed[source[1]][0]
            if ports:
                target = ports[0][1]
                opens.append(tuple(ports[0][2].rsplit("/", 1)))
                edits.append((spare, source[2], target))
            elif drives:
                target = drives[0][1]
                edits.append((spare, source[2], target))
            else:
                target = output_net(spare, source[2])
        for item in items:
            if item[0] in ("port", "drive"):
                continue
            instance, pin = item[1], item[2]
            if item[0] in ("cell", "register"):
                if instance not in placed:
                    continue
                instance = placed[instance][0]
            if source[0] == "const":
                target = constant_net(source[1], places[instance], f"{instance}/{pin}")
            if target:
                edits.append((instance, pin, target))
    # The types that ran short, for a new mapping without them
    Path(args.out, "short.txt").write_text("".join(f"{kind}\n" for kind in sorted(short)))
    if lacking:
        raise Failure("the spares cannot take this patch:\n  " + "\n  ".join(lacking))
    write_edits(args, released, places, placed, edits, opens, new_nets)
    print(f"assign took {time.time() - started:.1f} s")


def write_edits(args, released, places, placed, edits, opens, new_nets):
    out = Path(args.out)
    lines = [
        "set block [ord::get_db_block]",
        "set ::eco_nets {}",
        "",
        "proc eco_connect {instance_name pin net_name} {",
        "  set block [ord::get_db_block]",
        "  set instance [$block findInst $instance_name]",
        "  set net [$block findNet $net_name]",
        "  if {$instance eq \"NULL\" || $net eq \"NULL\"} {",
        "    error \"metal-only change: no instance $instance_name or no net $net_name\"",
        "  }",
        "  set iterm [$instance findITerm $pin]",
        "  set old [$iterm getNet]",
        "  if {$old ne \"NULL\"} {",
        "    lappend ::eco_nets [$old getName]",
        "    $iterm disconnect",
        "  }",
        "  $iterm connect $net",
        "  lappend ::eco_nets $net_name",
        "}",
        "",
        "# NEW NETS",
    ]
    lines += [f"odb::dbNet_create $block {net}" for net in new_nets]
    lines += ["", "# OLD DRIVERS OF CHANGED OUTPUTS"]
    for instance, pin in opens:
        lines += [f"set iterm [[$block findInst {{{instance}}}] findITerm {pin}]",
                  "lappend ::eco_nets [[$iterm getNet] getName]", "$iterm disconnect"]
    lines += ["", "# CONNECTIONS"]
    lines += [f"eco_connect {{{instance}}} {pin} {{{net}}}" for instance, pin, net in edits]
    lines += ["", "set ::eco_nets [lsort -unique $::eco_nets]", ""]
    (out / "edits.tcl").write_text("\n".join(lines))

    # WIRE ESTIMATE
    members = {}
    touched = set(new_nets)
    for instance, pin in opens:
        net = released.pins[instance][pin]
        members.setdefault(net, set(released.members[net])).discard((instance, pin))
        touched.add(net)
    for instance, pin, net in edits:
        old = released.pins.get(instance, {}).get(pin)
        if old:
            members.setdefault(old, set(released.members[old])).discard((instance, pin))
            touched.add(old)
        members.setdefault(net, set(released.members.get(net, ()))).add((instance, pin))
        touched.add(net)
    report = ["SPARES USED", f"{'instance':24s} {'type':22s} {'cluster':>7s} {'distance_um':>12s}  patch cell"]
    for node, (spare, gap) in sorted(placed.items(), key=lambda item: item[1][0]):
        kind = released.masters[spare]
        report.append(f"{spare:24s} {kind:22s} {SPARE.match(spare).group(1):>7s} {gap:12.2f}  {node}")
    report += ["", "WIRE ESTIMATE", f"{'net':40s} {'pins':>6s} {'hpwl_um':>10s}"]
    total = 0.0
    for net in sorted(touched):
        spots = [places[name] if name else places.get(pin) for name, pin in members.get(net, ())]
        spots = [spot for spot in spots if spot]
        hpwl = (max(x for x, _ in spots) - min(x for x, _ in spots) + max(y for _, y in spots) -
                min(y for _, y in spots)) if spots else 0.0
        total += hpwl
        report.append(f"{net:40s} {len(members.get(net, ())):6d} {hpwl:10.1f}")
    report += ["", "TOTALS", f"spares used      {len(placed)}", f"new nets         {len(new_nets)}",
               f"nets touched     {len(touched)}", f"pin moves        {len(edits) + len(opens)}",
               f"wire estimate    {total:.1f} um", ""]
    (out / "assign.txt").write_text("\n".join(report))
    print(f"{len(placed)} spares used, {len(new_nets)} new nets, {len(touched)} nets touched, "
          f"wire estimate {total:.1f} um")


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser(description="Patch of a changed netlist onto the spare cells of a routed level")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("extract", help="find the changed logic and write it as a patch")
    command.add_argument("--top", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--released", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--hold", action="append", default=[], help="input held during simulation, NAME=0|1")
    command.add_argument("--scan-pins", nargs="+", default=["scan_in*", "scan_out*"],
                         help="outputs and macro pins of the scan chains, left out of the comparison")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--method", choices=("net", "endpoint"), default="net",
                         help="endpoint: a patch for each changed endpoint alone, no internal net driven")
    command.add_argument("--out", required=True)
    command = commands.add_parser("assign", help="put the mapped patch onto free spares")
    command.add_argument("--patch", required=True)
    command.add_argument("--mapped", required=True)
    command.add_argument("--released", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--reach", type=float, required=True, help="um")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        extract(args) if args.command == "extract" else assign(args)
    except (Failure, OSError) as failure:
        sys.exit(f"{args.command}: {failure}")


if __name__ == "__main__":
    main()
