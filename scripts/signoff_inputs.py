import argparse
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Check that a sign-off run read the files that are handed off, as they are now")
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--as", dest="moved", action="append", default=[], metavar="READ=NOW",
                        help="a file that the run read under one path and that now lies under another")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    inputs = report.get("inputs") or {}
    if not inputs:
        sys.exit(f"{args.report} lists no inputs")
    moved = dict(pair.split("=", 1) for pair in args.moved)
    unknown = sorted(set(moved) - set(inputs))
    if unknown:
        sys.exit(f"{args.report} has no input {unknown[0]}")

    # Every file that the run read must be unchanged, or the parasitics and reports describe another design
    changed = []
    for path, digest in sorted(inputs.items()):
        now = moved.get(path, path)
        try:
            same = sha256(now) == digest
        except OSError:
            changed.append(f"{now} is missing")
            continue
        if not same:
            changed.append(f"{now} differs from what the run read")
    print(f"{args.report}: verdict {report.get('verdict')}, {len(inputs)} inputs, {len(changed)} changed since")
    for line in changed:
        print(f"  {line}")
    sys.exit(1 if changed else 0)


if __name__ == "__main__":
    main()
