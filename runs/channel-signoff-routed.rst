Channel partition: first full sign-off of the routed layout
===========================================================

``make signoff-channel`` runs ``signoff run signoff/rra_channel.toml`` on
``build/channel/final.def`` and ``final.gds`` in both modes, alone on the
machine and on four cores. The first run found two faults of the flow, and
the second ran on the layout with both mended. A third run on the same layout
wrote the partition's figures to ``runs/signoff.csv`` (``--record``).

First run
---------

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 727 s
           fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1],
                scan_in[2], scan_in[3], scan_in[4] and 4 more
   FAIL  slack        36 of 39 items passed, 728 s
           fail hold/shift/SS: -0.052978 ns (at least 0), scan_in[1] to u_capture_l0.g_store[3].value[97]$_DFF_P_/SI;
                21 of 24179 endpoints miss, by 0.3607 ns in all
           fail hold/shift/TT: -0.042016 ns (at least 0), ...; 22 of 24159 endpoints miss, by 0.3353 ns in all
           fail hold/shift/FF: -0.034913 ns (at least 0), ...; 30 of 24159 endpoints miss, by 0.3581 ns in all
   FAIL  gatesim      0 of 24 items passed, 2222 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 1 errors in test workload,
                after: 2894.800 ns BENCH ERROR 1 ring responses came without a request; ...

Every other check that ran passed (lock, placement, size, structure, design,
grid, lvs, crossings, rtl, parasitics, corners, routing, equiv, coverage,
bench, power, clocks, exceptions, constrained, sdc, ir and drc). The run was
stopped in mutants, after 37 minutes, so that the second could start.
Because the shift constraints were edited while it was reading them, its
shift-mode timing at TT and FF already had the Gray pointer exceptions below,
and that at SS did not.

The scan inputs had no port buffer. They are under case analysis in the
functional constraints, so the placement stage's port buffering leaves them
out, and they were missing from the list of ports that get their buffer by
hand. The ninth port was tclk. Its buffer was placed by hand, and setup repair
then removed it as a buffer that timing did not need. The placement stage now
buffers the eight scan inputs as well and marks each hand-placed port buffer
``dont_touch``, which keeps all 15.

Hold in shift mode had not been repaired, since each stage read only the
functional constraints. In shift mode tclk reaches each register through the
tree of its domain. These insertions differ by up to 75 ps (ring_clk 152 ps,
rclk 223 to 227 ps), and the ports count from the mean arrival of all of them.
Sign-off named the scan inputs, and the flow's timing of the same layout found
misses at the PHY inputs, the reset inputs and the functional crossings between
domains too. A stage after the functional repair on the global routes now reads
the shift constraints and repairs hold alone (781 buffers). The Gray pointer
paths are excepted from hold in shift mode, with their reason in the
constraints, so that they get no buffers. The flow's timing of the routed
layout found 195 ends short in shift mode before the stage and none after it.

Second run
----------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  lvs          7 of 7 items passed, 141 s
   PASS  placement    4 of 4 items passed, 147 s
   PASS  grid         7 of 7 items passed, 186 s
   PASS  routing      6 of 6 items passed, 266 s
   PASS  parasitics   3 of 3 items passed, 402 s
   PASS  electrical   13 of 13 items passed, 402 s
   PASS  corners      11 of 11 items passed, 402 s
   PASS  slack        39 of 39 items passed, 404 s
   PASS  equiv        5 of 5 items passed, 414 s
   PASS  crossings    14 of 14 items passed, 428 s
   PASS  bench        19 of 19 items passed, 1095 s
   PASS  rtl          5 of 5 items passed, 1106 s
   PASS  coverage     3 of 3 items passed, 1147 s
   PASS  exceptions   3 of 3 items passed, 1501 s
   PASS  constrained  19 of 19 items passed, 1502 s
   PASS  clocks       19 of 19 items passed, 1502 s
   PASS  sdc          24 of 24 items passed, 1503 s
   PASS  power        7 of 7 items passed, 1542 s
   PASS  ir           2 of 2 items passed, 1700 s
   PASS  drc          3 of 3 items passed, 2106 s
   FAIL  gatesim      0 of 24 items passed, 2171 s
   FAIL  mutants      1 of 2 items passed, 2447 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rra_channel: run once with --record, and commit it
   SIGNOFF FAIL rra_channel (not signed off): 24 passed; failed: mutants, gatesim, record; not applicable:
           frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup, func, SS (register to register)
     - +117 ps
     - +140 ps
   * - setup at the burst outputs, func, SS
     - +128 ps
     - +128 ps
   * - hold, func, FF
     - +0.04 ps
     - +1.1 ps
   * - hold, shift, SS
     - -53 ps (21 ends)
     - +15.6 ps
   * - hold, shift, FF
     - -35 ps (30 ends)
     - +1.1 ps
   * - removal, shift, FF (``cclk_rst_n``)
     - not read
     - +17 ps
   * - ports without a buffer
     - 9
     - 0
   * - port skew at SS, func (cclk, rclk0, rclk1)
     - not read
     - 6.5, 3.5, 2.4 ps
   * - clock slew at the registers, TT
     - not read
     - 26.6 ps (limit 60)
   * - static IR drop, VDD and VSS
     - not read
     - 0.25% and 0.38% (limit 0.5%)
   * - power, workload at TT
     - not read
     - 11.71 mW
   * - cell area, utilization
     - 4,152 um2, 56%
     - 4,214 um2, 57%

The floorplan check passed on the routed DEF of the second layout (57.0% of
58%, eight chains traced, 29 of 29 synchronizer pairs kept). The IR figures
feed the partition over its own M6 pins, so they are its share of the drop
alone.

What failed or was not checked
------------------------------

The second run took 41 minutes. Every check of the layout, the timing and the
decks passed. The deck ran on 36 of the die's 81 windows of 10 um, and 17,158
markers in 13 rules that stock blocks also break were not judged. DRC found
nothing beyond them, and the GDS holds every cell, wire, via and pin of the
database.

Three checks failed, none of them in the layout:

- In gatesim, all 12 runs end with ``BENCH ERROR 1 ring responses came without
  a request``, on the synthesized netlist as on the routed one and from each
  start state, while the same runs pass on the RTL. The fault therefore lies
  between the testbench and the netlists, not in routing.
- The mutant check caught 25 of 30 (83.3%, at least 85%), with survivors in the
  configuration link's reset value of ``status``, the elastic buffer's
  ``write_open`` condition, the lane join's ``join_open``, the ring node's
  ``op_write`` and the tracker's ``head_early`` compare.
- The record check failed because ``runs/signoff.csv`` held no figures of the
  partition. The third run (43 minutes, ``--record``) wrote 19 of them and
  repeated all other verdicts, with mutants now open on the project's list:

  .. code-block:: text

     N/A   record       19 figures were written to runs/signoff.csv, not compared
     SIGNOFF FAIL rra_channel (not signed off): 24 passed; failed: gatesim; open: mutants; not applicable:
             frozen, macros, antenna, rebuilt, levels, goals, faults, record

Hold at FF stands at +1.1 ps. Flat timing at the top is known to read hold
inside a block a few ps worse than the block alone, and the partition's
nearest paths, most of them scan inputs between neighbouring flops, may show
up there. The shift-mode exceptions on the Gray pointer paths rest on the
claim that scan_en is high while the chains shift, which the constraints do
not hold and no testbench assertion covers yet. The early sign-off and the
floorplan check on the placed layout passed again after the change to the
port buffers, and the placed netlist stayed equivalent to the RTL (16 s).
