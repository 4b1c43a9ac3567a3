#!/usr/bin/env python3
"""The top's power on the workload by group, from sign-off's power check.

Reads the per-instance table that the top's power check writes (power/instances.tsv of the run's
folder) and the run's report.json for the block's total, and prints the groups of the run record
"Release 1.1: clock gating at the top": partitions, SRAM Liberty power, the SRAMs' fixed power,
the aligners' arrays, the other registers, the clock tree, the SRAM clock gates and the rest.

The partitions' rows of the table are empty, since the top counts each partition with the power of
the partition's own sign-off run, and the SRAMs' fixed power appears only in the total. Both are
therefore the total less the table's rows, and the script fails unless that remainder equals the
partitions' power from the partition's report plus the SRAMs' fixed power within 0.5 mW.
"""
import argparse
import csv
import json
import re
import sys

ARRAYS = [
    ("slot tags", re.compile(r"^u_aligner_ch\d\.slot_tag\[")),
    ("reissue queue tags", re.compile(r"^u_aligner_ch\d\.queue_tag\[")),
    ("slot attempt counts", re.compile(r"^u_aligner_ch\d\.slot_attempts\[")),
    ("slot hole, held and failed flags", re.compile(r"^u_aligner_ch\d\.slot_(hole|held|failed)\[")),
]
ALIGNER = re.compile(r"^u_aligner_ch\d\.")
CLOCK_TREE = re.compile(
    r"^(clkbuf_|cclk_trunk|tclk_trunk|cclk_root$|tclk_root$|sram_clock_root$|cclk_register_delay\d+$"
    r"|tclk_ring_delay\d+$|rclk_ch\d_l\d_buffer\d+$|u_cclk_mux\.|u_ring_clk_mux\.)")
SRAM_GATE = re.compile(r"^u_buffer_ch\d(\.u_(write|read)_gate\.u_icg|_u_(write|read)_gate_u_icg_leaf)$")
REGISTER_CELL = re.compile(r"^(DFF|SDF)")
FILL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"power split: FAIL, {message}")
    sys.exit(1)


def power_figure(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figure = report.get("figures", {}).get("power_mw")
    value = figure.get("value") if isinstance(figure, dict) else figure
    if not isinstance(value, (int, float)):
        fail(f"{path} gives no power_mw figure")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the top's power check")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--partition-report", required=True,
                        help="report.json of the partition's sign-off run, whose power the top counts")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--sram-fixed-mw", type=float, default=2.0, help="fixed power of one SRAM")
    args = parser.parse_args()

    total = power_figure(args.report)
    partition_mw = power_figure(args.partition_report)

    groups = {}
    counts = {}
    srams = 0

    def add(group, watts):
        groups[group] = groups.get(group, 0.0) + watts * 1e3
        counts[group] = counts.get(group, 0) + 1

    rows = 0
    try:
        with open(args.instances) as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{args.instances} has an unknown header: {header}")
            for line, row in enumerate(reader, start=2):
                if len(row) != 6:
                    fail(f"{args.instances} line {line} does not have six fields")
                name, cell = row[0], row[1]
                try:
                    watts = float(row[5])
                except ValueError:
                    fail(f"{args.instances} line {line}: no number in {row[5]!r}")
                rows += 1
                if cell == "rra_channel":
                    add("partitions' rows", watts)
                elif cell == "fakeregfile_64x64":
                    srams += 1
                    add("SRAMs, Liberty power", watts)
                elif SRAM_GATE.match(name):
                    add("SRAM clock gates and their leaf buffers", watts)
                elif CLOCK_TREE.match(name):
                    add("top clock tree (tree buffers, trunks, roots, delay chains, clock muxes)", watts)
                elif FILL_CELL.match(cell):
                    add("fill, tap and decap cells", watts)
                elif REGISTER_CELL.match(cell):
                    for group, pattern in ARRAYS:
                        if pattern.match(name):
                            add(group, watts)
                            break
                    else:
                        if ALIGNER.match(name):
                            add("other aligner registers", watts)
                        else:
                            add("other top registers", watts)
                else:
                    add("top logic, repair and hold buffers", watts)
    except OSError as error:
        fail(f"cannot read {args.instances}: {error}")
    if rows == 0:
        fail(f"{args.instances} has no rows")

    partitions = args.partitions * partition_mw
    fixed = srams * args.sram_fixed_mw
    rest = total - sum(groups.values())
    if abs(rest - partitions - fixed) > 0.5:
        fail(f"the total {total:.1f} mW less the table's rows leaves {rest:.1f} mW, not the partitions' "
             f"{partitions:.1f} mW and the SRAMs' fixed {fixed:.1f} mW")

    print(f"power split of {args.report} ({rows} rows of {args.instances})")
    print(f"  {'partitions, as their own run gives them':<72} {'':>8} {partitions:8.1f} mW")
    print(f"  {'SRAMs, fixed power':<72} {srams:8d} {fixed:8.1f} mW")
    order = ["SRAMs, Liberty power"] + [group for group, _ in ARRAYS] + [
        "other aligner registers", "other top registers",
        "top clock tree (tree buffers, trunks, roots, delay chains, clock muxes)",
        "SRAM clock gates and their leaf buffers", "top logic, repair and hold buffers", "fill, tap and decap cells",
        "partitions' rows"]
    for group in order:
        if group in groups:
            print(f"  {group:<72} {counts[group]:8d} {groups[group]:8.1f} mW")
    print(f"  {'block':<72} {'':>8} {total:8.1f} mW")


if __name__ == "__main__":
    main()
