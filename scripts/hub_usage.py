import re
import sys
from collections import defaultdict
from pathlib import Path

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
STEP_X = 10.0
STEP_Y = 10.0
BIN = 20.0

TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d) (\d+ )?\( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)")
WIRE = re.compile(r"(?:ROUTED|NEW) (M\d) \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)")


def read_lef_blocks(paths):
    blocks = {}
    for path in paths:
        name = None
        in_obs = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                blocks[name] = {"size": None, "layers": set()}
            elif name and words[0] == "SIZE":
                blocks[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "LAYER":
                blocks[name]["layers"].add(words[1])
            elif in_obs and words[0] == "END":
                in_obs = False
    return {name: block for name, block in blocks.items() if block["layers"]}


def segments(line, pattern, with_width):
    found = []
    for match in pattern.finditer(line):
        groups = match.groups()
        if with_width:
            layer, width, x1, y1, x2, y2 = groups
            width = int(width) if width else 0
        else:
            layer, x1, y1, x2, y2 = groups
            width = 0
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        found.append((layer, width, int(x1), int(y1), int(x2), int(y2)))
    return found


def read_def(path, blocks):
    units = 1000
    die = None
    tracks = {}
    macros = []
    straps = defaultdict(list)
    wires = defaultdict(list)
    section = None
    last = None
    for line in open(path):
        if match := UNITS.match(line):
            units = int(match.group(1))
        elif match := DIE.match(line):
            die = [int(value) for value in match.groups()]
        elif match := TRACKS.match(line):
            axis, start, count, step, layer = match.groups()
            tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
        elif line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            if line.lstrip().startswith("-"):
                last = line.rstrip()
            elif last is not None:
                last += " " + line.strip()
            if last is not None and last.endswith(";"):
                if (match := COMPONENT.match(last)) and match.group(2) in blocks:
                    macros.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
                last = None
        elif section == "SPECIALNETS" and "STRIPE" in line:
            for layer, width, x1, y1, x2, y2 in segments(line, SEGMENT, True):
                if width > 0 and layer in HORIZONTAL + VERTICAL:
                    straps[layer].append((x1, y1, x2, y2, width))
        elif section == "NETS" and ("ROUTED" in line or "NEW" in line):
            for layer, width, x1, y1, x2, y2 in segments(line, WIRE, False):
                if layer in HORIZONTAL and y1 == y2 and x1 != x2:
                    wires[layer].append((min(x1, x2), max(x1, x2), y1))
                elif layer in VERTICAL and x1 == x2 and y1 != y2:
                    wires[layer].append((min(y1, y2), max(y1, y2), x1))
    if die is None:
        sys.exit(f"hub_usage.py: {path} has no DIEAREA")
    if not any(wires.values()):
        sys.exit(f"hub_usage.py: {path} has no routed signal wires")
    return units, die, tracks, macros, straps, wires


def macro_boxes(macros, blocks, units):
    boxes = defaultdict(list)
    for name, master, x, y, orient in macros:
        width, height = blocks[master]["size"]
        width, height = int(width * units), int(height * units)
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        for layer in blocks[master]["layers"]:
            boxes[layer].append((x, y, x + width, y + height))
    return boxes


def track_positions(tracks, layer, axis):
    positions = set()
    for start, count, step in tracks[(layer, axis)]:
        positions.update(start + index * step for index in range(count))
    return sorted(positions)


def free_tracks(positions, low, high, along, layer, horizontal, boxes, straps):
    # Tracks between low and high that no macro obstruction or strap on their
    # layer covers where they cross the cut at 'along'
    intervals = []
    for x1, y1, x2, y2 in boxes.get(layer, ()):
        if horizontal and x1 <= along <= x2:
            intervals.append((y1, y2))
        elif not horizontal and y1 <= along <= y2:
            intervals.append((x1, x2))
    for x1, y1, x2, y2, width in straps.get(layer, ()):
        half = width // 2
        if horizontal and y1 == y2 and min(x1, x2) <= along <= max(x1, x2):
            intervals.append((y1 - half, y1 + half))
        elif not horizontal and x1 == x2 and min(y1, y2) <= along <= max(y1, y2):
            intervals.append((x1 - half, x1 + half))
    merged = []
    for start, end in sorted(intervals):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    count = 0
    index = 0
    for position in positions:
        if not low < position < high:
            continue
        while index < len(merged) and merged[index][1] < position:
            index += 1
        if index == len(merged) or position < merged[index][0]:
            count += 1
    return count


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: hub_usage.py DESIGN.def HUB_BOTTOM_UM LEF...")
    blocks = read_lef_blocks(sys.argv[3:])
    units, die, tracks, macros, straps, wires = read_def(sys.argv[1], blocks)
    boxes = macro_boxes(macros, blocks, units)
    hub_bottom = int(float(sys.argv[2]) * units)
    left, bottom, right, top = die
    um = lambda value: value / units

    print(f"die {um(right - left):.3f} x {um(top - bottom):.3f} um, hub from y {um(hub_bottom):.1f} um")
    for layer in HORIZONTAL + VERTICAL:
        length = sum(high - low for low, high, _ in wires[layer])
        print(f"wire {layer} {um(length) / 1000:.1f} mm in {len(wires[layer])} segments")

    # North-south cuts through the hub: horizontal wires across each x
    print("cut x (um)  " + "  ".join(f"{layer} used/free" for layer in HORIZONTAL) + "  all used/free  use")
    worst_x = []
    x = left + int(STEP_X * units)
    while x < right:
        cells = []
        used_all = free_all = 0
        for layer in HORIZONTAL:
            used = sum(1 for low, high, y in wires[layer] if low < x < high and y > hub_bottom)
            free = free_tracks(track_positions(tracks, layer, "Y"), hub_bottom, top, x, layer, True, boxes, straps)
            cells.append(f"{used:6d}/{free:<6d}")
            used_all += used
            free_all += free
        share = used_all / free_all if free_all else float("inf")
        worst_x.append((share, um(x)))
        print(f"{um(x):9.1f}  " + "  ".join(cells) + f"  {used_all:6d}/{free_all:<6d} {100 * share:5.1f}%")
        x += int(STEP_X * units)

    # East-west cuts: vertical wires across each y, over the whole width
    print("cut y (um)  " + "  ".join(f"{layer} used/free" for layer in VERTICAL) + "  all used/free  use")
    worst_y = []
    y = bottom + int(STEP_Y * units)
    while y < top:
        cells = []
        used_all = free_all = 0
        for layer in VERTICAL:
            used = sum(1 for low, high, xw in wires[layer] if low < y < high)
            free = free_tracks(track_positions(tracks, layer, "X"), left, right, y, layer, False, boxes, straps)
            cells.append(f"{used:6d}/{free:<6d}")
            used_all += used
            free_all += free
        share = used_all / free_all if free_all else float("inf")
        worst_y.append((share, um(y)))
        print(f"{um(y):9.1f}  " + "  ".join(cells) + f"  {used_all:6d}/{free_all:<6d} {100 * share:5.1f}%")
        y += int(STEP_Y * units)

    # Usage by region and layer: wire length in each bin against its track length
    print(f"regions of {BIN:g} um over 60% on any layer (layer: wire/track length)")
    size = int(BIN * units)
    for layer in HORIZONTAL + VERTICAL:
        horizontal = layer in HORIZONTAL
        length = defaultdict(int)
        for low, high, position in wires[layer]:
            cell_across = position // size
            start = low
            while start < high:
                end = min(high, (start // size + 1) * size)
                key = (start // size, cell_across) if horizontal else (cell_across, start // size)
                length[key] += end - start
                start = end
        positions = track_positions(tracks, layer, "Y" if horizontal else "X")
        per_bin = len(positions) * size / (positions[-1] - positions[0])
        for (column, row), used in sorted(length.items()):
            capacity = size * per_bin
            if used > 0.6 * capacity:
                print(f"  {layer} x {column * BIN:5.0f}-{(column + 1) * BIN:<5.0f} y {row * BIN:5.0f}-{(row + 1) * BIN:<5.0f} "
                      f"{100 * used / capacity:5.1f}%")

    worst_x.sort(reverse=True)
    worst_y.sort(reverse=True)
    print("worst north-south cuts: " + ", ".join(f"x {x:.0f} {100 * s:.1f}%" for s, x in worst_x[:3]))
    print("worst east-west cuts: " + ", ".join(f"y {y:.0f} {100 * s:.1f}%" for s, y in worst_y[:3]))


if __name__ == "__main__":
    main()
