import argparse
import gzip
import re
import sys
from pathlib import Path

SPARE_TYPES = ["INVx2", "INVx4", "BUFx2", "BUFx4", "NAND2x1", "NOR2x1", "AO21x1", "AO22x1", "OA21x2",
               "XOR2x1", "XNOR2x1", "TIEHIx1", "TIELOx1"]
SUFFIX = "_ASAP7_75t_L"
FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA"]
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def cell_groups(text, names):
    groups = {}
    for match in CELL.finditer(text):
        if match.group(1) not in names:
            continue
        depth, end = 0, match.start()
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        groups[match.group(1)] = text[match.start():end + 1]
    return groups


def main():
    parser = argparse.ArgumentParser(description="Liberty of the spare cell types alone")
    parser.add_argument("output", type=Path)
    parser.add_argument("--lib-dir", type=Path, default=Path("/opt/orfs/flow/platforms/asap7/lib/NLDM"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--leave-out", nargs="*", default=[], help="masters that the mapping may not use")
    args = parser.parse_args()
    types = [name for name in SPARE_TYPES if name + SUFFIX not in args.leave_out]

    # HEADER AND CELLS
    header, cells = None, {}
    for family in FAMILIES:
        paths = sorted(args.lib_dir.glob(f"asap7sc7p5t_{family}_LVT_{args.corner}_nldm_*.lib*"))
        if len(paths) != 1:
            sys.exit(f"expected one {family} LVT {args.corner} library in {args.lib_dir}, found {len(paths)}")
        text = read_text(paths[0])
        if header is None:
            header = text[:CELL.search(text).start()]
        groups = cell_groups(text, {name + SUFFIX for name in types})
        cells.update({name: groups[name + SUFFIX] for name in types if name + SUFFIX in groups})

    missing = [name for name in types if name not in cells]
    if missing:
        sys.exit(f"spare types not found in the {args.corner} LVT libraries: {' '.join(missing)}")

    header = re.sub(r"library\s*\(\s*\w+\s*\)", f"library (eco_spares_{args.corner})", header, count=1)
    body = "\n".join(cells[name] for name in types)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(f"{header}{body}\n}}\n")
    print(f"{args.output}: {len(cells)} spare types")


if __name__ == "__main__":
    main()
