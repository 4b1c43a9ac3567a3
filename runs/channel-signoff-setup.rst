Channel partition: crossings, early sign-off and the CI flow
============================================================

Crossings
---------

Sign-off's crossing check searches the final netlist, which does not exist yet.
It was run on the placed and on the clock tree layouts instead, through a
configuration under ``build/channel`` that includes the committed limits and
function files and a copy of the layout file without its ``[files]`` table, and
points ``files.def`` at those DEFs (``--only crossings``, 66 to 84 s each). The
first run listed 3,336 crossings with no entry and drafted 21 entries.
``signoff/rra_channel.layout.toml`` now holds ten, each with its reason.

.. list-table::
   :header-rows: 1

   * - scheme
     - from
     - what qualifies it
   * - other
     - any flop, to ``scan_out`` only
     - the scan outputs carry nothing in the functional mode
   * - synchroniser
     - ``write_gray`` and ``read_gray`` of both elastic buffers
     - Gray code, cyclic at depth 10
   * - synchroniser
     - ``write_open`` of both elastic buffers
     - a level set after the write pointers are reset
   * - synchroniser
     - ``req`` and ``ack`` of the three configuration links
     - four-phase levels
   * - qualified
     - ``held_write``, ``held_config``, ``held_clear`` of the links
     - taken on the synchronized ``req`` while ``ack`` is low
   * - qualified
     - ``answer_valid``, ``answer_config``, ``answer_status`` of the links
     - taken on ``done``, from the synchronized ``ack``
   * - qualified
     - buffer entries ``g_entry[*].value`` of both lanes
     - read behind the synchronized Gray write pointer
   * - reset
     - ``cclk_rst_n``, ``phy_rst_n``, ``ring_rst_n``
     - released through ``rra_reset_sync`` in each domain

The scan output entry has to come first. Placed after the buffer entries, the
chains that end on a buffer entry were judged as qualified data and failed:

.. code-block:: text

   fail qualified/u_buffer_l0.g_entry[*].value: scan_out[1] takes u_buffer_l0.g_entry[*].value with no
        select, enable or clock gate that follows from a listed synchroniser out of rclk0

With the entries in this order the check passed, 14 of 14 items, on the
placed layout and on the layout after the clock tree. The scan output entry
is of the scheme other and is printed as not verified. The check judges
structure only. Gray coding, pulse widths and the stability of held data are
left to the testbench. The lane reset also reaches the tag tracker through an
``rra_sync`` (``u_tracker.u_lane_reset_sync``), but it comes from the reset
synchronizer of the core domain and is therefore no crossing.

Early sign-off
--------------

``make early-channel`` (``signoff run signoff/rra_channel.toml --early
build/channel/placed.def``) ran with the committed configuration and
``designs/rra_channel.json``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 5 s
   PASS  exceptions   3 of 3 items passed, 126 s
   PASS  constrained  19 of 19 items passed, 126 s
   PASS  sdc          24 of 24 items passed, 127 s
   figures: timed_endpoints=40907 exceptions=30 excepted_endpoints=858 max_delays_ns=1.4
   SIGNOFF PARTIAL rra_channel (not signed off): 5 passed; ...

The same run on the layout after the clock tree gave the same result. It
notes that the design description's ``flow.sdc`` names the shift mode's SDC,
which the main mode does not list. That file is not part of the flow and was
left as it is.

CI flow
-------

``make ci-channel`` runs synthesis, the floorplan, the scan swap and global
placement (which stop on a constraint that matches nothing, an unconstrained
endpoint, an unconnected supply pin or an illegal macro), the proof of the
globally placed netlist against the RTL, stitching and detailed placement, the
floorplan check and the early sign-off. From an empty build folder at eight
threads, with other jobs on the machine, the times of its outputs gave:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis
     - 6 s
   * - floorplan, scan swap, global placement
     - 9 s
   * - stitching, detailed placement
     - 6 s
   * - equivalence (netlist, reference, proof)
     - 16 s
   * - floorplan check
     - 5 s
   * - early sign-off
     - 2 min 8 s
   * - all of ``make ci-channel``
     - 2 min 50 s

Every step passed, and ``make`` ended with status 0. The early sign-off takes
most of the time.
