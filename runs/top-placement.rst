Top level: floorplan and placement
==================================

``make top-place top-check top-picture`` ran the top's stages in the
place-and-route tool on the first synthesis of ``rra_top``. The partitions
entered as their placed abstract and slow-corner timing view (85.05 x 89.10 um,
``EB_DEPTH`` 10), the SRAMs as the kit's LEF and typical Liberty. Clocks are
ideal, parasitics are estimated from placement, and timing is at SS with the 5%
derates and the setup uncertainty of the SDC.

Floorplan
---------

The floorplan script takes the pitch from the partition's abstract. With the
partition 85.05 um wide and macros kept on a 0.432 um grid in x (sites and M5
tracks), the pitch is 95.472 um and the channels 10.42 um. The die comes out a
little wider than the plan's 770 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 775.008 x 157.68 um, notch 190.08 x 30.24 um at the north-east corner
   * - partitions
     - at y 6.48 um, pitch 95.472 um, channels 10.42 um
   * - strip under the partitions
     - 18 rows (4.86 um)
   * - band above the partitions
     - 62.1 um, corridor under the notch 31.9 um
   * - SRAM row
     - y 123.12 um, groups 72.85 um wide, logic gaps 19.70 um
   * - taps and end caps
     - 11,847 (taps every 25 um and end caps at every row end)

Each group's SRAMs 0 and 2 are mirrored (MY), so each pair faces a logic gap
with its pins, and neighbouring SRAMs stand back to back. The power grid has M1
and M2 rails, M5 and M6 straps at 10.8 um in the strip and the band, and M7, M8
and M9 straps at 10.8 um over the whole die, joined to the partitions' M6 pins
and the SRAMs' M4 pins. Bump sources are not set yet.

Placement
---------

The first placement stopped in setup repair on ``scan_out[17]`` at -774 ps. The
partitions' scan chains end in rclk0, rclk1, cclk or ring_clk flops, and the
func constraints had timed every ``scan_out`` against cclk at half a cycle, so
the path from an rclk0 flop was timed as a cclk path. The scan ports are now
bounded as asynchronous ports in func mode (``set_max_delay`` with
``set_false_path -hold``), since no chain shifts in that mode.

.. code-block:: text

   Iter | Removed | Resized | ... |    WNS   |    TNS     | Viol | Worst
      5r|     826 |   42093 | ... | -774.132 |   -40639.1 |   56 | scan_out[17]

After that change, with one strip buffer (BUFx4) added below each rclk pin,
the placement is legal and setup is met with room.

.. list-table::
   :header-rows: 1

   * - figure
     - scan ports against cclk
     - scan ports bounded
   * - stage reached
     - stopped in setup repair
     - detailed placement
   * - worst setup slack, cclk
     - -774 ps (``scan_out[17]``)
     - +84 ps (``u_aligner_ch5.head_hole``)
   * - total negative slack
     - -40,639 ps
     - 0
   * - worst hold slack (ideal clocks)
     - not reached
     - +1.0 ps
   * - placed cells (without taps)
     - not reached
     - 97,324 (7.8% SLVT)
   * - port buffers
     - 5,000
     - 5,000, and 2 for ``scan_mode`` and ``scan_en``, 16 for the lane clocks
   * - cell area, utilization with macros
     - not reached
     - 12,660 um2, 67%
   * - global placement overflow
     - not reached
     - 0.099

The worst paths are inside the aligners (the head slot's hole and fail state,
the head tag, the queue counters), at +84 ps. Before setup repair the worst
path was the core reset into channel 7's partition, at -14 ps against its
941 ps bound. The long hops across the band all meet in one cycle, so
no channel needs a repeater stage at this stage:

.. list-table::
   :header-rows: 1

   * - hop
     - arrival
     - slack
   * - channel 7 burst to its aligner input register (about 175 um west)
     - 293 ps
     - +596 ps
   * - channel 6 burst to its aligner input register
     - 281 ps
     - +610 ps
   * - channel 0 burst to its aligner input register
     - 166 ps
     - +725 ps
   * - tag pipe to channel 0's read tag pins
     - 410 ps
     - +383 ps
   * - reissue arbiter to the notch pins
     - 383 ps
     - +103 ps

These figures rest on ideal clocks and estimated wires. The SRAM clock offset
of the plan, which costs up to 150 ps on the paths into the SRAMs, is not
applied yet. The worst SRAM input paths (``waddr_in`` of channel 4's SRAM 0 and
``ren_in`` of channel 6's SRAM 0) have +95 ps, so the offset would have to stay
under about 95 ps or these paths need repair first.

A global route of the placed design, run by hand as a check and not part of
the flow, ended with no overflow after four extra rounds (5,536 edges short
after the first routes). The busiest layers were M4 (19.0%) and M6 (18.8%),
and the tightest spot was at the south end of the pin edge of channel 6's
SRAM 3, at 119% of what detailed routing can fill, with 0.4% of the die above
100%.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 7167 tracks on 5536 gcell edges, 5536 edges short of tracks.
   [INFO GRT-9011] Tightest area (502.7, 123.1) (505.0, 125.4) um: 119% of what detailed routing can fill; 0.4% of the die is above 100%.

Size
----

Synthesis gave 75,424 cells, 17,111 of them registers, against the 16,000 of
the plan and the 32,000 of the limits. Each aligner holds 2,068 registers: the
slot tags (512), the reissue queue's tags (512), the attempt counts (256), and
the input and L2 output registers (256 each). The read multiplexers of these
arrays make up most of the 15,161 AO32 cells.

Early sign-off
--------------

``signoff run signoff/rra_top.toml --early build/top/placed.def`` first failed
in shift mode: the functional clock ports drive the partitions' clock pins
straight, and the partitions' views tie their registers to those pins, so 18
inputs had no delay and 32 partition clock pins no clock. Shift mode now holds
the functional clocks at 0 by case analysis. The run then gave:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 35 s
   PASS  exceptions   3 of 3 items passed, 515 s
   PASS  constrained  19 of 19 items passed, 524 s
   PASS  sdc          38 of 38 items passed, 528 s
   figures: timed_endpoints=44494 exceptions=16 excepted_endpoints=458 max_delays_ns=0.941
   SIGNOFF PARTIAL rra_top (not signed off): 5 passed; not run: design, bench, ...

Its notes say that the 64 partition scan outputs have no driver in the views
yet, and that the resets and the scan ports in func mode are timed by
``set_max_delay`` alone, with no port budget.

Floorplan check
---------------

``make top-check`` holds the placed DEF to the floorplan: the L outline and
notch, the partitions' order, pitch and channels, the SRAM row with R0 and MY
only and no pin edge against a neighbour, every port on its side, and the
signal layers of the placement script. It passed on this layout. On a copy with
one SRAM flipped to FS and ``sched_reissue_valid`` moved to the west edge (made
from the previous placement of the same floorplan) it failed as it should:

.. code-block:: text

   FAIL SRAM at x 247.681 is oriented FS
   FAIL port sched_reissue_valid is on the west side, not the notch's west-facing edge
   floorplan check: 108961 components, 5086 pins, 2 faults

Not checked here
----------------

The clock tree, routing, the SRAM clock offset, hold at the fast corner and the
top's own scan chains (64 to 95, tied off in the RTL) are not built yet. Shift
mode at the top holds the functional clock ports at 0, because the partitions'
views relate their pins to the functional clocks only, so the partitions'
shift-mode paths are not timed at the top until a view of that mode exists.
