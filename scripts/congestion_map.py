#!/usr/bin/env python3
"""Picture of a global route's use of the tracks, from its guides and the placed DEF."""
import argparse
import math
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
RESERVE = 0.25

TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
SPECIAL = re.compile(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN) \( (\S+) (\S+) \) \( (\S+) (\S+) \)")
GUIDE = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d)$")


def fail(message):
    sys.exit(f"congestion_map.py: {message}")


def read_blocks(paths):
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


def read_def(path, blocks):
    units, die, pitch, macros, straps = None, None, {}, [], []
    section = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("SPECIALNETS"):
            section = "special"
        elif line.startswith("END COMPONENTS") or line.startswith("END SPECIALNETS"):
            section = None
        elif match := UNITS.match(line):
            units = int(match.group(1))
        elif match := DIE.match(line):
            die = [int(value) for value in match.groups()]
        elif match := TRACKS.match(line):
            pitch.setdefault(match.group(5), int(match.group(4)))
        elif section == "components" and (match := COMPONENT.match(line)):
            master = match.group(2)
            if master in blocks:
                width, height = (round(value * units) for value in blocks[master]["size"])
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)), int(match.group(4))
                macros.append(((x, y, x + width, y + height), blocks[master]["layers"]))
        elif section == "special":
            for layer, width, x1, y1, x2, y2 in SPECIAL.findall(line):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                straps.append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    if units is None or die is None or not macros:
        fail(f"{path}: no units, die area or macros")
    for layer in HORIZONTAL + VERTICAL:
        if layer not in pitch:
            fail(f"{path}: no tracks on {layer}")
    return units, die, pitch, macros, straps


def read_guides(path):
    guides = []
    net = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "(":
            if net is None:
                fail(f"{path}:{number}: guide without a net")
        elif line == ")":
            net = None
        elif match := GUIDE.match(line):
            if net is None:
                fail(f"{path}:{number}: box outside a net")
            x1, y1, x2, y2 = (int(value) for value in match.groups()[:4])
            guides.append((match.group(5), x1, y1, x2, y2))
        elif net is None and " " not in line:
            net = line
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    if not guides:
        fail(f"{path}: no guides")
    return guides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the same layout")
    parser.add_argument("--guide", required=True, help="guides of the final global route")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' obstructions")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per bin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, pitch, macros, straps = read_def(args.def_path, read_blocks(args.lef))
    guides = read_guides(args.guide)
    size = round(args.bin * units)
    columns = math.ceil((die[2] - die[0]) / size)
    rows = math.ceil((die[3] - die[1]) / size)

    # DEMAND
    # A guide box long in its layer's direction is a wire through each bin it
    # covers, weighted by the share of the bin's length that it runs.
    demand = {key: defaultdict(float) for key in ("h", "v")}
    for layer, x1, y1, x2, y2 in guides:
        if layer in HORIZONTAL and x2 - x1 > y2 - y1:
            key, low, high, across = "h", x1, x2, (y1 + y2) // 2
            for column in range(max(0, (low - die[0]) // size), min(columns, (high - die[0]) // size + 1)):
                start = die[0] + column * size
                share = (min(high, start + size) - max(low, start)) / size
                if share > 0:
                    demand[key][(column, (across - die[1]) // size)] += share
        elif layer in VERTICAL and y2 - y1 > x2 - x1:
            key, low, high, across = "v", y1, y2, (x1 + x2) // 2
            for row in range(max(0, (low - die[1]) // size), min(rows, (high - die[1]) // size + 1)):
                start = die[1] + row * size
                share = (min(high, start + size) - max(low, start)) / size
                if share > 0:
                    demand[key][((across - die[0]) // size, row)] += share

    # CAPACITY
    # Tracks of each direction's layers through a bin, less those under a
    # macro that blocks the layer and those that a strap covers, less the
    # router's reserve
    capacity = {key: [[0.0] * rows for _ in range(columns)] for key in ("h", "v")}
    blocked = [[False] * rows for _ in range(columns)]
    for key, layers in (("h", HORIZONTAL), ("v", VERTICAL)):
        for layer in layers:
            tracks = size / pitch[layer]
            for column in range(columns):
                for row in range(rows):
                    capacity[key][column][row] += tracks
            for box, covers in macros:
                if layer not in covers:
                    continue
                for column in range(max(0, (box[0] - die[0]) // size), min(columns, -(-(box[2] - die[0]) // size))):
                    for row in range(max(0, (box[1] - die[1]) // size), min(rows, -(-(box[3] - die[1]) // size))):
                        cell = (die[0] + column * size, die[1] + row * size)
                        width = min(box[2], cell[0] + size) - max(box[0], cell[0])
                        height = min(box[3], cell[1] + size) - max(box[1], cell[1])
                        if width > 0 and height > 0:
                            capacity[key][column][row] -= tracks * width * height / size ** 2
                            if width * height >= 0.5 * size ** 2 and layer in ("M2", "M3"):
                                blocked[column][row] = True
            for strap_layer, width, x1, y1, x2, y2 in straps:
                if strap_layer != layer:
                    continue
                horizontal = y1 == y2
                if horizontal != (key == "h"):
                    continue
                covered = math.ceil(width / pitch[layer])
                if horizontal:
                    row = (y1 - die[1]) // size
                    if not 0 <= row < rows:
                        continue
                    for column in range(max(0, (min(x1, x2) - die[0]) // size), min(columns, (max(x1, x2) - die[0]) // size + 1)):
                        capacity[key][column][row] -= covered
                else:
                    column = (x1 - die[0]) // size
                    if not 0 <= column < columns:
                        continue
                    for row in range(max(0, (min(y1, y2) - die[1]) // size), min(rows, (max(y1, y2) - die[1]) // size + 1)):
                        capacity[key][column][row] -= covered

    # PICTURE
    # Horizontal layers on the left, vertical on the right, north up. Use after
    # the reserve goes from dark blue through green and yellow to red at 100%,
    # and white above it. Bins under a macro's M2 and M3 obstruction are grey.
    def colour(use):
        if use > 1.0:
            return (255, 255, 255)
        stops = ((0.0, (20, 20, 90)), (0.4, (30, 150, 60)), (0.7, (230, 210, 40)), (1.0, (220, 30, 30)))
        for (low, first), (high, second) in zip(stops, stops[1:]):
            if use <= high:
                part = (use - low) / (high - low)
                return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
        return stops[-1][1]

    gap = 4
    scale = args.scale
    width = (2 * columns + gap) * scale
    lines = []
    worst = {}
    for row in reversed(range(rows)):
        line = bytearray()
        for key in ("h", "v"):
            for column in range(columns):
                room = capacity[key][column][row] * (1 - RESERVE)
                use = demand[key].get((column, row), 0.0) / room if room > 0.5 else 0.0
                if room > 0.5 and not blocked[column][row]:
                    worst[key] = max(worst.get(key, 0.0), use)
                line += (bytes((90, 90, 90)) if blocked[column][row] and use == 0 else bytes(colour(use))) * scale
            if key == "h":
                line += bytes((0, 0, 0)) * gap * scale
        lines.extend([b"\0" + bytes(line)] * scale)
    raw = b"".join(lines)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, rows * scale, 8, 2, 0, 0, 0)) \
        + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(args.out).write_bytes(png)
    print(f"{args.out}: {columns} x {rows} bins of {args.bin} um, most used bin after the reserve: "
          f"horizontal {100 * worst.get('h', 0):.0f}%, vertical {100 * worst.get('v', 0):.0f}%")


if __name__ == "__main__":
    main()
