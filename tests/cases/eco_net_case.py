#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LIB_DIR = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
LIBERTY = [LIB_DIR / f"asap7sc7p5t_{family}_{vt}_SS_nldm_{date}" for vt in ("LVT", "RVT")
           for family, date in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                                ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))]
TOP = "eco_net_case"
REGISTERS = 12
REACH = 25
CLUSTER = (30.0, 30.0)
SPARES = (
    ("inv2", "INVx2"), ("inv4", "INVx4"), ("buf2", "BUFx2"), ("buf4", "BUFx4"),
    ("nand2_1", "NAND2x1"), ("nand2_2", "NAND2x1"), ("nor2_1", "NOR2x1"), ("nor2_2", "NOR2x1"),
    ("ao21", "AO21x1"), ("oa21", "OA21x2"), ("xor2", "XOR2x1"), ("xnor2", "XNOR2x1"), ("ao22", "AO22x1"),
    ("flop_1", "SDFHx1"), ("flop_2", "SDFHx1"), ("tiehi", "TIEHIx1"), ("tielo", "TIELOx1"),
)


# A count held in four registers is compared with a limit, and the result
# loads twelve registers from their data inputs. The comparison's middle term
# also leaves through a port, so the change cannot be made at that term.
def design(limit):
    cells = {}

    def cell(name, master, **pins):
        cells[name] = (f"{master}_ASAP7_75t_R", pins)

    for bit in range(4):
        cell(f"count_reg_{bit}", "DFFHQNx1", CLK="clk", D=f"count_in[{bit}]", QN=f"count_n[{bit}]")
        cell(f"count_inv_{bit}", "INVx1", A=f"count_n[{bit}]", Y=f"count[{bit}]")
    cell("low_pair", "AND2x2", A="count[1]", B="count[0]", Y="low_pair")
    cell("middle", "OR2x2", A="count[2]", B="low_pair", Y="middle")
    cell("middle_out", "BUFx2", A="middle", Y="middle_flag")
    if limit == 11:
        cell("reached", "AND2x2", A="count[3]", B="middle", Y="reached")
    else:
        cell("reached", "AND2x2", A="count[3]", B="count[2]", Y="reached")
    cell("ready", "AND2x2", A="reached", B="enable", Y="ready")
    cell("ready_inv", "INVx1", A="ready", Y="ready_n")
    for index in range(REGISTERS):
        cell(f"hold_reg_{index}", "DFFHQNx1", CLK="clk", D=f"hold_d_{index}", QN=f"hold_n_{index}")
        cell(f"hold_inv_{index}", "INVx1", A=f"hold_n_{index}", Y=f"hold[{index}]")
        cell(f"hold_mux_{index}", "AO22x1", A1="ready", A2=f"data[{index}]", B1="ready_n", B2=f"hold[{index}]",
             Y=f"hold_d_{index}")
    return cells


def spares():
    cells = {}
    for kind, master in SPARES:
        name = f"spare_000_{kind}"
        if master == "TIELOx1":
            pins = {"L": "spare_000_low"}
        elif master == "TIEHIx1":
            pins = {}
        elif master == "SDFHx1":
            pins = {"CLK": "clk", "D": "spare_000_low", "SE": "spare_000_low", "SI": "spare_000_low"}
        else:
            inputs = {"INVx2": "A", "INVx4": "A", "BUFx2": "A", "BUFx4": "A", "NAND2x1": "A B", "NOR2x1": "A B",
                      "AO21x1": "A1 A2 B", "OA21x2": "A1 A2 B", "XOR2x1": "A B", "XNOR2x1": "A B",
                      "AO22x1": "A1 A2 B1 B2"}[master]
            pins = {pin: "spare_000_low" for pin in inputs.split()}
        cells[name] = (f"{master}_ASAP7_75t_L", pins)
    return cells


PORTS = [("input", "clk"), ("input", "enable"), ("input", "count_in[3:0]"), ("input", f"data[{REGISTERS - 1}:0]"),
         ("output", "middle_flag"), ("output", f"hold[{REGISTERS - 1}:0]")]


def verilog(cells):
    ports = [name.split("[")[0] for _, name in PORTS]
    nets = sorted({net for _, pins in cells.values() for net in pins.values() if net.split("[")[0] not in ports})
    lines = [f"module {TOP} ({', '.join(ports)});"]
    for direction, name in PORTS:
        found = re.match(r"(\w+)\[(\d+):(\d+)\]", name)
        lines.append(f"  {direction} [{found.group(2)}:{found.group(3)}] {found.group(1)};" if found
                     else f"  {direction} {name};")
    lines += [f"  wire {net};" for net in nets]
    for name, (master, pins) in cells.items():
        lines.append(f"  {master} {name} ({', '.join(f'.{pin}({net})' for pin, net in pins.items())});")
    return "\n".join(lines + ["endmodule", ""])


# Logic to the east of the cluster within reach, ports on the west edge
def def_text(cells):
    places = []
    for index, name in enumerate(cells):
        if name.startswith("spare_"):
            number = len([other for other in places if other[0].startswith("spare_")])
            x, y = CLUSTER[0] + number % 9 * 1.08, CLUSTER[1] + number // 9 * 0.27
        else:
            x, y = CLUSTER[0] + 4 + index % 8 * 2.0, CLUSTER[1] - 6 + index // 8 * 1.08
        places.append((name, cells[name][0], x, y))
    components = [f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;"
                  for name, master, x, y in places]
    bits = []
    for _, name in PORTS:
        found = re.match(r"(\w+)\[(\d+):(\d+)\]", name)
        bits += [f"{found.group(1)}[{bit}]" for bit in range(int(found.group(3)), int(found.group(2)) + 1)] \
            if found else [name]
    pins = [f"    - {bit} + NET {bit} + PLACED ( 20000 {20000 + index * 540} ) N ;" for index, bit in enumerate(bits)]
    return "\n".join(["VERSION 5.8 ;", f"DESIGN {TOP} ;", "UNITS DISTANCE MICRONS 1000 ;",
                      "DIEAREA ( 0 0 ) ( 80000 80000 ) ;", f"COMPONENTS {len(components)} ;", *components,
                      "END COMPONENTS", f"PINS {len(pins)} ;", *pins, "END PINS", "END DESIGN", ""])


# The edits as the router would take them, on the released netlist
def apply_edits(cells, edits_path, skip_last=False):
    cells = {name: (master, dict(pins)) for name, (master, pins) in cells.items()}
    text = Path(edits_path).read_text()
    opens = re.findall(r"findInst \{([^}]+)\}\] findITerm (\w+)\]", text)
    connections = re.findall(r"^eco_connect \{([^}]+)\} (\w+) \{([^}]+)\}$", text, re.M)
    if len(opens) != text.count("$iterm disconnect") - 1 or len(connections) != text.count("\neco_connect "):
        raise ValueError(f"{edits_path}: edits that this case cannot read")
    for instance, pin in opens:
        del cells[instance][1][pin]
    if skip_last:
        connections = connections[:-1]
    for instance, pin, net in connections:
        cells[instance][1][pin] = net
    return cells


def run(command, log):
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True, cwd=ROOT)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def extract(folder, released, changed, method, name="extract"):
    folder.mkdir(parents=True, exist_ok=True)
    return run([sys.executable, ROOT / "scripts/eco_patch.py", "extract", "--top", TOP, "--liberty", *LIBERTY,
                "--released", released, "--changed", changed, "--method", method, "--out", folder],
               folder / f"{name}.log")


def map_and_assign(folder, released, def_path):
    status, text = run([sys.executable, ROOT / "scripts/spare_lib.py", folder / "spares.lib", "--lib-dir", LIB_DIR,
                        "--leave-out"], folder / "spare_lib.log")
    if status:
        return status, text
    (folder / "patch_mapped.v").unlink(missing_ok=True)
    status, text = run(["make", "--no-print-directory", "-s", "eco-map", f"ECO_DIR={folder}",
                        f"ECO_LIB={folder / 'spares.lib'}", f"ECO_TOP={TOP}"], folder / "map.txt")
    if status:
        return status, text
    return run([sys.executable, ROOT / "scripts/eco_patch.py", "assign", "--patch", folder / "patch.json",
                "--mapped", folder / "patch_mapped.v", "--released", released, "--def", def_path,
                "--reach", REACH, "--out", folder], folder / "assign.log")


def main():
    parser = argparse.ArgumentParser(description="Metal-only change at a net that many registers read.")
    parser.add_argument("--work", required=True, help="build folder for the cases")
    parser.add_argument("--method", default="net", choices=("net", "endpoint"),
                        help="method of the case that must map; endpoint shows the case failing")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    released_cells = {**design(11), **spares()}
    released, changed, def_path = work / "released.v", work / "changed.v", work / "released.def"
    released.write_text(verilog(released_cells))
    changed.write_text(verilog(design(12)))
    def_path.write_text(def_text(released_cells))
    results = []

    # EACH ENDPOINT ALONE
    folder = work / "endpoint"
    folder.mkdir(exist_ok=True)
    status, text = extract(folder, released, changed, "endpoint")
    if status == 0:
        status, text = map_and_assign(folder, released, def_path)
    results.append(("endpoint", status != 0 and "the spares cannot take this patch" in text,
                    "a patch for each endpoint must find too few spares within reach"))

    # AT THE NET WHERE THE CHANGE ENTERS
    folder = work / "net"
    folder.mkdir(exist_ok=True)
    status, text = extract(folder, released, changed, args.method)
    method = re.search(r"^method: (.*)$", text, re.M)
    good = status == 0 and bool(method) and method.group(1).startswith("net,")
    if status == 0:
        status, text = map_and_assign(folder, released, def_path)
        good = good and status == 0
    if status == 0:
        patched = folder / "patched.v"
        patched.write_text(verilog(apply_edits(released_cells, folder / "edits.tcl")))
        status, text = extract(folder / "check", patched, changed, "endpoint", "check")
        good = good and status != 0 and "no endpoint changed" in text
    results.append(("net", good, f"{method.group(1) if method else 'no method line'}; the patched netlist "
                    "must match the changed one at every endpoint"))

    # A PATCH LEFT UNCONNECTED
    if (folder / "edits.tcl").exists():
        broken = folder / "broken.v"
        broken.write_text(verilog(apply_edits(released_cells, folder / "edits.tcl", skip_last=True)))
        status, text = extract(folder / "broken", broken, changed, "endpoint", "broken")
        count = re.search(r"(\d+) changed$", text, re.M)
        results.append(("broken_edit", bool(count) and int(count.group(1)) > 0,
                        "without the last connection the patched netlist must differ"))
    else:
        results.append(("broken_edit", False, "no edits to leave out"))

    # A NETLIST CUT SHORT
    folder = work / "cut"
    folder.mkdir(exist_ok=True)
    cut = folder / "cut.v"
    cut.write_text(released.read_text()[:len(released.read_text()) // 2])
    status, text = extract(folder, cut, changed, "net")
    results.append(("cut_netlist", status != 0 and "extract:" in text, "an unreadable netlist must stop extraction"))

    for name, good, what in results:
        print(f"{'ok  ' if good else 'BAD '} {name}: {what}")
    failed = sum(1 for _, good, _ in results if not good)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
