Capoeira-RRA chip integration
=============================

Capoeira-RRA sits in a memory partition between the GDDR6 data PHY and the L2
slices, next to the read scheduler. It serves eight x16 channels (four
dual-channel devices), and the chip places three of them for its 384-bit
interface. The block is one hard macro, ``rra_top``, with eight copies of the
channel partition inside. Its ports and registers are specified in the
Capoeira-RRA interface document, and its structure and budgets in the design
plan.

Environment
-----------

The block relies on its neighbors for the rules below, and does not check them
at its ports. Where the interface document gives the outcome of a broken rule
(an overflow bit, a lane error or a resynchronization), the block reports it,
and otherwise the outcome is not specified.

PHY, for each channel:

- Both lanes assert valid for every read that the scheduler issued on the
  channel, in issue order, exactly one burst per read. A burst lost or
  duplicated on both lanes, or duplicated on one lane, while bursts come back
  to back inside a window wider than the issue interval, shifts the pairing of
  bursts and tags without being detected, and reads then reach L2 with a
  neighbor's data marked good.
- A burst arrives no later than 8 cclk cycles after its read's return window
  closes (the lateness margin). A later burst can be taken by a later read.
- The two lanes of a burst are launched within one rclk cycle of each other at
  the partition pins. The block adds one matched buffer between each port and
  its partition pin, so the limit holds at the block's ports too.
- The EDC bytes follow their data by ``EDC_LATENCY`` rclk cycles.
- After releasing ``phy_rst_ch<n>_n`` the PHY waits at least 8 rclk cycles
  before it asserts valid. The lane clock may stop while the reset is held.
- Data, DBI, EDC and valid arrive at most 400 ps after their lane's rclk.

Scheduler, for each channel:

- It sends a read's tag on ``sched_ch<n>_tag_valid`` and ``sched_ch<n>_tag``
  when it issues the read, at most one tag a cycle.
- It does not issue a tag on a channel while an earlier read with that tag is
  between its first issue and its release at the L2 port, except as that
  read's reissue.
- It keeps at most 64 reads of the channel between a read's first issue and
  its release at the L2 port. A reissue does not count again.
- When it accepts a reissue (``sched_reissue_valid`` and
  ``sched_reissue_ready`` high together), it issues the read again and sends
  the same tag again on the channel's tag port.
- It may hold ``sched_reissue_ready`` low for any time. The block keeps the
  request stable until it is accepted, offers the next request in the cycle
  after an acceptance at the earliest, and offers no new request of a channel
  while the channel resynchronizes or has a lane closed, from the edges that
  the interface document's Reissue port and Resets sections give. A request
  already offered stays until it is accepted.
- At every core reset it forgets every outstanding read of the block.

L2, for each channel:

- It takes every word that ``l2_ch<n>_valid`` marks, since the port has no
  ready.
- It returns one credit, one cycle of ``l2_ch<n>_credit`` high, for each entry
  of its return buffer that frees up. A credit sampled on one edge can pay
  for a word whose valid is set on the second edge after it, and L2 samples
  the earliest word that it pays for on the third edge.
- At every core reset it clears its return buffer and returns one credit for
  each entry again, at most 64 in all. The block's credit count starts at zero.
- A word with ``l2_ch<n>_error`` set carries no valid data.

Ring host:

- It sends one request frame on ``ring_in`` and waits for the response on
  ``ring_out`` before it sends the next.

Return window
~~~~~~~~~~~~~

``WINDOW_START`` and ``WINDOW_END`` are counted in cclk cycles at the tag
tracker, from a tag's arrival there to its burst leaving the lane join. The
expected age is the read latency from issue to the PHY's launch, plus about 10
cycles in the block (6 rclk cycles of capture and 3 to 4 cclk cycles of
crossing and pop), minus the tag pipe's delay. That delay is three cclk cycles
from the edge that samples ``sched_ch<n>_tag`` to the tag's arrival at the
tracker. The window must cover the spread around that age, which is the cclk
phase (up to one cycle), the lane skew (up to 1.06 cycles) and the variation of
the PHY. The reset values are 16 and 48. A wide window costs time at every
resynchronization, which waits for a pause in the tags longer than the window's
width plus the lateness margin of 8 cycles, and then drains until
``WINDOW_END + 8`` cycles after the last tag arrival.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - port
     - source
     - frequency
     - notes
   * - ``cclk``
     - chip clock generator
     - 1,062.5 MHz
     - North edge near the middle. Insertion to any flop is at most 595 ps, about
       550 ps planned. From release 1.1 the SRAM clocks are gated inside the
       block, which changes nothing at the port.
   * - ``rclk_ch<n>_l<l>``
     - PHY byte lane
     - 1,000 MHz
     - South edge at the middle of its lane's half of partition n. Same
       reference as cclk with drifting phase, asynchronous to every other
       clock.
   * - ``ring_clk``
     - configuration host
     - 200 MHz
     - West edge, asynchronous.
   * - ``tclk``
     - test controller
     - 200 MHz
     - North edge beside ``cclk``, used in shift mode only.

The block has no divided or forwarded clock at its boundary.

``cclk_rst_n``, ``phy_rst_ch<n>_n`` and ``ring_rst_n`` can be asserted and
released at any time, because each is synchronized inside the block in every
domain it resets. A pulse lasts at least 16 cycles of the slowest running
clock that the reset clears. A core reset clears the traffic state of all
channels, a PHY reset that of one channel, and a ring reset the ring alone,
with the configuration in use kept. While its logic is in reset a port ignores
its inputs and holds its valid outputs low.

The logic of a domain leaves reset on the second rising edge of its clock
after the reset input rises. The first transfer that a port accepts is the one
sampled on the third edge, and a tag, a credit or a ring request may be sent
for that edge. A tag that arrives before the channel's configuration refresh is
done is accepted and failed, and comes back as a reissue, and the bursts of
that time are dropped. The credit counter and the reissue port work from the
third edge on. After a PHY reset the PHY waits at least 8 rclk cycles before
its first burst. The interface document's Resets section gives the full rules,
and the design plan what each reset does inside.

Port timing
-----------

The budgets below are at the block's ports in func mode, and each neighbor must
meet its side of them. An input's latest arrival is the time after the clock
edge by which the neighbor's data must have reached the port, and its
earliest is the time after the same edge before which it must not change. An
output's budget is the time that the block leaves to the neighbor after the
port. The edge is the clock as the block's registers see it. For cclk and
ring_clk it is the mean arrival of that clock at the top's registers, and for
each rclk, which clocks no register of the top, it is the edge at the port.
Each input is taken as driven by ``BUFx2_ASAP7_75t_L`` and each output as
loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - clock
     - latest
     - earliest
   * - ``phy_ch<n>_l<l>_*`` (in)
     - ``rclk_ch<n>_l<l>``
     - 400 ps
     - 0 ps, the edge itself
   * - ``sched_ch<n>_tag*``, ``sched_reissue_ready`` (in)
     - ``cclk``
     - 425 ps
     - 0 ps
   * - ``sched_reissue_valid``, ``_channel``, ``_tag`` (out)
     - ``cclk``
     - 425 ps left to the scheduler
     - 0 ps
   * - ``l2_ch<n>_credit`` (in)
     - ``cclk``
     - 515 ps
     - 0 ps
   * - ``l2_ch<n>_valid``, ``_data``, ``_tag``, ``_error`` (out)
     - ``cclk``
     - 515 ps left to L2
     - 0 ps
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - ``ring_clk``
     - 2.0 ns
     - 0 ps

The resets and the scan inputs carry no budget against a clock in func mode.
Each reset is bounded to 941 ps from its port to the reset synchronizers, and
each scan port to 941 ps. In shift mode every data port is timed against tclk
with 2.0 ns latest and 0 ps earliest, and the functional clocks are held low.

Scan
----

The block has 96 scan chains of at most 1,000 flops each. Chain 8n+k is chain k
of partition n, and chains 64 to 95 hold the top's own flops. Each chain keeps
to one clock domain or has a lockup latch where it changes. Because ASAP7's scan
flop has only an inverted output, the data of a chain is inverted at each flop,
and the expected values at ``scan_out`` must count the inversions in the chain's
order. The SRAMs are not in the chains, and the block has no memory test.
From release 1.1, ``scan_en`` also opens the 16 SRAM clock gates, so in shift
mode the SRAMs take ``tclk`` on every edge; in capture their gates follow
their functional enables.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks and state
   * - ``func``
     - 0
     - 0
     - Each tree carries its own clock.
   * - ``shift``
     - 1
     - 1
     - Every clock entry selects ``tclk``, clock gates are open and the reset
       synchronizers are held released.
   * - capture
     - 1
     - 0
     - Flops take their functional inputs on ``tclk``. Its timing is not
       signed off, because this state is not a timed mode.

``scan_mode`` is static, because it switches the clock muxes at every clock
entry.

Pins
----

Every pin is placed by the floorplan script of its level and keeps its place
through the rest of the flow. Pins on the north and south edges and on the
notch's south-facing inner edge are on M5, and pins on the west and east edges
and on the notch's west-facing inner edge are on M4. The block's pins sit on a
routing track, inside the outline against its edge, 0.3 um deep.

Block pins (``rra_top``), each edge listed in pin order:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - edge
     - ports
     - placement
   * - south
     - ``phy_ch<n>_l<l>_*``, ``rclk_ch<n>_l<l>``, ``phy_rst_ch<n>_n``,
       ``scan_in`` and ``scan_out`` bits 8n+7 to 8n
     - Each port directly below the partition pin that it feeds. The
       channels therefore run from west to east in channel order, and each
       keeps the partition's pin order.
   * - north
     - ``l2_ch<n>_*`` of channels 1 to 7
     - Spread evenly over the width of channel n's aligner group, less 1 um at
       each end, in name order from west to east.
   * - north
     - ``tclk``, ``cclk``
     - ``cclk`` in the gap between the L2 pins of channels 4 and 5
       (x = 365.3 um), and ``tclk`` 0.53 um west of it with no pin between,
       so that the feeds to the two clock roots are equally short.
   * - west, upper part
     - ``l2_ch0_*``
     - From 1 um above the partitions to 2 um below the north edge, in name
       order from south to north.
   * - west, lower part
     - ``ring_in_*``, ``ring_rst_n``, ``ring_clk``, ``ring_out_*``,
       ``scan_mode``, ``scan_en``, ``cclk_rst_n``, ``scan_in`` bits 64 to 95,
       ``scan_out`` bits 64 to 95
     - In this order from south to north, spread evenly beside the partitions,
       2 um inside their south and north edges.
   * - notch, south-facing inner edge
     - ``sched_ch<n>_tag``, ``sched_ch<n>_tag_valid``
     - In name order from west to east, channel 0 first and each channel's tag
       bits ahead of its valid, 2 um from each end.
   * - notch, west-facing inner edge
     - ``sched_reissue_channel``, ``_ready``, ``_tag``, ``_valid``
     - In this order from south to north, 2 um from each end.

Partition pins (``rra_channel``), placed on the partition's outline:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - edge
     - ports
     - placement
   * - south
     - ``phy_l<l>_*``, ``rclk<l>``
     - Lane 0 in the west half and lane 1 in the east half, each 4 um clear
       of the ends of its half. ``rclk<l>`` sits at the middle of its lane's
       half, with the first half burst (``data`` bits 0 to 63, ``dbi`` 0 to
       7, ``edc`` 0 to 7) west of it and ``valid`` with the second half burst
       (``data`` 64 to 127, ``dbi`` 8 to 15, ``edc`` 8 to 15) east of it, 1 um
       clear of the clock.
   * - south, west end
     - ``phy_rst_n``, ``scan_in[7:0]``
     - Within 4 um of the corner, where the block's port buffers sit below.
   * - south, east end
     - ``scan_out[7:0]``
     - Within 4 um of the corner.
   * - north
     - ``burst_data``
     - Bits 0 to 127 in the west half and 128 to 255 in the east half, 5 um
       clear of the middle.
   * - north, middle
     - ``burst_valid``, ``burst_status``, ``burst_hold``, ``burst_tag``,
       ``cclk``, ``sched_tag_valid``, ``sched_tag``, ``cclk_rst_n``, ``tclk``,
       ``scan_mode``, ``scan_en``
     - In this order from west to east within 5 um of the middle, ``cclk``
       at the middle.
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``
     - From 55% to 75% of the height, south to north.
   * - east
     - ``ring_out_valid``, ``ring_out_data``
     - At the same height as the ring input.

The outline is L-shaped, 775.0 um by 157.7 um, with the scheduler's corner
(190.1 um by 30.2 um) cut out at the north-east above channels 6 and 7. The
partitions stand at a pitch of 95.47 um. The block routes signals on M1 to M7
and leaves M8 and M9 to power.

Pin order files
~~~~~~~~~~~~~~~

``make pin-order`` writes ``build/handoff/pin_order_rra_top.csv`` and
``pin_order_rra_channel.csv`` from the routed database of each level, with
one line for every signal pin. The supply is not listed, because it enters
through the power grid.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - column
     - contents
   * - ``pin``
     - port name, with a bus bit as ``name[bit]``
   * - ``interface``
     - ``phy``, ``scheduler``, ``l2``, ``ring``, ``scan``, ``clock`` or
       ``reset``, and ``burst`` for the partition's output to its aligner
   * - ``side``
     - the edge nearest to the pin: ``south``, ``east``, ``north``,
       ``west``, or ``notch south`` and ``notch west`` for the notch's
       south-facing and west-facing inner edges
   * - ``layer``
     - ``M4`` or ``M5``
   * - ``order``
     - position along the side, from 1 at its west end on ``south``,
       ``north`` and ``notch south``, and at its south end on ``east``,
       ``west`` and ``notch west``
   * - ``x_um``, ``y_um``
     - center of the pin shape, from the lower left corner of the die

Power
-----

The block has one supply, VDD, and its ground, VSS. It is fed from flip-chip
bumps on a 50 um pitch for each rail over the whole outline, landing on its M9
straps, and it carries an M7, M8 and M9 mesh. The static IR drop inside the
block, from the bumps to any cell, is held to 2.5% of the supply (0.5% in a
partition and 2.0% at the top), with each of the 32 SRAMs at 2.0 mW. The drop
in the package and bumps is the chip's share and comes on top. The power
check of sign-off puts the block at 227 mW on the sustained workload (closing
run at commit 5dbb389, TT; 224 mW in release 1.1), with the SRAMs at their Liberty power plus 2.0 mW
each; release 1.0 drew 407 mW. The difference is the SRAMs' clock pins, which
release 1.1 gates: on the workload no holding buffer is written or read, and
its gates stay closed. Traffic that fails and is reissued opens them, and a
workload that accessed every buffer on every cycle would bring the SRAMs'
clock power back to about release 1.0's 187 mW. The bump map
that sign-off models has the VDD columns at x = 12.5 um plus multiples of
50 um and the VSS columns 25 um east of them, on rows at y = 25, 75 and
125 um.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``, one
folder for each block, from the routed databases and the sign-off runs, and
then checks them by use. Views are build products and are not kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - file
     - contents
     - written from
   * - ``<block>.gds``
     - Layout. The block's holds the partition's layout as cell
       ``rra_channel``, placed eight times.
     - the level's ``final.gds``
   * - ``<block>.lef``
     - Abstract with the signal pins, the supply straps and an obstruction on
       every used layer. The block's obstructions follow the L outline, so the
       notch stays free.
     - the partition's abstract that the top's flow reads, and for the block
       its routed database
   * - ``<block>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing view with the arcs of both modes. The func arcs are related to
       ``cclk``, the lane clocks and ``ring_clk``, and the shift arcs to
       ``tclk``.
     - One session a corner and mode, on the routed database with that
       corner's libraries and parasitics and the mode's constraints without
       port drivers, merged for each corner. The block's session takes the
       partition's view of the same corner.
   * - ``<block>.v``
     - Routed netlist with the scan chains. The block's has ``rra_channel``
       and ``fakeregfile_64x64`` as cells.
     - the level's ``final.v``
   * - ``<block>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics.
     - the sign-off run's extraction for that corner, or the flow's
       ``final.spef`` for every corner where the level has no sign-off run
       of its present layout
   * - ``<block>_func.sdc``, ``_shift.sdc``
     - Constraints with every object resolved, times in ns and loads in fF.
     - the constraints that the sign-off run read at SS, or, where the level
       has no sign-off run of its present layout, the mode's constraints
       written back from the routed database
   * - ``sources.txt``
     - The file that each view was copied or written from.
     -
   * - ``pin_order_<block>.csv``
     - Pin order, as in the Pins section.
     - the routed database

A sign-off run counts as one of the present layout when the layout it read is
the level's ``final.def``, byte for byte.

The check reads each block's abstract and the timing view of each corner into
a timing session, with a user of the block written from the block's netlist
with every port connected. It fails on a netlist pin that is not linked or has
no Liberty pin, on a pin that one view has and the other lacks,
and on a view without func or shift arcs, and it reports the arcs of each
mode. It also requires the block's GDS to hold ``rra_channel`` eight times
with the shapes of the partition's own GDS. ``make handoff-selftest`` requires
the check to fail on a copy of the partition's Liberty without
``phy_rst_n``, on a copy of its abstract without ``scan_en``, and on its
functional view alone.

The views and the layouts behind them are built by these targets:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - target
     - builds
     - output
   * - ``synth-channel``, ``top-synth``
     - synthesized netlist of the partition and of the top, the top with the
       partition as a cell of its timing view
     - ``build/channel/synth/``, ``build/top/synth/``
   * - ``place``, ``cts``
     - the partition's floorplan, scan chains, placement and clock trees
     - ``build/channel/placed.def``, ``build/channel/cts.def``
   * - ``views``
     - the partition's abstract (LEF) and its timing views (Liberty at SS, TT
       and FF), which the top's flow reads
     - ``build/channel/views/``
   * - ``top-floorplan``, ``top-place``
     - the top's floorplan with partitions, SRAMs, pins and power grid, and its
       placement
     - ``build/top/placed.def``
   * - ``early-channel``, ``top-early``, ``check-floorplan``, ``top-check``
     - early sign-off and the floorplan check of each placed level
     - reports under each level's build folder
   * - ``route``, ``gds-channel``, ``top-route``, ``top-gds``
     - both levels routed, filled and merged to GDS, the top through its ECO
       stages
     - ``build/channel/final.*``, ``build/top/final.*``
   * - ``signoff``
     - every level from the sources, both sign-off runs and the project's own
       checks
     - ``build/signoff.log`` and the reports under each level's build folder
   * - ``ci``
     - the benches and mutants of both levels, the partition through
       placement with its equivalence proof, the floorplan check's self-test,
       and the early sign-off of both levels
     - reports under ``build/ci/`` and ``build/channel/``
   * - ``top-views``
     - the block's abstract and its timing views, each corner's merged from
       the two modes
     - ``build/top/views/``
   * - ``handoff``, ``pin-order``
     - the hand-off views of both levels and the pin order files, with the
       check by use
     - ``build/handoff/``
   * - ``handoff-check``, ``handoff-selftest``
     - the check by use alone, and its self-test
     - ``build/handoff/check/``, ``build/handoff/selftest/``

The Liberty views give each level's boundary alone. Paths inside the
partitions therefore count only in flat timing, which needs the netlists and
SPEF of both levels. The view writer leaves out path exceptions given with
``-to`` (in func mode the bounds on the scan outputs and on the crossings
between clocks). A view can therefore be tighter than the constraints where a
boundary path meets one of them.

The SRAM macro has only a typical view. Its arcs are timed with a cell-delay
derate of 0.90 early and 1.10 late, and its setup and hold checks with a derate
of 1.10, so every SRAM input is timed against 55 ps of setup and hold, the
library's 50 ps plus 10%. The floor of the SRAM clock offset at FF (74 ps) is
derived from those 55 ps. Timing that involves the SRAMs is an estimate.

Open points
-----------

The README gives the state of sign-off at the commit that it names, with every
target and its figure, and the open items of sign-off list what stays open.
The items below are known limits of the block, and each is given with its
reason in the run records.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - limit
   * - PHY traffic outside the interface rules
     - A burst lost or duplicated on both lanes, or duplicated on one lane,
       while bursts come back to back inside a window wider than the issue
       interval, is not detected (design review VF-1). The PHY must return
       exactly one burst per read.
   * - Hold buffers on the PHY inputs
     - About 15,000 of the top's 24,839 hold buffers delay the PHY inputs by
       about the partition's rclk insertion (215 to 232 ps at SS), because the
       PHY's data may change at the rclk edge itself at the port.
   * - M8 and M9 straps
     - The 2.0 um VDD and VSS straps stand 0.7 um apart, where the technology
       LEF's wide-metal spacing asks 1.0 um. The deck's rules for it are
       among those that stock blocks break, and sign-off does not judge them.
   * - Stale-pop guard after a PHY reset
     - The fix is in, but the testbench cannot tell it from the join's own
       close (design review SR-3).

The interface document does not bound the time from the release of a reset to
the end of the configuration refresh. The scheduler needs no wait after a
reset, because tags sent during the refresh are failed and reissued rather than
lost, but each such tag costs one reissue.
