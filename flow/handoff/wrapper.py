"""Writes a user of a block that connects every port of the block's own netlist.

usage: wrapper.py NETLIST MODULE WRAPPER.v PINS.txt
"""

import re
import sys


def ports(path, module):
    found = []
    inside = False
    declaration = re.compile(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;")
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if line.strip().startswith("endmodule"):
                break
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                found.append((direction, None if high is None else (int(high), int(low)), name))
    if not found:
        sys.exit(f"wrapper: {path} declares no port of module {module}")
    return found


def main(netlist, module, wrapper_path, pins_path):
    declared = ports(netlist, module)

    lines = [f"module {module}_user ({', '.join(name for _, _, name in declared)});"]
    for direction, bits, name in declared:
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in declared)
    lines += ["", f"  {module} u_block (", connections, "  );", "endmodule", ""]
    with open(wrapper_path, "w") as stream:
        stream.write("\n".join(lines))

    names = []
    for _, bits, name in declared:
        if bits is None:
            names.append(name)
        else:
            high, low = bits
            step = 1 if high >= low else -1
            names.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
    with open(pins_path, "w") as stream:
        stream.write("\n".join(names) + "\n")
    print(f"wrapper: {module}_user connects {len(declared)} ports, {len(names)} pins of {module}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
