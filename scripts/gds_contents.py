import argparse
import collections
import re
import sys

import klayout.db as db

SKIP = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


# NETLISTS
# Instances of each module by master
def netlist_counts(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S):
            counts = collections.Counter()
            for line in match.group(2).splitlines():
                instance = re.match(r"\s*([A-Za-z_]\w*)\s+\S+\s*\(", line)
                if instance and instance.group(1) not in SKIP:
                    counts[instance.group(1)] += 1
            modules[match.group(1)] = counts
    return modules


def flat_count(modules, module, cell, memo):
    key = (module, cell)
    if key not in memo:
        counts = modules.get(module, {})
        memo[key] = counts.get(cell, 0) + sum(
            number * flat_count(modules, child, cell, memo)
            for child, number in counts.items() if child in modules and child != cell)
    return memo[key]


# GDS
def placements(layout, cell_index, memo):
    """Placements of every cell below the given one, arrays counted in full."""
    if cell_index not in memo:
        found = collections.Counter()
        for instance in layout.cell(cell_index).each_inst():
            number = instance.cell_inst.size()
            found[instance.cell_index] += number
            for child, count in placements(layout, instance.cell_index, memo).items():
                found[child] += number * count
        memo[cell_index] = found
    return memo[cell_index]


def shapes(layout, cell_index, memo, repeats):
    """Distinct shapes on each layer of a cell with everything below it. A shape drawn twice at one place in a cell
    counts once, and the repeats are counted apart."""
    if cell_index not in memo:
        cell = layout.cell(cell_index)
        found = collections.Counter()
        for layer in layout.layer_indexes():
            drawn = [str(shape) for shape in cell.shapes(layer).each()]
            distinct = len(set(drawn))
            if distinct:
                found[str(layout.get_info(layer))] += distinct
                repeats[cell.name] += len(drawn) - distinct
        for instance in cell.each_inst():
            number = instance.cell_inst.size()
            for layer, count in shapes(layout, instance.cell_index, memo, repeats).items():
                found[layer] += number * count
        memo[cell_index] = found
    return memo[cell_index]


def main():
    parser = argparse.ArgumentParser(description="Check that a merged GDS holds its blocks and macros")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlists that define the hierarchy")
    parser.add_argument("--cell", action="append", required=True, help="block or macro that must be placed")
    parser.add_argument("--black-box", action="append", default=[], help="macro that the kit gives no layout")
    parser.add_argument("--same-as", action="append", default=[], metavar="CELL=GDS",
                        help="cell whose shapes must equal those of the top cell of GDS")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.gds}: no cell {args.top}")

    modules = netlist_counts(args.netlist)
    if args.top not in modules:
        sys.exit(f"no netlist defines {args.top}")
    placed = placements(layout, top.cell_index(), {})
    shape_memo = {}
    repeats = collections.Counter()
    failed = 0

    # PLACEMENTS AND CONTENTS
    for name in args.cell:
        expected = flat_count(modules, args.top, name, {})
        cell = layout.cell(name)
        found = placed.get(cell.cell_index(), 0) if cell else 0
        count = sum(shapes(layout, cell.cell_index(), shape_memo, repeats).values()) if cell else 0
        problems = []
        if expected == 0:
            problems.append("not in the netlists")
        if found != expected:
            problems.append(f"placed {found} times, the netlists have {expected}")
        if count == 0 and name not in args.black_box:
            problems.append("holds no shapes")
        note = " (no layout in the kit)" if count == 0 and name in args.black_box else ""
        print(f"{name:<20} placed {found:>4}  netlists {expected:>4}  shapes {count:>9}{note}  "
              f"{'FAIL: ' + ', '.join(problems) if problems else 'ok'}")
        failed += bool(problems)

    # BLOCKS AGAINST THEIR OWN GDS
    for pair in args.same_as:
        name, path = pair.split("=", 1)
        own = db.Layout()
        own.read(path)
        merged = layout.cell(name)
        own_top = own.cell(name)
        if merged is None or own_top is None:
            print(f"{name:<20} FAIL: missing in {args.gds if merged is None else path}")
            failed += 1
            continue
        left = shapes(layout, merged.cell_index(), shape_memo, repeats)
        right = shapes(own, own_top.cell_index(), {}, collections.Counter())
        differing = sorted(layer for layer in set(left) | set(right) if left[layer] != right[layer])
        print(f"{name:<20} {sum(left.values())} distinct shapes on {len(left)} layers against {path}: "
              f"{'FAIL: layers ' + ', '.join(differing[:5]) + ' differ' if differing else 'same'}")
        failed += bool(differing)

    # Repeated shapes change no geometry, so they are told but not failed
    if sum(repeats.values()):
        cells = ", ".join(name for name, _ in repeats.most_common(3))
        print(f"note: {sum(repeats.values())} shapes repeated at the same place in {len(+repeats)} cells, such as {cells}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
