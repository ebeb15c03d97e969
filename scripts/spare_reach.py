#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

KINDS = {
    "inv2": "INVx2", "inv4": "INVx4", "buf2": "BUFx2", "buf4": "BUFx4",
    "nand2_1": "NAND2x1", "nand2_2": "NAND2x1", "nor2_1": "NOR2x1", "nor2_2": "NOR2x1",
    "ao21": "AO21x1", "oa21": "OA21x2", "xor2": "XOR2x1", "xnor2": "XNOR2x1", "ao22": "AO22x1",
    "flop_1": "SDFHx1", "flop_2": "SDFHx1", "tiehi": "TIEHIx1", "tielo": "TIELOx1",
}
OPTIONAL_KINDS = {"flop_pclk": "SDFHx1"}  # top clusters with APB registers in reach
SPARE_VT = "_ASAP7_75t_L"
SPARE = re.compile(r"^spare_(\d{3})_(\w+)$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NOT_PLACED_CELLS = ("TAPCELL", "FILLER", "DECAP")

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
SECTION = re.compile(r"^COMPONENTS (\d+) ;")
COMPONENT = re.compile(r"^- (\S+) (\S+)( .*)? ;$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")


# DEF
def read_components(path):
    """DEF units and the components as (name, master, status, x, y, orientation). Raises ValueError on
    anything that is not understood."""
    units = None
    count = None
    components = []
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if found := UNITS.match(text):
                units = int(found.group(1))
            elif found := SECTION.match(text):
                count = int(found.group(1))
                break
        if count is None:
            raise ValueError(f"{path}: no COMPONENTS section")
        for line in handle:
            text = line.strip()
            if text.startswith("END COMPONENTS"):
                break
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            found = COMPONENT.match(statement)
            if not found:
                raise ValueError(f"{path}: cannot read the component '{statement[:120]}'")
            placed = PLACEMENT.search(found.group(3) or "")
            if not placed:
                raise ValueError(f"{path}: component {found.group(1)} has no readable placement")
            status, x, y, orientation = placed.groups()
            components.append((found.group(1), found.group(2), status, int(x), int(y), orientation))
            statement = ""
        else:
            raise ValueError(f"{path}: no END COMPONENTS")
    if statement:
        raise ValueError(f"{path}: cannot read the component '{statement[:120]}'")
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS before COMPONENTS")
    if len(components) != count:
        raise ValueError(f"{path}: COMPONENTS says {count}, the section holds {len(components)}")
    return units, components


def listed(items, count=5):
    return "; ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


# REACH
def nearest_distances(cells, spares, reach):
    buckets = defaultdict(list)
    for x, y in spares:
        buckets[int(x // reach), int(y // reach)].append((x, y))
    for name, x, y in cells:
        column, row = int(x // reach), int(y // reach)
        best = min(((x - spare_x) ** 2 + (y - spare_y) ** 2
                    for step_x in (-1, 0, 1) for step_y in (-1, 0, 1)
                    for spare_x, spare_y in buckets.get((column + step_x, row + step_y), ())), default=math.inf)
        # Every spare within reach lies in the nine buckets around the cell, so only a cell that found
        # none there is measured against every spare.
        if best > reach * reach:
            best = min(((x - spare_x) ** 2 + (y - spare_y) ** 2 for spare_x, spare_y in spares), default=math.inf)
        yield name, math.sqrt(best)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a cell to a spare, um")
    parser.add_argument("--min-share", type=float, default=1.0, help="least share of spares in placed cells, %%")
    parser.add_argument("--max-share", type=float, default=3.0, help="largest share of spares in placed cells, %%")
    args = parser.parse_args()
    if args.reach <= 0:
        parser.error("--reach must be above 0")

    try:
        units, components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"SPARE REACH FAIL: {error}")
        return 1

    # SPARES AND PLACED CELLS
    wrong = []
    clusters = defaultdict(dict)
    kinds = Counter()
    cells = []
    for name, master, _, x, y, _ in components:
        if name.startswith("spare_"):
            found = SPARE.match(name)
            kind = found.group(2) if found else None
            expected = KINDS.get(kind) or OPTIONAL_KINDS.get(kind)
            kinds[kind] += 1
            if expected is None:
                wrong.append(f"{name} is not spare_CCC_KIND")
                continue
            members = clusters[found.group(1)]
            if master == expected + SPARE_VT:
                members[kind] = (x / units, y / units)
            else:
                wrong.append(f"{name} is {master}, not {expected}{SPARE_VT}")
        elif STANDARD_CELL.search(master) and not master.startswith(NOT_PLACED_CELLS):
            cells.append((name, x / units, y / units))

    spare_count = sum(kinds.values())
    placed = len(cells) + spare_count
    print(f"placed cells: {placed} ({len(components) - placed} taps, fillers, decaps and macros left out)")
    if not spare_count:
        print(f"SPARE REACH FAIL: {args.def_file} has no spare cells (spare_*)")
        return 1

    incomplete = {}
    for cluster, members in sorted(clusters.items()):
        lacking = [kind for kind in KINDS if kind not in members]
        if lacking:
            incomplete[cluster] = lacking
    share = 100.0 * spare_count / placed
    print(f"clusters: {len(clusters)}, {len(clusters) - len(incomplete)} complete")
    by_kind = ", ".join(f"{kind} {kinds[kind]}" for kind in (*KINDS, *OPTIONAL_KINDS) if kinds[kind])
    print(f"spares: {spare_count} ({by_kind})")
    print(f"share: {share:.2f}% of placed cells")

    # DISTANCES
    spares = [(x, y) for cluster, members in clusters.items() if cluster not in incomplete
              for x, y in members.values()]
    farthest, distance, beyond = None, -1.0, 0
    for name, nearest in nearest_distances(cells, spares, args.reach):
        if nearest > distance:
            farthest, distance = name, nearest
        beyond += nearest > args.reach
    if not spares:
        farthest = None
    print(f"farthest cell: {farthest} at {distance:.1f} um" if farthest else "farthest cell: none measured")

    # CHECKS
    lacking = [f"spare_{cluster} lacks {' '.join(missing)}" for cluster, missing in incomplete.items()]
    checks = [
        ("names and masters", not wrong, listed(wrong)),
        ("complete clusters", bool(clusters) and not incomplete, listed(lacking)),
        (f"share {args.min_share}% to {args.max_share}%", args.min_share <= share <= args.max_share, f"{share:.2f}%"),
        (f"reach {args.reach:g} um", farthest is not None and not beyond,
         f"{beyond} cells beyond, farthest {farthest} at {distance:.1f} um" if farthest
         else "no complete cluster" if not spares else "no cells besides spares"),
    ]
    for label, good, detail in checks:
        print(f"{label}: {'ok' if good else 'FAIL'}{', ' + detail if detail else ''}")
    failed = [label for label, good, _ in checks if not good]
    print(f"SPARE REACH {'FAIL: ' + ', '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
