Channel partition: synchronizer stages on the scan chains
=========================================================

The floorplan check of the placed partition failed on the order of the
synchronizer stages. Chains were cut into equal lengths after a sort by
location, and the stitching only made sure that no chain ended on a first
stage. A first stage could therefore drive an unrelated flop in shift mode,
and two links were found:

.. code-block:: text

   FAIL  channel synchronizer stage order: 1 of 29 first stages followed by their second stage:
         u_ring_node.g_channel.u_link_core.u_ack_sync.stage1$_DFF_P_ is followed by
         u_ring_node.g_channel.u_link_lane1.u_ack_sync.stage2$_DFF_P_; ...

``flow/channel/scan_stitch.tcl`` now pairs each scanned first stage of an
``rra_sync`` with its second stage, by instance and bit, and puts the second
stage on the chain right behind the first, whatever their places. A first stage
without a scanned partner stops the run. It did so twice while the pairing was
written, once on a reset synchronizer's stage, which is not a scan flop and is
now skipped, and once on the tracker's lane reset synchronizer below. Synthesis
can give the two stages of one synchronizer unlike suffixes
(``u_tracker.u_lane_reset_sync`` has ``stage1$_SDFF_PP1_`` beside
``stage2$_DFF_P_``), so the pairing ignores the suffix. The chains are then cut
at the nearest of eight equal shares, one flop later where a cut would fall
inside a pair.

The sort by location was also mended. It ordered the flops of a domain by
their place along the row first and by band second, and a chain therefore ran
up and down the partition column by column. It now runs band by band in a
serpentine, as intended.

``make place`` followed by ``make check-floorplan LEVEL=channel`` gave:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - first stages followed by their second stage
     - 1 of 29
     - 29 of 29
   * - chain lengths
     - 999 (seven chains), 997
     - 998, 999, 999, 999, 998, 999, 999, 999
   * - lockup latches
     - 3
     - 3
   * - floorplan check
     - 13 passed, 1 failed
     - 14 passed
   * - worst setup slack after detailed placement
     - +108 ps
     - +139 ps
   * - worst hold slack (ideal clocks)
     - +11.7 ps
     - +11.8 ps
   * - cell area, utilization
     - 3,878 um2, 53%
     - 3,936 um2, 53%

The figures after the change also include a change of the tag tracker's RTL
that landed in between (15,528 cells after synthesis against 15,472), so the
gain in slack cannot be put down to the chain order alone. The run repeated
at eight threads with the same placed DEF, byte for byte, in two folders.
