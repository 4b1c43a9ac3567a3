import argparse
import pathlib
import re
import sys

# The models time their inputs through $setuphold, so the delayed copies stay undriven once the
# specify blocks are dropped. Each copy is tied to its pin instead.
DELAYED_WIRES = re.compile(r"^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", re.M)
TIMING = re.compile(r"^\s*// Timing\n.*?^\s*endspecify\n", re.M | re.S)

# Every register and latch output gets a small delay, because with zero-delay clock buffers a
# flop behind a deeper clock tree can sample its neighbour's new value in the same time step.
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((Q|QN), (int_fwire_IQN?)\);", re.M)
STORAGE_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL)")


def convert(text, output_delay):
    modules = []
    for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule\n", text, re.M | re.S):
        body = TIMING.sub("", match.group(0))
        ports = re.match(r"module \w+ \(([^)]*)\)", body).group(1).replace(" ", "").split(",")

        def tie(declaration):
            names = [name.strip() for name in declaration.group(1).split(",")]
            pins = [name for name in names if name[len("delayed_"):] in ports]
            ties = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in pins)
            return declaration.group(0) + "\n" + ties

        body = DELAYED_WIRES.sub(tie, body)
        if STORAGE_CELLS.match(match.group(1)):
            body, count = STORAGE_OUTPUT.subn(rf"\1buf #({output_delay}) (\2, \3);", body)
            if count != 1:
                raise ValueError(f"{match.group(1)}: {count} storage outputs found")
        for pin in set(re.findall(r"\bdelayed_(\w+)", body)) & set(ports):
            if f"assign delayed_{pin} = {pin};" not in body:
                raise ValueError(f"{match.group(1)}: delayed_{pin} left undriven")
        modules.append((match.group(1), body))
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog models")
    parser.add_argument("--output", required=True)
    parser.add_argument("--output-delay", default="0.02", help="ns from clock to a storage output")
    arguments = parser.parse_args()

    sources = sorted(pathlib.Path(arguments.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) != 5:
        sys.exit(f"cells: expected 5 model files in {arguments.kit}, found {len(sources)}")

    primitives = {}
    modules = []
    for source in sources:
        text = source.read_text()
        for primitive in re.finditer(r"^primitive (\w+).*?^endprimitive\n", text, re.M | re.S):
            primitives.setdefault(primitive.group(1), primitive.group(0))
        modules += convert(text, arguments.output_delay)

    lines = ["`timescale 1ns/10ps", ""]
    lines += primitives.values()
    for suffix in ("R", "L", "SL"):
        for name, body in modules:
            lines.append(body.replace(f"module {name}_ASAP7_75t_R", f"module {name}_ASAP7_75t_{suffix}", 1))
        for name in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
            lines.append(f"module {name}_ASAP7_75t_{suffix};\nendmodule\n")
    pathlib.Path(arguments.output).write_text("\n".join(lines))
    print(f"cells: {len(modules)} cells in 3 thresholds, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
