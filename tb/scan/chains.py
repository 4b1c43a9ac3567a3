import argparse
import csv
import pathlib
import re
import sys

import netlist

BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w+_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\w+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q\w+_ASAP7_75t_\w+$")

LONGEST_CHAIN = 100000


class Chain:
    def __init__(self, index):
        self.index = index
        self.links = []
        self.flops = 0
        self.lockups = 0
        self.inverted = 0
        self.problem = ""


class Tracer:
    """Follows one level's chains, entering a partition through its own traced chains."""

    def __init__(self, module, partition=None):
        self.module = module
        self.partition = partition
        self.loads = {}
        for instance in module.instances.values():
            for pin, bits in self.pin_bits(instance).items():
                self.loads.setdefault(bits, []).append((instance, pin))
        for target, source in module.assigns:
            alias = netlist.Instance("assign", f"assign {target}")
            alias.pins = {"A": [source], "Y": [target]}
            self.loads.setdefault(source, []).append((alias, "A"))
        self.outputs = set(module.bits("scan_out"))

    def pin_bits(self, instance):
        pins = {}
        for pin, bits in instance.pins.items():
            if self.partition and instance.cell == self.partition.module.name and pin in self.partition.module.ranges:
                names = self.partition.module.bits(pin)
                if len(names) != len(bits):
                    raise netlist.NetlistError(f"{instance.name}: pin {pin} has {len(bits)} bits, not {len(names)}")
                pins.update(zip(names, bits))
            elif len(bits) == 1:
                pins[pin] = bits[0]
        return pins

    def next_link(self, net):
        """The chain element fed from a net through buffers and inverters, with its inversion."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append(("port", net, None, inverted))
            for instance, pin in self.loads.get(net, []):
                if (BUFFER.match(instance.cell) or instance.cell == "assign") and pin == "A":
                    pending.append((instance.pins["Y"][0], inverted))
                elif INVERTER.match(instance.cell) and pin == "A":
                    pending.append((instance.pins["Y"][0], 1 - inverted))
                elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, pin, inverted))
                elif LATCH.match(instance.cell) and pin == "D":
                    found.append(("latch", instance, pin, inverted))
                elif self.partition and instance.cell == self.partition.module.name and pin.startswith("scan_in["):
                    found.append(("partition", instance, pin, inverted))
        return found

    def trace(self, index, head):
        chain = Chain(index)
        net = head
        while True:
            found = self.next_link(net)
            if len(found) != 1:
                names = ", ".join(describe(kind, item, pin) for kind, item, pin, _ in found[:4])
                chain.problem = f"after {len(chain.links)} links, {len(found)} loads on the chain: {names or 'none'}"
                return chain
            kind, item, pin, inverted = found[0]
            chain.inverted ^= inverted
            if kind == "port":
                chain.end = item
                return chain
            if kind == "flop":
                chain.flops += 1
                chain.inverted ^= 1
                chain.links.append(item.name)
                net = item.pins["QN"][0] if item.pins.get("QN") else None
            elif kind == "latch":
                chain.lockups += 1
                net = item.pins["Q"][0] if item.pins.get("Q") else None
            else:
                inner = self.partition.chains[int(pin[len("scan_in["):-1])]
                if inner.problem:
                    chain.problem = f"partition {item.name} chain {inner.index}: {inner.problem}"
                    return chain
                chain.flops += inner.flops
                chain.lockups += inner.lockups
                chain.inverted ^= inner.inverted
                chain.links.append(f"{item.name}/chain{inner.index}")
                net = self.pin_bits(item).get(f"scan_out[{inner.index}]")
            if net is None:
                chain.problem = f"after {len(chain.links)} links, an output is unconnected"
                return chain
            if len(chain.links) > LONGEST_CHAIN:
                chain.problem = "loops"
                return chain


def describe(kind, item, pin):
    if kind == "port":
        return f"port {item}"
    return f"{item.name}/{pin}"


class Level:
    """A traced netlist: its chains by scan_in index, and its scan flops that no chain reaches."""

    def __init__(self, module, partition=None):
        self.module = module
        heads = module.bits("scan_in")
        tracer = Tracer(module, partition)
        self.chains = []
        for index, head in enumerate(reversed(heads)):
            chain = tracer.trace(index, head)
            if not chain.problem and chain.end != f"scan_out[{index}]":
                chain.problem = f"ends on {chain.end}"
            self.chains.append(chain)
        on_chain = {name for chain in self.chains for name in chain.links}
        self.unscanned = sorted(name for name, instance in module.instances.items()
                                if SCAN_FLOP.match(instance.cell) and name not in on_chain)
        self.plain = sorted(name for name, instance in module.instances.items() if PLAIN_FLOP.match(instance.cell))


def read_record(path):
    """Flop names of each chain as the stitching wrote them."""
    record = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            record.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"].replace("\\", "")))
    return {chain: [name for _, name in sorted(links)] for chain, links in record.items()}


def read_level(path, top):
    modules = netlist.read(path)
    if top not in modules:
        sys.exit(f"chains: {path} holds no module {top}")
    return modules[top]


def bench_files(level, top, chains, expected, problems, folder):
    """The wrapper that holds every other input in shift mode, and the expected chains."""
    module = level.module
    connections = []

    # shift mode with resets released and every functional clock and data input low
    for port in module.ports:
        if module.direction[port] == "output":
            value = "scan_out" if port == "scan_out" else ""
        elif port in ("tclk", "scan_in"):
            value = port
        elif port in ("scan_mode", "scan_en"):
            value = "1'b1"
        elif port.endswith("_rst_n"):
            value = "1'b1"
        else:
            width = len(module.bits(port))
            value = f"{width}'d0"
        connections.append(f"    .{port} ({value})")
    (folder / "scan_dut.sv").write_text(
        "module scan_dut (\n"
        "  input  logic tclk,\n"
        f"  input  logic [{chains - 1}:0] scan_in,\n"
        f"  output wire  [{chains - 1}:0] scan_out\n"
        ");\n\n"
        f"  {top} u_dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")

    def table(name, kind, values):
        rows = "".join(f"      {chain}: return {value};\n" for chain, value in enumerate(values))
        return (f"  function automatic {kind} {name}(int chain);\n    case (chain)\n{rows}"
                f"      default: return 'x;\n    endcase\n  endfunction\n\n")

    (folder / "scan_chains.sv").write_text(
        "package scan_chains;\n\n"
        f"  localparam int CHAINS = {chains};\n"
        f"  localparam int LONGEST = {max(length for length, _ in expected)};\n"
        f"  localparam int NETLIST_PROBLEMS = {problems};\n"
        f"  localparam string LEVEL = \"{top}\";\n\n"
        + table("layout_length", "int", [length for length, _ in expected])
        + table("layout_inverted", "logic", [inverted for _, inverted in expected])
        + "endpackage\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("channel", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True, help="chains as the stitching wrote them")
    parser.add_argument("--channel-netlist", help="the partition, for the top")
    parser.add_argument("--channel-record", help="the partition's chains, for the top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.record, arguments.channel_netlist, arguments.channel_record):
        if path and not pathlib.Path(path).is_file():
            sys.exit(f"chains: {path} is missing")

    problems = 0
    channel = Level(read_level(arguments.channel_netlist or arguments.netlist, "rra_channel"))
    channel_record = read_record(arguments.channel_record or arguments.record)
    for chain in channel.chains:
        recorded = channel_record.get(chain.index, [])
        if not chain.problem and chain.links != recorded:
            chain.problem = f"differs from the stitching record ({len(recorded)} flops)"
    level = channel
    lengths = {chain: len(links) for chain, links in channel_record.items()}
    if arguments.level == "top":
        # scan_in[63:0] run through the eight partitions in order, eight chains each
        level = Level(read_level(arguments.netlist, "rra_top"), channel)
        top_record = read_record(arguments.record)
        lengths = {chain: len(links) for chain, links in top_record.items()}
        entered = set()
        for chain in level.chains:
            if chain.index < 64:
                inner = chain.index % 8
                lengths[chain.index] = len(channel_record.get(inner, []))
                if not chain.problem and (len(chain.links) != 1 or not chain.links[0].endswith(f"/chain{inner}")):
                    chain.problem = f"does not run through one partition's chain {inner}"
                elif not chain.problem and chain.links[0] in entered:
                    chain.problem = f"enters {chain.links[0]} a second time"
                entered.update(chain.links[:1])
            elif not chain.problem and chain.links != top_record.get(chain.index, []):
                chain.problem = f"differs from the stitching record ({lengths.get(chain.index, 0)} flops)"

    expected = []
    for chain in level.chains:
        length = lengths.get(chain.index, 0)
        inverted = chain.inverted if not chain.problem else length % 2
        expected.append((length, inverted))
        state = chain.problem or "matches the stitching record"
        if arguments.level == "top" and chain.index < 64 and not chain.problem:
            state = f"through {chain.links[0].replace('/chain', ' chain ')}"
        print(f"netlist {arguments.level} chain {chain.index:2d}: {chain.flops:4d} flops, {chain.lockups} lockup latches,"
              f" {'inverting' if chain.inverted else 'not inverting'}, {state}")
        problems += bool(chain.problem)

    for traced in ([channel, level] if arguments.level == "top" else [level]):
        if traced.unscanned:
            print(f"netlist {traced.module.name}: {len(traced.unscanned)} scan flops on no chain, such as {traced.unscanned[:3]}")
            problems += 1
        if traced.plain:
            print(f"netlist {traced.module.name}: {len(traced.plain)} flops without scan, such as {traced.plain[:3]}")
            problems += 1
    print(f"netlist {arguments.level}: {len(level.chains)} chains, {problems} problems")

    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    top = "rra_channel" if arguments.level == "channel" else "rra_top"
    bench_files(level, top, len(level.chains), expected, problems, folder)


if __name__ == "__main__":
    main()
