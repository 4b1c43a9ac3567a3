# Capoeira-RRA

Capoeira-RRA is the GDDR6 read return and retry aligner of a graphics memory
partition. It takes read bursts for eight x16 channels from the data PHY,
checks their EDC (CRC-8), deskews the two byte lanes of each channel, matches
every burst to the read tag that the scheduler issued, and returns the bursts to
L2 in request order under credit flow control. A read that fails is reissued
through one port shared by the eight channels, and the bursts behind it wait in
a 64-burst holding buffer until it returns. The block runs at 1,062.5 MHz in
ASAP7 and is built as two levels: the channel partition `rra_channel`, hardened
once and placed eight times along the south edge, and the top `rra_top` with
eight retry aligners, 32 `fakeregfile_64x64` SRAMs, the reissue arbiter, the tag
pipe and the configuration ring master.

![rra_top after placement](doc/images/rra_top_placed.png)

*The top after detailed placement (run top-placement): eight partitions along
the south edge, the SRAM row and aligner logic in the band above, and the
scheduler's notch at the north-east corner.*

## Status

The design is not signed off. The RTL, testbench, protocol models and both
levels through detailed placement are in, each level with its scan chains and a
first clock tree. The partition is routed to GDS, and its full sign-off run
passed every layout, timing and deck check (runs/channel-signoff-routed.rst);
it stays open on the mutant bar, missed by one mutant. Hold at the top is not
closed: the PHY inputs and the shift-mode crossing from the ring to the core
domain miss it after the tree. The top has not been routed, so the targets
below that need a routed layout are open at that level. Its gate-level runs
failed in that sign-off on a fault of the testbench's ring monitor, and pass
24 of 24 since the fix (a separate gate-level run). Every figure below comes
from the run record in its last column, all on the RTL of commit 3bbb4fe,
which has not changed since.

| target | limit | measured | run |
|---|---|---|---|
| L2 throughput, sustained workload | at least 255 GB/s (256 GB/s) | 256.06 GB/s | bench `test=workload` |
| retry-free latency | at most 18 cclk | 15.5 cclk | bench `test=workload` |
| partition setup slack at placement (SS, 5% OCV, ideal clocks) | cclk no worse than -47 ps, rclk -50 ps | cclk +138.6, rclk0 +266.1, rclk1 +283.7, ring_clk +2,291, tclk (shift) +2,167 ps | runs/placed-clock-slack.rst |
| top setup slack at placement (SS, 5% OCV, ideal clocks) | cclk no worse than -47 ps | cclk +70.1, each rclk +346.5 or more, ring_clk +2,569, tclk (shift) +1,332 ps | runs/placed-clock-slack.rst |
| partition utilization | at most 58% | 53% placed, 55.6% after the clock tree | runs/channel-clock-tree.rst |
| channels between partitions | at most 12 um | 10.42 um | runs/top-placement.rst |
| rclk insertion from the partition pin | at most 350 ps | 218 to 229 ps (partition alone, estimated wires) | runs/channel-clock-tree.rst |
| skew within each rclk domain and partition | at most 80 ps | rclk 8.3 and 11.2 ps, cclk 12.9 ps (estimated wires) | runs/channel-clock-tree.rst |
| cclk insertion from the block pin, skew across the hierarchy | 595 ps, 100 ps | 496 ps and 53 ps at SS (top tree on the partition's view, estimated wires, not routed) | runs/top-scan-and-clock-tree.rst |
| SRAM clock early offset | covers the 50 ps SRAM hold at FF | 139 ps at SS, 76 ps at FF (estimated wires) | runs/top-scan-and-clock-tree.rst |
| Gray pointer arrival spread, source to synchronizer | 120 ps, 500 ps | source to first stage at most 154 ps at placement; spread not measured yet | runs/channel-placement.rst |
| SLVT share | at most 35% of cells | about 1% partition, 6.7% top at placement | runs/channel-placement.rst, runs/top-placement.rst |
| hold at SS and FF | no negative slack | partition after clock tree: +14.9 ps SS, +2.0 ps FF (estimated wires); top after clock tree: PHY input pins -170 ps SS and -112 ps FF, shift-mode ring-to-core handshake -776 ps SS | runs/channel-clock-tree.rst, runs/top-scan-and-clock-tree.rst |
| static IR drop | 0.5% partition, 2.0% top | partition 0.25% VDD, 0.38% VSS; top not run | runs/channel-signoff-routed.rst |
| DRC, LVS, antennas, routing | clean | partition clean (DRC beyond stock-block rules, LVS, routing, antennas); top not routed | runs/channel-signoff-routed.rst |
| setup and hold after routing, both modes, SS to FF | no negative slack | partition: setup +140 ps, hold +1.1 ps at FF (sign-off, extracted) | runs/channel-signoff-routed.rst |
| top cell count | 48,000 (1.5 times the planned 32,000) | 75,424 synthesized cells | runs/top-placement.rst, listed in signoff/pending |

`EB_DEPTH` is 10. The first synthesis of the partition gave 14,604 cells at
depth 8 and 15,472 at depth 10, and 16,814 placed cells at depth 10, well short
of the 22,000 of the plan. Depth 12 would come nearest but needs 8,526 scan
flops, more than eight chains of 1,000 can hold, so 10 is the largest depth that
keeps the scan plan (runs/channel-first-synthesis.rst). The top synthesized to
75,424 cells against the plan's 16,000, because each aligner's 64-slot tag,
attempt and reissue-queue arrays with their read multiplexers take about 8,000
cells; the plan's size is corrected in doc/plan.rst.

Open items are listed in `signoff/pending`.

## Building and testing

The project needs the installed `signoff` command (the sign-off of every
level), OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, Verilator,
Yosys, OpenROAD and Python 3. Synthesis, place and route, simulation and
equivalence run through the tools named in `tools/README.rst`. `build/` holds
every result and starts empty.

| command | what it does |
|---|---|
| `make ci` | the test command, which CI runs: limits, design description, bench and mutants of both levels, the partition through placement with its equivalence proof, early sign-off and floorplan check, and the top's early sign-off |
| `make bench` | every bench run in Verilator |
| `make model` | the two Murphi models of the reissue and release protocol (outside CI) |
| `make place`, `make cts`, `make route`, `make gds-channel`, `make views` | the partition through placement, clock tree, routing, GDS and its views for the top |
| `make signoff-channel` | the full sign-off run of the partition |
| `make top-place`, `make top-cts` | the top through placement and its clock tree on the partition's views |
| `make clock-slack` | slack of every clock of both placed levels in both modes |

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and the derivation of the main sizes and margins.
- doc/interface.rst: ports, registers and behaviour, fully enough to verify from.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/protocol_models.rst: the protocol models and what they found.
- doc/integration.rst: notes for chip integration.
- runs/table.rst and runs/*.rst: every run that decided something.
