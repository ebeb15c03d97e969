import argparse
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write one SDC for each mode of a sign-off configuration")
    parser.add_argument("config", help="sign-off configuration with its [[mode]] entries")
    parser.add_argument("level")
    parser.add_argument("out", help="folder for LEVEL_MODE.sdc")
    parser.add_argument("--mode", action="append", default=[], help="mode that must be there")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    names = [mode["name"] for mode in modes]
    missing = [name for name in args.mode if name not in names]
    if missing:
        sys.exit(f"{args.config} has no mode {', '.join(missing)}")

    # Sign-off sets SIGNOFF_MODE before it reads a mode's files, and each copy sets it in its first line
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for mode in modes:
        parts = [f"set ::SIGNOFF_MODE {mode['name']}\n"]
        for name in mode.get("sdc", []):
            parts.append(Path(name).read_text())
        if len(parts) == 1:
            sys.exit(f"{args.config}: mode {mode['name']} names no SDC")
        target = out / f"{args.level}_{mode['name']}.sdc"
        target.write_text("".join(parts))
        print(f"{target}: mode {mode['name']} from {', '.join(mode['sdc'])}")


if __name__ == "__main__":
    main()
