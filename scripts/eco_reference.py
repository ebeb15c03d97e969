#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class Unsupported(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def verilog_name(name):
    name = plain(name)
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def read_mapped(path):
    text = Path(path).read_text()
    body = text[text.index("module eco_patch"):text.index("endmodule")]
    cells = []
    for master, name, pins in CELL.findall(body):
        if master in ("module", "input", "output", "wire"):
            continue
        cells.append((master, name, PIN.findall(pins)))
    if not cells:
        raise SystemExit(f"{path}: no cells in the mapped patch")
    return cells


def declared(netlist, net):
    pattern = re.escape(verilog_name(net).strip())
    return re.search(rf"^\s*(wire|input|output)\s+(\[[^\]]*\]\s*)?{pattern}\s*;", netlist, re.M) is not None


def rewire_output(netlist, driver, new_net):
    """Moves the driver pin of a released net onto a new net, in the instance that the driver names."""
    instance, pin = plain(driver).rsplit("/", 1)
    for found in CELL.finditer(netlist):
        if plain(found.group(2)) != instance:
            continue
        pins = found.group(3)
        changed, count = re.subn(rf"\.{pin}\s*\(\s*[^()]*?\s*\)", f".{pin}({new_net})", pins)
        if count != 1:
            raise Unsupported(f"pin {pin} of {instance} not found once")
        return netlist[:found.start(3)] + changed + netlist[found.end(3):]
    raise Unsupported(f"no instance {instance} in the synthesized netlist")


def patched(netlist, patch, cells):
    if patch["registers"]:
        raise Unsupported("the patch has new registers")
    connect, wires = {}, []
    for port, entry in patch["inputs"].items():
        if "register" in entry:
            raise Unsupported(f"{port} reads a new register")
        if not declared(netlist, entry["net"]):
            raise Unsupported(f"net {entry['net']} is not in the synthesized netlist")
        connect[port] = verilog_name(entry["net"])
    for port, entry in patch["outputs"].items():
        if "net" not in entry or "driver" not in entry or "instance" in entry:
            raise Unsupported(f"{port} drives no internal net")
        if not declared(netlist, entry["net"]):
            raise Unsupported(f"net {entry['net']} is not in the synthesized netlist")
        old = f"eco_reference_old_{port}"
        netlist = rewire_output(netlist, entry["driver"], old)
        wires.append(old)
        connect[port] = verilog_name(entry["net"])
        for source, reading in patch["inputs"].items():
            if reading.get("old") and reading["net"] == entry["net"]:
                connect[source] = old

    lines = [f"  wire {wire};" for wire in wires]
    for index, (master, name, pins) in enumerate(cells):
        joined = []
        for pin, net in pins:
            if net not in connect:
                connect[net] = f"eco_reference_{plain(net).strip('_')}"
                lines.append(f"  wire {connect[net]};")
            joined.append(f".{pin}({connect[net]})")
        lines.append(f"  {master} eco_reference_{index} ({', '.join(joined)});")
    end = netlist.rindex("endmodule")
    return netlist[:end] + "\n".join(lines) + "\n" + netlist[end:]


def main():
    parser = argparse.ArgumentParser(description="Reference netlist of a metal-only change for the equivalence check.")
    parser.add_argument("--released", required=True, help="released synthesized netlist")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--patch", required=True, help="patch.json of the change")
    parser.add_argument("--mapped", required=True, help="the patch mapped onto the spare types")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patch = json.loads(Path(args.patch).read_text())
    cells = read_mapped(args.mapped)
    try:
        text = patched(Path(args.released).read_text(), patch, cells)
    except Unsupported as reason:
        shutil.copyfile(args.changed, args.out)
        print(f"reference: the changed RTL's synthesis, since {reason}")
        return
    Path(args.out).write_text(text)
    print(f"reference: the released synthesis with the patch's {len(cells)} cells")


if __name__ == "__main__":
    sys.exit(main())
