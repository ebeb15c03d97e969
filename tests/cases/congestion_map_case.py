#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# A 20 x 20 um die in 2 um bins with 50 nets on M4 along the row of bins from y 4 to 6 um.
# A bin takes 2000/36 + 2000/48 + 2000/64 = 128.5 horizontal tracks, 96.4 after the 25%
# reserve, so the row is at 50/96.4 = 52%. A macro over the east half that blocks M4 leaves
# 2000/36 + 2000/64 = 86.8 tracks, 65.1 after the reserve, where the row is at 77%.
LEF = """VERSION 5.8 ;
MACRO BLOCK_M4
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  OBS
    LAYER M4 ;
      RECT 0 0 10 20 ;
  END
END BLOCK_M4
END LIBRARY
"""


def design(with_macro):
    tracks = [f"TRACKS {axis} 0 DO 600 STEP {pitch} LAYER {layer} ;"
              for layer, pitch, axis in (("M2", 36, "Y"), ("M3", 36, "X"), ("M4", 48, "Y"),
                                         ("M5", 48, "X"), ("M6", 64, "Y"), ("M7", 64, "X"))]
    components = ["COMPONENTS 1 ;", "    - u_block BLOCK_M4 + FIXED ( 10000 0 ) N ;", "END COMPONENTS"] \
        if with_macro else ["COMPONENTS 1 ;", "    - u_block BLOCK_M4 + FIXED ( 30000 30000 ) N ;", "END COMPONENTS"]
    return "\n".join(["VERSION 5.8 ;", "DESIGN map_case ;", "UNITS DISTANCE MICRONS 1000 ;",
                      "DIEAREA ( 0 0 ) ( 20000 20000 ) ;", *tracks, *components, "END DESIGN", ""])


def guides(garbled=False):
    lines = []
    for index in range(50):
        lines += [f"net{index}", "(", "0 4000 20000 4570 M4", ")"]
    if garbled:
        lines.insert(3, "0 4000 20000 M4")
    return "\n".join(lines) + "\n"


# Name, macro, garbled guide, guide present, exit code, and the text the output must hold
CASES = [
    ("open_row", False, False, True, 0, "horizontal 52%"),
    ("row_under_macro", True, False, True, 0, "horizontal 77%"),
    ("garbled_guide", False, True, True, 1, "unparsed line"),
    ("guide_missing", False, False, False, 1, "No such file"),
]


def main():
    parser = argparse.ArgumentParser(description="Congestion map of a small route, counted by hand.")
    parser.add_argument("--work", required=True, help="build folder for the cases")
    args = parser.parse_args()

    failed = 0
    for name, macro, garbled, present, expected, text in CASES:
        folder = Path(args.work) / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "block.lef").write_text(LEF)
        (folder / "placed.def").write_text(design(macro))
        guide = folder / "route.guide"
        guide.unlink(missing_ok=True)
        if present:
            guide.write_text(guides(garbled))
        command = [sys.executable, str(ROOT / "scripts/congestion_map.py"), "--def", str(folder / "placed.def"),
                   "--guide", str(guide), "--lef", str(folder / "block.lef"), "--out", str(folder / "map.png")]
        run = subprocess.run(command, capture_output=True, text=True)
        output = run.stdout + run.stderr
        (folder / "map.log").write_text(output)
        picture = not expected and (folder / "map.png").read_bytes()[:4] == b"\x89PNG"
        good = run.returncode == expected and text in output and (picture or expected)
        failed += not good
        print(f"{'ok  ' if good else 'BAD '} {name}: exit {run.returncode}, {output.strip().splitlines()[-1] if output.strip() else 'no output'}")
    print(f"{len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
