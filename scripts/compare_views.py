import argparse
import csv
import re
import sys


# WRAPPER
# The view is timed as a parent times it, as one instance under a module with the level's ports.
def write_wrapper(netlist, cell, out):
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(rf"\bmodule\s+{re.escape(cell)}\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{netlist} has no module {cell}")
    ports = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():]
    declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", body, re.M)
    if len(declarations) < len(ports) or not all(ports):
        sys.exit(f"{netlist}: ports of {cell} not understood")
    with open(out, "w") as handle:
        handle.write(f"module {cell}_view ({', '.join(ports)});\n")
        for declaration in declarations:
            handle.write(f"  {declaration}\n")
        connections = ",\n    ".join(f".{port}({port})" for port in ports)
        handle.write(f"  {cell} u_view (\n    {connections});\nendmodule\n")


# COMPARISON
def figures(path):
    try:
        with open(path) as handle:
            found = {
                (row["port"], row["check"], row["clock"]): float(row["ps"])
                for row in csv.DictReader(handle, delimiter="\t")
            }
    except OSError as error:
        sys.exit(f"cannot read the figures: {error}")
    if not found:
        sys.exit(f"{path} holds no figures")
    return found


def group_of(port, prefixes):
    for prefix in prefixes:
        if port.startswith(prefix):
            return prefix
    return port.split("[")[0]


def compare(corner, view, routed, prefixes, tolerance):
    rows = {}
    for key in sorted(set(view) | set(routed)):
        port, check, clock = key
        row = rows.setdefault((group_of(port, prefixes), check, clock), {
            "ports": 0, "view": None, "routed": None, "difference": 0.0, "worst": "", "missing": [],
        })
        row["ports"] += 1
        if key not in view or key not in routed:
            row["missing"].append(f"{port} in the {'view' if key not in view else 'layout'}")
            continue
        pick = min if check in ("early", "through_early") else max
        row["view"] = view[key] if row["view"] is None else pick(row["view"], view[key])
        row["routed"] = routed[key] if row["routed"] is None else pick(row["routed"], routed[key])
        difference = view[key] - routed[key]
        if abs(difference) >= abs(row["difference"]):
            row["difference"] = difference
            row["worst"] = port

    failed = 0
    for (group, check, clock), row in sorted(rows.items()):
        bad = abs(row["difference"]) > tolerance or row["missing"]
        failed += bool(bad)
        view_text = "-" if row["view"] is None else f"{row['view']:.1f}"
        routed_text = "-" if row["routed"] is None else f"{row['routed']:.1f}"
        print(f"{corner:<6} {group:<9} {check:<13} {clock:<7} {row['ports']:>5} {view_text:>8} {routed_text:>8} "
              f"{row['difference']:>+7.1f}  {'FAIL' if bad else 'ok':<6} {row['worst']}")
        for text in row["missing"][:5]:
            print(f"       no figure for {text}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Compare a level's timing views with its routed layout")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write a module that holds the view as one instance")
    wrapper.add_argument("netlist")
    wrapper.add_argument("cell")
    wrapper.add_argument("out")
    table = commands.add_parser("compare", help="print the table and fail beyond the tolerance")
    table.add_argument("--cell", required=True)
    table.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "VIEW", "ROUTED"),
                       help="corner and the figures that compare_views.tcl wrote for the view and the layout")
    table.add_argument("--group", action="append", default=[], help="port name prefix that forms a group")
    table.add_argument("--tolerance", type=float, required=True, help="largest difference that passes, ps")
    args = parser.parse_args()

    if args.command == "wrapper":
        write_wrapper(args.netlist, args.cell, args.out)
        return

    print(f"{args.cell}: figures of the timing view against the routed layout in ps, tolerance {args.tolerance:.1f} ps")
    print("Inputs give setup and hold against the clock pin, or delay and setup under a path delay (max_delay).")
    print("Outputs give the late and early arrival from the clock edge, or the delay from an input (through_).")
    print(f"{'corner':<6} {'group':<9} {'check':<13} {'from':<7} {'ports':>5} {'view':>8} {'routed':>8} "
          f"{'diff':>7}  result worst port")
    failed = 0
    for corner, view_path, routed_path in args.corner:
        failed += compare(corner, figures(view_path), figures(routed_path), args.group, args.tolerance)
    print(f"{failed} rows beyond the tolerance or without a figure on one side")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
