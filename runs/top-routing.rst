Top level: routing to GDS
=========================

``make top-gds`` takes the top from its clock tree through global routing,
repair on the global routes in the functional and then the shift mode,
detailed routing on M2 to M7, fill, an ECO on the extracted routes in each
mode, the final database and parasitics, and the KLayout merge with the
partition's GDS. Each stage reads the last one's database. The runs below
used eight threads. Slack is taken from the flow's final report at both
corners, on extracted wires.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - hold buffers
     - what it showed
   * - first route
     - -1,656
     - -4.6
     - 19,000
     - shift-mode hold repair put 4,617 buffers on ring-to-core paths
   * - tclk trunk
     - -89
     - -19
     - 13,600
     - a reset path carried nine shift-mode hold buffers
   * - ECO stages, ring delay
     - +15
     - +10
     - 14,900
     - routed clean but for 170 markers at the notch
   * - partition resets, reset trunk
     - +5
     - +10
     - 24,700
     - flat timing meets setup, IR 10.2% at sign-off
   * - denser M5 and M6 grid
     - +14
     - +10
     - 24,700
     - the full sign-off run in the run record "Partition and top: full
       sign-off runs of the routed levels"
   * - M7, M8 and M9 every 5.4 um
     - +16
     - +10
     -
     - IR met in a run of that check alone

Test clock
----------

In the first route tclk reached the cclk mux across the die through repair
buffers, so in shift mode the top's core registers saw it about 1,122 ps after
the port and the ring's registers after 123 ps. The shift-mode hold repair then
padded every ring-to-core path by up to 900 ps, and the same buffers broke
the functional bound of those crossings (-1,656 ps). tclk now runs from its
port buffer on the west edge to a root beside the cclk root, which feeds the
top's clock mux, and along a separate trunk beside the cclk trunk to the
partitions' tclk pins. The ring mux takes tclk from partition 0's leaf through
three BUFx4, because the ring's registers still came 70 ps (SS) to 90 ps (FF)
before the core's. Shift-mode hold repair now adds 700 to 1,500 buffers.

Trunks
------

Repair on the global routes had put slew buffers into the hand-built cclk
trunk, which moved the partitions' cclk pins from 287 ps to between 458 and
519 ps and left the hierarchy's skew at 270 ps (clock tree script). Every
trunk net is now ``dont_touch`` and the clock trunks' nets are marked as clock
nets. The partitions' pins come at 254 ps (SS, estimated) and the skew over the
hierarchy is 72 ps.

The partition's PHY inputs need about 100 ps of hold at SS at their pins,
because its registers see rclk after its clock tree while the top counts
the PHY input delay from the rclk port. Hold repair pads them at the top with
the kit's hold buffers, most of the buffers above.

``cclk_rst_n`` crossed the die through about 40 repair buffers, 821 ps to the
far partition's pin. It now has a repeated feed and a separate trunk, and
flat timing meets the 941 ps bound at all partitions.

Routing
-------

Global routing ends with some overflow on the adjusted capacity (117 to 297
tracks, none short of free tracks) and detailed routing converges to 170
markers, all end-of-line spacing between the pins on the notch's two inner
edges and the notch, which the router counts as an obstruction. The routing
check of sign-off decides whether they count.

Power grid
----------

The first sign-off run of the routed top measured a static drop of 10.2% on
VDD and 10.0% on VSS against 2.0%, worst at the SRAMs (y = 137 um) and 7 to 9%
at the cells of the SRAM row, with less than 2% next to the partitions. The
SRAMs' M4 pins met one 0.12 um M5 strap each, at 0.463 ohm a square. M5 and M6
now come every 5.4 um, M5 at 0.312 um, and each SRAM has its own M5 straps
every 2.16 um. M5 and M6 carry 6% and 9% of their tracks in signal wire, and
the denser grid therefore costs little routing.

The full sign-off run on that grid measured 4.41% on VDD and 4.69% on VSS,
still worst at the SRAM row, whose band draws about 5 W/mm2. M7 now comes every
5.4 um as well, and so do M8 and M9 at their widest, 2 um (a 4 um strap stops
the grid generator, whose limit is 2 um there). The bump map moved a quarter
pitch west, VDD columns at 12.5 um plus multiples of 50 um and VSS at 37.5 um,
because the worst VSS drop sat at the west end SRAM, 45 um from the nearest VSS
bump. A sign-off run of the ir check alone on that layout measured 1.52% on VDD
and 1.96% on VSS against 2.0%. With the partition's 0.26% and 0.24%, the sum is
1.78% and 2.20% against 2.5%. The flow's final report gives +16 ps of setup
and +10 ps of hold. The full sign-off run on that layout confirmed the drop and
passed DRC, routing and timing (run record "Top: full sign-off run on the dense
M7 to M9 grid").
