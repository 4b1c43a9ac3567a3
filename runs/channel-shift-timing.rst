Channel partition: shift-mode timing without exceptions
=======================================================

The partition's shift constraints had four hold exceptions from the Gray
pointer registers to their first synchronizer stages, because the pointers
must take no hold buffers, and nothing proved that the missed hold was
harmless. Timed without them on the routed partition (extracted, FF), the read
pointers missed hold by up to 10.7 ps, since tclk reaches each read pointer's
register through the core tree about 20 ps before it reaches the lane tree's
synchronizer. The write pointers met it.

The clock tree stage now puts two BUFx2 cells ahead of each read pointer
register's clock pins, which also hangs all five bits on one leaf, and marks
the pointer nets ``dont_touch`` before any repair. The exceptions are gone.

.. list-table::
   :header-rows: 1

   * - read pointer into its first stage, shift mode
     - before
     - after
   * - hold at FF (ps)
     - -10.7, excepted
     - +16.0
   * - hold at SS (ps)
     - -0.8, excepted
     - +48.3
   * - partition cclk skew at SS, flat, these registers included (ps)
     - 13.0
     - 58.1

Two more shift-mode findings followed. Flat timing of the routed top found the
reset from ``cclk_rst_n`` 46 ps late at the far partition's lane reset
synchronizers, 189 ps of it inside the partition through two hold buffers.
Shift mode had timed the reset inputs against tclk like data, and hold repair
had padded them. They are now asynchronous in both modes (a bound and no hold
check), and the partition takes 300 ps of the top's 941 ps, against 900 ps
before. Its reset paths are 72 ps long.

A full sign-off run of the partition then found one scan enable pin 2.5 ps
short of hold in shift mode at TT and 0.1 ps at FF, where the flow repairs only
SS and FF. A hold margin of 10 ps for all of shift mode took 4,150 buffers and
59% utilization, over the 58% limit, and that build was dropped. Instead,
scan_en enters through one HB4 hold buffer behind its port buffer, which its
2 ns budget allows. The margin stays 3 ps (445 hold buffers, 57%).

The figures of the partition's final sign-off run are in the run record
"Partition and top: full sign-off runs of the routed levels".
