import re
import sys
from pathlib import Path

# The kit ships simulation models of its RVT cells only. The LVT and SLVT cells have the same functions, so their
# models are the RVT ones under the other names. Each file repeats the same UDPs, which are written once.
FLAVOURS = ("R", "L", "SL")
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.M | re.S)
MODULE = re.compile(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", re.M | re.S)


def main():
    output = Path(sys.argv[1])
    primitives = {}
    modules = []
    for source in sys.argv[2:]:
        text = Path(source).read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        modules.extend(match.group(0) for match in MODULE.finditer(text))
    if not modules:
        sys.exit(f"no cell models in {' '.join(sys.argv[2:])}")

    lines = ["`timescale 1ns/10ps", ""]
    lines.extend(body + "\n" for body in primitives.values())
    for flavour in FLAVOURS:
        for body in modules:
            lines.append("`celldefine")
            lines.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}", 1))
            lines.append("`endcelldefine\n")
    output.write_text("\n".join(lines))
    print(f"{len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
