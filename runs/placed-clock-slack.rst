Both levels: slack of every clock after placement
=================================================

``make clock-slack`` timed the placed DEF of each level in both modes at SS,
with the SDC of the mode, the 5% derates, wires estimated from placement and
ideal clocks (``scripts/clock_slack.tcl``, run by the place-and-route tool).
The partition's DEF came from its placement stage (EB_DEPTH 10, chains paired
by synchronizer stage) and the top's from its placement with the top's own scan
chains, both up to date with the flow scripts of commit 2c5b6eb (make rebuilt
neither). The top reads the partition through its slow-corner timing view.

.. list-table::
   :header-rows: 1

   * - level, mode
     - clock
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - rra_channel, func
     - cclk
     - +138.6 (``burst_data[97]`` output)
     - +12.0
   * - rra_channel, func
     - rclk0
     - +266.1
     - +11.8
   * - rra_channel, func
     - rclk1
     - +283.7
     - +11.8
   * - rra_channel, func
     - ring_clk
     - +2,291.1
     - +39.6
   * - rra_channel, shift
     - tclk
     - +2,166.6
     - +11.8
   * - rra_top, func
     - cclk
     - +70.1 (``u_aligner_ch5.head_hole``)
     - +13.3
   * - rra_top, func
     - rclk_ch<n>_l<l>, each of 16
     - +346.5 (worst, lane 0 pins of every partition)
     - +112.0 (worst, ideal clocks)
   * - rra_top, func
     - ring_clk
     - +2,568.7
     - +38.4
   * - rra_top, shift
     - tclk
     - +1,332.1
     - +13.3

All clocks meet setup with room at placement, against the targets of no worse
than -47 ps on cclk and -50 ps on rclk. The hold figures rest on ideal clocks.
After the trees, the top's PHY input pins miss hold by up to 170 ps at SS and
the shift-mode ring-to-core handshake by up to 776 ps (run record "Top level:
scan chains and clock trees"), which these figures cannot show.
