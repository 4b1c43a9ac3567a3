Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - channel, first synthesis, ``EB_DEPTH`` 8
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 2,996
   * - channel, ``EB_DEPTH`` 12 (channel-first-synthesis)
     - failed at scan stitching, 8,526 flops
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,391
   * - channel, ``EB_DEPTH`` 8, 85.05 x 99.90 um
     - detailed placement
     - +99
     - 0
     - +11.5
     - 0.10
     - not routed
     - 3,628
   * - channel, ``EB_DEPTH`` 10, 85.05 x 83.70 um
     - detailed placement, 57% utilization
     - +109
     - 0
     - +11.7
     - 0.10
     - not routed
     - 3,894
   * - channel, ``EB_DEPTH`` 10, 85.05 x 89.10 um (channel-placement)
     - detailed placement, 53% utilization
     - +108
     - 0
     - +11.7
     - 0.10
     - not routed
     - 3,878
   * - channel, ``EB_DEPTH`` 10, equivalence of the synthesized netlist
     - no answer after 1,200 s (exit 2), counted as failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
