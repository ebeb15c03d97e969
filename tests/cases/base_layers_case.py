#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
TOP = "base_case"
WELL, ACTIVE, GATE, M1, V1, M2, DIE = (1, 0), (11, 0), (7, 0), (19, 0), (21, 0), (20, 0), (235, 0)
PLACES = (("u_inv_0", "CELL_INV", 0, 0), ("u_inv_1", "CELL_INV", 2160, 0),
          ("u_nand_0", "CELL_NAND", 0, 1080), ("u_nand_1", "CELL_NAND", 3240, 1080))
VIAS = ((700, 540), (2860, 540), (1500, 1620))
WIRES = (((700, 540), (2860, 540)), ((1500, 1620), (3900, 1620)))


def draw(layout, cell, layer, *boxes):
    for box in boxes:
        cell.shapes(layout.layer(*layer)).insert(db.Box(*box))


# Two cells drawn on base layers, M1 and M2, a decap placed as an array, a via cell,
# and M2 routing in the top cell. The keywords change one thing each.
def layout(rerouted=False, moved=False, redrawn=False, base_in_top=False):
    result = db.Layout()
    result.dbu = 0.001
    inverter, nand, decap, via = (result.create_cell(name) for name in ("CELL_INV", "CELL_NAND", "CELL_DECAP", "VIA12"))
    draw(result, inverter, WELL, (0, 0, 1080, 540))
    draw(result, inverter, GATE, (500, 0, 520, 1080))
    draw(result, inverter, M1, (600, 100, 800, 980))
    draw(result, nand, WELL, (0, 0, 1620, 540))
    draw(result, nand, ACTIVE, (100, 100, 1520, 440) if not redrawn else (100, 100, 1500, 440))
    draw(result, nand, M1, (300, 100, 400, 980), (1200, 100, 1300, 980))
    draw(result, nand, M2, (200, 500, 1400, 560))
    draw(result, decap, WELL, (0, 0, 540, 540))
    draw(result, via, M1, (-40, -40, 40, 40))
    draw(result, via, V1, (-20, -20, 20, 20))
    draw(result, via, M2, (-40, -40, 40, 40))

    top = result.create_cell(TOP)
    for name, master, x, y in PLACES:
        x += 540 if moved and name == "u_inv_1" else 0
        top.insert(db.CellInstArray(result.cell(master).cell_index(), db.Trans(x, y)))
    top.insert(db.CellInstArray(decap.cell_index(), db.Trans(0, 2160), db.Vector(540, 0), db.Vector(0, 1080), 4, 1))
    vias = VIAS + (((3900, 1620),) if rerouted else ())
    for x, y in vias:
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, y)))
    wires = WIRES + ((((3900, 1620), (3900, 2700)),) if rerouted else ())
    for start, end in wires:
        top.shapes(result.layer(*M2)).insert(db.Path([db.Point(*start), db.Point(*end)], 40))
    draw(result, top, DIE, (0, 0, 5000, 3600))
    if base_in_top:
        draw(result, top, ACTIVE, (4000, 3000, 4200, 3200))
    return result


def design(moved=False):
    lines = [f"    - {name} {master} + PLACED ( {x + (540 if moved and name == 'u_inv_1' else 0)} {y} ) N ;"
             for name, master, x, y in PLACES]
    return "\n".join(["VERSION 5.8 ;", f"DESIGN {TOP} ;", "UNITS DISTANCE MICRONS 1000 ;",
                      f"COMPONENTS {len(lines)} ;", *lines, "END COMPONENTS", "END DESIGN", ""])


# Name, changes, exit code, and the report line that must fail
CASES = [
    ("same", {}, 0, "BASE LAYERS PASS"),
    ("metal_only", {"rerouted": True}, 0, "BASE LAYERS PASS"),
    ("cell_moved", {"moved": True}, 1, "top references"),
    ("cell_redrawn", {"redrawn": True}, 1, "cells"),
    ("base_layer_in_top", {"base_in_top": True}, 1, "top shapes"),
    ("gds_missing", None, 1, "BASE LAYERS FAIL"),
]


def main():
    parser = argparse.ArgumentParser(description="Base layer check on a small layout, metal-only and changed.")
    parser.add_argument("--work", required=True, help="build folder for the cases")
    args = parser.parse_args()

    failed = 0
    for name, changes, expected, line in CASES:
        folder = Path(args.work) / name
        folder.mkdir(parents=True, exist_ok=True)
        layout().write(str(folder / "before.gds"))
        (folder / "before.def").write_text(design())
        (folder / "after.def").write_text(design(moved=bool(changes and changes.get("moved"))))
        if changes is None:
            (folder / "after.gds").unlink(missing_ok=True)
        else:
            layout(**changes).write(str(folder / "after.gds"))
        command = [sys.executable, str(ROOT / "scripts/base_layers.py"), "--top", TOP]
        for side in ("before", "after"):
            command += [f"--def-{side}", str(folder / f"{side}.def"), f"--gds-{side}", str(folder / f"{side}.gds")]
        run = subprocess.run(command, capture_output=True, text=True)
        (folder / "base_layers.log").write_text(run.stdout + run.stderr)
        report = run.stdout.splitlines()
        shown = any(entry.startswith(line) and (expected == 0 or "FAIL" in entry) for entry in report)
        good = run.returncode == expected and shown
        failed += not good
        print(f"{'ok  ' if good else 'BAD '} {name}: {' '.join(command[1:])}")
        print(f"     exit {run.returncode}, {report[-1] if report else 'no output'}"
              f"{'' if shown else ', no line ' + repr(line)}")
    print(f"{len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
