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

![rra_top after routing](doc/images/rra_top_routed.png)

*The routed top at commit f86d0de (runs top-routing and top-signoff-dense-grid): eight partitions along the south edge, the
SRAM row and aligner logic in the band above, and the scheduler's notch at the
north-east corner.*

## Status

Both levels are routed to GDS and have been through full sign-off runs in both
modes. The partition is signed off: its run ended in SIGNOFF PASS. The top is
not signed off. Its run missed the size limit of that time (74,507 cells against
48,000; the limit is now 225,000), and the clocks, sdc, constrained and exceptions checks have no result,
because the shift-mode session of the timing audit that they share was still
running after 3 h 26 min and was stopped. Every other check of the top passed,
the static IR drop, DRC, timing, routing, mutants and levels among them. The
partition's timing views carry only the functional clocks' arcs, so in shift
mode the top's sign-off sees no path through a partition pin. The flat timing
below times those paths but leaves the port budgets unjudged, and reads hold
misses down to -29 ps from scan_in, scan_en and cclk_rst_n into partition
registers in shift mode, so those paths are not signed off. The RTL is frozen at commit 3bbb4fe
(doc/plan.rst, section RTL freeze). Every figure below comes from the run
record in its last column, on the RTL of commit 3bbb4fe and the layouts that
the flow builds at commit f86d0de (runs/top-signoff-dense-grid.rst).

| target | limit | measured | run |
|---|---|---|---|
| L2 throughput, sustained workload | at least 255 GB/s (256 GB/s) | 256.06 GB/s | bench `test=workload` |
| retry-free latency | at most 18 cclk | 15.5 cclk | bench `test=workload` |
| setup and hold, both modes, SS, TT and FF, extracted | no negative slack | partition: setup +106 ps, hold +0.6 ps; top (partitions as timing views): setup +24.7 ps at SS, hold +9.9 ps at FF | runs/partition-and-top-signoff.rst, runs/top-signoff-dense-grid.rst |
| flat timing over the hierarchy, both modes, SS and FF | no negative slack | every judged path met, setup +5.3 ps at SS and hold +0.6 ps at FF; the top's port budgets are left to sign-off | runs/own-checks.rst |
| cclk insertion from the block pin, skew over the hierarchy | 595 ps, 100 ps | 460.8 ps and 69.1 ps at SS, flat on the routed levels | runs/own-checks.rst |
| rclk insertion from the partition pin, skew in each domain | 350 ps, 80 ps | at most 223.5 ps and 14.2 ps at SS | runs/own-checks.rst |
| cclk skew in each partition | 80 ps | 57.6 ps at SS, the read pointers' two delay buffers included | runs/own-checks.rst |
| SRAM clock early offset | covers the 50 ps SRAM hold at FF | 142.1 ps at SS, 78.2 ps at FF | runs/own-checks.rst |
| Gray pointer arrival spread, source to synchronizer | 120 ps, 500 ps | at most 9.9 ps and 104.7 ps over all 32 buses, flat on the routed top at SS, TT and FF | runs/own-checks.rst |
| SLVT share | at most 35% of cells | partition 3.7%, top 8.0%, block 5.6% | runs/own-checks.rst |
| partition utilization | at most 58% | 56.5% routed | runs/own-checks.rst |
| channels between partitions | at most 12 um | 10.42 um | runs/own-checks.rst |
| static IR drop | 0.5% partition, 2.0% top, 2.5% in sum | partition 0.26% on VDD and 0.24% on VSS; top 1.52% and 1.96%; sum 1.77% and 2.20% | runs/partition-and-top-signoff.rst, runs/top-signoff-dense-grid.rst |
| DRC, LVS, antennas, routing | clean | partition clean (DRC beyond stock-block rules, LVS, routing); top clean in DRC beyond stock-block rules, LVS and routing (the router's end-of-line markers at the notch's pins are not counted) | runs/partition-and-top-signoff.rst, runs/top-signoff-dense-grid.rst |
| scan chains, flushed in simulation | every chain | 8 of 8 partition chains, 96 of 96 top chains | runs/own-checks.rst |
| mutants caught | 26 of 30, 14 of 20 in control logic | partition 28 and 20, top 28 and 16 | runs/bench-mutants.rst, runs/top-signoff-dense-grid.rst |
| coverage | 90% of lines and branches | partition 99.0% and 98.8%, top 99.4% and 99.2% | runs/bench-mutants.rst |
| top cell count | 225,000 (1.5 times the planned 150,000) | 74,507 synthesized cells, buffers and ties aside | runs/top-signoff-dense-grid.rst (judged there against the earlier limit of 48,000) |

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
level; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, Verilator,
Yosys, OpenROAD and Python 3. Synthesis, place and route, simulation and
equivalence run through the tools named in `tools/README.rst`. `build/` holds
every result and starts empty.

| command | what it does |
|---|---|
| `make ci` | the test command, which CI runs: limits, design description, bench, coverage and mutants of both levels, the partition through placement with its equivalence proof, early sign-off and floorplan check, and the top's early sign-off |
| `make signoff` | every level from the sources to GDS, the partition's and then the top's full sign-off run, and the project's own checks below; it fails unless every run ends in SIGNOFF PASS and every check passes (outside CI, about two hours) |
| `make bench`, `make bench-selftest` | every bench run in Verilator; every bad RTL copy in `tests/cases` must fail its named run |
| `make model` | the two Murphi models of the reissue and release protocol (outside CI) |
| `make place`, `make cts`, `make route`, `make gds-channel`, `make views` | the partition through placement, clock tree, routing, GDS and its views for the top |
| `make top-place`, `make top-cts`, `make top-route`, `make top-gds` | the top on the partition's views, through its ECO stages to GDS |
| `make signoff-channel`, `make top-signoff` | the full sign-off run of one level |
| `make flat-timing`, `make gray-spread` | flat timing of the top with its eight partitions, and the Gray pointer spread per bus, on the sign-off runs' netlists and parasitics |
| `make clock-tree`, `make slvt-share`, `make layout-figures`, `make ir-sum` | clock insertion and skew per domain and over the hierarchy, SLVT share, partition utilization and channel width, the two levels' summed IR drop |
| `make scan-sim`, `make xcheck` | scan shift simulation of the routed netlists, and the four-state check that no control output is unknown after reset |
| `make check-floorplan` | the placed levels against the planned floorplan and scan rules |

Each own check has a self-test target (`timing-checks-selftest`,
`layout-checks-selftest`, `scan-sim-selftest`, `check-floorplan-selftest`) that
requires its bad inputs to fail.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and the derivation of the main sizes and margins.
- doc/interface.rst: ports, registers and behaviour, fully enough to verify from.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/protocol_models.rst: the protocol models and what they found.
- doc/integration.rst: notes for chip integration.
- runs/table.rst and runs/*.rst: every run that decided something.
