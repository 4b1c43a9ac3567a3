Testbench against the surviving mutants
=======================================

Sign-off's mutant check caught 23 of 30 mutants at the top and 25 of 30 at the
partition, against a bar of 26. Each survivor was traced in a rebuilt copy of
its mutated RTL, and the bench was changed where the mutant changes the ports.
The RTL was not changed.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
   * - top
     - 23 of 30
     - 28 of 30
     - 16 of 20
     - 16 of 20
   * - partition
     - 25 of 30
     - 28 of 30
     - 20 of 20
     - 20 of 20

Caught now
----------

- The aligner's ``record_good`` stuck at 1 sits in slot 55 only, since
  synthesis unrolls the slot loop, and shows only when that slot's hole is hit
  by a failing reissue and then reaches the head with a credit. The slot table
  moves only while it holds a hole, and random traffic seldom got there.
  ``reissue_contention`` now ends with a sweep of 128 reads on each channel,
  each failing once or twice, so that each slot takes a failing reissue that
  reaches the head. The same sweep catches a constant bit of the hole-slot
  select, which lives in slot 31.
- For a ring node's ``pending`` bit stuck and a lane link's status stuck at 0,
  ``ring_registers`` clears STATUS in all channels, then makes lane 0 overflow
  (11 words into its 10 entries) and a lane error, which each channel must
  report.
- For one bit of an elastic buffer's read-pointer synchronizer, channel n
  first returns 4 + n mod 4 clean reads, so that the overflow meets the
  pointers at four phases.
- For the read-open guard inverted and the join not closing when a lane
  closes, ``phy_reset`` holds the late lane 20 + 25 (n mod 4) ns and ends by
  reading STATUS in all channels, in which no lane error or overflow may be
  set.
- For one bit of the tracker's age in the window-start compare,
  ``lone_faults`` ends with bursts at ages 42 to 45 against a window start of
  46 on channels 0 to 3, with an attempt limit of 1, and each read must be
  released with an error.

Survivors that change nothing at the ports
------------------------------------------

- At the top, the write-side reset term of an elastic buffer's write request
  can add one write only on the first lane edge of a reset, and the read side,
  reset by the same asynchronous reset, needs two cclk edges to see the
  pointer. The pointers are cleared before the write side reopens.
- At the top, the aligner's near-slot allocate with ``head_hit`` inverted
  differs only with the head hit, no bypass and the table not full, where the
  taken slot is read only when the head is freed, which needs a failed head or
  read data, both exclusive with a head hole.
- In the partition, the read-pointer term of the write-open condition survives.
  The read pointer is reset by the same reset and cannot move before the write
  side opens, at least 6 lane edges after release, when its synchronizer
  already holds zero.
- In the partition, ``op_write`` inverted on refused frames is read only inside
  an operation, and each operation sets it on the edge that raises ``pending``,
  before any link latches it.

These are arguments from the RTL, not proofs. They were traced again for lane
clocks that stop before a PHY reset, which the bench now does (see Control
survivors at the top). The write-side reset term can then add its one write on
the first lane edge after the clock returns, while the stale open flag is still
high. The read side is closed at that time, because it waits to see the flag
fall and rise, and the pointers are cleared before the flag rises. The read-pointer synchronizer
of the write-open term holds a stale value when the clock returns, and shows
zero two lane edges later, four before the write side can open.

Checks of the checks
--------------------

Each new check failed on a bad copy of the RTL kept in ``tests/cases``
(``bench_*.patch``, whose first line names the run), and ``make
bench-selftest`` requires all eight to fail. All twelve runs pass in Verilator,
from random starts too, and four-state in the simulator. ``make xcheck`` finds
no unknown control output. Coverage is 99.35% of lines and 99.22% of branches
at the top and 99.03% and 98.83% at the partition. The runs of ``ring_reset``,
``ring_registers`` and ``overflow`` now put all lane clocks on one phase, which
makes them about three times faster. Those three therefore no longer vary the
lane-to-core phase. Sign-off's unmutated runs take 30.7 s against 38.8 s
before. The bench's age estimate for the narrow window case was also found to
sit 2 to 4 cycles above the real age, and the case's delay is one cycle longer
now (ages 44 to 46). Only the 11-word overflow is checked. That 10 words do not
overflow is not checked.

Control survivors at the top
----------------------------

Four control mutants at the top survived with no argument that the ports could
not see them. Each was rebuilt as a bad copy of the RTL and traced, and a check
was added to an existing run. The copies of the link and the node are limited
to the mutated instance by its hierarchical name, because the same change in
every instance already fails the bench as it was before. The RTL was not
changed.

- An elastic buffer's ``armed`` flag set by its read reset (channel 1, lane 1).
  The read side then takes the write side's open flag as it finds it after a
  reset. The flag is stale only when the lane clock stopped before the reset
  was asserted, because the write side clears it on its own clock, and the
  bench stopped clocks only 2 ns after the reset. ``phy_reset`` now ends with
  two more rounds of its late-lane resets, in which both lane clocks stop 2 ns
  before the reset. The integration notes let a lane clock stop while the
  PHY reset is held, so a clock lost before the reset lies beyond that rule,
  and these rounds check that the design recovers from it. Each lane of every
  channel is held once, 40 + 10n ns after the release on channel n. On a copy limited to channel 1, lane 1, the held
  lane's read side opens at once on the stale flag and pointer, and the join
  opens beside it. When the clock returns and the write pointer is cleared,
  the read side pops 14 stale words into the open join, which raises a lane
  error. The run forbids one, because every burst reached both lanes. The case
  in ``tests/cases`` changes every buffer, and stale words then reach L2 marked
  good.
- A configuration link's ``done`` with the acknowledge inverted (channel 0,
  lane 0). The link then completes on the cycle in which its request rises.
  While the lane clock runs, the lane answers within one ring cycle, so the
  ring side still took a fresh answer. In the new rounds the refresh of a held
  lane starts while its clock is stopped, the request falls before the clock
  returns, and the lane is never configured.
- The channel node's ``EDC_LATENCY`` written by every write to the node
  (channel 0). The lane copies are not written, so only a read of the register
  or a later refresh shows it, and no run wrote a window of channel 0 and then
  read ``EDC_LATENCY``. ``ring_registers`` now ends by writing the windows of
  every channel to 17 and 51, reading ``EDC_LATENCY``, writing it to 2 and
  reading both windows back.
- The aligner's ``next_hole`` stuck at 1 (channel 4). Every slot that becomes
  the oldest is then taken for a hole, with the tag that the slot last held.
  The scheduler must not issue a tag that is still held, so this shows only
  when the table is empty, a read with the oldest slot's old tag fails, and
  the slot's old attempt count reaches the limit with one more failure.
  ``credits`` now ends with a phase at an attempt limit of 2 on all channels.
  Read A fails once and passes, 63 reads are buffered behind it with no credit,
  and all 64 are released, which brings the oldest slot round to A's. A's tag
  is then issued again and fails once, and it must be reissued and reach L2
  with its data.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - first error on the bad copy
   * - ``bench_buffer_armed_at_reset``
     - ``phy_reset``
     - ``channel 5 tag 150 data c065...``, another word, and on the copy
       limited to channel 1 ``channel 1 STATUS after its PHY resets at node 2
       address 03 answered 44030004, expected data 0000 under mask 0027``
   * - ``bench_link_done_without_ack``
     - ``phy_reset``
     - ``after lane clocks lost before a PHY reset: channel 0 still has 64
       reads open``
   * - ``bench_ring_node_edc_latency_any_write``
     - ``ring_registers``
     - ``EDC_LATENCY after writes to both windows at node 1 address 00
       answered 42000003, expected data 0004``
   * - ``bench_aligner_next_hole_high``
     - ``credits``
     - ``channel 3 tag 152 released with error after 1 counted failures of
       2``, and the same on every channel

The cases of ``armed`` and ``next_hole`` change every instance. Each of the
four cases, and the copy of ``armed`` limited to one buffer, passed its run
with the bench as it was before. ``make bench-selftest`` passes with all 16
cases, and ``make bench`` passes every run in Verilator. The three changed
runs also pass from two other random starts, and with other bench seeds
(``credits`` 14 and 24, ``phy_reset`` 17 and 27, ``ring_registers`` 19). The
changed runs end later in simulated time. Their wall times before are those of
the credit offsets record, and those after come from one ``make bench`` on a
shared machine.

.. list-table::
   :header-rows: 1

   * - run
     - simulated, before
     - simulated, after
     - wall, before
     - wall, after
   * - ``credits``
     - 2,530 ns
     - 3,205 ns
     - 2.9 s
     - 3.2 s
   * - ``phy_reset``
     - 4,910 ns
     - 6,315 ns
     - 5.0 s
     - 6.5 s
   * - ``ring_registers``
     - 6,035 ns
     - 10,235 ns
     - 2.1 s
     - 3.7 s

Sign-off's mutant check of the top was run alone on the new bench, with the
same draw as the closing run. Its summary line and the two items of its
report read:

.. code-block:: text

   PASS  mutants      3 of 3 items passed, 721 s
   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - top
     - before
     - after
   * - all
     - 28 of 30
     - 28 of 30
   * - control
     - 16 of 20
     - 20 of 20

Survivors 16 and 23 of the all draw remain, with the arguments above. The
partition's mutant check, its bench, coverage, the four-state runs in the
simulator and ``make xcheck`` were not run again with the new bench at that
time. The closing sign-off run at commit 331c8ce then ran every check of both
levels on this bench, and the sign-off runs at commit 2c167c6 gave the same
mutant figures: 28 of 30 and 20 of 20 caught at each level, with
survivors 16 and 23 at the top and 3 and 15 in the partition, and
``make xcheck`` checked 2,755 cclk cycles with no unknown control output (run
record "Closing sign-off run").
