#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
ROUTING = ("M2", "M3", "M4", "M5", "M6", "M7")
STEP = 10.0
SCAN_PINS = {"SI", "SE", "scan_in", "scan_en"}
MIN_RHO = 0.6
TILES = 4


class ModelError(Exception):
    pass


def fail(message):
    raise ModelError(message)


# LIBRARY
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no LEF {path}")
        name = pin = None
        section = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}, "obs": set()}
                section = None
            elif name is None:
                continue
            elif key == "CLASS" and section is None:
                masters[name]["class"] = words[1]
            elif key == "SIZE" and section is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif section == "pin" and key == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif section == "pin" and key == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif key == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
                if section == "obs":
                    masters[name]["obs"].add(layer)
            elif key == "RECT" and section == "pin":
                masters[name]["pins"][pin]["rects"].append((layer, *map(float, words[1:5])))
            elif key == "END" and len(words) > 1:
                if section == "pin" and words[1] == pin:
                    section = None
                elif words[1] == name:
                    name = None
                    section = None
            elif key == "END" and section == "obs":
                section = None
    if not masters:
        fail("the LEFs hold no macro")
    return masters


def is_clock_pin(master, pin):
    info = master["pins"].get(pin)
    if info is None:
        return False
    return info["use"] == "CLOCK" or (master["class"] == "BLOCK" and pin == "clk")


def is_sequential(master):
    return master["class"] != "BLOCK" and any(info["use"] == "CLOCK" for info in master["pins"].values())


def pin_direction(masters, master_name, pin):
    master = masters.get(master_name)
    if master is None:
        fail(f"no LEF macro {master_name}")
    info = master["pins"].get(pin)
    if info is None:
        fail(f"macro {master_name} has no pin {pin}")
    return info["direction"]


# NETLISTS
class Design:
    def __init__(self):
        self.instances = {}
        self.nets = defaultdict(list)
        self.ports = {}
        self.clock_nets = set()
        self.places = {}
        self.port_places = {}
        self.die = None
        self.core = None
        self.tracks = {}
        self.straps = []
        self.wires = None


def plain(name):
    return name.replace("\\", "")


VERILOG_ID = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def read_verilog(path, masters):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    design = Design()
    widths = {}
    for statement in split_statements(text):
        words = statement.split()
        key = words[0]
        if key == "module" or key == "endmodule":
            continue
        if key in ("input", "output", "inout", "wire"):
            match = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if not match:
                fail(f"{path}: unparsed declaration '{statement[:80]}'")
            kind, high, low, names = match.groups()
            for name in names.split(","):
                name = plain(name.strip())
                if not name:
                    continue
                bits = range(int(low), int(high) + 1) if high is not None else [None]
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind in ("input", "output", "inout"):
                    for bit in bits:
                        design.ports[name if bit is None else f"{name}[{bit}]"] = kind.upper()
            continue
        match = re.match(rf"({VERILOG_ID})\s+({VERILOG_ID})\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        master, instance, body = match.groups()
        instance = plain(instance)
        if master not in masters:
            fail(f"{path}: instance {instance} of {master}, which no LEF holds")
        design.instances[instance] = master
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body, re.S):
            if not value:
                continue
            if value.startswith("{"):
                items = [plain(item.strip()) for item in value[1:-1].split(",")]
                indices = sorted((int(re.search(r"\[(\d+)\]$", bus_pin).group(1))
                                  for bus_pin in masters[master]["pins"] if re.fullmatch(rf"{pin}\[\d+\]", bus_pin)),
                                 reverse=True)
                if len(indices) != len(items):
                    fail(f"{path}: {instance}.{pin} joins {len(items)} nets to {len(indices)} pins")
                for index, net in zip(indices, items):
                    design.nets[net].append((instance, f"{pin}[{index}]"))
            else:
                net = plain(value)
                if net in widths and "[" not in net:
                    fail(f"{path}: {instance}.{pin} takes the whole bus {net}")
                design.nets[net].append((instance, pin))
    for port in design.ports:
        design.nets[port].append((None, port))
    if not design.instances:
        fail(f"{path}: no instance")
    return design


def split_statements(text):
    statements = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            statement = "".join(current).strip()
            if statement:
                statements.append(statement)
            current = []
        else:
            current.append(char)
        index += 1
    rest = "".join(current).strip()
    if rest and rest != "endmodule":
        fail(f"unterminated statement '{rest[:80]}'")
    return statements


DEF_COMPONENT = re.compile(r"^- (\S+) (\S+)(?: .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?")
DEF_TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)")
DEF_POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
DEF_ROUTE = re.compile(r"(?:ROUTED|NEW|FIXED) (M\d+)(?: (\d+))? ((?:\( [^)]*\) ?)+)")


def read_def(path, masters, routes=False):
    if not Path(path).is_file():
        fail(f"no DEF {path}")
    design = Design()
    design.wires = defaultdict(list) if routes else None
    units = 1000
    rows = []
    section = None
    record = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design.die = [value / units for value in values[:4]]
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                elif match := DEF_TRACKS.match(stripped):
                    axis, start, count, step, layer = match.groups()
                    design.tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
                elif stripped.split(" ")[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = stripped.split(" ")[0]
                    record = []
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            record.append(stripped)
            if not stripped.endswith(";"):
                continue
            record = " ".join(record)
            if section == "COMPONENTS":
                match = DEF_COMPONENT.match(record)
                if not match:
                    fail(f"{path}: unparsed component '{record[:80]}'")
                name, master, x, y, orient = match.groups()
                if master not in masters:
                    fail(f"{path}: component {name} of {master}, which no LEF holds")
                name = plain(name)
                design.instances[name] = master
                if x is not None:
                    design.places[name] = (int(x) / units, int(y) / units, orient)
            elif section == "PINS":
                name = plain(record.split()[1])
                direction = re.search(r"\+ DIRECTION (\S+)", record)
                use = re.search(r"\+ USE (\S+)", record)
                if use and use.group(1) in ("POWER", "GROUND"):
                    record = []
                    continue
                design.ports[name] = direction.group(1) if direction else "INPUT"
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
                if placed:
                    design.port_places[name] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
            elif section == "NETS":
                finish_net(design, record, units)
            elif section == "SPECIALNETS":
                read_straps(design, record, units)
            record = []
    if design.die is None:
        fail(f"{path}: no DIEAREA")
    if not design.instances:
        fail(f"{path}: no COMPONENTS")
    if not design.nets:
        fail(f"{path}: no NETS")
    if rows:
        low_x = min(row[0] for row in rows)
        low_y = min(row[1] for row in rows)
        high_x = max(row[0] + row[2] for row in rows)
        heights = sorted({row[1] for row in rows})
        high_y = heights[-1] + (heights[-1] - heights[-2] if len(heights) > 1 else 0)
        design.core = [low_x / units, low_y / units, high_x / units, high_y / units]
    return design


def finish_net(design, record, units):
    head, _, routing = record.partition(" + ")
    words = head.split()
    name = plain(words[1])
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
        if instance == "PIN":
            design.nets[name].append((None, plain(pin)))
        else:
            design.nets[name].append((plain(instance), plain(pin)))
    if name not in design.nets:
        design.nets[name] = []
    if "+ USE CLOCK" in record:
        design.clock_nets.add(name)
    if design.wires is None or "ROUTED" not in routing:
        return
    for layer, _, points in DEF_ROUTE.findall(routing):
        if layer not in ROUTING:
            continue
        coordinates = DEF_POINT.findall(points)
        if len(coordinates) < 2:
            continue
        x1, y1 = coordinates[0]
        x2, y2 = coordinates[1]
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = (int(value) / units for value in (x1, y1, x2, y2))
        if layer in HORIZONTAL and y1 == y2 and x1 != x2:
            design.wires[name].append((layer, min(x1, x2), max(x1, x2), y1))
        elif layer in VERTICAL and x1 == x2 and y1 != y2:
            design.wires[name].append((layer, min(y1, y2), max(y1, y2), x1))


STRAP = re.compile(r"(?:ROUTED|NEW|FIXED) (M\d+) (\d+) \+ SHAPE (STRIPE|FOLLOWPIN) "
                   r"\( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)")


def read_straps(design, record, units):
    net = record.split()[1]
    if "+ USE POWER" not in record and "+ USE GROUND" not in record:
        return
    for part in re.split(r"(?=\b(?:ROUTED|NEW|FIXED) M\d)", record):
        match = STRAP.match(part)
        if not match:
            continue
        layer, width, _, x1, y1, x2, y2 = match.groups()
        if layer not in ROUTING:
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = (int(value) / units for value in (x1, y1, x2, y2))
        design.straps.append((layer, net, int(width) / units, x1, y1, x2, y2))


# UNITS
TILE_PORTS = re.compile(r"^(tile_[a-z_]+|capture_req|capture_token|done_q|sync_req_q|qlat_q|rows_written)\[(\d+)\]")


def register_stem(name):
    return re.sub(r"\$.*$", "", name)


def unit_of_register(name, split):
    stem = register_stem(name)
    if match := re.match(r"u_store\.g_bank\[(\d+)\]", stem):
        return f"bank{match.group(1)}"
    if match := re.match(r"u_store\.bus_data\[(\d+)\]", stem):
        bit = int(match.group(1))
        if split == "even-odd":
            return "write_bus.even" if bit % 2 == 0 else "write_bus.odd"
        if split == "slices":
            return f"write_bus.{bit // 64}"
        return "write_bus"
    if re.match(r"u_store\.(bus_|select_|write_|tile_write_ack|ingress_ack|u_gate_bus)", stem):
        return "write_bus"
    if re.match(r"u_store\.(egress_|u_gate_egress)", stem):
        return "egress_return"
    if match := re.match(r"g_hub\[(\d+)\]\.(forward_|u_gate_forward)", stem):
        return f"forward{match.group(1)}"
    if match := re.match(r"g_hub\[(\d+)\]\.", stem):
        return f"band{match.group(1)}"
    if stem.startswith("u_ingress."):
        return "ingress"
    if stem.startswith("u_egress."):
        return "egress"
    if stem.startswith("u_rank.") or re.match(r"(rank_start|prob_\w+_q)\b", stem):
        return "ranker"
    if stem.startswith("u_layer_ctrl.") or re.match(r"(tiles_done|sync_all_q|sync_none_q|sync_armed|sync_go_q)$", stem):
        return "layer_ctrl"
    if stem.startswith(("u_apb_regs.", "u_cfg_sync.")):
        return "apb"
    if not stem.startswith("tile_rst_n") and (match := TILE_PORTS.match(stem)):
        return ("tile_port", match.group(1), int(match.group(2)))
    return "misc"


def unit_of_macro(name):
    if match := re.match(r"u_tile(\d+)$", name):
        return f"tile{match.group(1)}"
    if match := re.match(r"u_store\.g_bank\[(\d+)\]\.u_bank\.u_(high|low)\.u_macro$", name):
        return f"store{match.group(1)}{'w' if match.group(2) == 'high' else 'e'}"
    if name.startswith("u_rank."):
        return "rank_ram"
    fail(f"macro {name} belongs to no unit")


def unit_of_port(name):
    if name.startswith("npu_in_") or name == "rst_n":
        return "npu_in"
    if name.startswith("npu_out_"):
        return "npu_out"
    if name.startswith("apb_") or name in ("pclk", "presetn"):
        return "apb_pins"
    if name.startswith("scan_"):
        return "scan"
    if name == "clk":
        return "clk"
    fail(f"port {name} belongs to no unit")


def named_units(design, masters, split):
    units = {}
    pending = defaultdict(list)
    for name, master in design.instances.items():
        info = masters[master]
        if info["class"] == "BLOCK":
            units[name] = unit_of_macro(name)
        elif is_sequential(info):
            unit = unit_of_register(name, split)
            if isinstance(unit, tuple):
                pending[unit[1]].append((name, unit[2]))
            else:
                units[name] = unit
        elif name.startswith("spare_"):
            units[name] = "misc"
    # Tile port registers are flattened, so the tile comes from the bit's place in the word.
    for stem, members in pending.items():
        count = max(index for _, index in members) + 1
        if count % TILES:
            fail(f"register {stem} has {count} bits, not a whole word for each tile")
        for name, index in members:
            units[name] = f"band{index * TILES // count}"
    return units


class Graph:
    def __init__(self, design, masters, split):
        self.design = design
        self.masters = masters
        self.units = named_units(design, masters, split)
        self.anchors = set(self.units)
        self.driver = {}
        self.sinks = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        clock = set(design.clock_nets)
        for net, pins in design.nets.items():
            for instance, pin in pins:
                if instance is None:
                    direction = design.ports.get(pin)
                    if direction is None:
                        fail(f"net {net} reaches port {pin}, which is not declared")
                    if direction == "INPUT":
                        self.set_driver(net, (None, pin))
                    else:
                        self.sinks[net].append((None, pin))
                    continue
                master = design.instances.get(instance)
                if master is None:
                    fail(f"net {net} reaches instance {instance}, which is not placed in the netlist")
                direction = pin_direction(self.masters, master, pin)
                if direction == "OUTPUT":
                    self.set_driver(net, (instance, pin))
                    self.outputs[instance].append(net)
                else:
                    self.sinks[net].append((instance, pin))
                    self.inputs[instance].append(net)
                    if is_clock_pin(self.masters[master], pin):
                        clock.add(net)
        # The clock trees: every net into a clock pin, then back through the buffers that drive only such nets
        work = list(clock)
        while work:
            net = work.pop()
            source = self.driver.get(net)
            if not source or source[0] is None or source[0] in self.anchors:
                continue
            instance = source[0]
            if all(out in clock for out in self.outputs[instance]):
                for net_in in self.inputs[instance]:
                    if net_in not in clock:
                        clock.add(net_in)
                        work.append(net_in)
        self.clock = clock
        self.forward = {}
        self.assign_logic()

    def set_driver(self, net, source):
        if net in self.driver and self.driver[net] != source:
            fail(f"net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    def is_logic(self, instance):
        return instance is not None and instance not in self.anchors

    def endpoint(self, instance, pin):
        if instance is None:
            return unit_of_port(pin)
        return self.units[instance]

    def reach(self, net):
        # Units that the net's cone ends in, functional pins first, then scan pins
        if net in self.forward:
            if self.forward[net] is None:
                fail(f"combinational loop through net {net}")
            return self.forward[net]
        self.forward[net] = None
        functional = Counter()
        scan = Counter()
        for instance, pin in self.sinks.get(net, ()):
            if self.is_logic(instance):
                for out in self.outputs[instance]:
                    if out in self.clock:
                        continue
                    more_functional, more_scan = self.reach(out)
                    functional.update(more_functional)
                    scan.update(more_scan)
            elif instance is not None and pin in SCAN_PINS:
                scan[self.endpoint(instance, pin)] += 1
            else:
                functional[self.endpoint(instance, pin)] += 1
        self.forward[net] = (functional, scan)
        return self.forward[net]

    def assign_logic(self):
        sys.setrecursionlimit(200000)
        for instance in self.design.instances:
            if not self.is_logic(instance):
                continue
            functional = Counter()
            scan = Counter()
            for out in self.outputs[instance]:
                if out in self.clock:
                    continue
                more_functional, more_scan = self.reach(out)
                functional.update(more_functional)
                scan.update(more_scan)
            if not self.outputs[instance] or all(out in self.clock for out in self.outputs[instance]):
                continue
            counts = functional or scan
            if counts:
                self.units[instance] = max(sorted(counts), key=lambda unit: counts[unit])
            else:
                self.units[instance] = "misc"

    def source_of(self, net):
        source = self.driver.get(net)
        if source is None:
            return None
        instance, pin = source
        if instance is None:
            return unit_of_port(pin)
        master = self.masters[self.design.instances[instance]]
        if instance in self.anchors and (master["class"] == "BLOCK" or is_sequential(master)):
            return self.units[instance]
        if not self.inputs[instance]:
            return "misc"
        return None

    def sink_set(self, net):
        functional, scan = self.reach(net)
        counts = functional or scan
        return tuple(sorted(counts))

    def bus_keys(self):
        # Each net from a register, macro or port is one bit of the bus from its unit to the units its cone
        # ends in. A net inside a cone goes to the bus that most of the bits into it belong to.
        keys = {}
        for net in self.design.nets:
            if net in self.clock or net not in self.driver:
                continue
            source = self.source_of(net)
            if source is not None:
                sinks = self.sink_set(net)
                if sinks:
                    keys[net] = (source, sinks)
        bits = Counter(keys.values())
        upstream = {}

        def behind(net):
            if net in upstream:
                return upstream[net]
            upstream[net] = Counter()
            if net in keys:
                upstream[net] = Counter({keys[net]: 1})
                return upstream[net]
            source = self.driver.get(net)
            total = Counter()
            if source and source[0] is not None:
                for net_in in self.inputs[source[0]]:
                    if net_in not in self.clock:
                        total.update(behind(net_in))
            upstream[net] = total
            return total

        members = {}
        for net in self.design.nets:
            if net in self.clock or net not in self.driver:
                continue
            if net in keys:
                members[net] = keys[net]
                continue
            counts = behind(net)
            if counts:
                members[net] = max(sorted(counts), key=lambda key: counts[key])
        return bits, members


def bus_name(key):
    return f"{key[0]} -> {' '.join(key[1])}"


def write_buses(bits, path):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["source", "sinks", "bits"])
        for (source, sinks), count in sorted(bits.items(), key=lambda item: (-item[1], item[0])):
            writer.writerow([source, " ".join(sinks), count])


def read_buses(path):
    if not Path(path).is_file():
        fail(f"no bus table {path}")
    buses = []
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != ["source", "sinks", "bits"]:
        fail(f"{path}: the first line must be source,sinks,bits")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3 or not row[0] or not row[1].split():
            fail(f"{path}:{number}: unparsed line {row}")
        try:
            bits = int(row[2])
        except ValueError:
            fail(f"{path}:{number}: bits '{row[2]}' is not a number")
        if bits <= 0:
            fail(f"{path}:{number}: a bus of {bits} bits")
        buses.append((row[0], tuple(row[1].split()), bits))
    if not buses:
        fail(f"{path}: no bus")
    return buses


# ARRANGEMENT
def percentile(values, share):
    values = sorted(values)
    position = share * (len(values) - 1)
    low = math.floor(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def transform(point, origin, orient, size):
    x, y = point
    width, height = size
    if orient in ("N", "R0"):
        return origin[0] + x, origin[1] + y
    if orient in ("FN", "MY"):
        return origin[0] + width - x, origin[1] + y
    if orient in ("FS", "MX"):
        return origin[0] + x, origin[1] + height - y
    if orient in ("S", "R180"):
        return origin[0] + width - x, origin[1] + height - y
    fail(f"orientation {orient} is not handled")


def macro_pin_points(master, origin, orient):
    points = []
    for pin, info in master["pins"].items():
        if info["use"] in ("POWER", "GROUND") or not info["rects"]:
            continue
        _, x1, y1, x2, y2 = info["rects"][0]
        points.append(transform(((x1 + x2) / 2, (y1 + y2) / 2), origin, orient, master["size"]))
    return points


def box_of(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return [round(percentile(xs, 0.1), 3), round(percentile(ys, 0.1), 3),
            round(percentile(xs, 0.9), 3), round(percentile(ys, 0.9), 3)]


# The asap7 platform names its own global route settings (FASTROUTE_TCL), whose layer adjustment
# then stands in for ROUTING_LAYER_ADJUSTMENT, so the reserve is read from that file.
def read_reserve(path, routing_layers):
    if not Path(path).is_file():
        fail(f"no global route settings {path}")
    low, high = (int(layer[1:]) for layer in routing_layers.split("-"))
    reserve = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "set_global_routing_layer_adjustment":
            layers = words[1]
            if "$" in layers:
                span = range(low, high + 1)
            elif "-" in layers:
                first, last = (int(layer[1:]) for layer in layers.split("-"))
                span = range(first, last + 1)
            else:
                span = [int(layers[1:])]
            for number in span:
                reserve[f"M{number}"] = float(words[2])
    missing = [layer for layer in ROUTING if layer not in reserve]
    if missing:
        fail(f"{path} sets no adjustment for {' '.join(missing)}")
    return reserve


def strap_groups(design):
    groups = defaultdict(list)
    for layer, net, width, x1, y1, x2, y2 in design.straps:
        if layer in HORIZONTAL and y1 == y2:
            groups[(layer, "H", net, width, round(min(x1, x2), 2), round(max(x1, x2), 2))].append(y1)
        elif layer in VERTICAL and x1 == x2:
            groups[(layer, "V", net, width, round(min(y1, y2), 2), round(max(y1, y2), 2))].append(x1)
    straps = []
    for (layer, direction, net, width, low, high), positions in sorted(groups.items()):
        positions = sorted(set(round(value, 4) for value in positions))
        steps = sorted(round(b - a, 4) for a, b in zip(positions, positions[1:]))
        pitch = steps[len(steps) // 2] if steps else 0.0
        start = positions[0]
        count = round((positions[-1] - start) / pitch) + 1 if pitch else 1
        if pitch and count != len(positions):
            # Irregular straps stay one entry each.
            for position in positions:
                straps.append(strap_entry(layer, direction, width, 0.0, position, position, low, high))
            continue
        straps.append(strap_entry(layer, direction, width, pitch, start, positions[-1], low, high))
    return straps


def strap_entry(layer, direction, width, pitch, first, last, low, high):
    extent = [low, first, high, last] if direction == "H" else [first, low, last, high]
    return {"layer": layer, "width": width, "pitch": pitch, "offset": first, "extent": extent}


def track_pitches(design):
    pitches = {}
    for layer in ROUTING:
        axis = "Y" if layer in HORIZONTAL else "X"
        entries = design.tracks.get((layer, axis))
        if not entries:
            fail(f"the DEF has no {axis} tracks on {layer}")
        positions = sorted({start + index * step for start, count, step in entries for index in range(count)})
        pitches[layer] = (positions[-1] - positions[0]) / (len(positions) - 1) / 1000
    return pitches


def arrangement_of(design, masters, graph, reserve):
    units = defaultdict(list)
    registers = defaultdict(list)
    logic = defaultdict(list)
    macros = []
    # Macros and ports stand where their pins are, whatever logic drives them.
    pinned = {graph.units[name] for name, master in design.instances.items() if masters[master]["class"] == "BLOCK"}
    pinned |= {unit_of_port(port) for port in design.ports}
    for name, unit in graph.units.items():
        master = masters[design.instances[name]]
        if name not in design.places:
            if master["class"] == "BLOCK" or master["class"] == "CORE":
                fail(f"instance {name} is not placed")
            continue
        x, y, orient = design.places[name]
        if master["class"] == "BLOCK":
            width, height = master["size"]
            macros.append({"name": name, "unit": unit, "box": [x, y, x + width, y + height],
                           "blocks": sorted(layer for layer in master["obs"] if layer in ROUTING)})
            units[unit].extend(macro_pin_points(master, (x, y), orient))
        elif unit not in pinned:
            width, height = master["size"]
            kind = registers if is_sequential(master) else logic
            kind[unit].append((x + width / 2, y + height / 2))
    for port, point in design.port_places.items():
        units[unit_of_port(port)].append(point)
    boxes = {unit: box_of(points) for unit, points in units.items()}
    for unit in set(registers) | set(logic):
        total = len(registers[unit]) + len(logic[unit])
        boxes[unit] = [{"cells": kind, "box": box_of(points), "weight": round(len(points) / total, 4)}
                       for kind, points in (("registers", registers[unit]), ("logic", logic[unit])) if points]
    tiles = [macro for macro in macros if macro["unit"].startswith("tile")]
    stores = [macro for macro in macros if macro["unit"].startswith("store")]
    if not tiles or not stores:
        fail("the layout has no tiles or no store macros")
    core = design.core or design.die
    hub_bottom = max(macro["box"][3] for macro in tiles)
    store = [min(m["box"][0] for m in stores), min(m["box"][1] for m in stores),
             max(m["box"][2] for m in stores), max(m["box"][3] for m in stores)]
    return {
        "die": design.die, "core": core, "hub": [core[0], hub_bottom, core[2], core[3]], "store": store,
        "pitch": track_pitches(design), "reserve": reserve,
        "straps": strap_groups(design), "macros": macros,
        "depth": logic_depth(registers, logic, hub_bottom, store[1]),
        "units": dict(sorted(boxes.items())),
    }


# Logic depth of the register bands: the mean distance of a banded unit's logic cells beyond the
# band edge that faces the hub's interior, a cell inside the band counting as 0.
BANDED = re.compile(r"(bank|forward|band)\d$")


def logic_depth(registers, logic, hub_bottom, store_bottom):
    middle = (hub_bottom + store_bottom) / 2
    sides = {"bank side": [], "tile side": []}
    for unit in sorted(registers):
        if not BANDED.match(unit) or not logic[unit]:
            continue
        x1, y1, x2, y2 = box_of(registers[unit])
        if (y1 + y2) / 2 > middle:
            sides["bank side"].extend(max(0.0, y1 - y) for _, y in logic[unit])
        else:
            sides["tile side"].extend(max(0.0, y - y2) for _, y in logic[unit])
    every = sides["bank side"] + sides["tile side"]
    if not every:
        fail("no banded unit has logic cells to measure the depth by")
    depth = {side: {"cells": len(values), "mean": round(sum(values) / len(values), 2) if values else None}
             for side, values in sides.items()}
    depth["all"] = {"cells": len(every), "mean": round(sum(every) / len(every), 2)}
    return depth


def read_arrangement(path):
    if not Path(path).is_file():
        fail(f"no arrangement {path}")
    try:
        data = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    for key in ("die", "core", "hub", "store", "pitch", "reserve", "straps", "macros", "units"):
        if key not in data:
            fail(f"{path} has no '{key}'")
    for layer in ROUTING:
        if layer not in data["pitch"] or layer not in data["reserve"]:
            fail(f"{path} gives no pitch or reserve for {layer}")
    return data


# A candidate without a placement gives each unit its register region. Its logic box is that
# region extended by the measured depth D toward the middle of the depth between the tile row and
# the store, and its weight is the unit's share of logic cells in the measured layout. A region
# that already spans that middle line, a macro and a port keep one box.
def extend(candidate, measured, depth=None):
    if depth is None:
        if "depth" not in measured:
            fail("the measured arrangement has no logic depth (write it again with places)")
        depth = measured["depth"]["all"]["mean"]
    middle = (candidate["hub"][1] + candidate["store"][1]) / 2
    fixed = {macro["unit"] for macro in candidate["macros"]}
    fixed |= {"npu_in", "npu_out", "apb_pins", "scan", "clk"}
    units = {}
    for name, value in candidate["units"].items():
        boxes = unit_boxes(name, value)
        if name in fixed or len(boxes) > 1:
            units[name] = value
            continue
        x1, y1, x2, y2 = boxes[0][0]
        share = logic_share(measured, name)
        if y1 >= middle:
            logic = [x1, max(middle, y1 - depth), x2, y2]
        elif y2 <= middle:
            logic = [x1, y1, x2, min(middle, y2 + depth)]
        else:
            logic = None
        if logic is None or share == 0:
            units[name] = [x1, y1, x2, y2]
            continue
        units[name] = [{"cells": "registers", "box": [x1, y1, x2, y2], "weight": round(1 - share, 4)},
                       {"cells": "logic", "box": [round(value, 3) for value in logic], "weight": share}]
    return {**candidate, "units": units, "depth": {"extended by": depth}}


def logic_share(measured, name):
    # A split of the write bus takes the share of the whole bus.
    for key in (name, name.split(".")[0]):
        value = measured["units"].get(key)
        if value is not None:
            boxes = value if isinstance(value[0], dict) else []
            return sum(box["weight"] for box in boxes if box.get("cells") == "logic")
    fail(f"the measured arrangement has no unit {name}")


# PREDICTION
# Every bit is a tree over its source and sink units, with its cells spread evenly over each unit's
# boxes by their weights. It crosses a cut when it has terminals on both sides. Its east-west part
# then runs in rows chosen by the rows rule, and its north-south part in columns by the same rule:
#   sinks     the rows of its sink units' cells, the mixture of their boxes by weight, each sink
#             unit alike, since the router's trunk follows the many sink pins
#   between   evenly over the rows between the units' outlines, or their common rows when they
#             all overlap
#   centres   evenly over the rows between the units' weighted middles
# With --sink-share below 1, that share of the east-west part follows the sinks and the rest
# the source's own boxes. In every band the wires go to the layers in proportion to the free
# tracks there, after macro obstructions, straps (ceil(width / pitch) tracks each) and the reserve.
ROW_RULES = ("sinks", "between", "centres")


def unit_boxes(name, value):
    # A plain rectangle is one box of weight 1.
    if isinstance(value, list) and len(value) == 4 and all(isinstance(item, (int, float)) for item in value):
        return [(list(value), 1.0)]
    if not isinstance(value, list) or not value:
        fail(f"unit {name}: neither a rectangle nor a list of weighted boxes")
    boxes = []
    for item in value:
        if not isinstance(item, dict) or "box" not in item or "weight" not in item or len(item["box"]) != 4:
            fail(f"unit {name}: a box needs 'box' [x1, y1, x2, y2] and 'weight'")
        if item["weight"] < 0:
            fail(f"unit {name}: negative weight")
        boxes.append((list(item["box"]), float(item["weight"])))
    total = sum(weight for _, weight in boxes)
    if total <= 0:
        fail(f"unit {name}: the weights add up to {total}")
    return [(box, weight / total) for box, weight in boxes]


def share_below(box, value, axis):
    low, high = (box[0], box[2]) if axis == 0 else (box[1], box[3])
    if high - low < 1e-9:
        return 1.0 if value > low else (0.5 if value == low else 0.0)
    return min(1.0, max(0.0, (value - low) / (high - low)))


def crossing(units, value, axis):
    below = 1.0
    above = 1.0
    for boxes in units:
        share = sum(weight * share_below(box, value, axis) for box, weight in boxes)
        below *= share
        above *= 1.0 - share
    return max(0.0, 1.0 - below - above)


def span(low, high):
    if high - low < 1.0:
        middle = (low + high) / 2
        return middle - 0.5, middle + 0.5
    return low, high


def outline(boxes):
    return [min(box[0] for box, _ in boxes), min(box[1] for box, _ in boxes),
            max(box[2] for box, _ in boxes), max(box[3] for box, _ in boxes)]


def spread(units, axis, rule, sink_share=1.0):
    low_index, high_index = (1, 3) if axis == 1 else (0, 2)
    if rule == "sinks":
        sinks = units[1:]
        pieces = [(*span(box[low_index], box[high_index]), sink_share * weight / len(sinks))
                  for boxes in sinks for box, weight in boxes]
        if sink_share < 1.0:
            pieces += [(*span(box[low_index], box[high_index]), (1.0 - sink_share) * weight)
                       for box, weight in units[0]]
        return pieces
    if rule == "centres":
        middles = [sum(weight * (box[low_index] + box[high_index]) / 2 for box, weight in boxes) for boxes in units]
        return [(*span(min(middles), max(middles)), 1.0)]
    outlines = [outline(boxes) for boxes in units]
    common_low = max(box[low_index] for box in outlines)
    common_high = min(box[high_index] for box in outlines)
    if common_low < common_high:
        return [(*span(common_low, common_high), 1.0)]
    return [(*span(common_high, common_low), 1.0)]


def overlap(pieces, low, high):
    return sum(weight * max(0.0, min(high, end) - max(low, start)) / (end - start) for start, end, weight in pieces)


def bands_of(low, high):
    edges = [low]
    value = math.floor(low / STEP + 1) * STEP
    while value < high - 1e-6:
        edges.append(value)
        value += STEP
    edges.append(high)
    return list(zip(edges, edges[1:]))


def free_tracks(arrangement, layer, low, high, along):
    # Tracks of one layer between low and high where it crosses a cut at 'along'
    horizontal = layer in HORIZONTAL
    pitch = arrangement["pitch"][layer]
    blocked = []
    for macro in arrangement["macros"]:
        if layer not in macro["blocks"]:
            continue
        x1, y1, x2, y2 = macro["box"]
        if horizontal and x1 <= along <= x2:
            blocked.append((y1, y2))
        elif not horizontal and y1 <= along <= y2:
            blocked.append((x1, x2))
    open_length = high - low
    merged = []
    for start, end in sorted(blocked):
        start, end = max(start, low), min(end, high)
        if end <= start:
            continue
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    open_length -= sum(end - start for start, end in merged)
    tracks = open_length / pitch
    for strap in arrangement["straps"]:
        if strap["layer"] != layer:
            continue
        x1, y1, x2, y2 = strap["extent"]
        if horizontal and not x1 <= along <= x2:
            continue
        if not horizontal and not y1 <= along <= y2:
            continue
        first, last = (y1, y2) if horizontal else (x1, x2)
        positions = [first] if not strap["pitch"] else \
            [first + index * strap["pitch"] for index in range(round((last - first) / strap["pitch"]) + 1)]
        inside = sum(1 for position in positions if low <= position < high
                     and not any(start <= position <= end for start, end in merged))
        tracks -= inside * math.ceil(strap["width"] / pitch - 1e-9)
    return max(0.0, tracks)


def predict(buses, arrangement, rule="sinks", sink_share=1.0):
    if not 0.0 <= sink_share <= 1.0:
        fail(f"sink share {sink_share} is not between 0 and 1")
    units = {name: unit_boxes(name, value) for name, value in arrangement["units"].items()}
    missing = sorted({unit for source, sinks, _ in buses for unit in (source, *sinks) if unit not in units})
    if missing:
        fail(f"the arrangement has no rectangle for {' '.join(missing)}")
    die = arrangement["die"]
    core = arrangement["core"]
    hub = arrangement["hub"]
    reserve = arrangement["reserve"]
    results = {"rows": rule, "sink share": sink_share, "ns": [], "ew": []}
    for axis, key, layers in ((0, "ns", HORIZONTAL), (1, "ew", VERTICAL)):
        if axis == 0:
            cuts = [value for value in frange(die[0] + STEP, die[2]) if core[0] < value < core[2]]
            across = bands_of(hub[1], hub[3])
        else:
            cuts = [value for value in frange(hub[1] - hub[1] % STEP + STEP, hub[3])]
            across = bands_of(core[0], core[2])
        for cut in cuts:
            free = [{layer: free_tracks(arrangement, layer, low, high, cut) for layer in layers}
                    for low, high in across]
            wires = [defaultdict(float) for _ in across]
            buses_here = Counter()
            for source, sinks, bits in buses:
                boxes = [units[source]] + [units[sink] for sink in sinks]
                share = crossing(boxes, cut, axis)
                if share <= 0:
                    continue
                pieces = spread(boxes, 1 - axis, rule, sink_share)
                weights = [overlap(pieces, band_low, band_high) * (sum(free[index].values()) > 0)
                           for index, (band_low, band_high) in enumerate(across)]
                if sum(weights) == 0:
                    weights = [overlap(pieces, band_low, band_high) for band_low, band_high in across]
                if sum(weights) == 0:
                    # Rows outside the hub: the wires go to the nearest band.
                    middle = sum((start + end) / 2 * weight for start, end, weight in pieces)
                    nearest = min(range(len(across)), key=lambda index: abs(sum(across[index]) / 2 - middle))
                    weights[nearest] = 1.0
                total = sum(weights)
                count = bits * share
                buses_here[bus_name((source, sinks))] += count
                for index, weight in enumerate(weights):
                    if not weight:
                        continue
                    part = count * weight / total
                    room = sum(free[index].values())
                    for layer in layers:
                        wires[index][layer] += part * (free[index][layer] / room if room else 1.0 / len(layers))
            entry = {"at": round(cut, 3), "layers": {}, "bands": [], "buses": [
                [name, round(count, 1)] for name, count in buses_here.most_common(8)]}
            for layer in layers:
                used = sum(band[layer] for band in wires)
                room = sum(band[layer] for band in free)
                capacity = room * (1 - reserve[layer])
                entry["layers"][layer] = {"wires": round(used, 1), "free": round(room, 1),
                                          "capacity": round(capacity, 1),
                                          "use": round(used / capacity, 4) if capacity else None}
            for (low, high), band_wires, band_free in zip(across, wires, free):
                used = sum(band_wires.values())
                capacity = sum(band_free[layer] * (1 - reserve[layer]) for layer in layers)
                entry["bands"].append({"low": round(low, 3), "high": round(high, 3), "wires": round(used, 2),
                                       "capacity": round(capacity, 2),
                                       "use": round(used / capacity, 4) if capacity else None,
                                       "layers": {layer: round(band_wires[layer], 2) for layer in layers}})
            results[key].append(entry)
    if not results["ns"] or not results["ew"]:
        fail("no cut lies in the hub")
    results["region"] = check_region(arrangement)
    return results


def frange(start, stop):
    value = start
    while value < stop - 1e-6:
        yield value
        value += STEP


# The checked rows run from the tile row's top to 10 um above the store's south edge, taken out
# to whole bands of the grid, so that they hold the bottom of the channels where the macros'
# pins come out.
def check_region(arrangement):
    hub = arrangement["hub"]
    store = arrangement["store"]
    top = min(hub[3], math.ceil((store[1] + STEP) / STEP - 1e-9) * STEP)
    return {"x": [store[0], store[2]], "y": [hub[1], top]}


def summary(results, stream):
    for key, title, layers in (("ns", "north-south cut x", HORIZONTAL), ("ew", "east-west cut y", VERTICAL)):
        for layer in layers:
            worst = max(results[key], key=lambda entry: entry["layers"][layer]["use"] or 0)
            cell = worst["layers"][layer]
            stream.write(f"worst {title} on {layer}: {worst['at']:.1f} um, {cell['wires']:.0f} wires, "
                         f"{cell['free']:.0f} free, {cell['capacity']:.0f} after reserve, use {100 * (cell['use'] or 0):.1f}%\n")
    ranked = band_use(results, "model")
    stream.write("tightest row bands between the tiles and the store's pin edges: " + ", ".join(
        f"y {low:.1f}-{high:.1f} {100 * use:.1f}%" for (low, high), use in
        sorted(ranked.items(), key=lambda item: -item[1])[:5]) + "\n")


# CHECK
def band_use(results, label, routed=None):
    # Use of each whole band of the check region, summed over the cuts through the store
    region = results["region"]
    used = defaultdict(float)
    capacity = defaultdict(float)
    for entry in results["ns"]:
        if not region["x"][0] <= entry["at"] <= region["x"][1]:
            continue
        for index, band in enumerate(entry["bands"]):
            if band["high"] <= region["y"][0] + 1e-6 or band["low"] >= region["y"][1] - 1e-6:
                continue
            key = (band["low"], band["high"])
            capacity[key] += band["capacity"]
            used[key] += routed[(entry["at"], index)] if routed is not None else band["wires"]
    if not capacity:
        fail(f"{label}: no whole row band in the check region")
    return {key: used[key] / capacity[key] for key in capacity if capacity[key] > 0}


def read_guides(path, clock_nets, results):
    if not Path(path).is_file():
        fail(f"no route guides {path}")
    cuts = [entry["at"] for entry in results["ns"]]
    bands = [(band["low"], band["high"]) for band in results["ns"][0]["bands"]]
    counts = Counter()
    gcell = None
    net = None
    inside = False
    found = []
    boxes = []
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                inside = True
                continue
            if words == [")"]:
                inside = False
                if net not in clock_nets:
                    boxes.extend(found)
                continue
            if not inside and len(words) == 1:
                net = plain(words[0])
                found = []
                continue
            if inside and len(words) == 5 and words[4].startswith("M"):
                x1, y1, x2, y2 = (int(value) / 1000 for value in words[:4])
                if words[4] in HORIZONTAL:
                    found.append((x1, x2, (y1 + y2) / 2))
                    size = x2 - x1
                    gcell = size if gcell is None else min(gcell, size)
                continue
            fail(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not boxes:
        fail(f"{path}: no guide on a horizontal layer")
    for cut in cuts:
        # Each cut moves to the nearest gcell edge, where a guide that spans it is one wire across.
        edge = round(cut / gcell) * gcell
        for x1, x2, y in boxes:
            if x1 < edge - 1e-6 and x2 > edge + 1e-6:
                for index, (low, high) in enumerate(bands):
                    if low <= y < high:
                        counts[(cut, index)] += 1
                        break
    return counts


def routed_counts(design, results):
    cuts = [entry["at"] for entry in results["ns"]]
    bands = [(band["low"], band["high"]) for band in results["ns"][0]["bands"]]
    counts = Counter()
    total = 0
    for net, wires in design.wires.items():
        if net in design.clock_nets:
            continue
        for layer, low, high, position in wires:
            if layer not in HORIZONTAL:
                continue
            total += 1
            for cut in cuts:
                if low < cut < high:
                    for index, (band_low, band_high) in enumerate(bands):
                        if band_low <= position < band_high:
                            counts[(cut, index)] += 1
                            break
    if not total:
        fail("the DEF has no routed signal wire")
    return counts


def ranks(values):
    order = sorted(range(len(values)), key=lambda index: values[index])
    result = [0.0] * len(values)
    index = 0
    while index < len(order):
        end = index
        while end + 1 < len(order) and values[order[end + 1]] == values[order[index]]:
            end += 1
        for position in range(index, end + 1):
            result[order[position]] = (index + end) / 2 + 1
        index = end + 1
    return result


def spearman(first, second):
    if len(first) < 3:
        fail(f"{len(first)} row bands are too few to rank")
    a, b = ranks(first), ranks(second)
    mean_a, mean_b = sum(a) / len(a), sum(b) / len(b)
    top = sum((x - mean_a) * (y - mean_b) for x, y in zip(a, b))
    bottom = math.sqrt(sum((x - mean_a) ** 2 for x in a) * sum((y - mean_b) ** 2 for y in b))
    return top / bottom if bottom else 0.0


# The model passes on a layout when its tightest band lies within one band of the router's
# tightest and the rank correlation of the bands' use is at least MIN_RHO. Of two layouts, it must
# also find the tighter one (by its tightest band) as the router did.
def compare(label, results, routed, out):
    model = band_use(results, label)
    router = band_use(results, label, routed)
    keys = sorted(model)
    if not sum(router[key] for key in keys):
        fail(f"{label}: the router has no wire in the check region")
    out.write(f"{label}: band    model   router\n")
    for key in keys:
        out.write(f"{label}: y {key[0]:5.1f}-{key[1]:<5.1f} {100 * model[key]:6.1f}% {100 * router[key]:6.1f}%\n")
    model_top = max(keys, key=lambda key: model[key])
    router_order = sorted(keys, key=lambda key: -router[key])
    near = abs(keys.index(model_top) - keys.index(router_order[0])) <= 1
    rho = spearman([model[key] for key in keys], [router[key] for key in keys])
    out.write(f"{label}: tightest band, model y {model_top[0]:.1f}-{model_top[1]:.1f}, router y "
              f"{router_order[0][0]:.1f}-{router_order[0][1]:.1f}: {'ok' if near else 'FAIL'}\n")
    out.write(f"{label}: Spearman rank correlation {rho:.2f} (at least {MIN_RHO}): {'ok' if rho >= MIN_RHO else 'FAIL'}\n")
    return near and rho >= MIN_RHO, max(model.values()), max(router.values())



# COMMANDS
def load_design(args, masters, routes=False):
    if args.netlist:
        if routes:
            fail("routed wires come from a DEF")
        if not Path(args.netlist).is_file():
            fail(f"no netlist {args.netlist}")
        return read_verilog(args.netlist, masters)
    return read_def(args.def_file, masters, routes)


def command_buses(args):
    masters = read_lefs(args.lef)
    design = load_design(args, masters)
    bits, _ = Graph(design, masters, args.split).bus_keys()
    if not bits:
        fail("no bus found")
    write_buses(bits, args.out)
    print(f"{len(bits)} buses, {sum(bits.values())} bits written to {args.out}")


def command_places(args):
    masters = read_lefs(args.lef)
    design = read_def(args.def_file, masters)
    graph = Graph(design, masters, args.split)
    arrangement = arrangement_of(design, masters, graph, read_reserve(args.global_route, args.routing_layers))
    Path(args.out).write_text(json.dumps(arrangement, indent=1))
    print(f"{len(arrangement['units'])} units, {len(arrangement['macros'])} macros, "
          f"{len(arrangement['straps'])} strap groups written to {args.out}")


def command_predict(args):
    results = predict(read_buses(args.buses), read_arrangement(args.arrangement), args.rows, args.sink_share)
    Path(args.out).write_text(json.dumps(results, indent=1))
    summary(results, sys.stdout)


def command_extend(args):
    candidate = read_arrangement(args.arrangement)
    measured = read_arrangement(args.measured)
    result = extend(candidate, measured, args.depth)
    Path(args.out).write_text(json.dumps(result, indent=1))
    print(f"register regions extended by {result['depth']['extended by']:.2f} um, written to {args.out}")


def command_check(args):
    if len(args.prediction) != len(args.routed):
        fail("each prediction needs its router's use (--routed)")
    if len(args.prediction) > 2:
        fail("at most two layouts")
    masters = read_lefs(args.lef) if args.lef else None
    passed = True
    tightest = []
    for index, (prediction, routed) in enumerate(zip(args.prediction, args.routed)):
        if not Path(prediction).is_file():
            fail(f"no prediction {prediction}")
        try:
            results = json.loads(Path(prediction).read_text())
        except json.JSONDecodeError as error:
            fail(f"{prediction}: {error}")
        if not all(key in results for key in ("ns", "ew", "region")) or not results["ns"]:
            fail(f"{prediction} is not a prediction of this script")
        label = Path(prediction).stem
        kind, _, paths = routed.partition(":")
        if kind == "def":
            if masters is None:
                fail("reading a DEF needs --lef")
            counts = routed_counts(read_def(paths, masters, routes=True), results)
        elif kind == "guide":
            guide, _, def_file = paths.partition(",")
            if not def_file or masters is None:
                fail("route guides need the layout's DEF (guide:GUIDE,DEF) and --lef for its clock nets")
            counts = read_guides(guide, read_def(def_file, masters).clock_nets, results)
        else:
            fail(f"--routed takes def:FILE or guide:GUIDE,DEF, not '{routed}'")
        good, model_top, router_top = compare(label, results, counts, sys.stdout)
        passed &= good
        tightest.append((label, model_top, router_top))
    if len(tightest) == 2:
        (first, model_a, router_a), (second, model_b, router_b) = tightest
        same = (model_a > model_b) == (router_a > router_b)
        print(f"tighter layout: model {first if model_a > model_b else second}, router "
              f"{first if router_a > router_b else second}: {'ok' if same else 'FAIL'}")
        passed &= same
    print("HUB MODEL CHECK " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Wire demand of the hub: bus table, arrangement, prediction and check.")
    commands = parser.add_subparsers(dest="command", required=True)

    buses = commands.add_parser("buses", help="bus table of a netlist")
    source = buses.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="Verilog netlist")
    source.add_argument("--def", dest="def_file", help="DEF with COMPONENTS and NETS")
    buses.add_argument("--lef", nargs="+", required=True)
    buses.add_argument("--split", choices=("none", "even-odd", "slices"), default="none",
                       help="write bus data bits as one unit, by even and odd bits, or by 64-bit slices")
    buses.add_argument("--out", required=True)

    places = commands.add_parser("places", help="arrangement of a placed DEF")
    places.add_argument("--def", dest="def_file", required=True)
    places.add_argument("--lef", nargs="+", required=True)
    places.add_argument("--split", choices=("none", "even-odd", "slices"), default="none")
    places.add_argument("--global-route", default="/opt/orfs/flow/platforms/asap7/fastroute.tcl",
                        help="the platform's global route settings, for the reserve per layer")
    places.add_argument("--routing-layers", default="M2-M7")
    places.add_argument("--out", required=True)

    prediction = commands.add_parser("predict", help="wires and free tracks across the hub's cuts")
    prediction.add_argument("--buses", required=True)
    prediction.add_argument("--arrangement", required=True)
    prediction.add_argument("--rows", choices=ROW_RULES, default="sinks",
                            help="where a bus runs east to west: in its sinks' rows, between its units, or between their middles")
    prediction.add_argument("--sink-share", type=float, default=1.0,
                            help="share of a bus's east-west part in its sinks' rows under --rows sinks, the rest in its source's")
    prediction.add_argument("--out", required=True)

    extension = commands.add_parser("extend", help="logic boxes of a candidate from its register regions")
    extension.add_argument("--arrangement", required=True, help="candidate with a register region per unit")
    extension.add_argument("--measured", required=True, help="places output of a placed layout, for the depth and shares")
    extension.add_argument("--depth", type=float, help="logic depth in um instead of the measured one")
    extension.add_argument("--out", required=True)

    check = commands.add_parser("check", help="rank the tight rows as the router did")
    check.add_argument("--prediction", action="append", required=True)
    check.add_argument("--routed", action="append", required=True, help="def:FILE or guide:GUIDE,DEF")
    check.add_argument("--lef", nargs="+")

    args = parser.parse_args()
    args.netlist = getattr(args, "netlist", None)
    try:
        status = {"buses": command_buses, "places": command_places, "predict": command_predict,
                  "extend": command_extend, "check": command_check}[args.command](args)
    except ModelError as error:
        print(f"hub_model.py {args.command}: {error}", file=sys.stderr)
        return 1
    return status or 0


if __name__ == "__main__":
    sys.exit(main())
