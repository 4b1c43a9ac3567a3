Own checks on the routed levels
===============================

These checks cover what the sign-off command doesn't measure. Each runs from
``make`` on the routed databases or on the sign-off runs' netlists and
parasitics, and each has a self-test target whose bad inputs must fail. The
figures below are from the layouts of the partition's and the top's last
sign-off runs (runs/partition-and-top-signoff.rst for the partition,
runs/top-signoff-dense-grid.rst for the top).

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - result
   * - cclk insertion from the block pin, flat (SS, TT, FF)
     - 595 ps
     - 460.8, 344.1 and 278.2 ps at SS, TT and FF
   * - cclk skew over the hierarchy (SS, TT, FF)
     - 100 ps
     - 69.1, 49.8 and 38.3 ps
   * - cclk skew inside each partition (SS)
     - 80 ps
     - 57.6 ps, of which the read pointers' delayed registers account for
       about 45 ps
   * - rclk insertion from the partition pin, skew (SS)
     - 350 ps, 80 ps
     - at most 223.5 ps and 14.2 ps
   * - SRAM clock offset against the top's registers (SS, FF)
     - covers the SRAMs' hold at FF
     - 142.1 ps early at SS, 78.2 ps at FF
   * - Gray pointer spread, source to first stage, 32 buses flat on the top (SS, TT, FF)
     - 120 ps, 500 ps
     - at most 9.9 ps and 104.7 ps
   * - SLVT share
     - 35%
     - partition 3.7%, top 8.0%, block 5.6%
   * - partition utilization, routed
     - 58%
     - 56.52%
   * - channel between partitions
     - 12 um
     - 10.422 um, all seven
   * - scan shift simulation of the routed netlists
     - every chain
     - 8 of 8 partition chains (998 or 999 flops), 96 of 96 top chains
   * - flat timing of the top with eight partitions, both modes, SS and FF
     - no negative slack
     - met on every judged path: functional +5.3 ps setup at SS (the
       ``sched_reissue_channel`` output) and +0.6 ps hold at FF; in shift
       mode every miss is on a port budget (hold at 23 ends at SS down to
       -29.2 ps and at 56 ends at FF down to -18.7 ps; setup met), left to
       sign-off, which does not see the paths through partition pins in
       this mode (runs/top-signoff-dense-grid.rst)
   * - IR drop of the two levels added
     - 2.5%
     - 1.77% on VDD and 2.20% on VSS (partition 0.26% and 0.24%, top 1.52%
       and 1.96%)

The clock tree script times both levels' netlists flat with their extracted
parasitics (the partition's by ``read_spef -path`` for each copy) and takes
each register midway between its early and late arrival, so its skew leaves
out OCV and pessimism removal. The read pointers' two delay buffers (runs
record channel-shift-timing) make most of the partition's cclk skew, and a
skew figure without them is not computed.

Flat timing judges every path but those of the top's port budgets, whose
reference is the mean arrival at the top's own registers in sign-off but takes
in the partitions' registers when the same constraints are read flat. Those
paths are printed and left to sign-off. The first flat run on the routed top
found the reset from ``cclk_rst_n`` 46 ps late at the far partition's lane
reset synchronizers, which sign-off, timing the partition by its view, could
not see; it led to the reset changes in runs/channel-shift-timing.rst and
runs/top-routing.rst.

The self-tests: flat timing 8 cases and Gray spread 4, clock tree, SLVT,
utilization, channel width and IR sum 19 cases, scan simulation 5 cases,
bench 8 bad RTL copies; all came out as required.
