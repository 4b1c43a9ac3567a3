Channel partition: routing, GDS and timing views
================================================

``make route gds-channel views`` takes the partition from the clock tree
database to a routed, filled layout, its GDS and the views for the top. Each
stage is a separate script under ``flow/channel`` and saves a database:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
   * - global routing, M2 to M6 (clocks M4 to M6)
     - ``global_route.tcl``
     - ``8_groute.odb``
   * - repair on the global routes, functional mode
     - ``route_repair.tcl``
     - ``9_groute_repaired.odb``
   * - hold repair on the global routes, shift mode
     - ``shift_repair.tcl``
     - ``10_shift_repaired.odb``
   * - antenna check
     - ``antenna.tcl``
     - ``11_antenna.odb``
   * - detailed routing
     - ``detail_route.tcl``
     - ``12_routed.odb``
   * - fillers
     - ``fill.tcl``
     - ``13_filled.odb``
   * - final database, DEF, netlist, extraction
     - ``final.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
   * - GDS merge in KLayout, cells kept as instances
     - ``gds.py``
     - ``final.gds``

From the clock tree database to the GDS the stages take about a minute at
eight threads. The run gave the same results at four and at eight threads.

Global routing
--------------

The partition is far from crowded. With the platform's reduction of 0.25 on
each layer, global routing used 23% of the derated capacity (M3 29%, M2 13%),
the tightest 2.3 um window reached 56% of what detailed routing can fill, and
the overflow of the first routes (33 tracks) was cleared. A try with 0.5 on M2,
0.4 on M3 and 0.2 above left more than four times that overflow after the first
routes (143 tracks) and gained nothing at the tightest window (57%). The
reduction of 0.25 was kept. Setup after global routing read +110 ps, as after
the clock trees, and hold -2.4 ps.

Detailed routing started with no overflow and setup met, and ended clean
after five iterations (1,307 violations in the first, none in the sixth),
with 119,865 um of wire and 203,364 vias, in 4 s. ``check_antennas`` reports
0 violations on the global and on the detailed routes, because ASAP7's
technology LEF states no antenna rules. The antenna stage stops the run if
that changes, because the kit has no diode cell. The router's lines are kept
under ``tools/excerpts``.

Hold margin
-----------

Hold is repaired on the global routes with a margin of 3 ps at SS and FF
together. The margin sets the buffer count steeply on this layout, because
most near ends are scan inputs between neighbouring flops:

.. list-table::
   :header-rows: 1

   * - margin
     - hold buffers
     - utilization
   * - 0 ps
     - 424
     - 55.9%
   * - 2 ps
     - 513
     - 56.0%
   * - 3 ps
     - 736
     - 56.2%
   * - 4 ps
     - 1,240
     - 56.6%
   * - 5 ps
     - 1,923
     - 57.1%

These counts are from the first routed layout, where the 3 ps shrank to
+0.23 ps in the flow's extracted timing and to +0.04 ps at FF in
sign-off. On the final layout the functional repair added 927 buffers and the
shift-mode repair 781 more, and hold came out at +1.35 ps in the flow and
+1.1 ps in sign-off. The 4 to 6 ps that flat timing at the top loses against
the partition alone are not held in hand here, because 5 ps would have taken
the utilization to about 58% with the shift-mode buffers.

Views
-----

The abstract (``rra_channel.lef``) and the SS, TT and FF timing views now
come from ``final.odb`` with the extracted parasitics, one session a corner,
from the SDC without ``set_driving_cell``. The views read the constraints
with the tree marked as built, so the clocks are propagated and the arcs
include the clock insertion (``burst_valid`` leaves about 268 ps after cclk at
SS). Before, the views were written from the placed layout with ideal
clocks.
