Capoeira-RRA design plan
========================

Capoeira-RRA is the read return path of a graphics processor's memory
partition. It takes read bursts for eight x16 GDDR6 channels from the data PHY,
checks their EDC, aligns the two byte lanes of each channel, matches each burst
to the read tag that the scheduler issued, and returns the bursts to L2 in
request order. A read that fails is reissued through one reissue port shared by
the eight channels, and the bursts behind it wait in a holding buffer until it
returns. The chip has three of these blocks for its 384-bit interface, and each
one serves four dual-channel devices.

The block runs at 1,062.5 MHz (cclk, 0.941 ns) in ASAP7 and is built as two
levels. The channel partition ``rra_channel`` is hardened once and placed eight
times along the south edge, facing the data PHY. The top ``rra_top`` holds the
eight retry aligners with their 32 SRAMs, the reissue arbiter, the tag pipe and
the ring master. What is seen at the ports and in the registers is specified in
the Capoeira-RRA interface document, which this plan does not repeat.

Data flow
---------

A channel returns one 32-byte burst per nanosecond, 256 GB/s for the block. Each
byte lane delivers its half of the burst in one cycle of its recovered clock as
128 data bits, 16 DBI bits and 16 EDC bits with a valid. The EDC bytes follow
their data by ``EDC_LATENCY`` rclk cycles (four in the latency target). Because
the core clock is 6.25% faster than the lane clocks, the read side of each
crossing drains faster than the write side fills it.

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 46

   * - unit
     - instances
     - clock
     - function
   * - ``rra_lane_capture``
     - ``u_capture_l0``, ``u_capture_l1``
     - rclk
     - Input register, DBI decode, CRC-8 of each half burst over the transmitted
       data and DBI, a delay store that keeps the decoded burst and its CRC
       until the EDC arrives, EDC compare, lane stamp.
   * - ``rra_elastic_buffer``
     - ``u_buffer_l0``, ``u_buffer_l1``
     - rclk, cclk
     - ``EB_DEPTH`` entries (10) of 128 data bits, two EDC flags and the 4-bit
       stamp.
       Gray write pointer into cclk, Gray read pointer back into rclk.
   * - ``rra_lane_join``
     - ``u_join``
     - cclk
     - Pops both lanes together into one 256-bit word and checks the stamps
       against the learned lane offset.
   * - ``rra_tag_tracker``
     - ``u_tracker``
     - cclk
     - 64 outstanding tags with their arrival times, window match, timeout and
       resynchronization, partition output register.
   * - ``rra_ring_node``
     - ``u_ring_node`` (both levels)
     - ring_clk
     - Register store, ring frames, configuration handshakes to each
       destination domain.
   * - ``rra_retry_aligner``
     - ``u_aligner_ch<n>``
     - cclk
     - Bypass path, slot and hole tables, attempt counts, in-order release, L2
       credit counter, reissue queue.
   * - ``rra_holding_buffer``
     - ``u_buffer_ch<n>``
     - cclk
     - Four ``rra_sram_64x64`` (``u_sram0`` to ``u_sram3``), 64 bursts of 256
       bits. SRAM ``k`` holds data bits 64k+63 to 64k.
   * - ``rra_reissue_arbiter``
     - ``u_arbiter``
     - cclk
     - Round-robin choice of one channel's reissue for the shared port.
   * - ``rra_tag_pipe``
     - ``u_tag_pipe``
     - cclk
     - Registers the read tags at the notch and carries them to the partitions
       in a fixed number of stages.
   * - ``rra_ring_master``
     - ``u_ring_master``
     - ring_clk
     - Host side of the ring at the west edge.

A burst is captured on its lane's rclk, decoded and checked, and written into
its lane's elastic buffer with the lane's stamp. The write pointer crosses into
cclk in Gray code. The join pops both lanes in the same cycle, and the tracker
gives the joined burst the oldest tag if the burst arrives inside that tag's
return window. The record leaves the partition from a register as
``burst_valid``, ``burst_data``, ``burst_tag``, ``burst_status`` and
``burst_hold``.

In the aligner, a good burst that belongs to the oldest slot goes straight to
the L2 output register when a credit is available. Any other burst is written
to the holding buffer in arrival order. A failed burst leaves a hole, which the
reissued read fills when it returns. The release decision compares the incoming
tag with the oldest held slot and selects between the bypass word and the
buffer's read word in one cycle. A slot is released from the buffer only from
the second edge after its write, because the 1R1W SRAM returns the old word for
a read on the edge that writes it. The kit's model of ``fakeregfile_64x64`` is
single-port and merges writes into the old word. The project therefore models
the macro as a two-clock 1R1W memory from its Liberty view.

Because retry ordering is a main job of the block, the reissue and release
protocol is model-checked before the aligner RTL is written, in a message model
and a cycle-by-cycle model of the aligner pipeline, which the protocol models
document describes.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 22 14 22

   * - clock
     - source
     - SDC name (top, partition)
     - frequency
     - domain
   * - core
     - chip clock generator
     - ``cclk``, ``cclk``
     - 1,062.5 MHz
     - read sides, join, tracker, aligners, SRAMs, arbiter, tag pipe
   * - lane recovered
     - PHY byte lane
     - ``rclk_ch<n>_l<l>``, ``rclk0`` and ``rclk1``
     - 1,000 MHz
     - capture and write side of one lane
   * - ring
     - configuration host
     - ``ring_clk``, ``ring_clk``
     - 200 MHz
     - ring master, nodes, stored configuration
   * - scan shift
     - test controller
     - ``tclk``, ``tclk``
     - 200 MHz
     - every flop in shift mode

The lane clocks come from the same reference as cclk but drift in phase, so
they are asynchronous to cclk, to ring_clk and to each other. There are two
modes. In ``func`` each tree carries its own clock. In ``shift`` the
``rra_clock_mux`` at each clock entry of both levels selects tclk. All trees
then carry tclk, ``scan_en`` is high, and ``scan_mode`` holds the reset
synchronizers released.

Every crossing goes through a wrapper and is bounded in the constraints with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``. Clock
groups are not used, because they would remove the bound.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - crossing
     - scheme
     - bound
   * - write pointer, rclk to cclk
     - Gray (cyclic Gray for a depth that is not a power of two), ``rra_sync``
     - 500 ps, spread at most 120 ps
   * - read pointer, cclk to rclk
     - Gray, ``rra_sync``
     - 500 ps, spread at most 120 ps
   * - buffer entries, rclk to cclk
     - held from the write until the pointer has crossed
     - one cclk period
   * - lane open flag, rclk to cclk
     - level through ``rra_sync``
     - one cclk period
   * - configuration and status, ring_clk to and from cclk and rclk
     - request and acknowledge levels through ``rra_sync``, data held
     - one period of the faster clock
   * - reset release
     - ``rra_reset_sync`` in each domain that the reset clears
     - not timed

Because an entry is read at least two cclk edges after its write pointer
reaches the first synchronizer stage, a bound of one cclk period on the entry
paths keeps the data ahead of the pointer that announces it.

Resets
------

The block has three reset inputs, ``cclk_rst_n``, ``phy_rst_ch<n>_n`` and
``ring_rst_n``. Each is asserted asynchronously and released through an
``rra_reset_sync`` of two stages in every domain it resets. Registers use the
synchronizer outputs as synchronous resets, because no ASAP7 scan flop has an
asynchronous reset. The synchronizer stages themselves are the only flops with
an asynchronous clear.

Each rclk domain takes the AND of the core reset and its channel's PHY reset.
The cclk domain of each partition also has a view of its lanes' reset, asserted
asynchronously, which closes the read sides, and the ring domain has a view of
every destination's reset for the refresh rule below.

Core reset
   Clears the cclk domain of both levels and all sixteen rclk domains. The core
   reset reaches the rclk domains too because the two sides of an elastic buffer
   must not hold pointers from different epochs. Tags in the trackers,
   buffered bursts, slots, holes, reissue queues and credit counts are lost. The
   ring domain keeps the configuration. After the release each destination is
   refreshed, the trackers start in the fail phase of a resynchronization, the
   joins wait to open, and the credit counters start at zero. The scheduler and
   L2 have the duties that the interface document lists for a core reset.

PHY reset of channel n
   Clears the two rclk domains of channel n and nothing else. As soon as the
   reset is asserted, the cclk view closes both read sides and the join, before
   any pointer changes. Writes stop at once, and the write pointer is reset only
   four rclk cycles later, so that the read side is closed by then. A lane clock
   can stop during the reset. The write side therefore raises its open flag only
   after a running rclk has reset its pointers and its configuration has arrived,
   and the read side stays empty until that flag has crossed into cclk. The
   tracker times out the channel's outstanding tags and resynchronizes, and its
   ``burst_hold`` then holds the channel's new reissues and attempt counts, from
   the edges that the interface document's Resets section gives. The other
   channels see nothing.

Ring reset
   Clears the ring domain alone. Traffic goes on with the configuration copies
   that the destinations hold. When the reset is released, each node reads back
   every value from each destination that is out of reset before it serves any
   access or refresh. A destination that is itself in reset at that time gets
   the reset value.

Configuration lives in the ring domain, and each domain that uses a value keeps
a copy, written by a request and acknowledge handshake. When a destination
leaves reset it is sent every value again, and it takes no traffic until that
refresh is done. A ring access to a destination held in reset
completes at once with the stored value. The readback after a ring reset keeps
the stored values equal to those in use. A later refresh therefore cannot load
defaults into a working channel.

No port accepts a transfer while the logic behind it is in reset. Inputs are
ignored and valid outputs are low. The logic of a domain leaves reset on the
second edge of its clock after the reset input rises, and the first transfer
is the one sampled on the third edge.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - port
     - ignored or held low during
   * - ``phy_ch<n>_l<l>_*``
     - core reset, PHY reset of channel n, the lane's refresh, and while the
       join is closed (bursts are dropped)
   * - ``sched_ch<n>_tag_valid``
     - core reset (a tag that arrives during the refresh of the partition's
       cclk domain is accepted and failed, and comes back as a reissue)
   * - ``l2_ch<n>_credit``, ``l2_ch<n>_valid``
     - core reset
   * - ``sched_reissue_valid``, ``sched_reissue_ready``
     - core reset, and for one channel while it resynchronizes or has a lane
       closed (no new request of that channel is offered, from the edges that
       the interface document's Reissue port and Resets sections give)
   * - ``ring_in_valid``, ``ring_out_valid``
     - ring reset

Loss of alignment and resynchronization
---------------------------------------

A channel loses alignment when its oldest tag times out, when a burst arrives
with no tag outstanding or before the oldest tag's window opens, or when the
lanes disagree on their offset. Matching by time alone would then give every
later burst the previous read's tag with a good EDC. The tracker therefore
resynchronizes in two phases, as the interface document's Tag tracker section
specifies.

1. Fail. Every outstanding tag and every arriving tag leaves with status
   timeout, one record a cycle, and every burst is dropped. The phase ends in
   the first cycle in which no tag is outstanding, no tag arrives, and more
   than ``WINDOW_END - WINDOW_START + M`` cycles have passed since the last tag
   arrival.
2. Drain. Bursts are dropped until ``WINDOW_END + M`` cycles after that
   arrival. Tags that arrive are kept.

M is the lateness margin, 8 cclk cycles. The PHY may deliver a burst up to M
cycles after its window has closed, and not later. ``burst_hold`` is high in
both phases. A core reset starts the fail phase with no tag outstanding, and a
PHY reset of the channel and its refresh hold the fail phase as if a tag
arrived in every cycle.

Both phases count from the last arrival of any tag, one kept during an earlier
drain included. Such a tag is failed when a resynchronization starts before its
burst returns, and its burst can come up to ``WINDOW_END + M`` cycles after its
own arrival, whatever phase that arrival fell in.

The rule separates the two sets of bursts in time. Let t_f be the last tag
arrival before the drain. Every failed read's burst returns by
t_f + WINDOW_END + M, which is the end of the drain. The fail phase ends no
earlier than cycle t_f + WINDOW_END - WINDOW_START + M + 1, and only in a cycle
without an arrival, so the first kept tag arrives at
t_k ≥ t_f + WINDOW_END - WINDOW_START + M + 2. Its burst returns no earlier
than t_k + WINDOW_START ≥ t_f + WINDOW_END + M + 2, after the drain. No burst
of a failed read can therefore take a kept tag.

Without the margin the message model shows a failed read's burst taking a
kept tag. A tag that arrives during the fail phase is failed at once, but the PHY still
returns its burst, and a tag that arrives just after the phase opens its window
right after the failed tag's window closes. A failed tag's burst a few cycles
late then takes the new read with a good EDC. Both the quiet time and the drain
grow by M. Lengthening the drain alone would let tags kept during the drain
open their windows before it ends and lose their bursts. The margin does not
grow with ``WINDOW_START``, and it makes each resynchronization 2 M cycles
longer.

The fail phase always ends. While ``burst_hold`` is high the channel's holes are
not reissued and cannot be released. The scheduler therefore reaches its limit
of 64 reads and must pause, at the latest after 64 further tags.

Each lane stamps its bursts with a count of its rclk cycles, modulo 16.
The join opens only when both lanes are out of reset, configured, and empty
together for 12 cclk cycles, and the first pair after it opens sets the lane
offset. A pair that disagrees with the offset is a lane error, which empties
both lanes, closes the join and starts a resynchronization.

The quiet time must outlast a half burst that one lane took alone. Each lane's
capture unit starts accepting bursts on its own configuration write. The
refresh reaches both lanes at the same ring_clk edge, and each lane's request
synchronizer resolves it on its own rclk, so the two writes can lie one to two
rclk cycles apart. A burst whose half in the earlier-configured lane is
accepted while the other lane still drops its half leaves an orphan half. Its
times, from the later lane's configuration write, are these.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - step
     - time bound (ns)
   * - the orphan half is taken, within the lane skew limit
     - at most 1.0
   * - the later lane's open flag rises
     - 1.0
   * - the orphan half is written into its elastic buffer, ``EDC_LATENCY + 2``
       rclk cycles later (9 at the largest ``EDC_LATENCY``, 7)
     - at most 10.0

The orphan is therefore written at most 9 ns (9.6 cclk cycles) after the later
lane's open flag rises. Its write pointer crosses into cclk through a two-stage
synchronizer in one to three cclk cycles, and the open flag through the same
kind of synchronizer and the read side's register in two to four. The orphan
can thus appear at the join up to about 10.6 cclk cycles after both lanes show
open. While the join is closed it drops every lane word and restarts its count,
so a quiet time of at least 11 cycles drops the orphan, and 12 are used. The
bound holds for core and PHY resets alike, because a core reset also resets
both lane domains and the configuration is refreshed the same way after either
reset.

Retry-free latency
------------------

The interface document bounds the time from the PHY's launch edge to the L2
port at 18 cclk cycles (16.94 ns), with EDC four rclk cycles behind its data and
a credit available. The path is counted edge by edge below. T_c is the cclk
period (0.941 ns), s the lane skew (at most one rclk cycle, 1.0 ns), and a_w the
arrival of the Gray write pointer at its first synchronizer stage, which
includes the pointer's clock-to-output, its wire and the stage's setup time
(bounded at 500 ps, about 100 ps with the pointer register placed beside the
synchronizer). Time counts from the earlier lane's launch.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - step
     - edge
     - time after launch (ns)
   * - PHY launches the burst on the earlier lane
     - rclk 0
     - 0
   * - input register
     - rclk 1
     - 1.0
   * - DBI decode and CRC-8 in two stages into the delay store
     - rclk 2, 3
     - 3.0
   * - EDC launched at ``EDC_LATENCY`` 4 and captured
     - rclk 5
     - 5.0
   * - EDC compared, burst written into the elastic buffer, write pointer
       advanced (later lane)
     - rclk 6
     - 6.0 + s
   * - first synchronizer stage samples the pointer
     - E1
     - below 6.0 + s + a_w + T_c
   * - second synchronizer stage
     - E2
     - E1 + T_c
   * - read side registers that both lanes hold data
     - E3
     - E1 + 2 T_c
   * - join pops both lanes
     - E4
     - E1 + 3 T_c
   * - tag match into the partition output register
     - E5
     - E1 + 4 T_c
   * - aligner input register
     - E6
     - E1 + 5 T_c
   * - release decision into the L2 output register
     - E7
     - below 6.0 + s + a_w + 7 T_c

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - case
     - s (ns)
     - a_w (ns)
     - E7 (ns)
     - E7 (cclk)
   * - lanes aligned, pointer arrival neglected
     - 0
     - 0
     - 12.59
     - 13.4
   * - lane skew at its limit
     - 1.0
     - 0
     - 13.59
     - 14.4
   * - lane skew and pointer arrival at their limits
     - 1.0
     - 0.5
     - 14.09
     - 15.0

The worst case leaves 3.0 cycles of margin to the bound. The bound is counted to
the edge that loads the L2 output register. Counted to the next edge, at which
L2 samples the valid, every figure grows by one cycle and the worst margin is
2.0 cycles. Each repeater stage added to the burst path costs one cycle, which
allows two repeater stages on the burst path and not a third. One rclk cycle of
lane skew costs 1.06 cycles, because the join waits for the later lane.

The workload run of the testbench measures at most 15.5 cclk periods from the
launch edge to the edge at which L2 samples the valid, over lane skews of 0 to
1.0 ns on the eight channels. That is 14.5 periods to the edge that loads the
L2 output register, inside the 15.0 of the worst case and 3.5 periods inside
the bound.

Elastic buffer depth
--------------------

An entry stays occupied from its write until the write side sees the read
pointer that frees it. Because the write side writes one burst per rclk cycle,
the depth must cover all writes made during that round trip. The round trip for
an entry of the earlier lane, written at rclk edge 0, runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - step
     - time bound (ns)
   * - the later lane writes its half of the burst (lane skew)
     - s = 1.000
   * - its write pointer reaches the first cclk stage
     - a_w = 0.500
   * - cclk phase, two synchronizer stages, registered data flags, pop (E1 to
       E4)
     - below 4 T_c = 3.764
   * - the read pointer reaches the first rclk stage
     - a_r = 0.500
   * - total, before the first rclk stage samples the read pointer
     - below 5.764

The first rclk stage samples the new read pointer at edge R1 = 6 at the latest,
the second stage at edge 7, and the write side can reuse the entry at edge 8.
It has written at each of edges 0 to 7 by then, and therefore needs
R1 + 2 = 8 entries. The write side's full check compares its pointer with the
synchronized read pointer directly, and a registered full flag would add one
entry.

.. list-table::
   :header-rows: 1
   :widths: 18 18 24 20 20

   * - lane skew s
     - a_w + a_r
     - pop edge
     - R1
     - entries needed
   * - 1.0 ns
     - 1.0 ns
     - E4
     - 6
     - 8
   * - 1.0 ns
     - 0.2 ns
     - E4
     - 5
     - 7
   * - 1.0 ns
     - 1.0 ns
     - E3
     - 5
     - 7
   * - 0
     - 1.0 ns
     - E4
     - 5
     - 7

The minimum depth is therefore 8 at one rclk cycle of skew with both pointer
buses at their 500 ps bound. With the pointer registers placed beside their
synchronizers (about 0.1 ns each way), or with a read side that pops one cycle
earlier, 7 entries are used and the eighth is spare. A depth of 6 fails in every
case with skew. The earlier lane finds its buffer full whenever the cclk phase
puts the pop late, and drops a burst, which the design review's finding DR-3
showed at about one burst in 14. The drop then surfaces as a lane error.

``EB_DEPTH`` is chosen within 6 to 12, not below this minimum, and nearest the
partition's size estimate. Depths 10 and 12 need a cyclic Gray code, because a
plain Gray counter wrapped at those depths changes several bits at once.

The depth is 10. All depths stay far below the size estimate (see Size), and
the nearest would be 12, but the scan chains set the limit. Each entry holds
about 134 flops, and one step of depth adds about 270 scan flops to the
partition. At depth 12 the partition has 8,526 scan flops, more than eight
chains of 1,000 can hold, and depth 11 would need about 8,260. Depth 10 has
7,990 and is the deepest that fits. It leaves room for about 10 more flops. A
later growth of the RTL therefore moves the depth to 9 (about 7,720 flops),
which is still above the minimum. The figures are those of the run record
"Channel partition: first synthesis and elastic buffer depth".

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is sized for a final utilization of at most 58%, counting scan
flops, taps, the clock tree and repair buffers. The plan first took a growth
factor of 1.25 over the synthesized cell area A_synth, about 9% for the scan
swap and 8% to 24% for taps, the clock tree and repair, so that

   A_core = k × A_synth / 0.58, with k = 1.25

The first synthesis showed the scan swap to be larger. A scan flop takes
0.365 um² where the plain flop took 0.292 um², and with about 8,000 flops the
swap alone adds 583 um², 18% of A_synth. A first placement in the core that
k = 1.25 gives (6,937 um², 85.05 um by 83.70 um) read 57% before any clock tree.
The core is therefore set with k = 1.33. The width stays at 85.05 um so that the
pitch and the die width hold, and the height is A_core / 85 um rounded up to
whole 0.27 um rows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - plan estimate
     - first synthesis and placement, ``EB_DEPTH`` 10
   * - cells after synthesis
     - 22,000
     - 15,472 (14,604 at depth 8)
   * - synthesized cell area A_synth
     - about 3,900 um²
     - 3,217 um²
   * - placed cells (without 1,144 taps)
     -
     - 16,814
   * - core area A_core
     - about 8,400 um²
     - 7,391 um² (83.97 um by 88.02 um, 330 rows)
   * - outline
     - 85 um wide, 100 um tall
     - 85.05 um wide, 89.10 um tall
   * - utilization
     - 58% at most, final
     - 53% placed, 55.6% after the clock tree

Placement leaves the clock tree, hold repair and routing about five points
before the 58% limit. The figures are those of the run records "Channel
partition: first synthesis and elastic buffer depth", "Channel partition:
placement at depth 10" and "Channel partition: clock trees".

The PHY pins are on the south edge, lane 0 in the west half and lane 1 in the
east half, with each rclk pin at the middle of its half. The PHY reset and the
scan ports are on the south edge too, because the top brings them out to ports
beneath the partition. The burst output, read tags, ``cclk`` (at the middle),
``cclk_rst_n``, ``tclk``, ``scan_mode`` and ``scan_en`` are on the north edge.
The ring enters on the west edge with ``ring_clk`` and ``ring_rst_n`` and leaves
on the east edge. Every port has a buffer next to its pin.

Inside, each lane's capture unit sits in its half along the south edge. The
elastic buffers sit in the middle, with each Gray pointer register and its
first synchronizer stage placed together at the lane boundary. The join, the
tracker and the output register run along the north edge.

Die
~~~

The die is L-shaped. The eight partitions sit along the south edge in channel
order with channels of about 10 um between them (the limit is 12 um) and about
10 um at each end. With the partition 85.05 um wide and the macros kept on the
0.432 um grid of the sites and M5 tracks in x, the pitch is 95.472 um and the
channels 10.42 um, which makes the die 775.0 um wide. A strip of 18
standard-cell rows (4.86 um) lies between the die's south edge and the
partitions and holds one buffer for each PHY, reset and scan port, because the
top may route only M7 over a partition. The partitions stand 6.48 um above the
south edge, and the band above them is 62.1 um tall, which makes the die
157.7 um tall.

The scheduler neighbor takes the north-east corner above channels 6 and 7,
190.08 um by 30.24 um. That leaves a corridor of 31.9 um under the notch for
the buses of channels 6 and 7 and the read-tag wires, about 588 wires in all.

The eight aligner groups, each with its four SRAMs (8.36 um by 28 um each) in
one 28 um row and its logic, are spread evenly in channel order over the band
west of the notch, in groups 72.85 um wide. The offset from a partition to its
group therefore grows from about 16 um at channel 0 to about 175 um at
channel 7. The horizontal part of each 256-bit bus runs in the band on
M4 and M6, and also on M2 and M3 at the notch's west end, where the corridor is
fullest, because M7 is vertical. Keeping each group's SRAMs in one row leaves M4
free over the rest of the band. If placed timing shows a hop longer than one
cycle, that channel gets a repeater stage in the RTL. In the first placement of
the top every hop meets one cycle (channel 7's burst with +591 ps at the
aligner's input register), and no channel has a repeater stage (run record "Top
level: floorplan and placement").

SRAMs are placed R0 or MY with their pin edge facing their group's logic, and
are not rotated. L2 ports leave on the north edge above each group, and
channel 0's on the west edge. Read tags enter on the notch's south-facing inner
edge, and the reissue port on its west-facing inner edge beside the arbiter.
cclk and ``tclk`` enter side by side on the north edge near the middle of the
die. The ring, the scan control and the core reset enter on the west edge.

The partition port budgets follow from this floorplan. The PHY inputs keep the
top's 400 ps plus the strip buffer, and the burst outputs and read tags leave
and reach registers at both levels, so most of the cclk period goes to the hop
across the band. The figures and their derivation stand with the partition
constraints in the run records.

Clock plan
----------

cclk enters on the north edge near the middle and passes the top's clock mux
into a placed trunk. The trunk runs along the band and drops to each
partition's cclk pin at the middle of its north edge and to each aligner
group's leaf cluster. The eight partition pins are balanced to each other, and
each partition's tree is the same netlist and layout. Each rclk enters at its
partition pin through one strip buffer and has its own tree inside the
partition, sixteen trees in all, none of them at the top. ring_clk gets a
balanced tree over all nodes, so the node-to-node hops need no hold repair.
tclk reaches every clock mux of both levels.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - target
     - limit
     - plan
   * - cclk insertion, block pin to any flop
     - 595 ps
     - about 550 ps
   * - cclk trunk, block pin to partition pin
     -
     - 300 ps, the eight pins within 20 ps
   * - cclk tree inside a partition, pin to flops
     -
     - 250 ps
   * - cclk skew inside a partition
     - 80 ps
     - 50 ps
   * - cclk skew over the hierarchy
     - 100 ps
     - top flops within 25 ps of the partition flops' mean
   * - rclk insertion from the partition pin
     - 350 ps
     - 300 ps
   * - rclk skew in each domain
     - 80 ps
     - 60 ps
   * - SRAM clock pins, early against the top's flops
     -
     - 150 ps at the slow corner (132 to 200), at least 74 ps at the fast one

Because the top's flops and the partitions' flops share the 100 ps skew budget,
the partitions are held to 50 ps inside and the trunk to 20 ps between them.

The partition's first trees, at SS with the 5% derates and estimated clock
wires, are well inside these plans (run record "Channel partition: clock
trees"). cclk reaches its registers 190 to 203 ps after the pin with 12.9 ps
of skew, rclk0 and rclk1 218 to 229 ps after theirs with at most 11.2 ps, and
ring_clk 143 to 144 ps. On the closing layout at SS, cclk reaches every
register of the block 466.1 ps after the block pin with 70.7 ps of skew over
the hierarchy, and the SRAM clock pins come 141.6 ps before the top registers'
mean (run record "Own checks on the routed levels").

Release 1.1 gates the SRAM clocks. Each holding buffer has one write gate on
its four SRAM ``wclk`` pins and one read gate on its four ``rclk`` pins, an
ICGx8DC each with ``scan_en`` as its test enable, so ``scan_en`` opens every
gate in shift mode. The write gate is enabled by ``in_valid & (in_status ==
good) & (~credit_ready | ~empty)`` and the read gate by ``slot_held[head] |
slot_held[head + 1]``. Both come from registers and cover every write and read
of the buffer, because the release decision that drives ``buf_write`` and
``buf_read`` is the top's worst path. A good record with a credit and an empty
buffer is always bypassed, and a read is always of the head or the slot after
it. The project proves both covers for every register value of the aligner.
On the sustained workload neither gate opens.

The 16 gates take their clock from a tree of their own, which starts at a
BUFx4 on the clock mux output beside the top's delay chain. The BUFx4 has the
input of the chain's first stage, since a larger root slowed the mux output
and moved every top register later. Each gate is placed above the SRAM row in
the middle of its four pins, which lie up to 56 um apart in the group's two
logic gaps, and drives them through a BUFx12f beside it, because a clock gate
may drive 92 fF and the four pins with their wire come to about 108 fF. The
gate's delay takes the place of the delay buffer that stood ahead of the SRAM
tree in release 1.0. The path to one SRAM on the routed top is

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - stage, arrival at its output
     - cell
     - SS, ps
     - FF, ps
   * - ``cclk_root``, beside the block pin
     - BUFx12f
     - 32.6
     - 17.5
   * - ``u_cclk_mux``
     - AO22x2
     - 63.4
     - 34.4
   * - ``sram_clock_root``
     - BUFx4
     - 102.6
     - 55.4
   * - four tree levels to the leaf
     - BUFx12f
     - 244.4
     - 144.4
   * - read gate
     - ICGx8DC
     - 276.4
     - 167.8
   * - gate's leaf buffer
     - BUFx12f
     - 330.6
     - 189.7
   * - SRAM clock pin, after the leaf's wire
     - fakeregfile_64x64
     - 357.1
     - 215.7

Over all 64 SRAM clock pins the arrival is 339.5 to 358.0 ps at SS and 197.2
to 216.4 ps at FF, with at most 115 ps of slew at SS against the SRAM view's
227 ps. The offset against the top registers' mean is 134.8 ps at SS and
75.8 ps at FF (67.4 ps at the earliest pin), against 141.6 ps and 76.5 ps in
release 1.0. ``make sram-clock-path`` prints the path from the routed layout.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM inputs (write data, mask, addresses and enables) have 50 ps of setup
and hold in the library. Because the macro has only a typical view, the
constraints give its arcs a cell-delay derate of 0.90 early and 1.10 late, and
its setup and hold checks a derate of 1.10 early and late. Sign-off therefore
times every SRAM input against 55 ps of setup and of hold. On 32 SRAMs with 142
inputs each, meeting the hold by delay alone would take about 4,500 hold
buffers. The SRAM clock pins are therefore clocked early by an offset Δ against
the flops that drive them. The hold condition at an SRAM input is

   Δ + t_cq + t_wire ≥ t_hold + u_hold + d_ocv

with the SRAM's hold t_hold (55 ps as timed), the hold uncertainty u_hold
(8 ps), and d_ocv, the 5% early and late derates on the two clock branches
below their common point, about 11 ps for branches of up to 200 ps at the slow
corner (112 ps at the fast one). The launching flop's clock-to-output and wire
are left as margin. The offset is made of buffer stages, and at the fast corner
buffer delays shrink to about 0.56 of their slow value, while the SRAM's hold
does not. So

   Δ_fast ≥ 55 + 8 + 11 = 74 ps, and Δ_slow ≥ 74 / 0.56 = 132 ps

The plan is 150 ps at the slow corner, about 84 ps at the fast one. The offset
costs the same amount of setup on the paths into the SRAM, which leaves
0.941 - 0.030 - 0.055 - 0.150 = 0.706 ns for a register's clock-to-output and
wire, and it gives 150 ps to the paths out of the SRAM, which carry the release
select. The offset is kept below 200 ps, so that the write paths keep at least
0.65 ns. The skew script counts registers only, and reports the SRAM offset on
a separate line. These figures rest on the typical-only SRAM view and are
estimates.

Gray pointer buses
~~~~~~~~~~~~~~~~~~

Each partition has four Gray pointer buses, two write pointers into cclk and two
read pointers into rclk, 32 in the block. Each is bounded at 500 ps from its
source register to its first synchronizer stage, and the arrival spread across
its bits at that stage must be within 120 ps at every corner. The spread counts
each bit's launch clock arrival, clock-to-output and wire. A spread far below a
pointer step (0.941 ns or 1.0 ns) means that a sample holds either the old or
the new pointer and not a mix of two steps. The 500 ps bound is the a_w and a_r
used in the latency and depth derivations above.

To meet the spread limit, all bits of one pointer register hang on one clock
leaf buffer, and the register is placed as a cluster beside its first
synchronizer stage at the lane boundary. No hold buffer is placed on a Gray
pointer path. A project script reports each bus's spread and bound at every
corner.

Shift mode
~~~~~~~~~~

In shift mode all trees carry tclk. Functional paths between domains then
become tclk paths, and ASAP7's scan flops keep their D-pin checks. Their hold is
met by balancing the trees below the tclk muxes, or is cut by a named exception
with its reason. It is not met with hold buffers on the Gray pointer paths.

Power
-----

Power comes from flip-chip bumps on a 50 um pitch for each rail, over an M7, M8
and M9 mesh that covers the die. Sign-off models each bump as several source
points across its pad on the M9 straps. The partitions' grids end in power pins
on M6, which the top's M7 straps join. The SRAMs' power pins are M4 stripes,
which the top reaches with M5 straps over each SRAM row.

The static IR drop must stay within 2.5% of the supply on each rail, with each
SRAM taken at 2.0 mW (64 mW for the 32). The budget is split between the levels.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - IR limit
     - measured from
   * - ``rra_channel``
     - 0.5%
     - its M6 power pins to its cells
   * - ``rra_top``
     - 2.0%
     - the bumps to its cells, SRAM pins and partition pins
   * - block
     - 2.5%
     - the bumps to any cell

The drops add because the current of a partition's cell flows first through the
top's mesh from the bumps to the partition's pins, and then through the
partition's grid to the cell. Each level's sign-off sees only its part, since
the partition is run with ideal supplies at its pins. The two limits must
therefore sum to the block's 2.5%. The top takes most of the budget because it
carries the current of all eight partitions and the SRAMs across the die. The
design review (DR-9) estimated about 2.7% for such a die fed at one source point
per bump, which the several source points per bump and the M7 to M9 mesh must
bring under 2%. A partition of 85 um by 89 um under its M6 pins drops about
0.2%. A project script adds the two levels' worst drops.

Scan
----

Every flop except the reset synchronizer stages becomes a scan flop. The reset
synchronizers keep their asynchronous clear, which no ASAP7 scan flop has, and
``scan_mode`` holds them released. The SRAMs are outside the chains, and the
plan has no memory test.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - level
     - chains
     - ports
     - limit
   * - ``rra_channel``
     - 8
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 1,000 flops a chain, 8,000 a partition
   * - ``rra_top``, own flops
     - 32
     - chains 64 to 95 of the top's ``scan_in`` and ``scan_out``
     - 1,000 flops a chain
   * - block
     - 96
     - chain 8n+k is chain k of partition n
     -

Chains follow these rules.

- A chain stays in one clock entry's domain (``cclk``, ``rclk0``, ``rclk1`` or
  ``ring_clk`` in a partition, ``cclk`` or ``ring_clk`` at the top), or has a
  lockup latch at each change of domain.
- The chains of a level are split between its domains in proportion to their
  flops, counted at the first synthesis, and balanced so that the longest chain
  is as short as it can be.
- The two stages of a synchronizer are stitched one after the other, first stage
  then second, so that the first stage keeps the second as its only load. No
  chain ends on a first stage, because the scan output would load its possibly
  metastable output.
- Because ASAP7's scan flop has only an inverted output, a chain inverts at
  each flop. The scan shift simulation accounts for this.

Flops are swapped for scan flops after the floorplan, and the chains are
stitched by location after the first global placement. Clock gates take
``scan_en`` as their test enable. A full load takes the longest chain's length
in tclk cycles, at most 5 us.

At ``EB_DEPTH`` 10 the partition's first synthesis has 7,990 scan flops, which
stitch into eight chains of 998 or 999 flops with three lockup latches. The
top itself has 17,105 flops, about 535 for each of its 32 chains.

Threshold voltages and layers
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - cells
     - threshold voltage
   * - flops, lockup latches, clock buffers
     - LVT
   * - the top's two clock muxes and 16 SRAM clock gates
     - LVT, kept from resizing
   * - the partition's clock gates and clock muxes
     - LVT from the RTL, sized by repair to LVT or SLVT
   * - logic, repair and hold buffers
     - LVT, swapped to SLVT where timing needs it
   * - SLVT share of each level
     - at most 35% of cells

SLVT cells that have slack to spare after closure are swapped back to LVT to
save leakage. In release 1.1 the top ends with 16,263 SLVT cells of 133,081
(12.2%) against 4,714 of 127,836 (3.7%) in release 1.0. The difference comes
from the setup repair after global routing, which took the SLVT cells from
8,433 to 16,265 in release 1.1 and from 6,253 to 4,715 in release 1.0: in 1.0
its buffer pass removed 1,053 buffers and its later passes met the target,
while in 1.1 that pass was taken back and the repair ended
by resizing 9,213 cells, 4,784 of them in threshold. The worst setup
slack at SS fell from +32.6 ps to +16.9 ps. The 1.1 share stays well within
the 35% bound (run record "Release 1.1: clock gating at the top"). The top of commit 5dbb389, with the SRAM check derate, ends with
19,234 SLVT cells of 135,732 (14.2%).

The partition's repair sizes its 100 clock gates and four clock muxes like any
other cell, and leaves 90 of the gates and all four muxes in SLVT. Each sits
in the first levels of its tree, so the SLVT cell shortens the whole domain's
insertion. A build with those cells held to LVT (run record "Channel
partition: clock gates and muxes held to LVT") lengthened the insertion by
14 ps on cclk, 24 ps on rclk0 and 48 ps on rclk1. The top pays every
picosecond of rclk insertion in hold buffers on the PHY inputs, whose budget
counts from the rclk port. The partition therefore keeps the SLVT gates and
muxes. The top's two clock muxes and, from release 1.1, its 16 SRAM clock
gates (ICGx8DC) and their leaf buffers are kept from resizing and stay LVT.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - level
     - signal routing
     - power
   * - ``rra_channel``
     - M1 to M6
     - rails and straps up to M6, power pins on M6
   * - ``rra_top``
     - M1 to M7, only M7 over a partition
     - M7 straps, M8 and M9 for power only

Size
----

Cells were counted at the first synthesis, and ``EB_DEPTH`` was then set as the
elastic buffer section says. The planned sizes below are corrected from the
first synthesis and placement of each level. Placed counts leave out taps and
come before the clock trees. The design is neither padded nor cut to reach an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 30 11 11 11 11 12

   * - level
     - contents
     - first estimate
     - synthesized
     - placed
     - locked cell limit
     - locked die area
   * - ``rra_channel``
     - two lane captures with their delay stores, two elastic buffers of 10
       entries, join, tag tracker, ring node, crossings, port and repair
       buffers
     - 22,000
     - 15,472
     - 16,814
     - 44,000 (sign-off accepts 66,000)
     - 7,600 um2 (85.05 x 89.10 um)
   * - ``rra_top``
     - eight aligners with their 64-slot arrays (about 8,000 cells each), tag
       pipe, arbiter, ring master, 5,018 port buffers, repair buffers
     - 16,000
     - 75,424
     - 97,456
     - 150,000 (sign-off accepts 225,000)
     - 122,300 um2 (the L's 775.0 x 157.7 um bounding box)
   * - block
     - eight partitions and the top, with 32 SRAMs
     - 192,000
     - 199,200
     - 231,968
     -
     -

The partition is well below its estimate. Its size is set by the registers of
the RTL (8,004 at depth 10), and each step of depth costs about 440 cells.

The top is far above its first estimate, because of the aligners' arrays. Each
aligner holds 2,068 registers: the slot tags (512), the reissue queue's tags
(512), the attempt counts (256), and the input and L2 output registers (256
each). The read multiplexers of these arrays, most of the top's 15,161 AO32
cells, bring each aligner to about 8,000 cells. The first estimate (about 2,000
cells an aligner) and the design review's count (about 1,430, DR-14) come near
the registers alone.

At RTL freeze the top's planned size was corrected to its first synthesis, about
75,000 cells, and its locked limit set to twice that, 150,000. Both levels were
given a die-area goal from their outlines at freeze: the partition's 85.05 x
89.10 um (56.5% utilization routed, against the 58% target) and the top's L in
its 775.0 x 157.7 um bounding box. The synthesized and placed figures are those
of the run records "Top level: floorplan and placement" and "Channel partition:
first synthesis and elastic buffer depth".

Targets
-------

Every target holds at SS, 0.63 V, 100 C with 5% OCV on cells and nets, and hold
also at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - value
     - checked by
   * - cclk period
     - 0.941 ns
     - signoff timing
   * - rclk, ring_clk, tclk periods
     - 1.0 ns, 5.0 ns, 5.0 ns (tclk in shift mode)
     - signoff timing
   * - setup uncertainty
     - 30 ps on cclk and rclk, 150 ps on ring_clk and tclk
     - signoff timing
   * - hold uncertainty
     - 8 ps
     - signoff timing
   * - PHY inputs
     - 400 ps after their rclk
     - signoff timing
   * - scheduler ports
     - 425 ps input and output
     - signoff timing
   * - L2 data, L2 credits
     - 515 ps output, 515 ps input
     - signoff timing
   * - ring ports
     - 2.0 ns input and output
     - signoff timing
   * - port drive and load
     - BUFx2_ASAP7_75t_L, 5 fF
     - signoff timing
   * - clock skew
     - 80 ps in each rclk domain and each partition, 100 ps for cclk over the
       hierarchy
     - signoff timing, skew script
   * - insertion delay
     - 350 ps for rclk from the partition pin, 595 ps for cclk from the block pin
     - skew script
   * - SRAM clock offset
     - covers the SRAM hold at FF (55 ps as timed)
     - signoff timing at FF, skew script
   * - Gray pointer buses
     - spread 120 ps, source to synchronizer 500 ps
     - signoff timing, Gray spread script
   * - SLVT share
     - at most 35% of cells
     - Vt script
   * - partition utilization
     - at most 58%
     - floorplan check, signoff placement figure
   * - channels between partitions
     - at most 12 um
     - floorplan check
   * - routing layers
     - M1 to M6 in a partition, M1 to M7 at the top, M8 and M9 power only
     - signoff routing, floorplan check
   * - static IR drop
     - 0.5% partition, 2.0% top, 2.5% in sum, SRAMs at 2.0 mW
     - signoff ir, IR sum script
   * - scan chains
     - at most 1,000 flops, rules above
     - scan shift simulation, floorplan check
   * - throughput
     - 256 GB/s (at least 255 measured)
     - bench workload run
   * - retry-free latency
     - at most 18 cclk cycles
     - bench workload run

RTL freeze
----------

The RTL is frozen at commit 3bbb4fe. The first full pass of both levels to GDS
and sign-off called for no RTL change. Its misses were met in the constraints,
the flow and the testbench. The top's synthesized size, which only a different
design of the aligner's slot arrays would change, stays an open item.
A later RTL change needs a reason from a sign-off report, a review finding or
a failing test, named in its commit.
