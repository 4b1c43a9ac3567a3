Capoeira-RRA interface
======================

Capoeira-RRA takes read bursts for eight x16 GDDR6 channels from the data PHY,
checks their EDC, aligns the two byte lanes of each channel, matches each burst
to the read tag that the scheduler issued, and returns the bursts to L2 in
request order. A read that fails is reissued through one shared reissue port,
and the bursts behind it are held until it returns. The structure, clocking and
budgets are given in the design plan.

Conventions
-----------

Every signal is active high unless its name ends in ``_n``. A transfer on a
valid/ready pair happens in a cycle in which both are high. "Cycle" means a
cycle of the clock named for the interface. Channel numbers run from 0 to 7 and
lane numbers from 0 to 1. Bit vectors are little endian, with bit 0 the least
significant.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 12 42

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``cclk``
     - in
     - 1
     -
     - core clock, 1,062.5 MHz
   * - ``cclk_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``rclk_ch<n>_l<l>``
     - in
     - 1
     -
     - recovered clock of lane ``l`` of channel ``n``, 1,000 MHz
   * - ``phy_rst_ch<n>_n``
     - in
     - 1
     - async
     - PHY reset of channel ``n``
   * - ``phy_ch<n>_l<l>_valid``
     - in
     - 1
     - rclk
     - a burst's data and DBI are on the lane in this cycle
   * - ``phy_ch<n>_l<l>_data``
     - in
     - 128
     - rclk
     - the lane's 16 beats, beat ``b`` in bits ``8b+7`` to ``8b``
   * - ``phy_ch<n>_l<l>_dbi``
     - in
     - 16
     - rclk
     - bit ``b`` is set when beat ``b`` was sent inverted
   * - ``phy_ch<n>_l<l>_edc``
     - in
     - 16
     - rclk
     - EDC bytes of the burst sent ``EDC_LATENCY`` cycles earlier
   * - ``sched_ch<n>_tag_valid``
     - in
     - 1
     - cclk
     - the scheduler issued a read (or a reissue) on channel ``n``
   * - ``sched_ch<n>_tag``
     - in
     - 8
     - cclk
     - its tag
   * - ``sched_reissue_valid``
     - out
     - 1
     - cclk
     - a reissue request
   * - ``sched_reissue_ready``
     - in
     - 1
     - cclk
     - the scheduler accepts it
   * - ``sched_reissue_channel``
     - out
     - 3
     - cclk
     - channel of the read to reissue
   * - ``sched_reissue_tag``
     - out
     - 8
     - cclk
     - tag of the read to reissue
   * - ``l2_ch<n>_valid``
     - out
     - 1
     - cclk
     - a burst for L2 on channel ``n``
   * - ``l2_ch<n>_data``
     - out
     - 256
     - cclk
     - lane 0's decoded bytes in bits 127 to 0, lane 1's in 255 to 128
   * - ``l2_ch<n>_tag``
     - out
     - 8
     - cclk
     - the read's tag
   * - ``l2_ch<n>_error``
     - out
     - 1
     - cclk
     - the read's attempt count reached ``ATTEMPT_LIMIT``, and the data is not specified
   * - ``l2_ch<n>_credit``
     - in
     - 1
     - cclk
     - L2 returns one credit
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock, 200 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring_clk
     - request frame from the host
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring_clk
     - response frame to the host
   * - ``tclk``
     - in
     - 1
     -
     - scan shift clock, 200 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``tclk`` at every clock entry and holds all reset synchronizers released
   * - ``scan_en``
     - in
     - 1
     - tclk
     - shift enable, and the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 96
     - tclk
     - chain ``8n+k`` is chain ``k`` of the partition of channel ``n``, and chains 64 to 95 are the top's

Inputs are sampled on the rising edge of their clock. Outputs change only after
a rising edge of their clock, and each output is driven from a register.

Channel partition ports
-----------------------

``rra_channel`` has the PHY, reset and scan ports of one channel under the
names ``rclk0``, ``rclk1``, ``phy_rst_n``, ``phy_l<l>_valid``, ``phy_l<l>_data``,
``phy_l<l>_dbi``, ``phy_l<l>_edc``, ``scan_in[7:0]`` and ``scan_out[7:0]``, the
shared ports ``cclk``, ``cclk_rst_n``, ``ring_clk``, ``ring_rst_n``, ``tclk``,
``scan_mode`` and ``scan_en``, the read tags ``sched_tag_valid`` and
``sched_tag[7:0]`` (from the tag pipe), the ring node ports ``ring_in_valid``,
``ring_in_data[31:0]``, ``ring_out_valid`` and ``ring_out_data[31:0]``, and the
burst output below, which is registered.

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - port
     - width
     - meaning
   * - ``burst_valid``
     - 1
     - one record for the oldest outstanding tag
   * - ``burst_data``
     - 256
     - decoded burst, as on the L2 port, and not specified unless the status is good or EDC error
   * - ``burst_tag``
     - 8
     - the tag the record belongs to
   * - ``burst_status``
     - 2
     - 0 good, 1 EDC error, 2 timeout (no data), 3 lane error (no data)
   * - ``burst_hold``
     - 1
     - the channel is resynchronizing or a lane is closed, and no reissue may be requested for it

The tracker gives exactly one record for each tag that it accepts, in the
order in which the tags arrived.

PHY lanes
---------

Each lane delivers a burst as 16 beats of one byte, all in one cycle of its
``rclk``, with ``valid`` high. ``dbi[b]`` set means that beat ``b`` was sent
inverted, and its decoded byte is ``data[8b+7:8b] ^ 8'hff``.

The EDC bytes of a burst arrive ``EDC_LATENCY`` rclk cycles after its data, on
``edc``, and are sampled whatever ``valid`` is in that cycle. ``edc``
bits 7 to 0 cover the first half burst (beats 0 to 7) and bits 15 to 8 the
second (beats 8 to 15). Each is the CRC-8 with polynomial x^8+x^2+x+1, initial
value zero, no reflection and no final inversion, of the 72-bit message
``{dbi[7+8h:8h], data[63+64h:64h]}`` of half ``h`` as transmitted (before DBI
decoding), taken from its most significant bit down. A burst whose two CRC
bytes on either lane do not match has status EDC error.

The PHY must obey these rules, which the block relies on:

- It asserts ``valid`` on both lanes of a channel for every read that the
  scheduler issued on that channel, in issue order, one burst per read, and no
  later than 8 cclk cycles after the read's return window closes.
- The two lanes of a burst are launched within one rclk cycle of each other,
  measured at the partition pins (the lane skew limit).
- After it releases ``phy_rst_ch<n>_n`` it waits at least 8 rclk cycles before
  it asserts ``valid``.
- A reset pulse on any reset input lasts at least 16 cycles of the slowest
  clock that it resets that is running.

Lane stamps, elastic buffers and lane join
------------------------------------------

Each lane counts its rclk cycles from its reset and stamps each burst with that
count, modulo 16. Each lane's elastic buffer (``EB_DEPTH`` entries, 10 in
this design) holds checked bursts until the core clock reads them. A burst that
arrives when its buffer is full is dropped, and sets the lane's overflow bit in
``STATUS``.

The join pops both lanes together. The first pair that it pops after it has
opened sets the lane offset (lane 1's stamp minus lane 0's, modulo 16). Every
later pair must agree with that offset, and a pair that does not is a lane
error. Both lanes are then emptied, and the tracker starts a resynchronization.

The join opens, and learns the offset again, only when both lanes are out of
reset, have received their configuration, and have been empty together for 12
cclk cycles. It closes after each reset of the channel and after each lane
error, and drops whatever its lanes deliver while it is closed.

Tag tracker
-----------

The tracker keeps up to 64 outstanding tags of its channel in arrival order,
each with its arrival time in cclk cycles. For a burst that leaves the join at
time ``t``, the oldest tag's age is ``t`` minus its arrival time, and its return
window is ``WINDOW_START`` to ``WINDOW_END`` inclusive.

- A burst whose oldest tag's age is inside the window takes that tag, with
  status good or EDC error.
- When the oldest tag's age passes ``WINDOW_END`` with no burst, the tag leaves
  with status timeout, and a resynchronization starts.
- A burst that arrives with no outstanding tag, or before the oldest tag's
  window opens, is dropped, and a resynchronization starts.
- A lane error starts a resynchronization.
- A tag that arrives when 64 are outstanding is dropped and sets the tracker
  overflow bit in ``STATUS``. The scheduler must not let this happen.

Resynchronization restores the pairing of bursts and tags after any loss of
alignment or reset. Both of its phases are timed from t_a, the arrival of the
last tag before the drain. Every arrival counts, including a tag that was
matched before the resynchronization started or kept during an earlier drain.

1. Fail. Each outstanding tag, and each tag that arrives, leaves with status
   timeout (the cause's status for the first), at one record per cycle, and all
   bursts are dropped. ``burst_hold`` is high. The phase ends in the first
   cycle in which no tag is outstanding, no tag arrives, and more than
   ``WINDOW_END - WINDOW_START + 8`` cycles have passed since t_a. A tag that
   arrives ``WINDOW_END - WINDOW_START + 9`` cycles after the last failed tag
   is therefore failed and one at ``WINDOW_END - WINDOW_START + 10`` is kept.
   A tag that arrives in the cycle after the last failed tag leaves the
   tracker is failed too.
2. Drain. Bursts that leave the join up to ``WINDOW_END + 8`` cycles after t_a
   are dropped, which is 8 cycles after the last failed tag's window has
   closed. Tags that arrive are kept and matched normally afterwards, because
   their windows open only after the drain. ``burst_hold`` stays high.

The 8 cycles are the lateness margin. A burst that arrives up to 8 cclk cycles
after its window closed is dropped safely. The PHY must not deliver a burst
later than that, because it could then be taken by a later read.

A core reset puts the tracker into the fail phase with no tag outstanding. A
PHY reset of the channel and the configuration refresh hold it in the fail
phase, which fails the tags outstanding and those that arrive, and both phases
count as if a tag had arrived in the last cycle of the reset or refresh.

Retry aligner and L2 port
-------------------------

For each channel the aligner keeps 64 slots in request order. This is the
order of the tracker's records, except that a record whose tag belongs to a
waiting hole fills that hole.

- A record whose tag matches no hole is a new read, and takes the next slot. If
  it is good, the slot holds its data, and otherwise the slot becomes a hole.
- A record whose tag matches a hole and is good fills that hole.
- A record that is not good counts no attempt if ``burst_hold`` is high in its
  cycle. Such records are failed by a resynchronization, not by the read, so
  they only create or keep the hole and queue the reissue. The record that
  starts a resynchronization comes with ``burst_hold`` still low and counts.
- Every other record that is not good counts one attempt of its read, and the
  read's count is then compared with ``ATTEMPT_LIMIT``, at a new read's first
  failure too. A count at or above the limit releases the slot with
  ``l2_ch<n>_error`` set, and otherwise the tag is queued for reissue.
- A new read that finds all 64 slots taken is dropped and sets the holding
  buffer overflow bit. This does not happen in correct use, because the
  scheduler must keep at most 64 reads of a channel between a read's first
  issue and its release. A reissue does not count again.

The oldest slot is released to L2 when it holds data (or has reached the attempt
limit) and a credit is available, at most one slot a cycle. A good burst that
belongs to the oldest slot goes to L2 directly in the cycle after it reaches the
aligner's input register. A burst written into the holding buffer can be
released from the second cycle after the cycle in which it was written.

The scheduler must not issue a tag on a channel while an earlier read with
that tag is between its first issue and its release at L2, except as that
read's reissue.

A credit counter starts at zero after a core reset, counts up for every cycle
with ``l2_ch<n>_credit`` high, and down for every release. L2 must return one
credit for every entry of its return buffer after every core reset, and at most
64 in all. In a cycle that has both a credit and a release, the count is
unchanged. ``l2_ch<n>_valid`` is never high when the count is zero. A credit
seen at the port on one edge can be spent on a release from the second edge
after it.

The retry-free latency is bounded with EDC four rclk cycles behind its data and
a credit available. The cclk edge that sets ``l2_ch<n>_valid`` for a burst then
comes at most 18 cclk periods after the earlier of the two rclk edges on which
the PHY launched the burst's lanes.

Reissue port
------------

Each channel queues the tags to reissue in the order in which they failed. The
arbiter offers one request at a time on ``sched_reissue_valid``,
``sched_reissue_channel`` and ``sched_reissue_tag``, and keeps all three stable
until the scheduler accepts it. No new request of a channel is offered from
the third cclk edge after the edge on which its ``burst_hold`` rises until
``burst_hold`` falls, because the hold passes through the aligner's and the
arbiter's input registers. A request already offered stays until accepted.

Channels are served round robin over the requests that have reached the
arbiter's input register. The pointer names the channel with the highest
priority. When the scheduler accepts a request of channel ``c``, the pointer
moves to ``c + 1`` modulo 8. It does not move while a request waits, nor in a
cycle with no request. The next request is offered in the cycle after an
acceptance at the earliest.

A failed read's reissue is offered at the earliest on the fourth cclk edge
after the edge that sets its record at the partition output, and a channel's
next queued reissue on the third edge after an acceptance. Until then the
request is in the aligner's and the arbiter's input registers, and a channel
that the pointer names is passed over.

The scheduler sends a reissued read's tag again on ``sched_ch<n>_tag`` when it
issues the read, and the tracker then treats it as any other tag.

Configuration ring
------------------

The ring carries one 32-bit frame a cycle of ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 31
     - write: 1 for a write, 0 for a read
   * - 30
     - done: set by the node that served the frame
   * - 29
     - error: set by a node for an address that it does not have
   * - 28 to 25
     - node: 0 for the top's node, 1 to 8 for channels 0 to 7 (on ``ring_in`` and ``ring_out``)
   * - 24
     - reserved, zero
   * - 23 to 16
     - register address
   * - 15 to 0
     - data: the value to write, and in the response the register's value after the access

The host sends a request frame on ``ring_in`` and must wait for its response on
``ring_out`` before it sends the next. A request that arrives while one is in
the ring is ignored. A frame whose node field names no node returns with done
clear. Each node passes other frames on after one ring_clk cycle, and holds a
frame addressed to it until the access is complete.

Every partition is the same netlist, so nodes are addressed by position. Inside
the block the node field counts the nodes still to pass. A node serves a frame
whose count is zero, and passes any other frame on with the count lowered by
one. A frame that is done passes unchanged. The master keeps the request's node
field and restores it in the response. It also clears the done and error bits
of every request that it takes from ``ring_in``, since only a node sets them.

Registers
---------

Configuration is kept in the ring domain. Each clock domain that uses a value
holds a copy, which the node writes by a request and acknowledge handshake. A
write completes when every copy has been written. A read returns the value
stored in the ring domain. A destination that leaves reset is sent every value
again, and accepts no traffic until that is done. An access to a destination
held in reset completes at once with the stored value. After a ring reset, the
node reads each value back from every destination that is out of reset before
it serves any access or refresh, and only a destination that is itself in reset
gets the reset value.

Until its refresh is done, a lane drops all bursts, and the tracker stays in
the fail phase of a resynchronization. Tags that arrive meanwhile are accepted
and failed, and later reissued, rather than lost. The top's credit counter works
from the first cycle after the core reset ends. Until the top's refresh is
done, records count no attempt and no new reissue request is offered, as while
``burst_hold`` is high.

Channel node (node ``1 + n``):

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 15 45

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``EDC_LATENCY``
     - RW
     - 4
     - bits 2 to 0 hold the rclk cycles from a burst's data to its EDC, 1 to 7, for both lanes
   * - 0x01
     - ``WINDOW_START``
     - RW
     - 16
     - bits 7 to 0 hold the first age, in cclk cycles, at which a burst may take a tag
   * - 0x02
     - ``WINDOW_END``
     - RW
     - 48
     - bits 7 to 0 hold the last such age, which must not be below ``WINDOW_START``
   * - 0x03
     - ``STATUS``
     - R, W1C
     - 0
     - sticky: bit 0 lane 0 overflow, 1 lane 1 overflow, 2 lane error, 3 timeout, 4 burst outside its window, 5 tag tracker overflow
   * - 0x04
     - ``ID``
     - R
     - ``0x0001``
     - node type (channel partition)

Top node (node 0):

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 15 45

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ATTEMPT_LIMIT``
     - RW
     - 4
     - bits 3 to 0 hold the attempt count at which a failed read is released with an error, 1 to 15
   * - 0x03
     - ``STATUS``
     - R, W1C
     - 0
     - sticky: bits 7 to 0 holding buffer overflow of channels 0 to 7, bits 15 to 8 credit overflow
   * - 0x04
     - ``ID``
     - R
     - ``0x0000``
     - node type (top)

A write to a read-only register and any access to an address not listed return
the frame with error set and change nothing. Every response with error set
carries the request's data unchanged. ``STATUS`` reads the sticky bits of every
destination, and a write clears the bits written as one.

Channel ``STATUS`` bit 4 is set by a burst that starts a resynchronization
because it arrives before its oldest tag's window or with no tag outstanding.
The bursts that a resynchronization drops set no bit.

``EDC_LATENCY``, ``WINDOW_START`` and ``WINDOW_END`` are written only while no
read of the channel is outstanding. A change under traffic moves the lanes' EDC
compare and the return windows of reads in flight, and the outcome of such a
write is not specified.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``cclk_rst_n``
     - Resets the cclk domain of both levels and every rclk domain. Slots, holes, reissue queues, credits and tags in flight are lost. L2 must clear its return buffer and return its credits again, and the scheduler must forget every outstanding read of the block, at each core reset.
   * - ``phy_rst_ch<n>_n``
     - Resets both lanes of channel ``n``. The lane's read side closes as soon as the reset is asserted, before any pointer changes. The tracker then times out and resynchronizes, and ``burst_hold`` rises on the third cclk edge after the assertion. No new reissue request of the channel is offered from the sixth edge after the assertion until ``burst_hold`` falls. A request offered before then can still be accepted, and its tag is failed by the fail phase and counts no attempt.
   * - ``ring_rst_n``
     - Resets the ring domain alone. Traffic continues with the configuration in use, which the nodes read back from the destinations.

Every reset is asserted asynchronously and released through a two-flop
synchronizer in each clock domain that it resets. The logic of a domain leaves
reset on the second rising edge of its clock after the reset input rises, and
the reset ends there. No port accepts a transfer while the logic behind it is in
reset. Inputs are ignored and valid outputs are low. The first transfer that a
port accepts is the one sampled on the next rising edge after the reset ends
(the third edge after the input rises). For a port whose logic also waits for
its configuration refresh, the Registers section says what happens meanwhile.
On the PHY lanes the first burst after a PHY reset comes no earlier than the
PHY rule allows (8 rclk cycles after the release).
