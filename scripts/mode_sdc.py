import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

SOURCE_LINE = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$", re.M)
AT_MEAN = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
LEFT_OVER = re.compile(r"^[^#\n]*(at_mean_arrival|mean_clock_arrival|\bsource\s)", re.M)


def read_resolved(names):
    pins = {}
    for name in names:
        with open(name, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                pins[(row["mode"], row["clock"])] = row["reference_pin"]
    return pins


def resolve(text, mode, pins, where):
    # The clock and reference pin that at_mean_arrival gave on the signed-off layout, written out
    def words(match):
        clock = match.group(1)
        if (mode, clock) not in pins:
            sys.exit(f"{where}: no reference pin of {clock} in mode {mode}")
        return f"[list -clock {clock} -reference_pin [get_pins {{{pins[(mode, clock)]}}}]]"

    text = SOURCE_LINE.sub("", text)
    text = AT_MEAN.sub(words, text)
    left = LEFT_OVER.search(text)
    if left:
        line = text.count("\n", 0, left.start()) + 1
        sys.exit(f"{where}: line {line} still needs the sign-off command's procedures ({left.group(1).strip()})")
    return text


def write(args):
    with open(args.config, "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    names = [mode["name"] for mode in modes]
    missing = [name for name in args.mode if name not in names]
    if missing:
        sys.exit(f"{args.config} has no mode {', '.join(missing)}")
    pins = read_resolved(args.resolved)

    # Sign-off sets SIGNOFF_MODE before it reads a mode's files, and each copy sets it in its first line
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for mode in modes:
        parts = [f"set ::SIGNOFF_MODE {mode['name']}\n"]
        if args.resolved:
            parts.append("# Port delays count from each clock's reference pin, the register nearest the mean clock arrival\n"
                         "# at both corners of the signed-off layout\n")
        for name in mode.get("sdc", []):
            text = Path(name).read_text()
            if args.resolved:
                text = resolve(text, mode["name"], pins, name)
            parts.append(text)
        if len(parts) == 1:
            sys.exit(f"{args.config}: mode {mode['name']} names no SDC")
        target = out / f"{args.level}_{mode['name']}.sdc"
        target.write_text("".join(parts))
        print(f"{target}: mode {mode['name']} from {', '.join(mode['sdc'])}")


def pick(args):
    # The register nearest the mean at every corner, as at_mean_arrival takes it with all corners loaded
    means, arrivals, picks, corners, modes = {}, {}, {}, [], set()
    for name in args.tables:
        with open(name, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                key = (row["mode"], row["clock"])
                modes.add(row["mode"])
                if row["corner"] not in corners:
                    corners.append(row["corner"])
                if row["kind"] == "mean":
                    means.setdefault(key, {})[row["corner"]] = float(row["arrival_ps"])
                elif row["kind"] == "pick":
                    picks.setdefault(key, {})[row["corner"]] = row["pin"]
                else:
                    arrivals.setdefault(key, {}).setdefault(row["pin"], {})[row["corner"]] = float(row["arrival_ps"])
    if len(modes) != 1 or len(corners) < 2:
        sys.exit(f"pick wants one mode at two corners or more, not modes {sorted(modes)} at {corners}")
    with open(args.out, "w") as out:
        columns = ["mode", "clock", "reference_pin"]
        for corner in corners:
            columns += [f"mean_{corner}_ps", f"pin_{corner}_ps", f"alone_{corner}"]
        out.write("\t".join(columns) + "\n")
        for key in sorted(means):
            if set(means[key]) != set(corners):
                sys.exit(f"clock {key[1]} in mode {key[0]} lacks a corner")
            ranked = sorted((max(abs(times[corner] - means[key][corner]) for corner in corners), pin)
                            for pin, times in arrivals.get(key, {}).items() if set(times) == set(corners))
            if not ranked:
                sys.exit(f"clock {key[1]} in mode {key[0]} has no register timed at every corner")
            offset, pin = ranked[0]
            row = [key[0], key[1], pin]
            for corner in corners:
                row += [f"{means[key][corner]:.1f}", f"{arrivals[key][pin][corner]:.1f}", picks[key][corner]]
            out.write("\t".join(row) + "\n")
            print(f"{key[0]} {key[1]}: {pin}, at most {offset:.2f} ps from the mean at {', '.join(corners)}")
    return 0


def read_slacks(name):
    with open(name, newline="") as handle:
        return {row["port"]: (row["setup_ps"], row["hold_ps"]) for row in csv.DictReader(handle, delimiter="\t")}


def compare(args):
    # Each pair is the project's SDC and its handed-off copy, timed on the same layout, mode and corner
    failed = False
    for reference_name, copy_name in zip(args.files[0::2], args.files[1::2]):
        reference = read_slacks(reference_name)
        copy = read_slacks(copy_name)
        timed = [port for port, (setup, _) in reference.items() if setup != "-"]
        if not timed:
            print(f"{reference_name}: no timed port")
            failed = True
            continue
        worst = 0.0
        for port in sorted(set(reference) | set(copy)):
            if port not in reference or port not in copy:
                print(f"{copy_name}: port {port} is in one table only")
                failed = True
                continue
            for check, ours, theirs in zip(("setup", "hold"), reference[port], copy[port]):
                if (ours == "-") != (theirs == "-"):
                    print(f"{copy_name}: {check} of {port} timed in one SDC only ({ours} against {theirs})")
                    failed = True
                elif ours != "-":
                    gap = abs(float(ours) - float(theirs))
                    worst = max(worst, gap)
                    if gap > args.tolerance:
                        print(f"{copy_name}: {check} of {port} {theirs} ps against {ours} ps")
                        failed = True
        print(f"{copy_name}: {len(timed)} timed ports, largest difference {worst:.2f} ps")
    if len(args.files) % 2:
        print("compare takes pairs of tables")
        failed = True
    print(f"handed-off constraints {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Write one SDC for each mode of a sign-off configuration")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("config", help="sign-off configuration with its [[mode]] entries")
    writer.add_argument("level")
    writer.add_argument("out", help="folder for LEVEL_MODE.sdc")
    writer.add_argument("--mode", action="append", default=[], help="mode that must be there")
    writer.add_argument("--resolved", action="append", default=[], help="table of reference pins by mode and clock")
    chooser = commands.add_parser("pick")
    chooser.add_argument("--out", required=True)
    chooser.add_argument("tables", nargs="+", help="clock arrivals of one mode, one table a corner")
    checker = commands.add_parser("compare")
    checker.add_argument("--tolerance", type=float, required=True, help="largest slack difference, ps")
    checker.add_argument("files", nargs="+", help="pairs of port slack tables: project SDC, handed-off SDC")
    args = parser.parse_args()
    if args.command == "write":
        write(args)
        return 0
    if args.command == "pick":
        return pick(args)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
