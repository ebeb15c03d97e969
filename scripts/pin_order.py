import argparse
import csv
import re
import sys

EDGES = ("north", "east", "south", "west")


# DEF PINS
def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if area is None:
        sys.exit(f"{path}: no rectangular DIEAREA")
    die = [int(value) for value in area.groups()]
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        sys.exit(f"{path}: no PINS section")

    pins = []
    for entry in section.group(2).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if name is None:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if layer is None or place is None:
            sys.exit(f"{path}: pin {name.group(1)} is not placed")
        pins.append({
            "port": name.group(1),
            "direction": direction.group(1).lower() if direction else "",
            "layer": layer.group(1),
            "x": int(place.group(1)),
            "y": int(place.group(2)),
        })
    declared = int(section.group(1))
    return pins, die, units, declared


# EDGES
# Each pin goes to the die edge nearest its place. North and south run west to
# east, east and west run south to north.
def edge_of(pin, die):
    x0, y0, x1, y1 = die
    gaps = {"north": y1 - pin["y"], "east": x1 - pin["x"], "south": pin["y"] - y0, "west": pin["x"] - x0}
    return min(EDGES, key=lambda edge: gaps[edge])


def main():
    parser = argparse.ArgumentParser(description="Write a level's signal pins in order along each edge")
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    pins, die, units, declared = read_pins(args.def_file)
    if not pins:
        sys.exit(f"{args.def_file}: no signal pins")
    for pin in pins:
        pin["edge"] = edge_of(pin, die)
    along = {"north": "x", "south": "x", "east": "y", "west": "y"}
    pins.sort(key=lambda pin: (EDGES.index(pin["edge"]), pin[along[pin["edge"]]], pin["port"]))

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "order", "port", "direction", "layer", "x_um", "y_um"])
        order = {}
        for pin in pins:
            order[pin["edge"]] = order.get(pin["edge"], 0) + 1
            writer.writerow([pin["edge"], order[pin["edge"]], pin["port"], pin["direction"], pin["layer"],
                             f"{pin['x'] / units:.3f}", f"{pin['y'] / units:.3f}"])
    counts = ", ".join(f"{order.get(edge, 0)} {edge}" for edge in EDGES)
    print(f"{args.out}: {len(pins)} signal pins of {declared} ({counts})")


if __name__ == "__main__":
    main()
