"""A small block with the partition's Gray pointer registers, its parasitics and its clocks."""

import argparse
from pathlib import Path

FLOP = "DFFHQNx1_ASAP7_75t_L"
BUFFER = "BUFx4_ASAP7_75t_L"
BUSES = [
    ("u_buffer_l0.write_gray", "u_buffer_l0.u_write_pointer_sync.stage1", "rclk0", "cclk"),
    ("u_buffer_l0.read_gray", "u_buffer_l0.u_read_pointer_sync.stage1", "cclk", "rclk0"),
    ("u_buffer_l1.write_gray", "u_buffer_l1.u_write_pointer_sync.stage1", "rclk1", "cclk"),
    ("u_buffer_l1.read_gray", "u_buffer_l1.u_read_pointer_sync.stage1", "cclk", "rclk1"),
]
CLOCKS = {"cclk": 941, "rclk0": 1000, "rclk1": 1000}

SPEF_HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "gray_block"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""


def escaped(name):
    return "\\" + name + " "


def spef_name(name):
    return "".join("\\" + char if char in "[].$" else char for char in name)


def spef_net(name, driver, loads, capacitance, resistance):
    nodes = [driver] + loads
    lines = [f"*D_NET {spef_name(name)} {capacitance * len(nodes):.2f}", "*CONN"]
    lines += [f"*{kind} {spef_name(node)} {direction}" for kind, node, direction in nodes]
    lines.append("*CAP")
    lines += [f"{index} {spef_name(node)} {capacitance:.2f}" for index, (_, node, _) in enumerate(nodes, 1)]
    lines.append("*RES")
    lines += [
        f"{index} {spef_name(driver[1])} {spef_name(node)} {resistance}"
        for index, (_, node, _) in enumerate(loads, 1)
    ]
    lines.append("*END\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--bits", type=int, default=5)
    parser.add_argument("--slow", action="append", default=[], help="BUS[BIT] whose wire is slowed")
    parser.add_argument("--drop", action="append", default=[], help="BUS left out")
    arguments = parser.parse_args()

    cells = []
    nets = []
    clock_loads = {clock: [] for clock in CLOCKS}
    data_loads = []
    for source_bus, stage_bus, source_clock, stage_clock in BUSES:
        if source_bus in arguments.drop:
            continue
        for bit in range(arguments.bits):
            source = f"{source_bus}[{bit}]$_DFFE_PP_"
            stage = f"{stage_bus}[{bit}]$_DFF_P_"
            wire = f"{source_bus}_q[{bit}]"
            cells.append(f"  {FLOP} {escaped(source)}(.CLK({source_clock}_local), .D(pointer_in), .QN({escaped(wire)}));")
            cells.append(f"  {FLOP} {escaped(stage)}(.CLK({stage_clock}_local), .D({escaped(wire)}), .QN());")
            clock_loads[source_clock].append(("I", f"{source}:CLK", "I"))
            clock_loads[stage_clock].append(("I", f"{stage}:CLK", "I"))
            data_loads.append(("I", f"{source}:D", "I"))
            slow = f"{source_bus}[{bit}]" in arguments.slow
            nets.append((wire, ("I", f"{source}:QN", "O"), [("I", f"{stage}:D", "I")], 4.0 if slow else 0.8, 40000 if slow else 60))

    for clock in CLOCKS:
        cells.append(f"  {BUFFER} {clock}_buffer (.A({clock}), .Y({clock}_local));")
        nets.append((clock, ("P", clock, "I"), [("I", f"{clock}_buffer:A", "I")], 1.0, 20))
        nets.append((f"{clock}_local", ("I", f"{clock}_buffer:Y", "O"), clock_loads[clock], 0.5, 30))
    nets.append(("pointer_in", ("P", "pointer_in", "I"), data_loads, 0.3, 30))

    ports = list(CLOCKS) + ["pointer_in"]
    wires = [f"  wire {name}_local;" for name in CLOCKS]
    wires += [f"  wire {escaped(net[0])};" for net in nets if net[1][1].endswith(":QN")]
    netlist = [f"module gray_block ({', '.join(ports)});"]
    netlist += [f"  input {port};" for port in ports]
    netlist += wires + cells + ["endmodule"]

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "gray_block.v").write_text("\n".join(netlist) + "\n")
    spef = SPEF_HEADER + "*PORTS\n" + "\n".join(f"{port} I" for port in ports) + "\n\n"
    spef += "\n".join(spef_net(*net) for net in nets)
    (arguments.out / "gray_block.spef").write_text(spef)
    sdc = [f"create_clock -name {clock} -period {period} [get_ports {clock}]" for clock, period in CLOCKS.items()]
    sdc.append("set_input_delay -clock rclk0 0 [get_ports pointer_in]")
    for source_clock, stage_clock in [("rclk0", "cclk"), ("rclk1", "cclk"), ("cclk", "rclk0"), ("cclk", "rclk1")]:
        sdc.append(f"set_max_delay 900 -ignore_clock_latency -from [get_clocks {source_clock}] -to [get_clocks {stage_clock}]")
        sdc.append(f"set_false_path -hold -from [get_clocks {source_clock}] -to [get_clocks {stage_clock}]")
    (arguments.out / "gray_block.sdc").write_text("\n".join(sdc) + "\n")


if __name__ == "__main__":
    main()
