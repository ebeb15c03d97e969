import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: remove_ports.py TOP NETLIST OUTPUT PORT...")
top, source, target, *ports = sys.argv[1:]
with open(source) as file:
    text = file.read()

# MODULE HEADER
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"remove_ports.py: no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"remove_ports.py: {top} has no port {' '.join(missing)}")
kept = ",\n    ".join(name for name in names if name not in ports)
body_end = text.index("endmodule", header.end())
body = text[header.end():body_end]

# DECLARATIONS
# A removed output stays as a wire, so that the cells that drove it keep a
# net and the netlist still reads.
for port in ports:
    declaration = re.compile(
        r"^(\s*)output\s+(?:wire\s+|logic\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", body)
    if count != 1:
        sys.exit(f"remove_ports.py: {port} is not a single output declaration of {top}")

with open(target, "w") as file:
    file.write(text[:header.start()])
    file.write(f"module {top}(\n    {kept});")
    file.write(body)
    file.write(text[body_end:])
