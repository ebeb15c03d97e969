#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/hub_model.py"
BITS = 10

LEF = """VERSION 5.8 ;
MACRO FLOP
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END FLOP
MACRO BUF
  CLASS CORE ;
  SIZE 0.54 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUF
END LIBRARY
"""


# Ten ingress flops drive ten forward flops of tile 3, half of them through a buffer, and two
# egress flops drive ingress flops, all on one clock.
def netlist(broken=False):
    lines = ["module hub_case (clk);", " input clk;"]
    for bit in range(BITS):
        lines.append(f" wire q{bit};")
        lines.append(f" wire d{bit};")
        lines.append(f" FLOP \\u_ingress.beat_data[{bit}]$_DFF_P_  (.CLK(clk), .D(e{bit % 2}), .QN(q{bit}));")
        if bit % 2:
            lines.append(f" BUF _{bit}_ (.A(q{bit}), .Y(d{bit}));")
            lines.append(f" FLOP \\g_hub[3].forward_row[{bit}]$_DFF_P_  (.CLK(clk), .D(d{bit}), .QN());")
        else:
            lines.append(f" FLOP \\g_hub[3].forward_row[{bit}]$_DFF_P_  (.CLK(clk), .D(q{bit}), .QN());")
    for bit in range(2):
        lines.append(f" wire e{bit};")
        lines.append(f" FLOP \\u_egress.out_data[{bit}]$_DFF_P_  (.CLK(clk), .D(), .QN(e{bit}));")
    if broken:
        lines.append(" this is not verilog;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# A 100 x 50 um hub without macros or straps. Pitches of 0.1, 0.1 and 0.2 um give 100, 100 and
# 50 horizontal tracks in every 10 um band, so the ten bits at any cut between ingress and tile 3's
# forward register split 4, 4 and 2 over M2, M4 and M6, all in the rows of y 10 to 20.
def arrangement(drop=None):
    units = {"ingress": [0, 10, 10, 20], "forward3": [90, 10, 100, 20], "egress": [0, 30, 10, 40]}
    if drop:
        del units[drop]
    pitch = {"M2": 0.1, "M3": 0.1, "M4": 0.1, "M5": 0.1, "M6": 0.2, "M7": 0.2}
    return {"die": [0, 0, 100, 50], "core": [0, 0, 100, 50], "hub": [0, 0, 100, 50], "store": [20, 40, 80, 50],
            "pitch": pitch, "reserve": {layer: 0.25 for layer in pitch}, "straps": [], "macros": [],
            "units": units}


# The same hub with tile 3's forward register as two boxes: its flops in the rows of y 10 to 20
# (weight 0.6) and its mux cells in y 30 to 40, x 80 to 100 (weight 0.4). Under the sinks rule
# the ten bits at x = 50 um then split 6 and 4 over those rows. At x = 90 um half of the mux box
# lies west of the cut, so 0.2 of the forward cells are behind it and 8 bits cross.
def weighted(weights=(0.6, 0.4)):
    data = arrangement()
    data["units"]["forward3"] = [{"cells": "registers", "box": [90, 10, 100, 20], "weight": weights[0]},
                                 {"cells": "logic", "box": [80, 30, 100, 40], "weight": weights[1]}]
    return data


def candidate():
    data = arrangement()
    data["units"]["forward3"] = [90, 30, 100, 40]
    return data


# Routed wires of one net: east-west segments on M4 at the given heights, across the whole hub
def routed(heights):
    segments = [f"      {'+ ROUTED' if index == 0 else 'NEW'} M4 ( 5000 {round(y * 1000)} ) ( 95000 * )"
                for index, y in enumerate(heights)]
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN hub_case ;", "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 100000 50000 ) ;",
        "COMPONENTS 1 ;", "    - u_ingress.beat_data\\[0\\]$_DFF_P_ FLOP + PLACED ( 1000 15000 ) N ;",
        "END COMPONENTS",
        "NETS 1 ;", "    - q0 ( u_ingress.beat_data\\[0\\]$_DFF_P_ QN ) + USE SIGNAL", *segments[:-1],
        segments[-1] + " ;", "END NETS", "END DESIGN", ""])


def run(folder, arguments, log):
    command = [sys.executable, str(SCRIPT), *arguments]
    result = subprocess.run(command, capture_output=True, text=True, cwd=folder)
    (folder / log).write_text(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description="Hub model on a hub that can be counted by hand, good and bad inputs.")
    parser.add_argument("--work", required=True, help="build folder for the cases")
    args = parser.parse_args()
    folder = Path(args.work).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "case.lef").write_text(LEF)
    (folder / "case.v").write_text(netlist())
    (folder / "broken.v").write_text(netlist(broken=True))
    (folder / "arrangement.json").write_text(json.dumps(arrangement()))
    (folder / "no_forward.json").write_text(json.dumps(arrangement(drop="forward3")))
    (folder / "weighted.json").write_text(json.dumps(weighted()))
    (folder / "no_weight.json").write_text(json.dumps(weighted((0, 0))))
    (folder / "candidate.json").write_text(json.dumps(candidate()))
    (folder / "agrees.def").write_text(routed([15, 15, 15, 25]))
    (folder / "disagrees.def").write_text(routed([35, 35, 35, 35, 35, 5, 5, 25]))

    failed = []
    cases = []

    def expect(name, good, detail):
        print(f"{'ok  ' if good else 'BAD '} {name}: {detail}")
        cases.append(name)
        if not good:
            failed.append(name)

    # BUS TABLE
    result = run(folder, ["buses", "--netlist", "case.v", "--lef", "case.lef", "--out", "buses.csv"], "buses.log")
    rows = (folder / "buses.csv").read_text().splitlines() if result.returncode == 0 else []
    expect("buses", rows == ["source,sinks,bits", f"ingress,forward3,{BITS}", "egress,ingress,2"],
           f"exit {result.returncode}, {rows}")

    result = run(folder, ["buses", "--netlist", "broken.v", "--lef", "case.lef", "--out", "broken.csv"], "broken.log")
    expect("unparsed netlist", result.returncode == 1 and "unparsed" in result.stderr,
           f"exit {result.returncode}, {result.stderr.strip()}")

    # PREDICTED CUTS
    result = run(folder, ["predict", "--buses", "buses.csv", "--arrangement", "arrangement.json",
                          "--out", "prediction.json"], "predict.log")
    if result.returncode == 0:
        prediction = json.loads((folder / "prediction.json").read_text())
        cut = next(entry for entry in prediction["ns"] if entry["at"] == 50)
        layers = {layer: cell["wires"] for layer, cell in cut["layers"].items()}
        bands = {(band["low"], band["high"]): band["wires"] for band in cut["bands"]}
        capacity = cut["layers"]["M2"]["capacity"]
        good = layers == {"M2": 4.0, "M4": 4.0, "M6": 2.0} and bands[(10, 20)] == BITS \
            and sum(bands.values()) == BITS and capacity == 375.0
        expect("cut x 50", good, f"wires {layers}, band 10-20 {bands[(10, 20)]}, M2 after reserve {capacity}")
        edge = next(entry for entry in prediction["ns"] if entry["at"] == 10)
        expect("cut x 10", sum(cell["wires"] for cell in edge["layers"].values()) == BITS,
               "egress to ingress stays west of the cut")
    else:
        expect("cut x 50", False, f"exit {result.returncode}, {result.stderr.strip()}")

    result = run(folder, ["predict", "--buses", "buses.csv", "--arrangement", "no_forward.json",
                          "--out", "no_forward_prediction.json"], "no_forward.log")
    expect("unit missing", result.returncode == 1 and "forward3" in result.stderr,
           f"exit {result.returncode}, {result.stderr.strip()}")

    # WEIGHTED BOXES
    def bands_at(prediction_file, at):
        prediction = json.loads((folder / prediction_file).read_text())
        cut = next(entry for entry in prediction["ns"] if entry["at"] == at)
        return {(band["low"], band["high"]): band["wires"] for band in cut["bands"] if band["wires"]}

    result = run(folder, ["predict", "--rows", "sinks", "--buses", "buses.csv", "--arrangement", "weighted.json",
                          "--out", "sinks.json"], "sinks.log")
    if result.returncode == 0:
        middle, edge = bands_at("sinks.json", 50), bands_at("sinks.json", 90)
        expect("sinks x 50", middle == {(10, 20): 6.0, (30, 40): 4.0}, f"bands {middle}")
        expect("sinks x 90", edge == {(10, 20): 4.8, (30, 40): 3.2}, f"bands {edge}")
    else:
        expect("sinks x 50", False, f"exit {result.returncode}, {result.stderr.strip()}")

    result = run(folder, ["predict", "--rows", "between", "--buses", "buses.csv", "--arrangement", "weighted.json",
                          "--out", "between.json"], "between.log")
    found = bands_at("between.json", 50) if result.returncode == 0 else result.stderr.strip()
    expect("between x 50", found == {(10, 20): 10.0}, f"bands {found}")

    result = run(folder, ["predict", "--buses", "buses.csv", "--arrangement", "no_weight.json",
                          "--out", "no_weight_prediction.json"], "no_weight.log")
    expect("weights of 0", result.returncode == 1 and "weights" in result.stderr,
           f"exit {result.returncode}, {result.stderr.strip()}")

    # Flops of forward3 in y 30 to 40, above the middle (y 20) of the depth under the store, so
    # a depth of 5 um puts its mux cells in y 25 to 40 with the measured weight of 0.4.
    result = run(folder, ["extend", "--arrangement", "candidate.json", "--measured", "weighted.json", "--depth", "5",
                          "--out", "extended.json"], "extend.log")
    found = json.loads((folder / "extended.json").read_text())["units"]["forward3"] if result.returncode == 0 \
        else result.stderr.strip()
    expect("extend", found == [{"cells": "registers", "box": [90, 30, 100, 40], "weight": 0.6},
                               {"cells": "logic", "box": [90, 25, 100, 40], "weight": 0.4}], f"forward3 {found}")

    # CHECK
    result = run(folder, ["check", "--prediction", "prediction.json", "--routed", "def:agrees.def",
                          "--lef", "case.lef"], "agrees.log")
    expect("ranking agrees", result.returncode == 0 and "HUB MODEL CHECK PASS" in result.stdout,
           f"exit {result.returncode}, {result.stdout.strip().splitlines()[-1:]}")

    result = run(folder, ["check", "--prediction", "prediction.json", "--routed", "def:disagrees.def",
                          "--lef", "case.lef"], "disagrees.log")
    expect("ranking disagrees", result.returncode == 1 and "HUB MODEL CHECK FAIL" in result.stdout,
           f"exit {result.returncode}, {result.stdout.strip().splitlines()[-1:]}")

    result = run(folder, ["check", "--prediction", "prediction.json", "--routed", "def:missing.def",
                          "--lef", "case.lef"], "missing.log")
    expect("routed DEF missing", result.returncode == 1, f"exit {result.returncode}, {result.stderr.strip()}")

    print(f"{len(cases) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
