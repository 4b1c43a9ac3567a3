Top: full sign-off run on the dense M7 to M9 grid
=================================================

``signoff run signoff/rra_top.toml -j 6 --record`` ran in full on the top that
``make top-gds`` builds at commit f86d0de: M7, M8 and M9 every 5.4 um (M8 and
M9 at 2 um) and the bump map a quarter pitch west (run record "Top level:
routing to GDS"). The partition entered as the signed-off layout and views of
the run record "Partition and top: full sign-off runs of the routed levels".
The run wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   OPEN  size         1 of 2 items passed, 56 s
           fail cells: 74507 cells (at most 48000), buffers and ties aside; 32000 planned
   PASS  rtl          6 of 6 items passed, 642 s
   PASS  gatesim      24 of 24 items passed, 758 s
   PASS  lvs          7 of 7 items passed, 2079 s
   PASS  slack        42 of 42 items passed, 2669 s
   FAIL  ir           2 of 3 items passed, 2911 s
           fail pending/*: nothing fails under the pending row rra_top:ir: remove the row
   PASS  mutants      3 of 3 items passed, 3004 s
   PASS  drc          3 of 3 items passed, 3693 s
           note: the deck ran on 250 of the die's 1248 windows; --seed draws others
   OPEN  clocks       0 of 1 items passed, 15303 s
           error run: openroad exited with -15: no output; see .../timing/shift/SS/audit.log
   PASS  routing      6 of 6 items passed, 15946 s
   SIGNOFF FAIL rra_top (not signed off): 23 passed; failed: ir; open: size, clocks, sdc,
     constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

The static drop now meets its limit, with 1.52% on VDD at the SRAM of channel
0 (41.7 um, 137.0 um) and 1.96% on VSS at the last SRAM of channel 7, against
2.0%. The ir check failed only on its open row, which is removed. With the
partition's 0.26% and 0.24%, ``make ir-sum`` gives 1.77% and 2.20% against
2.5%. Power on the workload is 408 mW.

With the partitions as their timing views, the worst setup slack is +24.7 ps at
SS and the worst hold +9.9 ps at FF in the functional mode. Shift mode has
+383 ps and +9.9 ps. DRC, LVS, routing, electrical, crossings, gate-level runs,
mutants (28 of 30 and 16 of 20, the same survivors as in the run record
"Testbench against the surviving mutants") and levels passed, as did the rest
but the four below.

Timing audit
------------

The clocks, sdc, constrained and exceptions checks share one audit session a
mode at SS, each of which traces every port's paths alone, before and after
the exceptions. The functional session ended after 2 h 27 min. The shift
session was past the scan and L2 ports after 15 minutes, then wrote nothing
more while it traced the PHY inputs, and was stopped after 3 h 26 min, so that
the run could end within the working session. Without it, none of the four
checks gives a result for either mode, and all four stay open.

A separate timing session on the same layout and shift constraints measured
2.7 to 3.3 s for ``find_timing_paths -from`` on each of three PHY inputs, each
with no path end, and under 10 ms for each L2 output. The audit session, on
one thread, spent over 3 h on the 2,576 PHY inputs of its first pass without
finishing them. With both passes it would need an estimated 7 h.

The PHY inputs have no path end in shift mode because the partition's timing
views are written from its functional constraints and carry arcs only for cclk,
rclk0, rclk1 and ring_clk, which shift mode holds low. For the same reason,
sign-off at the top sees no shift-mode path through a partition pin, the scan
chains' links between the top and the partitions included. Flat timing (run
record "Own checks on the routed levels") times those paths from both netlists,
but reads their port budgets against a mean clock arrival that takes in the
partitions' registers, and leaves them unjudged. It shows hold misses from
scan_in, scan_en and cclk_rst_n into partition registers, down to -29.2 ps at
SS (23 ends) and -18.7 ps at FF (56 ends). Those paths therefore stay
unchecked. Views with tclk arcs, written from the partition's shift
constraints, would let sign-off time them.

Size
----

The synthesized top has 74,507 cells, buffers and ties aside, against 48,000.
Its 17,000 registers come with about 17,000 enable multiplexers and 19,700
inverters. A trial synthesis that turns the register enables into clock gates
gave 57,668 cells with 2,890 gates, still over the limit, and was not taken
into the flow.
