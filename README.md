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

*The routed top, drawn from the layout of the run at commit 3d5df0a, which
the runs at commits 331c8ce and 2c167c6 rebuilt byte for byte: eight partitions
along the south edge, the SRAM row and aligner logic in the band above, and
the scheduler's notch at the north-east corner.*

## Results

Every figure below comes from the closing run, one `make signoff` from a clean
checkout of commit 331c8ce on 2026-12-21 (run record "Closing sign-off run"),
on the RTL frozen at commit 3bbb4fe. It ended in SIGNOFF PASS at both levels,
and every own check passed. A second run from a clean checkout of commit
2c167c6, after the Makefile change below, built the same layouts byte for
byte and ended in SIGNOFF PASS at both levels with the same figures, and
every own check passed again (5 h 23 min on a slower-running machine). The
release runs of both levels at commit
505b9b8, on the same layouts, gave the same figures but for the top's control
mutants (16 of 20 with the testbench of that commit) and ended in SIGNOFF
PASS.

| target | limit | measured | run |
|---|---|---|---|
| L2 throughput, sustained workload | at least 255 GB/s (256 GB/s) | 256.06 GB/s | bench `test=workload`, both levels' sign-off |
| retry-free latency | at most 18 cclk | 15.5 cclk | bench `test=workload` |
| setup and hold, both modes, SS, TT and FF, extracted | no negative slack | partition: setup +106.5 ps (func SS), hold +0.6 ps (FF); top, partitions as timing views with both modes' arcs: setup +32.6 ps (func SS), hold +9.9 ps (FF) | closing run |
| flat timing over the hierarchy, both modes, SS and FF | no negative slack | func setup +31.6 ps at SS, hold +0.6 ps at FF; shift +179.5 ps and +0.6 ps; no path left to sign-off | own check, run record "Own checks on the routed levels" |
| cclk insertion from the block pin, skew over the hierarchy | 595 ps, 100 ps | 466.1 ps and 70.7 ps at SS | own check |
| rclk insertion from the partition pin, skew in each domain | 350 ps, 80 ps | at most 223.5 ps and 14.2 ps at SS | own check |
| cclk skew in each partition | 80 ps | 57.6 ps at SS, the read pointers' two delay buffers included | own check |
| SRAM clock early offset | covers the 50 ps SRAM hold at FF | 141.6 ps at SS, 76.5 ps at FF | own check |
| Gray pointer arrival spread, source to synchronizer | 120 ps, 500 ps | at most 9.9 ps and 104.7 ps over all 32 buses, at SS, TT and FF | own check, run record "Gray pointer spread per bus" |
| SLVT share | at most 35% of cells | partition 3.7%, top 3.7%, block 3.7% | own check |
| partition utilization | at most 58% | 56.5% routed | own check |
| channels between partitions | at most 12 um | 10.42 um | own check |
| die area | partition at most 7,600 um2, top at most 122,300 um2 | 7,578 um2 and 122,203 um2 | closing run |
| static IR drop | 0.5% partition, 2.0% top, 2.5% in sum | partition 0.26% on VDD and 0.24% on VSS; top 1.80% and 1.96%; sum 2.06% and 2.20% | closing run, `make ir-sum` |
| DRC, LVS, routing | clean, no class of DRC error beyond a stock block's | both levels clean; at the notch's pins the kit's deck finds no marker | closing run, run record "Top level: router markers at the notch's pins" |
| scan chains, flushed in simulation | every chain | 8 of 8 partition chains, 96 of 96 top chains | own check |
| mutants caught | 26 of 30, 14 of 20 in control logic | partition 28 and 20, top 28 and 20 | closing run |
| coverage | 90% of lines and branches | partition 99.0% and 98.8%, top 99.4% and 99.2% | closing run |
| cell count | partition 66,000, top 225,000 (1.5 times the plan's) | 15,513 and 74,431 synthesized cells, buffers and ties aside | closing run |
| power on the sustained workload | none set | 407 mW for the block, at TT | closing run |

## Status

Both levels are signed off. One `make signoff` from a clean checkout of
commit 331c8ce ran in 3 h 32 min and ended in SIGNOFF PASS for the partition
(27 checks passed) and for the top (29 checks passed, its timing audit and
its record of 21 figures among them), and every own check passed (run record
"Closing sign-off run"). The lock check is not applicable in a clean
checkout, which holds no locked copy of the limits; the release runs, in the
working tree, passed it. No item is open in sign-off.

Closed in the closing work (run records in runs/):

- The partition's timing views carry the shift-mode tclk arcs as well as the
  functional ones, so the top's sign-off times the scan links, `scan_en` and
  the resets at the partition pins in shift mode (run record "Top level:
  shift-mode paths through the partition pins").
- The top's timing audit ends inside the run: its search from each input took
  4 to 7 s in shift mode on the landed layout and about 1 s on the top rebuilt
  on the new views (run record "Top level: timing audit time").
- tclk enters beside cclk, which cut 1,659 hold buffers.
- The router's 170 markers at the notch's pins break no rule of the kit's deck
  (run record "Top level: router markers at the notch's pins").
- A stage reruns only on a change of its inputs' content, also where one
  level's build follows the other's, since the Makefile marks no file as
  intermediate (commit 2c167c6, run record "Make: reruns and run time").
- The testbench's credit run now uses its small credit pools, and directed
  phases cover every bench case of the protocol models (commit 505b9b8). After
  the release, checks for the four control mutants that survived at the top
  raised the control mutants caught there from 16 to 20 of 20 (commit
  9ccf732). The closing run judged that bench at both levels.

Known limits, none of them a sign-off item: the top's hold buffers on the PHY
inputs (14,016 of 17,403, run record "Top level: hold buffers by cause"), the
M8 and M9 straps' wide-metal spacing that the router reports and the deck
counts among stock-block rules, traffic outside the PHY rules that is not
detected (design review VF-1), the stale-pop guard that the testbench
cannot tell apart from the join's own close (design review SR-3), and the
partition's lane join flag `u_join.join_open`, which sign-off's RTL check
compares over 20,000 random cycles rather than by proof, while the project's
own equivalence proofs stop at the placed netlist (run record "Closing
sign-off run", section Notes of the reports).

## Building and testing

The project needs the installed `signoff` command (the sign-off of every
level; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts' ASAP7
platform in `$FLOW_HOME`, Verilator, Yosys, OpenROAD, KLayout with its Python
module in `$PYTHON_EXE`, Python 3 and GNU make 4.4 or later (the Makefile
marks no file as intermediate with `.NOTINTERMEDIATE`). Synthesis, place and route, simulation
and equivalence run through the tools named in `tools/README.rst`, which also
says which tool runs each step. `build/` holds every result and starts empty.

| command | what it does |
|---|---|
| `make ci` | the test command, which CI runs: limits, design description, bench, coverage and mutants of both levels beside the partition through placement with its equivalence proof, early sign-off and floorplan check, and the top's early sign-off on its placed layout (about 15 min) |
| `make signoff` | every level from the sources to GDS, the partition's sign-off beside the top's build, then the top's sign-off and the project's own checks below; it fails unless every run ends in SIGNOFF PASS and every check passes (3 h 32 min from a clean checkout of commit 331c8ce) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF with both modes' arcs, netlists with their scan chains, SPEF, each mode's constraints as sign-off read them, and the pin orders, each view checked by use (`handoff-check`, `handoff-selftest`) |
| `make bench`, `make bench-selftest` | every bench run in Verilator; every bad RTL copy in `tests/cases` must fail its named run |
| `make model` | the two Murphi models of the reissue and release protocol (outside CI) |
| `make place`, `make cts`, `make route`, `make gds-channel`, `make views` | the partition through placement, clock tree, routing, GDS and its timing views for the top, one session a corner and mode |
| `make top-place`, `make top-cts`, `make top-route`, `make top-gds` | the top on the partition's views, through its ECO stages to GDS |
| `make signoff-channel`, `make top-signoff` | the full sign-off run of one level |
| `make flat-timing`, `make gray-spread` | flat timing of the top with its eight partitions, and the Gray pointer spread per bus, on the sign-off runs' netlists and parasitics |
| `make clock-tree`, `make slvt-share`, `make layout-figures`, `make ir-sum`, `make notch-drc` | clock insertion and skew per domain and over the hierarchy, SLVT share, partition utilization and channel width, the two levels' summed IR drop, and the kit's deck along the notch's inner edges |
| `make hold-causes` | the top's hold buffers by the source and sinks of their chains |
| `make scan-sim`, `make xcheck` | scan shift simulation of the routed netlists, and the four-state check that no control output is unknown after reset |
| `make check-floorplan` | the placed levels against the planned floorplan and scan rules |

A stage reruns only when the content of one of its inputs changes. Each own
check has a self-test target (`timing-checks-selftest`,
`layout-checks-selftest`, `notch-drc-selftest`, `scan-sim-selftest`,
`check-floorplan-selftest`, `handoff-selftest`) that requires its bad inputs to
fail.

## Release

Release 1.0 is the design of commit 505b9b8, with the figures of the table
above.

| level | release run | result |
|---|---|---|
| `rra_channel` | `signoff run signoff/rra_channel.toml --release`, commit 505b9b8 | SIGNOFF PASS, 28 checks passed |
| `rra_top` | `signoff run signoff/rra_top.toml --release`, commit 505b9b8 | SIGNOFF PASS, 30 checks passed |

Both ran on the layouts of the closing run (run record "Closing sign-off run",
section Release). No item is open in sign-off. The known limits above stay
with the release, and the integration notes list them with their figures.
Commits after 505b9b8 change the testbench, the documents, the number of
cores that `make` gives the top's sign-off (commit 331c8ce) and the Makefile's
handling of intermediate files (commit 2c167c6), not the design, its
constraints or its layout flow. The closing run at commit 331c8ce signed
off the same layouts with the later testbench.

## Documents

- [Design plan](doc/plan.rst): the specification, with floorplan, clocking and the derivation of the main sizes and margins.
- [Interface](doc/interface.rst): ports, registers and behaviour, fully enough to verify from.
- [Chip integration](doc/integration.rst): notes for chip integration, with the budgets that each port assumes, the hand-off views and the pin orders.
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each.
- [Protocol models](doc/protocol_models.rst): the protocol models and what they found.
- [Runs](runs/table.rst) and the run records beside it: every run that decided something.
