import re
import sys
from pathlib import Path

BUMP_PITCH = 50000
RAIL_OFFSET = 25000
PAD = 16000
PAD_STEPS = (-6000, -3000, 0, 3000, 6000)
NETS = ("VDD", "VSS")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
NET = re.compile(r"^\s*- (\S+)")
STRAP = re.compile(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)")


def read_straps(path):
    die = None
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    for line in Path(path).read_text().splitlines():
        if match := DIE.match(line):
            die = [int(value) for value in match.groups()]
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special and (match := NET.match(line)):
            net = match.group(1)
        elif in_special and net in straps and (match := STRAP.search(line)):
            width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                sys.exit(f"feed_points.py: {net} has an M9 strap that is not upright at y {y1}")
            straps[net].append((int(x1), min(int(y1), int(y2)), max(int(y1), int(y2)), int(width)))
    if die is None:
        sys.exit(f"feed_points.py: {path} has no DIEAREA")
    for net in NETS:
        if not straps[net]:
            sys.exit(f"feed_points.py: {path} has no M9 strap on {net}")
    return die, straps


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: feed_points.py DESIGN.def")
    die, straps = read_straps(sys.argv[1])

    # Bump rows, centred on the die
    bottom, top = die[1], die[3]
    count = (top - bottom) // BUMP_PITCH
    first = bottom + (top - bottom - (count - 1) * BUMP_PITCH) // 2
    rows = [first + index * BUMP_PITCH for index in range(count)]

    # Bump columns, centred on the die, the two rails in turn
    left, right = die[0], die[2]
    count = (right - left) // RAIL_OFFSET
    first = left + (right - left - (count - 1) * RAIL_OFFSET) // 2
    columns = {net: [] for net in NETS}
    for index in range(count):
        columns[NETS[index % 2]].append(first + index * RAIL_OFFSET)

    # Points every 3 um along each of the rail's straps under a pad, so that
    # the pad feeds the straps over its whole length
    for net in NETS:
        print(f"sources.{net} = [")
        for column in columns[net]:
            under = [x for x, low, high, width in sorted(straps[net])
                     if abs(x - column) + width // 2 <= PAD // 2 and all(low <= y + step <= high for y in rows for step in PAD_STEPS)]
            if not under:
                sys.exit(f"feed_points.py: no {net} strap lies under the pad at x {column / 1000:g}")
            points = [f'["M9", {x / 1000:g}, {(y + step) / 1000:g}]'
                      for x in under for y in rows for step in PAD_STEPS]
            print("  " + ", ".join(points) + ",")
        print("]")


if __name__ == "__main__":
    main()
