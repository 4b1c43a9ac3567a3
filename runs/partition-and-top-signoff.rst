Partition and top: full sign-off runs of the routed levels
==========================================================

``signoff run`` ran in full on both routed levels in both modes, side by side
on four cores each, the partition with ``--record``, which wrote its figures
to ``runs/signoff.csv``. The layouts are those that ``make top-gds`` builds at
the commit that added this record. The top's power grid was the one with M5
and M6 every 5.4 um (run record "Top level: routing to GDS").

Partition
---------

.. code-block:: text

   PASS  crossings    14 of 14 items passed, 350 s
   PASS  routing      6 of 6 items passed, 386 s
   PASS  slack        36 of 36 items passed, 474 s
   PASS  ir           2 of 2 items passed, 1103 s
   PASS  drc          3 of 3 items passed, 1276 s
   PASS  gatesim      24 of 24 items passed, 1424 s
   PASS  mutants      2 of 2 items passed, 1497 s
   SIGNOFF PASS rra_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup slack is +106 ps at SS and hold +0.6 ps at FF, in both modes. The static
drop is 0.26% with ideal supplies at the M6 pins, and power is 11.5 mW on the
workload. Every other check passed, and the record check was not applicable
in a recording run. The mutant check caught 28 of 30 and 20 of 20.

Top
---

.. code-block:: text

   OPEN  size         1 of 2 items passed, 72 s
           fail cells: 74286 cells (at most 48000), buffers and ties aside; 32000 planned
   PASS  crossings    10 of 10 items passed, 715 s
   PASS  gatesim      24 of 24 items passed, 807 s
   PASS  lvs          7 of 7 items passed, 943 s
   PASS  power        21 of 21 items passed, 2068 s
   FAIL  ir           0 of 2 items passed, 2806 s
           fail drop/VDD: 4.413 % (at most 2), 30.9 mV at u_buffer_ch5.u_sram1.u_macro (397.553, 137.04)
           fail drop/VSS: 4.6894 % (at most 2), 32.8 mV at u_buffer_ch0.u_sram0.u_macro (5.26, 137.04)
   PASS  electrical   13 of 13 items passed, 3100 s
   PASS  slack        42 of 42 items passed, 3104 s
   PASS  macros       11 of 11 items passed, 3276 s

The top's run passed lock, design, structure, bench, equivalence, placement,
coverage, the RTL comparison, crossings, gate-level runs, LVS, grid, power,
parasitics, electrical, slack, corners, macros, mutants (28 of 30 and 16 of
20), DRC, routing, levels and goals, and wrote its figures to
``runs/signoff.csv``. Worst slack with the partitions as their timing views is
+15 ps of setup at SS and +9.9 ps of hold at FF. Shift mode has +396 ps and
+9.9 ps. The routing check does not count the router's 170 markers at the
notch. The IR check draws 407 mW on the workload, 343 mW of it in macros,
with the partitions at the power of their own runs and the SRAMs at their
Liberty power plus the 2.0 mW each that the specification adds.

.. code-block:: text

   PASS  mutants      3 of 3 items passed, 6609 s
   PASS  drc          3 of 3 items passed, 6973 s
   PASS  routing      6 of 6 items passed, 7433 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL rra_top (not signed off): 23 passed; failed: ir, clocks, sdc, constrained, exceptions;
     open: size; not applicable: frozen, antenna, rebuilt, faults, record

It is open on the synthesized size and fails the static drop, both listed
among the open items. The clocks, sdc, constrained and exceptions checks share
one timing audit session at SS, which had not finished after 60 minutes, three
times its time-out, and was stopped. Those four checks therefore have no
result. The configuration now allows ten times the time-out, and those four
checks are run again separately.

An earlier run on the layout before the last power grid change and the
listed crossings failed on the crossings configuration (the partitions'
reset pins are no flip-flops, and a scan output entry matched nothing), on the
two unread ring input bits, on a pending row for the top's hold, which nothing
failed under any more, and on the drop of 10.2%. It was stopped once the
layout changed under it.

A run of the ir check alone on a layout with M7, M8 and M9 every 5.4 um (M8 and
M9 at their widest, 2 um) measured 1.51% on VDD and 2.39% on VSS, worst at the
west end SRAM, 45 um from the nearest VSS bump. That layout is not the one
signed off here.

The full run on the layout that followed, with M7 to M9 every 5.4 um and the
bump map a quarter pitch west, is in the run record "Top: full sign-off run on
the dense M7 to M9 grid".
