Channel partition: equivalence with the RTL
===========================================

The first comparison of the synthesized netlist with the RTL ended with no
answer after 1,200 s. The checker's diagnosis asked for the resets, and
with ``cclk_rst_n``, ``phy_rst_n`` and ``ring_rst_n`` held low for eight
cycles (``scan_mode`` low with them, since it holds every reset synchronizer
released) it still ended without an answer after 600 s. It named 264 points
that differed once registers were paired, all behind the lane join (such as
the data pin of ``u_join.join_valid``), and found no run that reached them.
The checker's lines are kept with the tool notes in ``tools/``.

The lane join reads the elastic buffers. The reference writer's findings name
six sources of x, among them ``u_buffer_l0.read_data``,
``u_buffer_l1.read_data`` and the capture units' ``read_valid``. A read of the
10-entry buffer and of the 6-entry valid line with an index past the end gives
x in the RTL. The job required the netlist to match every value that such an
x may take, which no netlist can. The recipe now lets an x of the reference
take any value where the findings name one, and prints those findings. That no
index passes the end is not proved here and is left to the testbench.

With that change the proofs took seconds, with the resets named (17 s) and
without them (16 s). The jobs name no reset, since the claim then holds from
any power-up state of the netlist, which is the stronger one.

.. list-table::
   :header-rows: 1

   * - netlist
     - target
     - held
     - result
     - wall time
   * - synthesized
     - ``make equiv-channel``
     - nothing
     - equivalent (exit 0)
     - 16 s
   * - after global placement (scan flops, chains open)
     - ``make equiv-channel-global``
     - ``scan_en`` at 0, ``scan_out`` removed
     - equivalent (exit 0)
     - 15 s
   * - after detailed placement (chains stitched, port buffers, repair)
     - ``make equiv-channel-placed``
     - ``scan_en`` at 0, ``scan_out`` removed
     - equivalent (exit 0)
     - 16 s
   * - after detailed placement, one ``AND2x2`` changed to ``OR2x2``
     - the placed job run by hand
     - ``scan_en`` at 0, ``scan_out`` removed
     - not equivalent (exit 1), ``burst_status[0]`` differs
     - 3 min 54 s
   * - synthesized, resets named, every x matched
     - by hand
     - resets low for 8 cycles
     - no answer after 600 s (exit 2)
     - 600 s

The last row but one shows the recipe failing on a bad netlist. The netlists
after placement come from ``flow/channel/equiv_netlist.tcl``, which removes
the scan output ports and leaves out the taps. The scan chains, the lockup
latches and whatever scan output the netlist drives are not compared, and the
floorplan check judges the chains instead. Clock gates and muxes are compared
as cells, and since several clocks are compared at once, glitches on clocks
and resets are not looked for.

What was not run: a comparison of the netlist after the clock tree, and the
register-by-register comparison that the ``equiv`` check of sign-off makes.
