Channel partition: first synthesis and elastic buffer depth
===========================================================

The first synthesis of ``rra_channel`` ran ``make synth-channel`` with the
slow-corner LVT and SLVT libraries and the functional constraints, at three
elastic buffer depths. Cells are counted as synthesis reports them, with the
reset synchronizer stages (14 set/reset flops) among the registers.

.. list-table::
   :header-rows: 1

   * - ``EB_DEPTH``
     - cells
     - registers
     - area (um2)
     - placed cells
     - scan flops
   * - 8
     - 14,604
     - 7,448
     - 2,995.8
     - 15,714
     - 7,434
   * - 10
     - 15,472
     - 8,004
     - 3,216.6
     - 16,814
     - 7,990
   * - 12
     - 16,083
     - 8,540
     - 3,390.5
     - not placed
     - 8,526

Each entry of a lane's buffer adds about 134 flops (128 data bits, two EDC
flags and the stamp), so one step of depth costs about 270 flops and 440
cells for the partition. All three depths stay far below the planned 22,000
placed cells. The size follows the register count of the RTL, and the estimate
of the plan should be corrected to about 17,000 placed cells before the clock
tree.

Depth 12, which would come nearest the estimate, failed at scan stitching:

.. code-block:: text

   scan: rclk0 has 3289 flops
   scan: cclk has 1795 flops
   scan: rclk1 has 3289 flops
   Error: scan_stitch.tcl, 65 8526 scan flops need more than 8 chains of 1000

Eight chains of at most 1,000 flops hold 8,000 flops, and depth 11 would need
about 8,260. Depth 10 is therefore the deepest that fits, with 7,990 scan flops
in chains of 999, 999, ... and 997, and it is the depth nearest the estimate.
It leaves room for only 10 more flops, and any growth of the RTL makes depth 9
(about 7,720 flops) the choice. Depth 10 is not a power of two, and the elastic
buffer's RTL already uses a cyclic Gray code for it. The layout runs below
passed ``CHANNEL_PARAMETERS=EB_DEPTH=10`` to make while the RTL default was
still 8. The default has been 10 since.

SLVT cells were 5.6% of the cells at depth 8 after synthesis and about 1% after
placement, far inside the 35% limit.

Outline
-------

The rule of the plan, 1.25 times the synthesized area over 0.58, gives
6,937 um2 at depth 10. A first placement in that core (85.05 by 83.70 um) read
57% utilization, because the scan swap alone turns 0.292 um2 flops into
0.365 um2 ones and adds 583 um2. The outline was then set to 85.05 by 89.10 um
(330 rows, core 83.97 by 88.02 um, 7,391 um2), where placement reads 53% and
the clock tree and hold repair have about five points before the 58% limit.
The partition then stands at a 95 um pitch with a 10 um channel, as planned,
and is 11 um lower than the plan's 100 um example.

What was not run: synthesis at depths 9 and 11, and equivalence at depth 8.
