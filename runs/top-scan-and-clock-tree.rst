Top level: scan chains and clock trees
======================================

``make top-place top-check top-cts`` ran the top from a new synthesis through
scan insertion, placement and the clock trees, with six threads. The partitions
entered as the abstract and timing views of the routed partition (85.05 x
89.10 um, ``EB_DEPTH`` 10), whose SHA-256 sums begin with ``d33ed752`` for the
LEF and ``8e9cba03``, ``efeb0db3`` and ``207ac1cb`` for the SS, TT and FF
views. The stages read them from a copy under ``build/top``
(``TOP_CHANNEL_VIEWS``), because the views are make targets of the partition's
flow, and make rebuilds the partition's stages when their scripts are newer
than its views. The SRAMs have a typical view only, and all figures on their
paths are therefore estimates. Parasitics are estimated from placement
throughout.

Scan
----

The plain flops of the top are swapped for mux-scan flops after the floorplan,
and stitched by location after global placement, by the same database edits as
the partition's (``flow/scan.tcl``). The six reset synchronizer stages keep
their set and reset flops and stay off the chains. Chains are shared out
between the two clock entries by flop count, so that no chain changes clock and
no lockup latch is needed. Each chain walks columns 5.4 um wide up and down the
die, which is wide and short. Each scan port gets a BUFx2 beside its west edge
pin, and the tie-off of ``scan_out[95:64]`` with its 32 port buffers is removed.

.. list-table::
   :header-rows: 1

   * - chains
     - clock entry
     - flops
   * - 64
     - ring_clk
     - 197
   * - 65 to 95
     - cclk
     - 16,908, 545 or 546 a chain

The two ``rra_sync`` stage pairs of the top's ring node are kept together on
chain 64. ``make top-check`` passes all targets:

.. code-block:: text

   PASS  top scan chains: 32 of 32 chains traced from scan_in to scan_out, and the 64 partition chains port to partition
   PASS  top scan chain length: longest chain 67 with 546 flops, shortest 197 (limit 1000)
   PASS  top scan domains: 0 changes of clock, 0 lockup latches
   PASS  top scan chain ends: 32 chains end on no first synchronizer stage
   PASS  top synchronizer stage order: 2 of 2 first stages followed by their second stage
   PASS  top scan coverage: 17105 of 17105 flops scanned, on one chain each, shifted by scan_en
   PASS  top reset synchronizers: 6 of 6 reset synchronizer stages unscanned
   16 passed, 0 failed

Placement with the scan flops
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - without scan (top-placement)
     - with scan
   * - synthesis
     - 75,424 cells
     - 75,345 cells, 17,111 registers
   * - worst setup slack, ideal clocks
     - +76 ps
     - +70 ps (``u_aligner_ch5.head_hole``)
   * - placed cells without taps
     - 97,456 (6.2% SLVT)
     - 101,056 (13.4% SLVT)
   * - design area with macros, utilization
     - 81,144 um2, 68%
     - 82,973 um2, 69%

Clock trees
-----------

cclk enters at the north edge pin (x 365.3 um), where a root buffer feeds two
branches. One is a placed trunk to the eight partition pins, a balanced binary
tree of BUFx12f along the bottom of the band with a BUFx6f leaf over each pin.
The other passes the top's clock mux, which is moved beside the root, then a
chain of five buffers, into the tree builder's tree of the 16,910 flops. The
64 SRAM clock pins get a separate tree from the mux output, with one buffer
ahead of it. ring_clk gets the tree builder's trees on the port net (the
partitions' pins and the ring mux) and behind the ring mux.

The trunk to the partitions takes about 290 ps at SS, while about 190 ps would
put the partitions' flops beside the top's, since the timing view gives
165 to 225 ps from the partition's cclk pin to its flops. The first runs
therefore had the top's flops about 100 ps early:

.. list-table::
   :header-rows: 1

   * - run
     - top flops against the partitions' mean (SS)
     - skew over the hierarchy (SS)
     - SRAM offset (SS)
     - hold buffers
   * - trunk cut every 60 um, SRAM trunk of placed buffers from the mux
     - -109 ps
     - 133 ps
     - 66 ps late
     - 22,931, stopped at the repair's limit
   * - six delay buffers at the mux, SRAMs tapped off the register tree
     - +39 ps
     - 74 ps
     - 24 ps late on the mean, 99 ps late to 51 ps early
     - 7,763
   * - four delay buffers, SRAM tree from the mux
     - -6 ps
     - 49 ps
     - 123 ps (71 at FF)
     - 756
   * - five delay buffers, SRAM tree from the mux
     - +27 ps
     - 63 ps
     - 147 ps (85 at FF), SRAM pin slew 84 ps
     - 1,133
   * - five delay buffers, BUFx12f SRAM leaves, one buffer ahead of the SRAM tree
     - +17 ps
     - 53 ps
     - 139 ps (76 at FF)
     - 920

A trunk of placed buffers, or taps on the upper levels of the register tree,
could not reach the SRAM pins early. The placed trunk took about 370 ps at SS,
and the upper nets of the register tree pass the SRAM gaps at a few arrivals
only, while a tap with a 100 fF leaf slowed the flops below it. A separate tree
of the tree builder reaches the 64 pins in 270 ps, against 310 to 325 ps for the
flops, and with the delay chain on the register side the offset lands in the
plan's range. The tree builder drives each SRAM pin (25 fF) with a BUFx4, which
gave 84 ps of slew at SS, so the SRAM leaves are swapped for BUFx12f. With the
faster leaves the offset rose to 166 ps and hold repair took 3,458 buffers on
the SRAMs' read data. One buffer ahead of the SRAM tree brings it back near
the planned 150 ps.

Because moving the clock mux to the root left ``tclk`` with an 828 ps slew at
the mux (limit 320 ps), electrical repair now runs once the trees stand.

Final figures of the trees, each register's clock pin midway between its early
and late arrival, and the partitions' flops at their pin's arrival plus the
view's clock tree path at that pin's slew:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - cclk insertion, block pin to any flop (limit 595 ps)
     - 496 ps
     - 382 ps
     - 320 ps
   * - cclk skew over the hierarchy (limit 100 ps)
     - 53 ps
     - 37 ps
     - 36 ps
   * - top flops (skew)
     - 479 to 496 ps (17 ps)
     - 357 to 376 ps (19 ps)
     - 284 to 307 ps (23 ps)
   * - partition pins
     - 274 to 291 ps
     - 220 to 234 ps
     - 188 to 202 ps
   * - partition flops (mean)
     - 442 to 489 ps (468 ps)
     - 344 to 382 ps (364 ps)
     - 288 to 320 ps (305 ps)
   * - top flops' mean against the partitions'
     - +17 ps
     - -2 ps
     - -14 ps
   * - SRAM clock pins early on the top flops' mean
     - 139 ps (137 to 140)
     - 99 ps (98 to 101)
     - 76 ps (74 to 77)
   * - largest clock pin slew at the top
     - 34 ps
     - 24 ps
     - 18 ps
   * - ring_clk insertion, skew over the hierarchy
     - 567 ps, 46 ps
     - 444 ps, 40 ps
     - 372 ps, 37 ps

The SRAM offset is 139 ps at SS against the plan's 150 ps (132 to 200 ps), and
76 ps at FF against the 74 ps that the plan derives, the earliest of the 64 pins
at 74.1 ps.

Timing after the trees
----------------------

The constraints are read again with ``::clock_tree_built`` set, setup is
repaired at SS and hold at SS and FF, twice, the second time on legal rows.
The two hold rounds inserted 892 and 28 buffers (the router's lines are kept
under tools/excerpts).

.. code-block:: text

   max_delay/setup group cclk
   u_aligner_ch2.queue_count[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1376.72 1334.96   41.75 (MET)

Worst slack over all endpoints but the partitions' PHY pins, each corner
timed with both corners' views loaded:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - setup
     - +41.8 ps (``u_aligner_ch2.queue_count[1]``), TNS 0
     - +231 ps
   * - hold
     - +3.3 ps (``u_aligner_ch1.in_data[15]``, a partition's burst output straight into its aligner)
     - +5.1 ps (``u_aligner_ch3.slot_tag[36][4]``, on its scan input)
   * - ring_clk hold
     - +31 ps
     - +6.6 ps
   * - hold at the 2,576 PHY pins of the partitions
     - -169.7 ps, all missing
     - -112.5 ps, all missing

The first hold pass left three ends of the channel 1 aligner's input register
at -1.3 ps on the slow corner, where the partition's clock-to-output (269 ps
from its pin, tree included) meets a capture flop 17 ps later than the
partitions' mean. The second pass on legal rows now runs with a 2 ps margin.
The placed cells number 105,121 without taps (5.2% SLVT after repair), with
1,681 clock tree and trunk cells and 920 hold buffers, and the design area is
83,103 um2 with macros (69%).

PHY input hold
~~~~~~~~~~~~~~

The partition's timing view, written on its built trees, asks for 142 ps of
hold at its PHY pins, because its capture registers see rclk about 225 ps after
its rclk pin. The top has no register on the lane clocks, so
``at_mean_arrival`` gives the PHY input delays no reference pin, and the
minimum input delay of 0 counts from the rclk port:

.. code-block:: text

   0.0    0.0 ^ input external delay
  18.3   21.2 ^ input61/Y (BUFx2_ASAP7_75t_L)
   0.1   21.3 ^ u_ch0/phy_l0_data[30] (rra_channel)
  ...
 141.7  183.7   library hold time
       -162.4   slack (VIOLATED)

The first runs padded these inputs with more than 20,000 hold buffers before
the repair stopped at its limit. The nets of the 2,560 PHY inputs are now kept
out of hold repair, and the miss stands until the budgets of the two levels
agree on where the PHY input delay counts from. The same paths pass at the
partition level, where its registers give the reference.

Early sign-off
--------------

``signoff run signoff/rra_top.toml --early build/top/placed.def`` (the command
of ``make top-early``, run with ``-j 2``) passes on the placed DEF with the
chains stitched:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 42 s
   PASS  exceptions   3 of 3 items passed, 1650 s
   PASS  sdc          38 of 38 items passed, 1675 s
   PASS  constrained  19 of 19 items passed, 1678 s
   figures: timed_endpoints=95873 exceptions=16 excepted_endpoints=586 max_delays_ns=0.941
   SIGNOFF PARTIAL rra_top (not signed off): 5 passed; not run: design, bench, ...

Its notes still say that the 64 partition scan outputs have no driver in the
views.

Shift mode after the trees
--------------------------

A check of shift mode on the database after the trees, with both corners loaded
and the partitions untimed there (their views have no tclk arcs), found setup
met with 302 ps to spare and hold missed on the configuration handshake
between the ring and core domains of the top's ring node, at 85 ends at SS
(worst -776 ps) and at 138 at FF (worst -477 ps,
``u_ring_node.g_top.u_link_core.answer_config[0]``). In this mode tclk reaches
the ring mux at the west edge in 40 ps, but the core mux beside the cclk root
only after 300 ps of repair buffers across the band (FF), and the core tree
with its delay chain is about 290 ps deeper than the ring tree. The plan allows
balancing the trees below the muxes or a named exception. Neither is in place,
and no hold repair was run in shift mode.

Not run or not checked
----------------------

Routing, extraction and sign-off timing of the clock trees were not run, and
the trees' figures rest on placement estimates (clock wires on M5). Setup was
not repaired at FF, where it has 231 ps to spare. ``tclk`` reaches the clock
muxes and the partitions' pins through electrical repair only. The early
sign-off ran on the placed DEF, not on the DEF after the trees. No equivalence
check was run on the top's netlists, and no scan shift simulation through the
top's chains.
