#!/usr/bin/env python3
import argparse
import hashlib
import sys
from collections import Counter

import klayout.db as db

from spare_reach import read_components

# Metal and via layers from M1 up with their datatypes, from the kit's KLayout/asap7.lyp
METAL = (0, 2, 3, 4, 251)  # drawing, label, net, blockage, pin
VIA = (0, 4, 251)  # drawing, blockage, pin
ROUTING_LAYERS = (
    ("M1", 19, METAL), ("V1", 21, VIA), ("M2", 20, METAL), ("V2", 25, VIA), ("M3", 30, METAL),
    ("V3", 35, VIA), ("M4", 40, METAL), ("V4", 45, VIA), ("M5", 50, METAL), ("V5", 55, VIA),
    ("M6", 60, METAL), ("V6", 65, VIA), ("M7", 70, METAL), ("V7", 75, VIA), ("M8", 80, METAL),
    ("V8", 85, VIA), ("M9", 90, METAL), ("V9", 95, VIA),
)
ROUTING = {(number, datatype) for _, number, datatypes in ROUTING_LAYERS for datatype in datatypes}
SHOWN = 5


def layer_names(keys):
    return " ".join(f"{number}/{datatype}" for number, datatype in keys)


def report(title, summary, differences):
    print(f"{title}: {summary}: {'FAIL' if differences else 'ok'}")
    for line in differences[:SHOWN]:
        print(f"    {line}")
    if len(differences) > SHOWN:
        print(f"    and {len(differences) - SHOWN} more")
    return bool(differences)


# DEF
def compare_components(before_path, after_path):
    (before_units, before), (after_units, after) = read_components(before_path), read_components(after_path)
    if before_units != after_units:
        raise ValueError(f"DEF units differ, {before_units} before and {after_units} after")
    old = {name: tuple(rest) for name, *rest in before}
    new = {name: tuple(rest) for name, *rest in after}
    if len(old) != len(before) or len(new) != len(after):
        raise ValueError("a component name is repeated in a DEF")
    differences = [f"{name} removed" for name in sorted(old.keys() - new.keys())]
    differences += [f"{name} added" for name in sorted(new.keys() - old.keys())]
    differences += [f"{name} was {' '.join(map(str, old[name]))}, is {' '.join(map(str, new[name]))}"
                    for name in sorted(old.keys() & new.keys()) if old[name] != new[name]]
    return report("components", f"{len(before)} before, {len(after)} after, {len(differences)} differ", differences)


# GDS
def read_gds(path, top):
    layout = db.Layout()
    layout.read(path)
    if layout.cell(top) is None:
        raise ValueError(f"{path} has no cell {top}")
    layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
              for index in layout.layer_indexes()}
    return layout, layers


def outline(shape):
    if shape.is_text():
        return f"text {shape.text}"
    polygon = shape.polygon
    return str(polygon) if polygon is not None else str(shape)


def shape_hashes(layers, cell, keep=lambda key: True):
    hashes = {}
    for key, index in layers.items():
        if keep(key) and not cell.shapes(index).is_empty():
            drawn = sorted(outline(shape) for shape in cell.shapes(index).each())
            hashes[key] = hashlib.sha1("\n".join(drawn).encode()).hexdigest()
    return hashes


def references(cell, names, skip=frozenset()):
    found = Counter()
    for instance in cell.each_inst():
        name = names[instance.cell_index]
        if name not in skip:
            array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
            found[name, str(instance.cplx_trans), array] += 1
    return found


# Via cells draw only metal and vias and are placed by the router, so their references may change.
def via_cells(layout, layers):
    routing = [index for key, index in layers.items() if key in ROUTING]
    others = [index for key, index in layers.items() if key not in ROUTING]
    return {cell.name for cell in layout.each_cell()
            if cell.child_instances() == 0
            and any(not cell.shapes(index).is_empty() for index in routing)
            and all(cell.shapes(index).is_empty() for index in others)}


def reference_differences(before, after):
    differences = [f"{name} at {trans}{' array ' + str(array) if array else ''} only before"
                   for name, trans, array in sorted(before - after)]
    return differences + [f"{name} at {trans}{' array ' + str(array) if array else ''} only after"
                          for name, trans, array in sorted(after - before)]


def compare_gds(before_path, after_path, top):
    (before, before_layers), (after, after_layers) = read_gds(before_path, top), read_gds(after_path, top)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise ValueError(f"GDS units differ, {before.dbu} um before and {after.dbu} um after")
    before_names = {cell.cell_index(): cell.name for cell in before.each_cell()}
    after_names = {cell.cell_index(): cell.name for cell in after.each_cell()}
    before_vias, after_vias = via_cells(before, before_layers), via_cells(after, after_layers)
    others = (set(before_names.values()) - before_vias) | (set(after_names.values()) - after_vias)
    vias = (before_vias | after_vias) - others
    failed = False

    # REFERENCES FROM THE TOP CELL
    old = references(before.cell(top), before_names, vias)
    new = references(after.cell(top), after_names, vias)
    failed |= report("top references", f"{sum(old.values())} before, {sum(new.values())} after, "
                     "via cells left out", reference_differences(old, new))

    # CELLS BELOW THE TOP
    differences = []
    names = (set(before_names.values()) | set(after_names.values())) - vias - {top}
    for name in sorted(names):
        old_cell, new_cell = before.cell(name), after.cell(name)
        if old_cell is None or new_cell is None:
            differences.append(f"{name} only {'after' if old_cell is None else 'before'}")
            continue
        old_hashes = shape_hashes(before_layers, old_cell)
        new_hashes = shape_hashes(after_layers, new_cell)
        layers = sorted(key for key in old_hashes.keys() | new_hashes.keys()
                        if old_hashes.get(key) != new_hashes.get(key))
        if layers:
            differences.append(f"{name} differs on {layer_names(layers)}")
        if references(old_cell, before_names) != references(new_cell, after_names):
            differences.append(f"{name} places other cells")
    failed |= report("cells", f"{len(names)} compared on every layer, {len(vias)} via cells left out", differences)

    # TOP CELL SHAPES BELOW M1
    # Every layer outside the routing table is compared, not only those the cells draw, so the die area and the
    # placement blockages and regions that the DEF reader puts on layers of its own are held too.
    old_hashes = shape_hashes(before_layers, before.cell(top), lambda key: key not in ROUTING)
    new_hashes = shape_hashes(after_layers, after.cell(top), lambda key: key not in ROUTING)
    layers = sorted(old_hashes.keys() | new_hashes.keys())
    differences = [f"{layer_names([key])} differs" for key in layers if old_hashes.get(key) != new_hashes.get(key)]
    failed |= report("top shapes", f"{len(layers)} layers outside metal and vias from M1 up ({layer_names(layers)})",
                     differences)
    return failed


def main():
    parser = argparse.ArgumentParser(description="Check that a metal-only change keeps the base layers")
    parser.add_argument("--def-before", required=True)
    parser.add_argument("--def-after", required=True)
    parser.add_argument("--gds-before", required=True)
    parser.add_argument("--gds-after", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        failed = compare_components(args.def_before, args.def_after)
        failed |= compare_gds(args.gds_before, args.gds_after, args.top)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"BASE LAYERS FAIL: {error}")
        return 1
    print(f"BASE LAYERS {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
