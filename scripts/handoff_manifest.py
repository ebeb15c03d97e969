import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def main():
    parser = argparse.ArgumentParser(description="List a hand-off folder's files with size, sha256 and commit")
    parser.add_argument("manifest")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # The folder must hold the listed files and nothing else
    manifest = Path(args.manifest)
    folder = manifest.parent
    files = sorted({Path(name) for name in args.files})
    outside = [str(path) for path in files if path.parent != folder]
    if outside:
        sys.exit(f"not in {folder}: {', '.join(outside)}")
    present = {path for path in folder.iterdir() if path != manifest}
    stray = sorted(str(path) for path in present - set(files))
    missing = sorted(str(path) for path in set(files) - present)
    if stray or missing:
        sys.exit(f"{folder}: " + "; ".join(
            part for part in (f"missing {', '.join(missing)}" if missing else "",
                              f"not part of the hand-off {', '.join(stray)}" if stray else "") if part))

    revision = commit()
    with open(manifest, "w") as handle:
        handle.write("file\tbytes\tsha256\tcommit\n")
        for path in files:
            handle.write(f"{path.name}\t{path.stat().st_size}\t{sha256(path)}\t{revision}\n")
    print(f"{manifest}: {len(files)} files, commit {revision}")


if __name__ == "__main__":
    main()
