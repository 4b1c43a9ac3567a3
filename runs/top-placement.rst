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
   * - cclk pin
     - north edge at x 365.3 um, in the gap between the L2 pins of channels 4
       and 5
   * - taps and end caps
     - 11,847 (taps every 25 um and end caps at every row end)

Each group's SRAMs 0 and 2 are mirrored (MY), so each pair faces a logic gap
with its pins, and neighbouring SRAMs stand back to back. The power grid has M1
and M2 rails, M5 and M6 straps at 10.8 um in the strip and the band, and M7, M8
and M9 straps at 10.8 um over the whole die, joined to the partitions' M6 pins
and the SRAMs' M4 pins. ``check_power_grid`` found all shapes of VDD and
VSS connected on the placed layout, run by hand without terminals because the
bump sources are not set yet.

Placement
---------

The first placement stopped in setup repair on ``scan_out[17]`` at -774 ps. The
partitions' scan chains end in rclk0, rclk1, cclk or ring_clk flops, and the
func constraints had timed every ``scan_out`` against cclk at half a cycle, so
the path from an rclk0 flop was timed as a cclk path. The scan ports are now
bounded as asynchronous ports in func mode (``set_max_delay`` with
``set_false_path -hold``), since no chain shifts in that mode.

The router's repair log of that run is kept under tools/excerpts.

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
     - +76 ps (``u_aligner_ch0.head_hole``)
   * - total negative slack
     - -40,639 ps
     - 0
   * - worst hold slack (ideal clocks)
     - not reached
     - +1.2 ps
   * - placed cells (without taps)
     - not reached
     - 97,456 (6.2% SLVT)
   * - port buffers
     - 5,000
     - 5,000, and 2 for ``scan_mode`` and ``scan_en``, 16 for the lane clocks
   * - cell area, utilization with macros
     - not reached
     - 12,684 um2, 68%
   * - global placement overflow
     - not reached
     - 0.099

The worst paths are inside the aligners (the head slot's hole state and the
queue counters), from +76 ps. Before setup repair the worst path was the core
reset into channel 7's partition, at -21 ps against its 941 ps bound, with two
endpoints under the repair's 10 ps margin. The long hops across the band all
meet in one cycle, and no channel needs a repeater stage at this stage:

.. list-table::
   :header-rows: 1

   * - hop
     - arrival
     - slack
   * - channel 7 burst to its aligner input register (about 175 um west)
     - 297 ps
     - +591 ps
   * - channel 6 burst to its aligner input register
     - 275 ps
     - +616 ps
   * - channel 3 burst to its aligner input register
     - 272 ps
     - +621 ps
   * - channel 0 burst to its aligner input register
     - 161 ps
     - +729 ps
   * - tag pipe to channel 0's read tag pins
     - 332 ps
     - +458 ps
   * - reissue arbiter to the notch pins
     - 399 ps
     - +87 ps

These figures rest on ideal clocks and estimated wires. The SRAM clock offset
of the plan, which costs up to 150 ps on the paths into the SRAMs, is not
applied yet. The worst SRAM input paths (``waddr_in`` of channel 5's SRAM 0 and
``ren_in`` of channel 6's SRAM 0) have +89 ps, so these paths need repair
before an offset of more than about 90 ps.

A global route of the placed design, run by hand as a check and not part of
the flow, ended with no overflow after three extra rounds (5,399 edges short
after the first routes). The busiest layers were M4 (19.0%) and M6 (18.6%),
and the tightest spot was over channel 6's SRAM 2, at 121% of what detailed
routing can fill, with 0.5% of the die above 100%.

The router's lines of this check are kept under tools/excerpts.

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
in shift mode. The functional clock ports drive the partitions' clock pins
straight, and the partitions' views tie their registers to those pins, so 18
inputs had no delay and 32 partition clock pins no clock. Shift mode now holds
the functional clocks at 0 by case analysis. The run then gave:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 32 s
   PASS  exceptions   3 of 3 items passed, 476 s
   PASS  constrained  19 of 19 items passed, 485 s
   PASS  sdc          38 of 38 items passed, 489 s
   figures: timed_endpoints=44494 exceptions=16 excepted_endpoints=458 max_delays_ns=0.941
   SIGNOFF PARTIAL rra_top (not signed off): 5 passed; not run: design, bench, ...

Its notes say that the 64 partition scan outputs have no driver in the views
yet, and that the resets and the scan ports in func mode are timed by
``set_max_delay`` alone, with no port budget.

Floorplan check
---------------

``make top-check`` runs the project's floorplan and scan check
(``scripts/check_floorplan.py``) on the placed top. All floorplan targets
passed: pin sides of all 5,086 pins, cclk in the middle third of the die, the
partitions R0 in channel order 6.48 um above the south edge, channels of
10.42 um, 16 SRAMs MY and 16 R0, and the keep-outs around the 40 macros. The
scan targets fail, because the top's own chains (64 to 95) are not stitched
yet:

.. code-block:: text

   FAIL  top scan chains: 0 of 32 chains traced from scan_in to scan_out
   FAIL  top scan coverage: 0 of 17105 flops scanned, on one chain each, shifted by scan_en
   10 passed, 6 failed

Not checked here
----------------

The clock tree, routing, the SRAM clock offset, hold at the fast corner and the
top's own scan chains (64 to 95, tied off in the RTL) are not built yet. Shift
mode at the top holds the functional clock ports at 0, because the partitions'
views relate their pins to the functional clocks only. The partitions'
shift-mode paths are therefore not timed at the top until a view of that mode
exists.
