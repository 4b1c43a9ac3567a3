Testbench: credit pools, credit offsets and the read limit
==========================================================

The ``credits`` run gave channel n a pool of 1 + n credits, but it set the
pools after ``power_on``. L2 in the bench hands out its pool only during a core
reset, so every channel kept the default of 32 credits and seldom ran short.
Five of the protocol models' bench cases were reached only by random traffic
or not at all: ``credit_after_buffered_write``,
``buffered_word_waits_for_credit``, ``reissue_at_read_limit``,
``slot_overflow`` and ``lost_burst_both_lanes``. No bad copy of the RTL broke
the DR-5 fix or the lateness margin. The RTL was not changed.

Changes
-------

``credits`` now sets the pools before ``power_on`` and requires every channel
to stay within its pool and to run out of credits at some point. It then ends
with a directed phase on all eight channels. Each channel first buffers 64
reads with no credit, so that every slot holds another read's word, and then
spends its credits. Six lone reads follow, each after a calibration read that
passes straight through and gives the cycle of the record at the aligner's
input. One credit is returned 2 and 1 cycles before the record, in its cycle,
1, 2 and 10 cycles after it. Each read must reach L2 with its own data in the
cycle that the interface document gives: one edge after the input register
when the credit came early enough for the bypass, and otherwise the third edge
after the record or the second edge after the credit, whichever is later.
Channels 1 to 7 then hold a read X in the oldest slot with the hole of read A
behind it, and two credits release X on the edge that writes A's reissue into
its hole. A must reach L2 with its own data two edges later. Channel 0 is left
out, because this needs two credits and its pool holds one.

The bench places the record from the edge on which the lanes write the burst,
``EDC_LATENCY`` + 2 rclk cycles after the edge that takes its data. This is the
lane pipeline as built, not a rule of the interface. A wrong value shows as a
release one cycle off, which the run reports.

``reissue_contention`` ends with channel 3 returning its bursts 64 cycles later
than usual, with its window moved to 80 to 112 cycles. All 64 reads are then
outstanding when the oldest fails its EDC, which is checked when the offer
appears. Ready stays low for the first 20 cycles of the offer, and every read
must come back.

``overflow`` ends with 64 reads held for want of credits on every channel and a
65th read. The top's ``STATUS`` must show the holding buffer overflow of all
eight channels, the 64 reads must be released intact, the 65th never, and
traffic afterwards must pass.

``core_reset`` ends with two reads on each of channels 0 to 3, failed in the
fail phase after a core reset. The burst of the first read's reissue is lost on
both lanes. The second reissue's burst comes inside the first one's window, and
the reference model now expects the first read to reach L2 with exactly that
data (a pairing by time), the second to time out, and three reissues in all.

Results
-------

Every run passes in Verilator and four-state in the simulator. ``make xcheck``
finds no unknown control output in 2,755 cycles. Runs that were not changed
end at the same simulated time as before. The times below are from Verilator,
each old run next to its new one, on a shared machine, so the wall times vary
by about a third.

.. list-table::
   :header-rows: 1

   * - run
     - simulated, before
     - simulated, after
     - wall, before
     - wall, after
   * - ``workload``
     - 2,895 ns
     - 2,895 ns
     - 3.9 s
     - 3.2 s
   * - ``edc_retry``
     - 2,595 ns
     - 2,595 ns
     - 2.6 s
     - 2.7 s
   * - ``alignment``
     - 2,895 ns
     - 2,895 ns
     - 2.6 s
     - 2.8 s
   * - ``credits``
     - 1,465 ns
     - 2,530 ns
     - 1.4 s
     - 2.9 s
   * - ``reissue_contention``
     - 3,239 ns
     - 3,800 ns
     - 0.9 s
     - 1.2 s
   * - ``core_reset``
     - 2,565 ns
     - 2,779 ns
     - 2.9 s
     - 2.9 s
   * - ``phy_reset``
     - 4,910 ns
     - 4,910 ns
     - 4.4 s
     - 5.0 s
   * - ``ring_reset``
     - 4,950 ns
     - 4,950 ns
     - 1.5 s
     - 1.6 s
   * - ``ring_registers``
     - 6,035 ns
     - 6,035 ns
     - 1.6 s
     - 2.1 s
   * - ``overflow``
     - 2,250 ns
     - 3,780 ns
     - 0.6 s
     - 1.2 s
   * - ``skew_sweep``
     - 3,230 ns
     - 3,230 ns
     - 2.1 s
     - 2.6 s
   * - ``lone_faults``
     - 4,184 ns
     - 4,184 ns
     - 3.3 s
     - 3.3 s

Four bad copies of the RTL were added to ``tests/cases``, and ``make
bench-selftest`` passes with all 12.

.. list-table::
   :header-rows: 1

   * - case
     - change
     - run and first error
   * - ``bench_aligner_read_on_write_edge``
     - a slot is read on the edge that writes it (DR-5)
     - ``credits``, ``channel 5 tag 178 data 9321...``, another read's word
   * - ``bench_tracker_no_late_margin``
     - lateness margin 0
     - ``lone_faults``, ``channel 1 tag 28 data d005...``, in the first round
       of late bursts after a fail phase
   * - ``bench_aligner_buffer_release_without_credit``
     - a buffered word is released without a credit
     - ``credits``, ``channel 0 l2 valid with no credit``
   * - ``bench_aligner_allocate_when_full``
     - a record takes a slot when all 64 are taken
     - ``overflow``, ``channel 0 release of tag 222, which has no read
       outstanding``

The first three failed their runs with the bench as it was before these
changes as well. The last one passed the old ``overflow`` run.
Each new check was also seen to fail on its own, in a temporary copy of the
bench that skipped the random traffic or changed one setting:

- The credit-offset phase alone failed on the DR-5 copy at offset 0, with
  another read's data and l2_valid one cycle early (``reached l2_valid in cycle
  3, expected 4``). The filled hole alone failed on the same copy on all seven
  channels, in the same way. A copy whose credits take one cycle longer to count failed
  at offsets -1, 1 and 2, and a copy that reads the oldest slot only in a cycle
  that releases stopped with its 64 buffered words.
- With the pools set after ``power_on`` as before, the pool check failed on
  every channel (``channel 0 held up to 32 credits from a pool of 1``).
- Without the extra delay and the moved window of channel 3, the read-limit
  check failed with 33 reads outstanding.
- Without the pairing in the reference model, the first read's release was
  refused as another read's data, and a copy of the tracker whose window closes
  21 cycles early failed the pairing check alone.

Sign-off's bench checks
-----------------------

``signoff run --only bench,coverage,mutants,gatesim`` ran on both levels with
the new bench, on the closing layouts' netlists:

.. list-table::
   :header-rows: 1

   * - check
     - rra_channel
     - rra_top
   * - bench
     - 19 of 19 items passed
     - 33 of 33 items passed
   * - coverage
     - 3 of 3 items passed
     - 3 of 3 items passed
   * - gatesim
     - 24 of 24 items passed
     - 24 of 24 items passed
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 16 of 20

The bench figures (256.06 GB/s, 15.502 cclk of retry-free latency and the
release counts of ``alignment``) are unchanged. The mutants are those of the
closing run, and the same ones survive, so the new phases catch none of the
sampled survivors. The four control survivors at the top (an elastic buffer's
``armed`` after its read reset, the ring node's ``EDC_LATENCY`` window match,
the aligner's ``next_hole`` and a configuration link's ``done``) have no
argument that they change nothing at the ports, and no run catches them.
