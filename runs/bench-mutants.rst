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

These are arguments from the RTL, not proofs. Four control mutants survive at
the top within its bar. A window write to the node of channel 0 followed by an
``EDC_LATENCY`` read would catch one of them.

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
