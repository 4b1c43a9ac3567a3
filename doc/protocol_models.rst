Protocol models
===============

The reissue and release protocol of one channel is checked in two Murphi
models, which the explicit-state model checker Rumur explores completely.
``make model`` builds and runs both, with every variant listed below, outside
CI. Each verifier is compiled with ``gcc -O2 -mcx16`` and runs on four threads
with a limit of 300 seconds, and a run that reaches the limit fails. Fields that
hold nothing (free slots, empty queue entries, the data of a failed record) are
undefined, so that states differ only in what matters and a read of such a
field stops the check.

Both models check the same four properties:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - property
     - check
   * - ownership
     - No two slots hold one tag, every slot belongs to a read that is
       outstanding at the scheduler, and a record never reaches a slot that
       already holds data.
   * - data
     - A word that L2 receives without ``l2_error`` carries the data of the read
       named by its tag, from that read's current issue. Each read carries a tag
       and a generation bit that changes at every first issue of the tag.
   * - order
     - L2 receives reads in the order of their first issue.
   * - deadlock freedom
     - From every reachable state, a state with no read outstanding and no slot
       taken can be reached (a Rumur liveness property). Ready on the reissue
       port and the L2 credits may stay low for any number of cycles, but not
       forever on every path.

Message model
-------------

The message model (``model/messages.m``) contains the scheduler with its read
limit, the PHY, the tag tracker with its resynchronization, the aligner's slots,
hole matching and attempt counts, the reissue queue and a reissue port whose
ready can stay low, L2 with its return buffer, and the credits in flight. Time
advances in cclk cycles. The scheduler issues at most one tag a cycle, new or
reissued, and the tracker and the PHY see it in the same cycle. The PHY returns
bursts in issue order, at most one a cycle, each at an age chosen at issue
within the return window, or later as a fault. The tracker follows the Tag
tracker section of the interface document. A timeout, a burst before the
oldest tag's window, a burst with no tag outstanding and a lane error start the
fail phase, which fails one tag a cycle with ``burst_hold`` high. The drain
phase then drops bursts until the last failed tag's window has closed. The
model starts in the fail phase with no tag outstanding, as after a core reset.

A message that its receiver does not expect is an error: a record for a read
whose slot holds data, a reissue request for a read that is not outstanding or
whose previous issue is still in the tracker, an L2 word with no free return
buffer entry, a credit beyond the return buffer, and a tag that finds the
tracker full.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 20 40

   * - parameter
     - model
     - design
   * - tag values
     - 3
     - 256
   * - read limit and slots
     - 2
     - 64
   * - ``ATTEMPT_LIMIT``
     - 2
     - 4 (1 to 15)
   * - ``WINDOW_START``, ``WINDOW_END``
     - 1, 2
     - 16, 48
   * - latest arrival of a late burst (age)
     - 4 (``WINDOW_END + 2``)
     - ``WINDOW_END + 8`` (the lateness margin)
   * - PHY faults per run (late burst, lane error)
     - 1
     - any
   * - L2 return buffer entries
     - 1
     - up to 64

Pipeline model
--------------

The pipeline model (``model/pipeline.m``) follows the retry aligner as built, one
rule firing per cclk edge, with the inputs of the cycle as the rule's
parameters. It contains the input register (valid, good, hold, tag, data), the
slot table (state, tag and attempt count per slot, head, tail and count), the
hole lookup on the registered tag, the release decision, the holding buffer with
its one-cycle read latency and the old word returned for a read on the edge
that writes the same slot, the read of the next oldest slot, the L2 output
register, the reissue queue, and the credit counter behind the registered credit
input. The only bypass is the one that the plan states. A good record that
belongs to the oldest slot goes from the input register to the L2 output
register. The only stalls are a missing credit and a hole at the oldest slot.
The environment issues tags and returns records for the oldest tag in flight
with any status and hold level, and returns credits only for words that L2 has
taken.

The registered copies of the oldest slot's tag and state that the design keeps
for timing are modeled by reading the table directly, which gives the same
value in every cycle. The model has 2 slots, 2 tag values, a read limit of 2, an
attempt limit of 2 and one L2 return buffer entry.

Results
-------

Variant 0 of each model is the protocol as specified, and the message model's
variant 1 fails every burst, so that only the attempt limit can release the
reads. The other variants break one rule on purpose and must trip the named
check, which shows that each check can fail.

.. list-table::
   :header-rows: 1
   :widths: 12 8 50 30

   * - model
     - variant
     - change
     - result
   * - messages
     - 0
     - none
     - no error, 655,641 states, about 31 s
   * - messages
     - 1
     - every burst fails its EDC
     - no error, 180,972 states, about 8 s
   * - messages
     - 2
     - three reads allowed for two slots
     - holding buffer overflow
   * - messages
     - 3
     - one credit more than the return buffer holds
     - credit beyond the return buffer
   * - messages
     - 4
     - lost and duplicated bursts on both lanes
     - another read's data marked good
   * - messages
     - 5
     - a burst may arrive at age 7 (``WINDOW_END + LATE_MARGIN + 3``)
     - another read's data marked good
   * - messages
     - 6
     - the scheduler counts reissues against the read limit
     - deadlock
   * - messages
     - 7
     - every burst fails, and no attempt limit
     - deadlock
   * - pipeline
     - 0
     - none
     - no error, 794,624 states, about 2.5 min
   * - pipeline
     - 1
     - a slot may be read on the edge that writes it
     - L2 word from an unread buffer
   * - pipeline
     - 2
     - the bypass skips the tag compare against the oldest slot
     - L2 word out of request order
   * - pipeline
     - 3
     - a buffered word is released without a credit
     - release without a credit
   * - pipeline
     - 4
     - the next oldest slot is read only in a cycle that releases
     - deadlock

Findings and decisions
----------------------

The drain covers the bursts of the failed tags only up to the end of their
windows. A tag that arrives during the fail phase is failed at once, but the
PHY still returns its burst. The fail phase then ends ``WINDOW_END -
WINDOW_START`` cycles after that tag, and a tag that arrives right after it
opens its window just after the failed tag's window has closed. A burst of the
failed tag that is a few cycles late is then taken by the new read, with its
own good EDC status (variant 5). With windows of 1 to 2 and of 2 to 3 cycles,
the model drops every burst up to age ``WINDOW_END + 2`` and returns wrong
data marked good for a burst at age ``WINDOW_END + 3``. The margin does not
grow with ``WINDOW_START``. The interface document then stated no lateness
bound for the PHY, and the plan's late-burst test (1 to 3 cycles past the
window) reaches the unsafe range when the delayed burst belongs to a tag that
arrived during a fail phase. The interface document now settles this with a
lateness margin. A burst may arrive up to ``LATE_MARGIN`` cycles after its
window closes (8 in the design), and both the quiet time that ends the fail
phase and the drain are lengthened by that margin. Lengthening the drain alone
is not enough, because tags kept during the drain then open their windows
before it ends and lose their bursts. The message model uses a margin of 2,
passes with bursts up to the margin late (655,641 states), and variant 5, a
burst 3 cycles beyond the margin, returns wrong data marked good as required.

A burst lost or duplicated on both lanes shifts the pairing of tags and bursts
whenever the window is wider than the issue interval (variant 4). This is the
reason for the PHY rule that every read gets exactly one burst, and the design
relies on it.

A reissue must not count against the 64-read limit (variant 6). With two reads
outstanding and a hole at the oldest slot, a scheduler that holds the reissue
back until a read is released waits forever. A permanent fault is released
only by the attempt limit (variants 1 and 7).

In the pipeline, a word written into a slot with no credit in hand must not be
read on its writing edge, even when the credit becomes ready in the next cycle
(variant 1). The design reads a slot only when it was already marked held before
the edge, so that a buffered word reaches the L2 output register in the second
cycle after its write and ``l2_valid`` is seen in the third. The read of the
oldest held slot is launched in every cycle, not only after a release, because
a word buffered while no credit is available is otherwise never read (variant
4). A buffer release and the bypass never meet in one cycle, and the model
asserts this. The bypass needs a hole or no slot at the head, and a buffer
release needs held data there.

The models rest on these assumptions, which the interface document does not
state:

- A tag is not reused while its read is between first issue and release.
  Holes are matched by tag alone.
- A lane error record carries the oldest outstanding tag, and a lane fault on
  one lane costs that one burst.
- ``burst_hold`` is sampled together with the record in the aligner's input
  register, and the reissue request is withdrawn from the cycle after the
  record that started the resynchronization.

Bench cases
-----------

Each counterexample gives one bench case, which is a phase of the testbench run
named beside it. Cycles are counted at the aligner's input port, where cycle 0
is the cycle in which the record is presented.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - case
     - sequence and expected result
     - run
   * - ``credit_after_buffered_write``
     - No credit is available. In cycle 0 a good record of read A is presented
       and L2 returns a credit in the same cycle. A is written to a slot in
       cycle 1, the slot is read in cycle 2 and ``l2_valid`` shows A with its
       own data in cycle 4. The slot must have held another read's word
       before, and the credit should be swept from 2 cycles before to 2
       cycles after the record.
     - ``credits``
   * - ``good_read_behind_head_hole``
     - Credits are available. Read A fails in cycle 0 and becomes the oldest
       slot, and a good record of read B follows in cycle 1. B is held, not
       sent, until A's reissue returns, and L2 then receives A and B in that
       order.
     - ``edc_retry``
   * - ``buffered_word_waits_for_credit``
     - No credit is available. A good record is buffered, and no other record
       follows. A credit returned 10 cycles later releases the word.
     - ``credits``
   * - ``release_needs_credit``
     - L2 withholds credits during a stream of records. ``l2_valid`` is never
       high more often than credits were returned.
     - every run (``credits`` withholds them)
   * - ``late_burst_after_resync``
     - Read A arrives during a fail phase and is failed. Read B arrives in the
       first cycle after the fail phase ends, and A's burst comes 3 cycles
       after A's window closed, inside B's window. Without the lateness
       margin B was returned with A's data marked good. With it, A's burst is
       dropped and B is released with its own data.
     - ``lone_faults``
   * - ``lost_burst_both_lanes``
     - Two reads fail in the fail phase after reset, and the first reissue's
       burst is lost on both lanes. The second reissue's burst arrives inside
       the first one's window and is returned as its data. The bench reference
       model predicts the pairing by time.
     - ``core_reset``
   * - ``reissue_at_read_limit``
     - 64 reads are outstanding and the oldest fails. Ready is held low for 20
       cycles and then raised. Every read is released.
     - ``reissue_contention``
   * - ``persistent_edc_failure``
     - Every burst of one read fails its EDC. The read is issued
       ``ATTEMPT_LIMIT`` times in all and released with ``l2_ch<n>_error``, and
       the reads behind it follow.
     - ``edc_retry``, ``reissue_contention``
   * - ``slot_overflow``
     - A 65th read is issued while 64 are held. It is dropped and the holding
       buffer overflow bit of ``STATUS`` is set.
     - ``overflow``
   * - ``credit_overflow``
     - L2 returns a 65th credit. The credit overflow bit of ``STATUS`` is set.
     - ``ring_registers``

What the models leave out
-------------------------

The models cover one channel. They leave out the other seven channels and the
round-robin pointer of the arbiter, the ring and the configuration refresh
(``cfg_valid`` is taken as high), PHY resets and core resets during traffic,
the lane stamps and the join, early bursts, and the latency of the tag pipe and
the partition. Windows, slot counts and tag values are far smaller than in the
design, and the pipeline model keeps no data width. The design's 64-entry
sizes and the reset cases are left to the testbench.
