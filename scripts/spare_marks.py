#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(spare_(\d{3})_\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="ImageMagick draw primitives that mark the spare clusters")
    parser.add_argument("def_file")
    parser.add_argument("--width", type=int, required=True, help="picture width in pixels, over the die")
    args = parser.parse_args()

    units, die, clusters = None, None, defaultdict(list)
    with open(args.def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            else:
                found = COMPONENT.match(line)
                if found:
                    clusters[found.group(2)].append((int(found.group(3)), int(found.group(4))))
    if units is None or die is None or not clusters:
        raise SystemExit(f"{args.def_file}: no units, die area or spare cells")

    # BOXES
    # Each cluster is drawn as a box around its cells' origins, at least
    # eight pixels wide so that it shows at any scale.
    scale = args.width / die[0]
    height = die[1] * scale
    for cells in clusters.values():
        xs = [x * scale for x, _ in cells]
        ys = [height - y * scale for _, y in cells]
        x0, x1 = min(xs) - 4, max(xs) + 4
        y0, y1 = min(ys) - 4, max(ys) + 4
        print(f"rectangle {x0:.0f},{y0:.0f} {x1:.0f},{y1:.0f}")


if __name__ == "__main__":
    main()
