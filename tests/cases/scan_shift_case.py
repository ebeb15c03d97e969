#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LENGTH = 8


def flop(name, clock, data, scan_in, output):
    return (f"  SDFHx1_ASAP7_75t_R {name} (.CLK({clock}), .D({data}), .SE(scan_en), "
            f".SI({scan_in}), .QN({output}));")


# Chain 0 runs on clk, chain 1 behind a clock gate. Each flop also feeds
# the next flop's D, so that the functional path differs from the scan path.
def netlist(skip=None):
    lines = [
        "module scan_case (clk, scan_en, enable, data, scan_in, scan_out);",
        "  input clk;",
        "  input scan_en;",
        "  input enable;",
        "  input data;",
        "  input [1:0] scan_in;",
        "  output [1:0] scan_out;",
        "  wire gated_clk;",
        f"  wire [{LENGTH - 1}:0] q0;",
        f"  wire [{LENGTH - 1}:0] q1;",
        "  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));",
        "  TAPCELL_ASAP7_75t_R tap ();",
    ]
    for chain, clock, outputs in ((0, "clk", "q0"), (1, "gated_clk", "q1")):
        for position in range(LENGTH):
            previous = f"scan_in[{chain}]" if position == 0 else f"{outputs}[{position - 1}]"
            if skip == (chain, position):
                previous = f"{outputs}[{position - 2}]"
            data = "data" if position == 0 else f"{outputs}[{position - 1}]"
            lines.append(flop(f"f{chain}_{position}", clock, data, previous, f"{outputs}[{position}]"))
        lines.append(f"  BUFx2_ASAP7_75t_R out{chain} (.A({outputs}[{LENGTH - 1}]), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def chains(swap=None, flip=None, drop=None):
    rows = ["chain position instance inverted"]
    for chain in (0, 1):
        names = [f"f{chain}_{position}" for position in range(LENGTH)]
        if swap and swap[0] == chain:
            names[swap[1]], names[swap[1] + 1] = names[swap[1] + 1], names[swap[1]]
        if drop and drop[0] == chain:
            del names[drop[1]]
        for position, name in enumerate(names):
            inverted = position % 2 ^ (flip == (chain, position))
            rows.append(f"{chain} {position} {name} {inverted}")
    return "\n".join(rows) + "\n"


CASES = [
    ("stitched", netlist(), chains(), 0),
    ("swapped_in_file", netlist(), chains(swap=(1, 3)), 1),
    ("parity_in_file", netlist(), chains(flip=(0, 5)), 1),
    ("flop_left_out", netlist(), chains(drop=(1, 7)), 1),
    ("flop_skipped", netlist(skip=(0, 4)), chains(), 1),
]


def main():
    parser = argparse.ArgumentParser(description="Scan shift test on a small netlist, stitched and broken.")
    parser.add_argument("--work", required=True, help="build folder for the cases")
    args = parser.parse_args()

    passed = 0
    failed = 0
    for name, text, order, expected in CASES:
        folder = Path(args.work) / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "scan_case.v").write_text(text)
        (folder / "chains.txt").write_text(order)
        run = subprocess.run(
            [sys.executable, str(ROOT / "scripts/scan_shift.py"), "--top", "scan_case",
             "--netlist", str(folder / "scan_case.v"), "--chains", str(folder / "chains.txt"),
             "--work", str(folder / "sim"), "--jobs", "2"],
            capture_output=True, text=True)
        (folder / "scan_shift.log").write_text(run.stdout + run.stderr)
        verdict = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "no output"
        good = run.returncode == expected and verdict.startswith("SCAN SHIFT " + ("PASS" if expected == 0 else "FAIL"))
        passed += good
        failed += not good
        print(f"{'ok  ' if good else 'BAD '} {name}: exit {run.returncode}, {verdict}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
