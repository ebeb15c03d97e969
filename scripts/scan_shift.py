#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
OWN_MODELS = ROOT / "tb/models"
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def parse_netlists(paths, top):
    modules = {}
    ports = []
    current = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                modules[current] = []
                continue
            if current == top:
                declared = DECLARATION.match(line)
                if declared:
                    direction, high, low, name = declared.groups()
                    width = int(high) - int(low) + 1 if high else 1
                    ports.append((direction, name, width))
                    continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in NOT_CELLS:
                modules[current].append((found.group(1), found.group(2).lstrip("\\")))
    if top not in modules:
        fail(f"no module {top} in {' '.join(map(str, paths))}")
    masters = {master for cells in modules.values() for master, _ in cells} - set(modules)
    return modules, masters, ports


def scan_flops(modules, module, prefix=""):
    flops = []
    for master, name in modules[module]:
        if master in modules:
            flops += scan_flops(modules, master, f"{prefix}{name}/")
        elif master.startswith("SDF"):
            flops.append(prefix + name)
    return flops


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "instance", "inverted"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            chain, position, name, inverted = line.split()
            entries = chains.setdefault(int(chain), [])
            if int(position) != len(entries):
                fail(f"{path}: chain {chain} position {position} out of order")
            entries.append((name, int(inverted)))
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


# Scan flops get a model of their own: the kit's model builds them from a
# table primitive, whose output the simulator lets the next flop see in the
# same edge.
def scan_flop_model(master):
    edge = "posedge" if master.startswith("SDFH") else "negedge"
    return (
        f"module {master} (QN, D, SE, SI, CLK);\n"
        "  output reg QN;\n"
        "  input D, SE, SI, CLK;\n"
        f"  always @({edge} CLK) QN <= ~(SE ? SI : D);\n"
        "endmodule\n"
    )


def kit_modules():
    bodies = {}
    for path in sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v")):
        text = path.read_text()
        for found in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            bodies[found.group(1)] = found.group(0)
    return bodies


def write_cell_models(masters, path):
    bodies = kit_modules()
    own = {model.stem: model for model in OWN_MODELS.glob("*.v")}
    parts = ["`timescale 1ns/1ps\n"]
    for master in sorted(masters):
        if master in own:
            parts.append(own[master].read_text())
            continue
        found = re.match(r"^(\w+)_ASAP7_75t_(L|R|SL)$", master)
        if not found:
            fail(f"no model for {master}")
        cell = found.group(1)
        # A threshold flavour of a cell with a model of its own, such as a
        # clock gate that the clock trim made faster, takes that model.
        flavours = [own[f"{cell}_ASAP7_75t_{flavour}"] for flavour in ("R", "L", "SL")
                    if f"{cell}_ASAP7_75t_{flavour}" in own]
        if flavours:
            name = flavours[0].stem
            parts.append(flavours[0].read_text().replace(name, master))
        elif re.match(r"^SDF[HL]", cell):
            parts.append(scan_flop_model(master))
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
            parts.append(f"module {master};\nendmodule\n")
        elif re.match(r"^(DFF|DHL|DLL|ASYNC|ICG)", cell):
            fail(f"no model for the sequential cell {master}")
        elif cell in bodies:
            body = bodies[cell].replace(f"{cell}_ASAP7_75t_R", master)
            if "altos_" in body:
                fail(f"the kit's model of {master} uses a table primitive")
            parts.append(body + "\n")
        else:
            fail(f"no model for {master}")
    path.write_text("\n".join(parts))


def hierarchical(name):
    parts = []
    for part in name.split("/"):
        plain = part.replace("\\", "")
        parts.append(plain if SIMPLE_NAME.match(plain) else f"\\{plain} ")
    return "dut." + ".".join(parts)


def bits(values):
    return "".join(str(value) for value in reversed(values))


def write_bench(top, ports, clocks, chains, seed, path):
    count = len(chains)
    longest = max(len(entries) for entries in chains.values())
    shifts = 2 * longest
    draw = random.Random(seed)

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append("  // SHIFT CLOCK AND PORTS")
    lines.append("  bit shift_clk = 1'b0;")
    lines.append(f"  logic [{count - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{count - 1}:0] scan_out;")
    lines.append("  longint flops_checked = 0;")
    lines.append("  int outputs_checked = 0;")
    lines.append("  int output_errors = 0;")
    lines.append("  int failed_flops = 0;")
    lines.append("")

    connections = []
    for direction, name, width in ports:
        if name in clocks:
            connections.append(f".{name}(shift_clk)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name in ("scan_in", "scan_out"):
            if width != count:
                fail(f"{name} has {width} bits for {count} chains")
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
    missing = set(clocks) - {name for _, name, _ in ports}
    if missing:
        fail(f"{top} has no clock port {' '.join(sorted(missing))}")
    lines.append("  // DESIGN")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    # Each chain has a shift register of its own in the bench. A flop at
    # position p holds the bit at position p of that register, inverted when
    # the chain order file says so, and QN shows the complement.
    lines.append("  // PATTERNS, PARITIES AND FLOP OUTPUTS")
    for chain, entries in chains.items():
        length = len(entries)
        pattern = [draw.randint(0, 1) for _ in range(shifts)]
        parity = [inverted for _, inverted in entries]
        lines.append(f"  localparam bit [{shifts - 1}:0] PATTERN_{chain} = {shifts}'b{bits(pattern)};")
        lines.append(f"  localparam bit [{length - 1}:0] INVERTED_{chain} = {length}'b{bits(parity)};")
        lines.append(f"  bit [{length - 1}:0] model_{chain};")
        lines.append(f"  bit [{length - 1}:0] failed_{chain} = '0;")
        lines.append(f"  wire [{length - 1}:0] qn_{chain};")
        for position, (name, _) in enumerate(entries):
            lines.append(f"  assign qn_{chain}[{position}] = {hierarchical(name)}.QN;")
        lines.append("")

    lines.append("  // SHIFT AND COMPARE")
    lines.append("  initial begin")
    lines.append(f"    for (int edges = 0; edges <= {shifts}; edges++) begin")
    for chain, entries in chains.items():
        length = len(entries)
        lines.append(f"      if (edges >= {length}) begin")
        lines.append(f"        failed_{chain} |= qn_{chain} ^ ~(model_{chain} ^ INVERTED_{chain});")
        lines.append(f"        flops_checked += {length};")
        lines.append("        outputs_checked++;")
        lines.append(f"        if (scan_out[{chain}] !== ~(model_{chain}[{length - 1}] ^ INVERTED_{chain}[{length - 1}])) begin")
        lines.append("          output_errors++;")
        lines.append(f"          if (output_errors <= 20) $display(\"MISMATCH scan_out {chain} edge %0d: %b, expected %b\", "
                     f"edges, scan_out[{chain}], ~(model_{chain}[{length - 1}] ^ INVERTED_{chain}[{length - 1}]));")
        lines.append("        end")
        lines.append("      end")
    lines.append(f"      if (edges == {shifts}) break;")
    for chain, entries in chains.items():
        lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[edges];")
        if len(entries) > 1:
            lines.append(f"      model_{chain} = {{model_{chain}[{len(entries) - 2}:0], PATTERN_{chain}[edges]}};")
        else:
            lines.append(f"      model_{chain} = PATTERN_{chain}[edges];")
    lines.append("      #5 shift_clk = 1'b1;")
    lines.append("      #5 shift_clk = 1'b0;")
    lines.append("    end")
    for chain, entries in chains.items():
        lines.append(f"    for (int position = 0; position < {len(entries)}; position++) begin")
        lines.append(f"      if (failed_{chain}[position]) begin")
        lines.append("        failed_flops++;")
        lines.append(f"        if (failed_flops <= 20) $display(\"MISMATCH flop {chain} %0d: wrong state\", position);")
        lines.append("      end")
        lines.append("    end")
    lines.append("    $display(\"SUMMARY flops %0d outputs %0d failed_flops %0d output_errors %0d\", "
                 "flops_checked, outputs_checked, failed_flops, output_errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Scan shift test of a netlist against its chain order file.")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist file; repeat to join the tile netlist to the top")
    parser.add_argument("--chains", required=True, help="chain order file written by the stitcher")
    parser.add_argument("--clock", action="append", default=[],
                        help="clock port driven by the shift clock (default clk)")
    parser.add_argument("--work", required=True, help="build folder for the bench and the simulator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    clocks = args.clock or ["clk"]
    chains = read_chains(args.chains)
    modules, masters, ports = parse_netlists(args.netlist, args.top)

    # COVERAGE
    # Every scan flop of the netlist must stand once in the chain order file.
    listed = [name.replace("\\", "") for entries in chains.values() for name, _ in entries]
    present = set(scan_flops(modules, args.top))
    twice = len(listed) - len(set(listed))
    unlisted = sorted(present - set(listed))
    absent = sorted(set(listed) - present)
    for name in unlisted[:10]:
        print(f"not on any chain: {name}")
    for name in absent[:10]:
        print(f"not in the netlist: {name}")
    if twice or unlisted or absent:
        print(f"SCAN SHIFT FAIL: {len(unlisted)} scan flops on no chain, {len(absent)} listed flops not in the "
              f"netlist, {twice} listed twice")
        return 1
    print(f"coverage: all {len(present)} scan flops of the netlist are on the chains")

    write_cell_models(masters, work / "cells.v")
    write_bench(args.top, ports, clocks, chains, args.seed, work / "scan_shift_tb.sv")

    # SIMULATOR BUILD
    build = [
        "verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
        "--Mdir", str(work / "obj"), "-o", "scan_shift",
        "--x-initial", "unique", "--x-assign", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
        "-j", str(args.jobs), "--build-jobs", str(args.jobs),
        str(work / "cells.v"), *args.netlist, str(work / "scan_shift_tb.sv"),
    ]
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"SCAN SHIFT FAIL: the simulator build failed, see {work / 'build.log'}")
            return 1

    # SHIFT RUN
    run = subprocess.run(
        [str(work / "obj/scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
        capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    summary = None
    for line in run.stdout.splitlines():
        found = re.match(r"MISMATCH (scan_out|flop) (\d+) (?:edge )?(\d+): (.*)", line)
        if found:
            kind, chain, index, rest = found.groups()
            if kind == "flop":
                print(f"mismatch: chain {chain} position {index} {chains[int(chain)][int(index)][0]}: {rest}")
            else:
                print(f"mismatch: scan_out[{chain}] after {index} edges: {rest}")
        found = re.match(r"SUMMARY flops (\d+) outputs (\d+) failed_flops (\d+) output_errors (\d+)", line)
        if found:
            summary = [int(value) for value in found.groups()]

    longest = max(len(entries) for entries in chains.values())
    for chain, entries in chains.items():
        print(f"chain {chain}: {len(entries)} flops, scan_out inverted {entries[-1][1] ^ 1}")
    expected_flops = sum(len(entries) * (2 * longest - len(entries) + 1) for entries in chains.values())
    if run.returncode != 0 or summary is None:
        print(f"SCAN SHIFT FAIL: the simulation did not finish, see {work / 'run.log'}")
        return 1
    flops, outputs, failed_flops, output_errors = summary
    if flops != expected_flops or failed_flops or output_errors:
        print(f"SCAN SHIFT FAIL: {failed_flops} flops in a wrong state, {output_errors} wrong scan_out bits, "
              f"{flops} flop states and {outputs} scan_out bits compared")
        return 1
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {flops} flop states and {outputs} scan_out bits compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
