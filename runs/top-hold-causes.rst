Top level: hold buffers by cause
================================

``make hold-causes`` (``scripts/hold_causes.tcl``) takes every hold buffer of
the routed top (the repair names them ``hold*``), follows its chain back
through buffers to the port or cell output that drives it, and on to the first
pins past the chain's last buffer. The chains are counted by source and sinks.

.. list-table::
   :header-rows: 1

   * - source, sinks
     - landed layout (f86d0de)
     - closing layout (3d5df0a)
   * - PHY input port, partition PHY pin
     - 14,160
     - 14,016
   * - top register, top register's scan input
     - 1,902
     - 1,610
   * - top logic, L2 output port
     - 1,320
     - 24
   * - partition ``burst_*`` output, top register
     - 1,165
     - 909
   * - top logic, top register
     - 608
     - 425
   * - scan input port, partition scan pin
     - 2
     - 166
   * - scheduler input port, top register
     - 175
     - 138
   * - every other
     - 227
     - 115
   * - hold buffers in all
     - 19,559
     - 17,403

The PHY inputs take four of every five hold buffers. The PHY's data may change
at the rclk edge itself at the block's port (the budget's earliest arrival is
0 ps), while the partition clocks its capture registers at the end of its rclk
tree, 215 to 232 ps after its rclk pin at SS (partition clock report,
``7_clock_report.log``). Each PHY input is delayed by about that much, on the
top's side of the partition pin, in five to six buffers. The budget is the
specification's and stays as it is.

The L2 outputs lost nearly all of theirs when tclk moved beside cclk (run
record "Top level: timing audit time"). Their shift-mode hold counts from the
mean tclk arrival, and the shorter common path brought the registers behind the
ports nearer that mean. The scan inputs gained theirs when the partition views
took the tclk arcs (run record "Top level: shift-mode paths through the
partition pins").

Changes at the cause
--------------------

A shorter rclk insertion to the capture registers would save about one buffer
on each of the 2,576 PHY inputs for every 40 to 45 ps. The partition's clock
gates and muxes held to LVT lengthened it by 24 to 48 ps instead (run record
"Channel partition: clock gates and muxes held to LVT"), so they stay SLVT. A
separate branch that clocks the capture registers ahead of the rest of the
rclk domain would cut at most the domain's skew budget of 80 ps less the 10 to
12 ps that the tree spends now, and would move the same hold need inside the
partition, onto the paths from the capture registers to the delay stores and
the elastic buffer. It was not built or judged.
