Own checks on the routed levels
===============================

These checks cover what the sign-off command does not measure. Each runs from
``make`` on the routed databases or on the sign-off runs' netlists and
parasitics, and each has a self-test target whose bad inputs must fail. The
figures below are from the layouts of the first clean-checkout run (commit
3d5df0a, run record "Closing sign-off run"), both rebuilt from a clean checkout byte for
byte as the working tree's build, on which the checks ran first (flat timing
and Gray spread with the parasitics of a sign-off extraction of the same
layout). The own checks of that run ran them again, and those of the closing
run at commit 331c8ce, on the same layouts, gave the same figures; the
four-state check then ran the longer bench of commit 505b9b8 (2,755 cycles),
and every check passed.

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - result
   * - cclk insertion from the block pin, flat (SS, TT, FF)
     - 595 ps
     - 466.1, 348.7 and 282.4 ps at SS, TT and FF
   * - cclk skew over the hierarchy (SS, TT, FF)
     - 100 ps
     - 70.7, 51.5 and 40.1 ps
   * - cclk skew inside each partition (SS)
     - 80 ps
     - 57.6 ps, of which the read pointers' delayed registers account for
       about 45 ps
   * - rclk insertion from the partition pin, skew (SS)
     - 350 ps, 80 ps
     - at most 223.5 ps and 14.2 ps (217.8 ps flat in the top)
   * - SRAM clock offset against the top's registers (SS, FF)
     - covers the SRAMs' hold at FF
     - 141.6 ps early at SS, 76.5 ps at FF
   * - Gray pointer spread, source to first stage, 32 buses flat on the top
       (SS, TT, FF)
     - 120 ps, 500 ps
     - at most 9.9 ps and 104.7 ps (run record "Gray pointer spread per bus")
   * - SLVT share
     - 35%
     - partition 3.7%, top 3.7%, block 3.7%
   * - partition utilization, routed
     - 58%
     - 56.52%
   * - channel between partitions
     - 12 um
     - 10.422 um, all seven
   * - the kit's deck at the notch's pins
     - no marker beyond the straight edges' rules
     - no marker at any of the 85 pins (run record "Top level: router
       markers at the notch's pins")
   * - scan shift simulation of the routed netlists
     - every chain
     - 8 of 8 partition chains, 96 of 96 top chains
   * - four-state check after reset
     - no unknown control output
     - 2,572 cclk cycles, none unknown (2,755 in the closing run at commit
       331c8ce)
   * - flat timing of the top with eight partitions, both modes, SS and FF
     - no negative slack
     - func +31.56 ps setup at SS and +0.62 ps hold at FF, shift +179.48 ps
       and +0.62 ps, with no violating endpoint and none left to sign-off
   * - IR drop of the two levels added
     - 2.5%
     - 2.06% on VDD and 2.20% on VSS (partition 0.26% and 0.24%, top 1.80%
       and 1.96%)

The clock tree script times both levels' netlists flat with their extracted
parasitics (the partition's by ``read_spef -path`` for each copy) and takes
each register midway between its early and late arrival, so its skew leaves
out OCV and pessimism removal. The read pointers' two delay buffers (run
record "Channel partition: shift-mode timing without exceptions") make most of
the partition's cclk skew, and a skew figure without them is not computed.

Flat timing judges every path but those of the top's port budgets, whose
reference is the mean arrival at the top's own registers in sign-off but takes
in the partitions' registers when the same constraints are read flat. Such a
path that misses is printed by its ends and left to sign-off. On the closing
layout none missed. The first flat run on the routed top found the reset from
``cclk_rst_n`` 46 ps late at the far partition's lane reset synchronizers,
which sign-off, timing the partition by its view, could not see. It led to the
reset changes in the run records "Channel partition: shift-mode timing without
exceptions" and "Top level: routing to GDS".

The self-tests have 8 cases for flat timing and 4 for Gray spread, 19 for the
clock tree, SLVT, utilization, channel width and IR sum together, and 5 for the
scan simulation. The bench self-test has 8 bad RTL copies, the notch check one
injected square and the hand-off check three bad views. All came out as
required.
