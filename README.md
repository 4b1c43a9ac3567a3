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

*The routed top, drawn by `make top-picture-routed` from the layout that the
closing run at commit 5dbb389 built (the same `final.def`):
eight partitions along the south edge, the SRAM row and aligner logic in the
band above, and the scheduler's notch at the north-east corner.*

Release 1.1 gates the SRAMs' clocks at the top: each holding buffer's four
write clocks and four read clocks go through one clock gate each, opened only
when the aligner may write or read the buffer. On the sustained workload the
block draws 224 mW against release 1.0's 407 mW. The design of commit 5dbb389
mends two data faults of the partition and times the SRAM's setup and hold
checks with their 10% derate (section Changed since release 1.1).

## Results

Every figure below comes from the closing run of commit 5dbb389, one
`make signoff SIGNOFF_ARGS=--record` from a clean checkout on 2026-12-22 (run
record "Tracker drain, lane join opening and SRAM check derate"), unless the
row names another run. It ended in SIGNOFF PASS at both levels, renewed the
record of figures, and every own check passed.

| target | limit | measured | run |
|---|---|---|---|
| L2 throughput, sustained workload | at least 255 GB/s (256 GB/s) | 256.06 GB/s | bench `test=workload`, both levels' sign-off |
| retry-free latency | at most 18 cclk | 15.5 cclk | bench `test=workload` |
| setup and hold, both modes, SS, TT and FF, extracted | no negative slack | partition: setup +85.6 ps (func SS), hold +0.2 ps (FF); top, partitions as timing views with both modes' arcs, SRAM checks at 55 ps: setup +35.6 ps (func SS), hold +9.8 ps (FF) | closing run |
| flat timing over the hierarchy, both modes, SS and FF | no negative slack | setup +25.1 ps (func SS) and +160.9 ps (shift SS), hold +0.2 ps at FF in both modes, no path left to sign-off | own check (`make flat-timing`) |
| cclk insertion from the block pin, skew over the hierarchy | 595 ps, 100 ps | 478.5 ps and 86.6 ps at SS | own check |
| rclk insertion from the partition pin, skew in each domain | 350 ps, 80 ps | at most 219.0 ps and 10.5 ps at SS | own check |
| cclk skew in each partition | 80 ps | 58.3 ps at SS, the read pointers' two delay buffers included | own check |
| SRAM clock early offset | covers the SRAM hold at FF (55 ps as timed) | 145.5 ps at SS, 85.2 ps at FF (69.2 ps at the earliest pin) | own check |
| Gray pointer arrival spread, source to synchronizer | 120 ps, 500 ps | at most 23.1 ps and 117.1 ps over all 32 buses, at SS, TT and FF | own check |
| SLVT share | at most 35% of cells | partition 1.3%, top 14.2%, block 7.2% | own check |
| partition utilization | at most 58% | 56.6% routed | own check |
| channels between partitions | at most 12 um | 10.42 um | own check |
| die area | partition at most 7,600 um2, top at most 122,300 um2 | 7,578 um2 and 122,203 um2 | closing run |
| static IR drop | 0.5% partition, 2.0% top, 2.5% in sum | partition 0.35% on VDD and 0.29% on VSS; top 0.76% and 1.17%; sum 1.11% and 1.46% | closing run, `make ir-sum` |
| DRC, LVS, routing | clean, no class of DRC error beyond a stock block's | both levels clean | closing run |
| scan chains, flushed in simulation | every chain | 8 of 8 partition chains, 96 of 96 top chains | own check |
| every SRAM access with its clock gate open | every write and read | proved for every register value of the aligner; the proof fails each of four bad copies | own check (`make sram-gate-proof`) |
| mutants caught | 26 of 30, 14 of 20 in control logic | partition 28 and 20, top 26 and 20 (survivors under Status) | closing run |
| coverage | 90% of lines and branches | partition 99.0% and 98.3%, top 99.4% and 98.9% | closing run |
| cell count | partition 66,000, top 225,000 (1.5 times the plan's) | 15,611 and 74,828 synthesized cells, buffers and ties aside | closing run |
| power on the sustained workload | none set | 227 mW for the block, at TT (release 1.1: 224 mW, release 1.0: 407 mW) | closing run, `make power-split` |

The closing run took 3 h 0 min: the partition's build 2 min, the top's 4 min
beside the partition's sign-off (24 min), then the top's sign-off and the own
checks 2 h 34 min. Its record of figures is commit da5197b.

## Changed since release 1.1

The design of commit 5dbb389 mends two faults of the partition that gave a
read another read's data with a good status, and times the SRAM's checks with
their derate (run record "Tracker drain, lane join opening and SRAM check
derate"):

- The tag tracker counts a new resynchronization's fail phase and drain from
  the last tag arrival of any phase, so that tags kept through the previous
  drain keep their own resynchronization open. The case ends the bench run
  `lone_faults`.
- The lane join opens after 12 empty cycles in a row, where it opened after 8,
  so that a half burst taken by one lane while the other was still
  unconfigured is dropped before the join opens. The plan derives the bound
  of about 10.6 cycles. The case ends the bench run `core_reset`.
- Both modes' top constraints derate the SRAM's setup and hold checks by 10%,
  so that sign-off times every SRAM input against 55 ps.

| figure | release 1.1 | commit 5dbb389 |
|---|---|---|
| partition setup, func SS; hold, FF | +106.5 ps; +0.6 ps | +85.6 ps; +0.2 ps |
| top setup, func SS; hold, FF | +16.9 ps; +9.5 ps (SRAM checks at 50 ps) | +35.6 ps; +9.8 ps (SRAM checks at 55 ps) |
| flat timing, func SS setup | two output paths left to sign-off | +25.1 ps, none left |
| synthesized cells, partition and top | 15,513 and 74,600 | 15,611 and 74,828 |
| top's placed cells, routed; hold buffers | 133,081; 21,871 | 135,732; 24,839 |
| SLVT share, partition, top and block | 3.7%, 12.2%, 7.6% | 1.3%, 14.2%, 7.2% |
| cclk skew over the hierarchy, SS | 80.2 ps | 86.6 ps |
| SRAM clock early offset, FF (earliest pin) | 75.8 ps (67.4 ps) | 85.2 ps (69.2 ps) |
| block power on the workload, TT | 223.9 mW | 226.7 mW (partitions 93.1, top logic 28.6) |
| mutants caught, top | 27 of 30 | 26 of 30 |

Release 1.1 figures come from its closing run at commit cb3067b, and those of
commit 5dbb389 from its closing run; the hold buffers from `make
hold-causes` on each layout.

## Release 1.1 against release 1.0

Release 1.0 figures come from its closing run at commit 331c8ce and, where
marked, from its layouts rebuilt from commit 505b9b8 (the same `final.def`
files) and measured by the same scripts. Release 1.1 figures come from its
closing run at commit cb3067b.

| figure | release 1.0 | release 1.1 |
|---|---|---|
| block power on the workload, TT | 406.9 mW | 223.9 mW |
| of it: partitions | 91.9 mW | 91.9 mW |
| SRAMs' Liberty power (their clock pins, and leakage) | 187.1 mW | 4.1 mW (leakage alone) |
| SRAMs' fixed power, 2.0 mW each | 64.0 mW | 64.0 mW |
| the aligners' arrays (slot tags, queue tags, attempt counts) | 13.7 mW | 13.7 mW |
| other top registers (slot flags, aligner, tag pipe, arbiter, ring) | 12.4 mW | 12.5 mW |
| top clock tree | 12.6 mW (1,912 cells) | 10.7 mW (1,649 cells) |
| SRAM clock gates and their leaf buffers | none | 0.0 mW (32 cells) |
| top logic, repair and hold buffers | 25.2 mW | 27.0 mW |
| top's synthesized cells, buffers and ties aside (all) | 74,431 (74,695) | 74,600 (74,827) |
| top's placed cells, routed | 127,836 | 133,081 |
| clock gates at the top | none | 16 ICGx8DC, each with a BUFx12f leaf |
| top's hold buffers (`make hold-causes`) | 17,403 | 21,871 |
| setup slack, func, SS and FF | +32.6 ps, +224.9 ps | +16.9 ps, +199.2 ps |
| setup slack, shift, SS and FF | +311.5 ps, +559.9 ps | +262.7 ps, +517.0 ps |
| hold slack, both modes, SS and FF | +24.2 ps, +9.9 ps | +25.1 ps, +9.5 ps |
| cclk insertion from the block pin, skew over the hierarchy, SS | 466.1 ps, 70.7 ps | 470.8 ps, 80.2 ps |
| SRAM clock early offset, SS and FF | 141.6 ps, 76.5 ps | 134.8 ps, 75.8 ps |
| static IR drop at the top, VDD and VSS | 1.80%, 1.96% | 1.20%, 1.39% |
| static IR drop in sum with the partition, VDD and VSS | 2.06%, 2.20% | 1.46%, 1.64% |
| SLVT share, top and block | 3.7%, 3.7% | 12.2%, 7.6% |
| die area, top and partition | 122,203 um2, 7,578 um2 | 122,203 um2, 7,578 um2 |

The power split comes from `make power-split` on each release's top power
check: release 1.1's closing run, and for release 1.0 its layouts rebuilt
from commit 505b9b8 with the power check alone, whose groups equal those of
the 1.0 closing run's report (run record "Release 1.1: clock gating at the
top", section Power on the workload). The synthesized and placed cells of
release 1.0 come from sign-off's size and placement checks on that rebuild;
its hold buffers from `make hold-causes` on it. The SRAM gates save 183 mW on
the workload because no holding buffer is written or read there; traffic
that fails and is reissued opens them. The SLVT share rose in the setup repair
after global routing (plan, section Threshold voltages and layers). The
partition is byte for byte that of release 1.0.

## Status

The design of commit 5dbb389 is signed off at both levels. One `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of that commit ended in SIGNOFF
PASS for the partition (27 checks passed) and for the top (29 checks passed,
its timing audit among them), every own check passed, and the record of
figures was renewed (commit da5197b). It has no release run; releases 1.1 and
1.0 stand as listed under Release. Commit c2e07a2, after the closing run, runs
the drain case on channel 7 as well, to catch a mutant that the closing run's
mutant check left (below). The test command passed from a clean checkout of
commit ab65161 in 11 min, and its top mutant check, on that testbench, caught
27 of 30 with that mutant among them; the whole sign-off has not run on it.

Closed since release 1.1 (run record "Tracker drain, lane join opening and
SRAM check derate"):

- The tag tracker counts a resynchronization's fail phase and drain from the
  last tag arrival of any phase. The drain case at the end of `lone_faults`
  fails on the unmended tracker and passes.
- The lane join waits 12 empty cycles before it opens. The refresh case at the
  end of `core_reset` fails with 8 cycles and passes with 12.
- Sign-off times every SRAM input against 55 ps of setup and hold, and both
  levels meet it.
- Flat timing leaves no path to sign-off (release 1.1 left two reissue port
  outputs below their budget).

Open, none of them a sign-off item:

- The join's quiet time of 12 cycles rests on the plan's bound of about 10.6
  cycles. In simulation 10 cycles already drop every lone half, because the
  open flag passes one register more than the pointer; the eleventh cycle
  covers a synchronizer that resolves late, which no simulation shows. The
  refresh case depends on the refresh's timing as built, and would pass
  without splitting a burst if that timing moved.
- Of the drain case's eleven variants, two (C's burst at ages 49 and 50,
  without D) fail the unmended tracker only at the partition's ports, which
  the testbench may not read; from the top's ports they are regression checks.
- The partition's hold slack at FF is +0.2 ps (+0.6 ps in release 1.1), on a
  scan path between two bits of lane 1's Gray write pointer.
- The aligners' arrays are not gated. A trial with coarse gates on the three
  arrays took the cclk skew over the hierarchy to 114.4 ps against 100 ps
  (design review CG-4).
- The case of design review SC-1 (a holding buffer written while the attempt
  limit is 1) is covered by the proof alone: no counted run wrote a buffer at
  that limit, and the drain case, which runs at it, was not counted.
- One top mutant survives the bench: the write gate's enable of channel 1
  held at 1, which changes power alone. It is listed in `tb/pending` under a
  key of the project's own, with the test it needs.
- Mutants that survived the closing run's mutant check, which passed (top 26
  of 30 and 20 of 20, partition 28 of 30 and 20 of 20): at the top, the
  tracker's new count not restarting on an arrival in channel 7 (caught by
  the testbench of commit c2e07a2 in the test command's mutant check), the write gate's enable of channel 1 held
  at 1, lane 1's reset term of channel 0's buffer write request held at 1, and
  the head-hit term of channel 1's `allocate_near` held at 1; in the
  partition, the write side's open condition on a zero read pointer held at 1,
  and the ring node's `op_write` inverted on a frame answered without an
  operation. `tb/pending` lists them with what each changes and the test it
  needs; the better tests were not written.
- The top has 24,839 hold buffers against 21,871 in release 1.1, 14,850 of
  them on the PHY inputs.

Known limits from release 1.0, none of them a sign-off item: the top's hold
buffers on the PHY inputs (run record "Top level: hold buffers by cause"), the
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
| `make ci` | the test command, which CI runs: limits, design description, bench, coverage and mutants of both levels, the SRAM clock gate proof and its self-test, beside the partition through placement with its equivalence proof, early sign-off and floorplan check, and the top's early sign-off on its placed layout (about 15 min) |
| `make signoff` | every level from the sources to GDS, the partition's sign-off beside the top's build, then the top's sign-off and the project's own checks below; it fails unless every run ends in SIGNOFF PASS and every check passes (3 h 0 min from a clean checkout of commit 5dbb389 on this machine) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF with both modes' arcs, netlists with their scan chains, SPEF, each mode's constraints as sign-off read them, and the pin orders, each view checked by use (`handoff-check`, `handoff-selftest`) |
| `make bench`, `make bench-selftest` | every bench run in Verilator; every bad RTL copy in `tests/cases` must fail its named run |
| `make model` | the two Murphi models of the reissue and release protocol (outside CI) |
| `make place`, `make cts`, `make route`, `make gds-channel`, `make views` | the partition through placement, clock tree, routing, GDS and its timing views for the top, one session a corner and mode |
| `make top-place`, `make top-cts`, `make top-route`, `make top-gds` | the top on the partition's views, through its ECO stages to GDS |
| `make signoff-channel`, `make top-signoff` | the full sign-off run of one level |
| `make flat-timing`, `make gray-spread` | flat timing of the top with its eight partitions, and the Gray pointer spread per bus, on the sign-off runs' netlists and parasitics |
| `make clock-tree`, `make slvt-share`, `make layout-figures`, `make ir-sum`, `make notch-drc` | clock insertion and skew per domain and over the hierarchy, SLVT share, partition utilization and channel width, the two levels' summed IR drop, and the kit's deck along the notch's inner edges |
| `make hold-causes` | the top's hold buffers by the source and sinks of their chains |
| `make sram-clock-path` | the routed top's clock path from the block pin to an SRAM, stage by stage at SS and FF, and the arrival range over all 64 SRAM clock pins (part of `make layout-checks`) |
| `make sram-gate-proof`, `make sram-gate-proof-selftest` | the proof that every SRAM write and read of every aligner has its clock gate open, and its four bad RTL copies in `tests/cases`, each of which must fail |
| `make power-split` | the top's power on the workload by group (partitions, SRAMs, the aligners' arrays, clock tree, SRAM clock gates, logic), from the top's sign-off power check |
| `make scan-sim`, `make xcheck` | scan shift simulation of the routed netlists, and the four-state check that no control output is unknown after reset |
| `make check-floorplan` | the placed levels against the planned floorplan and scan rules |

A stage reruns only when the content of one of its inputs changes. Each own
check has a self-test target (`timing-checks-selftest`,
`layout-checks-selftest`, `notch-drc-selftest`, `scan-sim-selftest`,
`check-floorplan-selftest`, `handoff-selftest`, `sram-gate-proof-selftest`)
that requires its bad inputs to fail. `make signoff SIGNOFF_ARGS=--record`
renews the record of sign-off figures in `runs/signoff.csv` instead of
comparing with it, and `SIGNOFF_ARGS=--release` makes both runs release runs.

## Release

| release | design | level | release run | result |
|---|---|---|---|---|
| 1.1 | commit cb3067b: the 1.0 partition and a top with 16 SRAM clock gates | `rra_channel` | `signoff run signoff/rra_channel.toml --release`, commit 3814fb9 | SIGNOFF PASS, 28 checks passed |
| 1.1 | | `rra_top` | `signoff run signoff/rra_top.toml --release`, commit e82a6ad | SIGNOFF PASS, 30 checks passed |
| 1.0 | commit 505b9b8 | `rra_channel` | `signoff run signoff/rra_channel.toml --release`, commit 505b9b8 | SIGNOFF PASS, 28 checks passed |
| 1.0 | | `rra_top` | `signoff run signoff/rra_top.toml --release`, commit 505b9b8 | SIGNOFF PASS, 30 checks passed |

Release 1.1 is the design of commit cb3067b; the commits after it, up to the
release runs, change the record of figures, the list of open items and the
documents, not the design, its constraints or its layout flow. Its release
runs ran in a working tree of their commits on the layouts of the closing run
(the same `final.def` files, partition sha256 d5f84cc2..., top fe2084c6...),
and the hand-off views (`make handoff`) were rebuilt from the closing run's
sign-off reports. The integration notes give its power and clock tree.

Release 1.0 is the design of commit 505b9b8, signed off by the closing run at
commit 331c8ce and the release runs above (run record "Closing sign-off run",
section Release). To build it:

    git checkout 505b9b8
    make signoff

On 2026-12-22, `make views gds-channel top-gds` at commit 505b9b8 rebuilt both
layouts byte for byte (partition d5f84cc2..., top e6a308df...) with the tools
of `tools/README.rst`, and the top's power check alone on them gave the groups
of the 1.0 power baseline (run record "Release 1.1: clock gating at the top").
The whole `make signoff` of that commit was not run again.
Release 1.0's own known limits stay with release 1.1, and the integration
notes list them with their figures.

## Documents

- [Design plan](doc/plan.rst): the specification, with floorplan, clocking and the derivation of the main sizes and margins.
- [Interface](doc/interface.rst): ports, registers and behaviour, fully enough to verify from.
- [Chip integration](doc/integration.rst): notes for chip integration, with the budgets that each port assumes, the hand-off views and the pin orders.
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each.
- [Protocol models](doc/protocol_models.rst): the protocol models and what they found.
- [Runs](runs/table.rst) and the run records beside it: every run that decided something.
