Release 1.1: clock gating at the top
====================================

Release 1.0 has no clock gate at the top. Its sign-off power check puts the
block at 406.9 mW on the sustained workload at TT (closing run at commit
331c8ce, reports of the run at commit 2c167c6, which built the same layouts).
The SRAMs' Liberty power is the energy of their clock pins, which toggle on
every cclk cycle while the holding buffers stay idle. Release 1.1 gates the
SRAM clocks. Gating the aligners' arrays was tried and not taken.

Baseline
--------

The split below sums the per-instance rows of the 1.0 power report
(``power/instances.tsv`` of the top's sign-off run) by cell and instance name.
The partitions' rows are empty there, because the top counts each partition
with the 11.48 mW of the partition's own sign-off run, and the 64 mW that the
specification sets for the SRAMs (2.0 mW each) appear only in the report's
total, so both are taken from the totals.

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - group
     - instances
     - mW
   * - partitions
     - ``u_ch0`` to ``u_ch7``
     - 91.9
   * - SRAMs, Liberty power
     - 32 ``fakeregfile_64x64``
     - 187.1
   * - SRAMs, 2.0 mW each by the specification
     - 32
     - 64.0
   * - slot tags
     - 4,096 registers
     - 5.5
   * - reissue queue tags
     - 4,096 registers
     - 5.5
   * - slot attempt counts
     - 2,048 registers
     - 2.7
   * - slot hole, held and failed flags
     - 1,536 registers
     - 2.0
   * - other aligner registers (``in_data`` 4.5, ``l2_data`` 4.4)
     - 4,768 registers
     - 9.8
   * - other top registers (tag pipe, arbiter, ring master)
     - 567 registers
     - 0.6
   * - top clock tree (tree buffers, trunks, roots, clock muxes)
     - 1,913 cells
     - 12.6
   * - top logic, repair and hold buffers
     - the rest
     - 25.2
   * - block
     -
     - 406.9

Every SRAM row reads 5.72 mW of internal power, which is 4 × 1.345 pJ per
0.941 ns: both clock pins, rising and falling, on every cycle. The flattened
top keeps no hierarchy for combinational cells, so the aligners' logic cannot
be told from the rest of the top's logic, and a register's clock-pin power is
not split from its data power.

On the workload (testbench run ``workload``, Verilator, counted by a module
bound to each aligner and not committed) no channel writes or reads its holding
buffer in any cycle, in the warm-up or in the steady window of 2,125 cycles
that the power check uses. Over all twelve testbench runs the buffers are
written 27,277 times and read 36,671 times, in ``edc_retry``, ``alignment``,
``credits``, ``reissue_contention``, ``core_reset``, ``phy_reset``,
``ring_reset``, ``overflow`` and ``lone_faults``.

SRAM clock gates
----------------

Each holding buffer has a write gate on its four ``wclk`` pins and a read gate
on its four ``rclk`` pins, each an ICGx8DC in the wrapper
``rra_sram_clock_gate`` with ``scan_en`` as its test enable. The enables are the
design review's (SC-1), from registers:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - gate
     - enable
     - covers
   * - write
     - ``in_valid & (in_status == good) & (~credit_ready | ~empty)``
     - ``buf_write``, since a good record with a credit and an empty buffer is
       bypassed
   * - read
     - ``slot_held[head] | slot_held[head + 1]``
     - ``buf_read``, which reads the head or, when the head is freed, the
       slot after it

``make sram-gate-proof`` proves with Yosys' SAT solver, for every register
value and input of the aligner, that ``buf_write`` implies the write enable
and ``buf_read`` the read enable (16 s), and checks by selection that each
holding buffer's four SRAMs take their enables and clocks from its two gates
and that each channel's aligner drives its own buffer. Its self-test applies
four bad copies from ``tests/cases`` and sees each fail at the check it names.
The counterexample for a write enable without the empty term is a good record
filling a hole behind a head that is not a hole, with a credit and a buffer
that is not empty. In the twelve testbench runs, counted by the same bound
module, the write enable was high on 32,209 cycles and the read enable on
70,003, and no access came with its gate closed.

The clock tree
~~~~~~~~~~~~~~

The first build left each gate where placement put it, near its enable logic
and up to 50 um from its far SRAM pin, since the four pins of a group lie in
two logic gaps 56 um apart. The tree's estimate gave 463 ps of slew at an SRAM
clock pin at SS (the SRAM view allows 227 ps), and SRAM arrivals from 366 to
476 ps. Each gate is now placed above the SRAM row in the middle of its four
pins before the tree is built, which gave at most 171 ps on the estimate and
146 ps on the routed top.

The delay buffer ahead of the SRAM tree was removed, since the gate's 80 ps at
SS take its place. With a BUFx12f as the SRAM tree's root on the clock mux
output, the mux output came 7 ps later with twice the slew (29.7 ps against
16.0 ps), and every top register 12 ps later than in 1.0. The routed top then
needed 23,987 hold buffers. The root is now a BUFx4, the cell whose input the
mux drove in 1.0, and the top registers sit at 443 to 466 ps at SS (439 to
461 ps in 1.0).

That build passed sign-off's size, placement, slack (hold at FF +9.0 ps) and
power checks (run with ``--only``), and failed its electrical check on the
clock output of all 16 gates: an ICGx8DC may drive 92.16 fF, and its four SRAM
clock pins with their wire came to 108 fF. Each
gate now drives one BUFx12f placed beside it, kept from resizing, which drives
the four pins. The leaf buffer adds about 54 ps at SS and 22 ps at FF, and the
routed top gives at most 115 ps of slew at an SRAM clock pin at SS. The flow
then reported no slew, capacitance or fanout violation and a worst slack of
+8.75 ps for setup and +9.93 ps for hold after its final stage, with 21,871
hold buffers (``make hold-causes``).

Array gates, tried and not taken
--------------------------------

A trial build gated each entry of the aligners' three arrays (slot tags, queue
tags and slot attempt counts) through ``rra_clock_gate`` with ``scan_en`` as
its test enable, 1,536 gates in all, and left the slot flags and every
register that loads on most cycles ungated. It removed one of the five delay
stages ahead of the register tree and gave each gate's net a tree of its own.
The trial ran at four threads in a folder of its own and was not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - gating
     - enable of entry ``i``
     - synthesized cells
   * - exact, all three arrays
     - ``allocate & (tail == i)``, the attempt update, ``requeue &
       (queue_write == i)``
     - 57,630
   * - coarse, all three arrays
     - ``in_valid & ~full & (tail == i)``, that or ``slot_hole[i] &
       counted``, ``record_failed & (queue_write == i)``, with the
       multiplexers kept
     - 79,570
   * - none (release 1.1)
     -
     - 74,867

The cell counts are synthesis' own, which counts 74,867 for release 1.1
where sign-off's size check counts 74,827 synthesized cells (74,600 with buffers and ties
aside).

The coarse trial passed all twelve testbench runs in Verilator and was built
through the clock tree. Each gated net's own tree added about 37 ps behind its
gate, on top of the gate's delay, and the top's registers spread over 449 to
531 ps at SS against
474 to 494 ps without the array gates, which took the skew over the hierarchy
to 114.4 ps against the 100 ps limit, on the tree's own estimate::

    clock cclk SS: 16910 top registers, insertion 449.1 to 530.7 ps (mean 485.1), skew 81.6 ps, slew up to 170.9 ps
    clock cclk SS over the hierarchy: insertion up to 530.7 ps, skew 114.4 ps, top mean +32.6 ps from the partitions' mean

Setup after the tree was +39.4 ps on estimated wires, so the enables' timing
was not the limit, and exact gating was not built into a layout. Winning the
skew back means delaying the ungated registers by the gated branch, which the
design review (CG-4) showed to cost the SRAM offset and the setup of the SRAM
inputs, or a tree that balances gated and free branches, which the top's tree
builder does not do. Release 1.1 therefore carries the SRAM gates alone. A
first trial stopped in the clock tree stage, since that netlist left the test
clock's port without a repair buffer, which the tree script expects. The
trial added one for itself.

Power on the workload
---------------------

``make power-split`` sums the per-instance rows of the top's sign-off power
report by the groups of the baseline above. For release 1.1 it read the power
check of the layout that the closing run built (the same ``final.def``,
sign-off ``--only power --record``, 223.88 mW, the figure now in
``runs/signoff.csv``). For release 1.0 the same script read the power check
(``--only power``) of the 1.0 layouts rebuilt from commit 505b9b8; that run
found no partition report of its own commit and counted the partitions at 0,
so the script ran with ``--partitions 0`` and the partitions' 91.9 mW are
those of the 1.0 partition run. Its groups equal the baseline's above to
0.1 mW.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - group
     - 1.0, mW
     - 1.1, mW
     - change
   * - partitions
     - 91.9
     - 91.9
     - 0
   * - SRAMs, Liberty power
     - 187.1
     - 4.1
     - -183.0
   * - SRAMs, 2.0 mW each by the specification
     - 64.0
     - 64.0
     - 0
   * - slot tags
     - 5.5
     - 5.5
     - 0
   * - reissue queue tags
     - 5.5
     - 5.5
     - 0
   * - slot attempt counts
     - 2.7
     - 2.7
     - 0
   * - slot hole, held and failed flags
     - 2.0
     - 2.1
     - +0.1
   * - other aligner registers
     - 9.8
     - 9.8
     - 0
   * - other top registers
     - 0.6
     - 0.6
     - 0
   * - top clock tree
     - 12.6 (1,912 cells)
     - 10.7 (1,649 cells)
     - -1.9
   * - SRAM clock gates and their leaf buffers
     - none
     - 0.0 (32 cells)
     - 0
   * - top logic, repair and hold buffers
     - 25.2 (108,813 cells)
     - 27.0 (114,289 cells)
     - +1.8
   * - block
     - 406.9
     - 223.9
     - -183.0

The SRAMs' remaining 4.1 mW is their leakage alone (183.0 mW of internal
power in 1.0, none in 1.1): on the workload no gate opens. The 16 gates draw
0.9 uW each, from the clock at their input, and the leaf buffers leakage
alone. The top's clock tree lost the SRAM tree below the
gates, which the 16 leaf buffers now drive, and the top's logic gained the
4,468 hold buffers and the larger cells of the setup repair described below.
A workload whose reads fail and are reissued opens the gates and brings part
of the 183 mW back; on one that wrote or read every buffer on every cycle, the
SRAMs would draw about release 1.0's 187 mW again.

What failed on the way
----------------------

- The first gate placement gave 463 ps of clock slew at an SRAM pin on the
  tree's estimate (above).
- A BUFx12f as the SRAM tree's root moved every top register 12 ps later and
  cost 23,987 hold buffers (above).
- Sign-off's electrical check failed on the clock output of all 16 gates
  before the leaf buffers went in (above).
- The partition's bench, coverage and mutant runs did not build at commit
  ad95719. The bench that tests the partition through the top found the SRAM
  clock gate wrapper by its folder, since the partition's design description
  did not list it, and sign-off made no model of its ICGx8DC cell for that
  bench. A clean run of the test command showed it; the wrapper is now listed
  among that bench's files (commit 81f9521), and the partition's bench passes
  all 19 items with the 1.0 figures.
- A first run to renew the record (``--only`` size, placement, slack, routing
  and power, ``--record``) found no partition report for its power check on a
  new build folder; the partition's power check was run first, and the top's
  power check again.
- A first closing run, from a clean checkout of commit cb3067b, was lost when
  the machine was replaced during the top's sign-off. Its partition sign-off
  had passed and rewritten the partition's record with no change.
- A release run of the top, started beside the closing run's top sign-off
  and a run of the test command, was ended by the kernel's out-of-memory
  killer after 15 minutes, with its main process at 16 GB of the machine's
  47 GB. It was started again at four cores once the closing run had reached
  its timing audit, with nothing else beside them.
- The power check of the 1.0 layouts rebuilt at commit 505b9b8 counted the
  partitions at 0, since the partition report beside it came from commit
  cb3067b, whose design description lists one more bench file. The power
  split failed on that report as it must, and ran again with
  ``--partitions 0``.

The locked bench's mutant run at the top leaves one mutant alive that release
1.0 did not have: the write gate's enable of channel 1 stuck at 1
(``rtl/rra_sram_clock_gate.sv``, pin ``ENA``). The gate then runs on every
cycle, which changes power and nothing that a functional run can see, so no
bench can catch it; only the power check would show it, on the workload, as
the write clocks of one holding buffer. It is listed here and in the design
review rather than in the testbench's open items: sign-off asks that a row
under which nothing fails be removed, and the mutant check passes (27 of 30
and 20 of 20 caught in the test command's run at commit 81f9521, against 85% and 70%).

Closing run
-----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of
commit cb3067b, beside the locked limits, on 2026-12-22 from 01:00:32 to
03:47:59 (2 h 47 min). It rebuilt both levels from their sources: the
partition's ``final.def`` came out byte for byte as in release 1.0 (sha256
d5f84cc2...) and the top's as in the build that the record runs measured
(fe2084c6...).

.. list-table::
   :header-rows: 1

   * - step
     - started
     - ended
   * - the partition from synthesis to its views and GDS
     - 01:00:32
     - 01:01:27
   * - the top from synthesis to GDS, on the partition's views
     - 01:01:27
     - 01:04:17
   * - the partition's sign-off, four cores, beside the top's build
     - 01:01:27
     - 01:17:42
   * - the top's sign-off, eight cores
     - 01:17:42
     - 03:30:37
   * - own checks
     - 03:30:37
     - 03:47:59

::

    SIGNOFF PASS rra_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rra_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  mutants      3 of 3 items passed, 1220 s
    PASS  ir           2 of 2 items passed, 7000 s
    PASS  exceptions   3 of 3 items passed, 7425 s
    PASS  clocks       13 of 13 items passed, 7427 s
    PASS  sdc          38 of 38 items passed, 7442 s
    PASS  constrained  19 of 19 items passed, 7447 s
    PASS  routing      6 of 6 items passed, 7967 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared

With ``--record`` the record check writes the figures instead of comparing
them. The partition's figures came out as committed. The top's came out as
the record runs on the same layout had written them (commit f8c1c4e), but
for the timed endpoints, 101,065 against the 101,017 of release 1.0, which
no record run had renewed; the record now holds the closing run's figures.
Every own check of ``make signoff`` passed: flat timing, Gray spread, the
layout checks (clock tree, SLVT share, utilization and channel width, summed
IR drop, the notch's deck windows, the SRAM clock path), the floorplan and
scan rules, scan shift simulation (8 of 8 and 96 of 96 chains), the
four-state check (2,755 cycles, no unknown control output), and the SRAM
clock gate proof with its self-test.

Figures of the closing run, from the runs' ``report.json`` and the own
checks' logs:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, func SS, TT, FF
     - +106.5, +157.6, +186.2 ps
     - +16.9, +137.7, +199.2 ps
   * - setup slack, shift SS, TT, FF
     - +217.3, +239.8, +250.8 ps
     - +262.7, +425.3, +517.0 ps
   * - hold slack, func and shift, SS, TT, FF
     - +15.0, +6.5, +0.6 ps
     - +25.1, +15.3, +9.5 ps
   * - static IR drop, VDD and VSS
     - 0.255% and 0.243%
     - 1.203% and 1.393% (sum with the partition 1.458% and 1.636%)
   * - mutants caught, control mutants
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - lines and branches covered
     - 99.0%, 98.8%
     - 99.4%, 99.2%
   * - synthesized cells, buffers and ties aside; placed cells
     - 15,513; 20,053
     - 74,600; 133,081
   * - timed endpoints, exceptions, excepted endpoints
     - 40,907, 32, 886
     - 101,065, 17, 506
   * - power on the workload (TT)
     - 11.5 mW
     - 223.9 mW for the block
   * - flat timing over the hierarchy
     - 
     - func SS: two output paths of the reissue port at -19.7 and -10.2 ps
       against their port budget, left to sign-off by the check; no other
       path below zero. Hold +0.6 ps at FF in both modes; shift setup
       +105.3 ps at SS.

The mutant check's survivors at the top are those of release 1.0 and the
write gate mutant above (survivor 14: ``u_buffer_ch1.u_write_gate.enable``
stuck at 1). Flat timing counts an output's budget from the mean clock
arrival over all registers, the partitions' included, while sign-off counts
it from the top registers' mean, so the check prints such paths and leaves
them to sign-off, whose slack check passes them. In release 1.0 flat timing
left no path at all. In release 1.1 the worst of them runs from the arbiter's
register through eleven buffers to the port (359 ps from the register's
output, at SS); the 1.0 path was not compared, and why it moved below zero
was not traced further. ``make hold-causes`` on the closing
layout counts 21,871 hold buffers: 14,078 on the PHY inputs, 3,888 from the
partitions' burst data to top registers, 2,057 on scan paths between top
registers and 1,087 from top logic to top registers.

Before and after
~~~~~~~~~~~~~~~~

The README's table "Release 1.1 against release 1.0" gives the figures of
both releases side by side, from the 1.0 closing run at commit 331c8ce, the
1.0 layouts rebuilt at commit 505b9b8 where it says so, and this closing run.

Release runs
------------

Both levels' release runs ran in the working tree of main on the closing
layouts (the same ``final.def`` files), after the record of figures had been
renewed:

::

    signoff run signoff/rra_channel.toml --release   (commit 3814fb9)
    SIGNOFF PASS rra_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/rra_top.toml --release   (commit e82a6ad)
    SIGNOFF PASS rra_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       21 of 21 items passed, 0 s

The partition's run took 18 min at four cores, and the top's 139 min at four
cores beside the closing run's timing audit and own checks. The top's record
check compared all 21 figures with the record of commit f8c1c4e, whose timed
endpoints (101,017) the closing run then renewed to 101,065. Both runs read
the list of open items with the gate mutant's row under the project's own
key, which the release bars accept. ``make handoff`` in the closing run's checkout then rebuilt the
hand-off views from the closing run's reports in 84 s: each level's Liberty
at SS, TT and FF has every netlist and abstract pin (691 and 5,086), and the
GDS check passed.

SLVT share by stage
-------------------

The SLVT share script (``scripts/slvt_share.py``) on each stage's DEF of the
top, for release 1.0 rebuilt from commit 505b9b8 and for release 1.1 (the same
``final.def`` files as the closing runs):

.. list-table::
   :header-rows: 1

   * - stage
     - 1.0 SLVT cells
     - 1.0 share
     - 1.1 SLVT cells
     - 1.1 share
   * - placed
     - 10,369 of 101,306
     - 10.2%
     - 11,355 of 101,234
     - 11.2%
   * - after the clock tree
     - 6,253 of 114,830
     - 5.4%
     - 8,433 of 115,223
     - 7.3%
   * - routed, final
     - 4,714 of 127,836
     - 3.7%
     - 16,263 of 133,081
     - 12.2%

The database of each stage, counted the same way (fill, tap and decap cells
and the partitions aside), shows where the difference arises:

.. list-table::
   :header-rows: 1

   * - stage
     - 1.0 SLVT cells
     - 1.1 SLVT cells
   * - after the clock tree and its repair
     - 6,253 of 114,830
     - 8,433 of 115,223
   * - global route, setup and hold repair
     - 4,715 of 126,323
     - 16,265 of 128,285
   * - shift-mode hold repair, both ECO stages, final
     - 4,714 of 127,836
     - 16,263 of 133,081

The setup repair after global routing (its log ``groute_repaired.log``) began
at -429 ps in 1.0 and -373 ps in 1.1 on the estimated wires. In 1.0 its buffer
pass removed 1,053 buffers and reached -5.5 ps, and the following passes met
the target and left 4,715 SLVT cells, 1,538 fewer than before it. In 1.1 the same pass was taken back, the
logic rebuild stopped at -23.8 ps with 439 endpoints, the worst on one of the
aligners' queue tag registers, and the repair ended by resizing 9,213 cells
(3,382 up, 1,047 down and 4,784 in threshold; 1.0: 24,731 with 14,762 in
threshold). The later stages change no cell's threshold in
either release. The routed 1.1 top has less setup slack at SS (+16.9 ps against
+32.6 ps, sign-off), and its worst check is an SRAM write address input. The
repair's different course is the cause found; why the buffer pass was taken
back in 1.1 was not traced. The share stays well within the 35% bound.
