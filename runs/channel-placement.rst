Channel partition: placement at depth 10
========================================

``make place views picture-channel CHANNEL_PARAMETERS=EB_DEPTH=10`` ran the
partition's stages in the place-and-route tool: floorplan (outline, pins
by interface, taps every 25 um, grid on M1, M2, M5 and M6 with pins on M6),
scan swap, timing-driven global placement, chains stitched by location, port
buffers, electrical repair, setup repair on placed wires and detailed
placement. Clocks are ideal, parasitics are estimated from placement, and
timing is at SS with the 5% derates and the setup uncertainty of the SDC.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 85.05 x 89.10 um, 7,391 um2 core
   * - placed cells (without taps), taps
     - 16,814, 1,144
   * - cell area, utilization
     - 3,878 um2, 53%
   * - worst setup slack, cclk
     - +108 ps (``burst_data[60]`` output, 650 ps budget)
   * - worst setup slack, rclk0 and rclk1
     - +219 ps and +204 ps (``u_capture_l*.partial_lower``)
   * - total negative slack
     - 0
   * - worst hold slack (ideal clocks)
     - +11.7 ps
   * - global placement overflow
     - 0.099
   * - scan chains
     - 8, of 999 flops (the last 997), 3 DLLx1 lockup latches
   * - routing, DRC
     - not run (routing belongs to the next stage)

The worst core path is the output register to ``burst_data`` under its 650 ps
output budget, which means that no path is long because of the RTL at this
stage. The crossing bounds are met with room. The Gray pointer buses reach
their first synchronizer stage in at most 154 ps against 500 ps, and the resets
in at most 162 ps against 900 ps.

Early sign-off
--------------

``signoff run ... --early build/channel/placed.def`` gave SIGNOFF PARTIAL with
lock, placement (taps), exceptions, constrained and sdc passing. The first
attempt failed ``sdc`` on every port, because the partition's configuration had
no ``[[timing.port]]`` entries for the budgets that the SDC sets. They were
added to ``signoff/rra_channel.layout.toml``. The run used a design description
written under ``build/channel/so_cfg``, since ``designs/rra_channel.json`` does
not exist yet, and it must be repeated with the committed one.

Port budgets
------------

Budgets count from the mean clock arrival at the partition's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - derivation
   * - ``phy_l*`` inputs
     - 430 ps after rclk
     - the top's 400 ps, plus 30 ps for the port buffer in the strip below the
       partition and the wire to the pin, against the same kind of buffer on
       rclk
   * - ``sched_tag*`` inputs
     - 500 ps after cclk
     - the tag pipe's last register at the top, with its wire of up to about
       170 um, takes about half a cycle, and the partition keeps 411 ps to its
       first register
   * - ``burst_*`` outputs
     - 650 ps
     - the partition's output register sits at the north edge and needs about
       150 ps to the pin, the top keeps 650 ps for the hop to the aligner's
       input register, and a longer hop gets a repeater stage in the RTL
   * - ``ring_*``
     - 2.0 ns in and out, ring_clk
     - the top's ring budget, since nodes pass frames register to register
   * - ``scan_out`` (func)
     - 470 ps after cclk
     - not functional, and half a cycle keeps the path short
   * - all data ports (shift)
     - 2.0 ns in and out, tclk
     - the ring's share of the 5 ns shift clock

Checks of the flow
------------------

The stages stop on a constraint that matches nothing, on an unconstrained
endpoint and on an unconnected supply pin. Each was seen to fail once on a
bad input: an SDC with a misspelt port (``port 'sched_tags_typo' not found``),
one cell's VDD pin disconnected (``1 supply pins are unconnected``), and scan
flops whose scan input was still open (unconstrained ``SI`` endpoints, which
led to the scan input looping to its own output until stitching). The macro
check has no macro to judge in this partition and was not seen to fail.

Equivalence
-----------

``make equiv-channel CHANNEL_PARAMETERS=EB_DEPTH=10`` compared the synthesized
netlist with the RTL under free registers and ended with no answer after
1,200 s on four threads, which counts as a failure (the checker's lines are
kept under ``tools/excerpts``). Nine points stayed open. The next attempt names
the three resets in the job and pairs registers by name, which synthesis keeps.
The placed netlist (with scan) has not been compared yet.
