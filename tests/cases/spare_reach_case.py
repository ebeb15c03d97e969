#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
UNITS = 1000
PITCH = 2.0
SIDE = 48
REACH = 40
CLUSTERS = ((24, 24), (72, 24), (24, 72), (72, 72))
LOGIC = ("INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_SL", "DFFHQNx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_L")
SPARES = (
    ("inv2", "INVx2"), ("inv4", "INVx4"), ("buf2", "BUFx2"), ("buf4", "BUFx4"),
    ("nand2_1", "NAND2x1"), ("nand2_2", "NAND2x1"), ("nor2_1", "NOR2x1"), ("nor2_2", "NOR2x1"),
    ("ao21", "AO21x1"), ("oa21", "OA21x2"), ("xor2", "XOR2x1"), ("xnor2", "XNOR2x1"), ("ao22", "AO22x1"),
    ("flop_1", "SDFHx1"), ("flop_2", "SDFHx1"), ("tiehi", "TIEHIx1"), ("tielo", "TIELOx1"),
)
PLACED_CELLS = SIDE * SIDE + len(CLUSTERS) * len(SPARES)


def component(name, master, x, y, status="PLACED", orientation="N"):
    return f"    - {name} {master} + {status} ( {round(x * UNITS)} {round(y * UNITS)} ) {orientation} ;"


# Logic on a square grid, a tap, a filler and a decap at the start of every row, one macro,
# and a cluster of spares in two rows at the middle of each quarter.
def design(drop=None, wrong=None, unplaced=False):
    lines = []
    for row in range(SIDE):
        y = row * PITCH
        orientation = "FS" if row % 2 else "N"
        lines.append(component(f"TAP_{row}", "TAPCELL_ASAP7_75t_R", 0.0, y, "FIXED", orientation))
        lines.append(component(f"FILLER_{row}", "FILLERxp5_ASAP7_75t_R", 0.3, y, "PLACED", orientation))
        lines.append(component(f"DECAP_{row}", "DECAPx1_ASAP7_75t_R", 0.4, y, "PLACED", orientation))
        for column in range(SIDE):
            master = LOGIC[(row + column) % len(LOGIC)]
            x = 1.0 + column * PITCH
            lines.append(component(f"u_core/c_{row}_{column}", master, x, y + 1.0, "PLACED", orientation))
    lines.append("    - u_ram fakeram7_256x32\n      + FIXED ( 120000 0 ) N ;")
    for cluster, (x, y) in enumerate(CLUSTERS):
        if cluster == drop:
            continue
        for index, (kind, cell) in enumerate(SPARES):
            master = "NAND2x2" if (cluster, kind) == wrong else cell
            lines.append(component(f"spare_{cluster:03d}_{kind}", master + "_ASAP7_75t_L",
                                   x + (index % 9) * 1.08, y + (index // 9) * 0.27, "FIXED"))
    if unplaced:
        lines.append("    - u_core/late INVx1_ASAP7_75t_R ;")
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN spare_case ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {200 * UNITS} {100 * UNITS} ) ;",
        f"COMPONENTS {len(lines)} ;", *lines, "END COMPONENTS", "END DESIGN", ""])


# Each case gives its exit code and the start of report lines with the word they must hold
CASES = [
    ("complete", design(), 0, [("placed cells:", f"{PLACED_CELLS} "), ("reach", "ok"), ("SPARE REACH", "PASS")]),
    ("cluster_taken_out", design(drop=0), 1, [("share", "ok"), ("reach", "FAIL")]),
    ("wrong_master", design(wrong=(2, "nand2_2")), 1,
     [("names and masters", "FAIL"), ("complete clusters", "FAIL"), ("SPARE REACH", "FAIL")]),
    ("cell_not_placed", design(unplaced=True), 1, [("SPARE REACH FAIL", "u_core/late")]),
]


def main():
    parser = argparse.ArgumentParser(description="Spare reach check on a small DEF, complete and broken.")
    parser.add_argument("--work", required=True, help="build folder for the cases")
    args = parser.parse_args()

    failed = 0
    for name, text, expected, lines in CASES:
        folder = Path(args.work) / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "spare_case.def").write_text(text)
        command = [sys.executable, str(ROOT / "scripts/spare_reach.py"), "--def", str(folder / "spare_case.def"),
                   "--reach", str(REACH)]
        run = subprocess.run(command, capture_output=True, text=True)
        (folder / "spare_reach.log").write_text(run.stdout + run.stderr)
        report = run.stdout.splitlines()
        missing = [f"{start} ... {word}" for start, word in lines
                   if not any(line.startswith(start) and word in line for line in report)]
        good = run.returncode == expected and not missing
        failed += not good
        print(f"{'ok  ' if good else 'BAD '} {name}: {' '.join(command[1:])}")
        print(f"     exit {run.returncode}, {report[-1] if report else 'no output'}"
              f"{', lacking ' + '; '.join(missing) if missing else ''}")
    print(f"{len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
