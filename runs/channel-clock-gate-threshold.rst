Channel partition: clock gates and muxes held to LVT
====================================================

The threshold table of the design plan had all clock gates and clock muxes in
LVT. The RTL instantiates them so (``ICGx1_ASAP7_75t_L`` in ``rra_clock_gate``,
``AO22x2_ASAP7_75t_L`` in ``rra_clock_mux``), but the partition's repair sizes
them like any other cell. In the signed-off partition 77 of the 100 gates and
all four muxes are SLVT:

.. list-table::
   :header-rows: 1

   * - cell
     - instances
   * - ``ICGx8DC_ASAP7_75t_SL``
     - 34
   * - ``ICGx5_ASAP7_75t_SL``
     - 33
   * - ``ICGx4_ASAP7_75t_SL``
     - 10
   * - ``ICGx5_ASAP7_75t_L``
     - 21
   * - ``ICGx4_ASAP7_75t_L``
     - 2
   * - ``AO22x2_ASAP7_75t_SL`` (clock muxes)
     - 4

A trial build held them to LVT. The SLVT clock gates were barred from the
repair of each stage, and the four mux cells were kept as the RTL has them. It
ran ``make views gds-channel`` in a separate build folder on the sources of
commit c954707 with that change, synthesis to GDS in 66 s at eight threads. The
clock report after the trees (``7_clock_report.log``, SS):

.. list-table::
   :header-rows: 1

   * - domain
     - signed-off partition
     - gates and muxes held to LVT
   * - cclk
     - 183.9 to 244.8 ps, skew 60.9 ps
     - 198.0 to 254.3 ps, skew 56.2 ps
   * - rclk0
     - 220.0 to 232.0 ps, skew 12.1 ps
     - 247.2 to 255.7 ps, skew 8.5 ps
   * - rclk1
     - 215.2 to 225.4 ps, skew 10.2 ps
     - 261.9 to 273.2 ps, skew 11.3 ps
   * - ring_clk
     - 148.2 to 149.8 ps, skew 1.6 ps
     - 160.6 to 163.4 ps, skew 2.7 ps

Each gate and mux sits in the first levels of its tree, so its threshold moves
the whole domain. The rclk insertion grew by 24 to 48 ps, and the top pays it
in hold buffers on each PHY input, because the PHY budget counts from the rclk
port (run record "Top level: hold buffers by cause"). The design keeps the SLVT
gates and muxes, and the threshold table of the design plan now says so, with
this reason. The trial was judged at the clock tree and was not signed off.
