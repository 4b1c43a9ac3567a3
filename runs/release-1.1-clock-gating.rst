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

The locked bench's mutant run at the top leaves one mutant alive that release
1.0 did not have: the write gate's enable of channel 1 stuck at 1
(``rtl/rra_sram_clock_gate.sv``, pin ``ENA``). The gate then runs on every
cycle, which changes power and nothing that a functional run can see, so no
bench can catch it; only the power check would show it, on the workload, as
the write clocks of one holding buffer. It is listed here and in the design
review rather than in the testbench's open items: sign-off asks that a row
under which nothing fails be removed, and the mutant check passes (27 of 30
and 20 of 20 caught in the test command's run at commit 81f9521, against 85% and 70%).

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
