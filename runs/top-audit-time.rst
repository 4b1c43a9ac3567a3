Top level: timing audit time
============================

The sign-off's clocks, sdc, constrained and exceptions checks share one timing
audit, a session a mode at SS. Among other searches, the audit asks once for
the paths from each input port before the path exceptions are applied and once
after, so about 2,800 inputs take about 5,600 searches in each mode. On the
landed layout of commit f86d0de the functional session ended after 2 h 27 min,
and the shift session was stopped after 3 h 26 min, still at the PHY inputs.

Measurement
-----------

``scripts/audit_probe.tcl`` loads a layout as the audit does (the sign-off
run's ``layout/final.odb`` and ``parasitics/SS.spef``, the slow libraries, the
partition's SS view), reads a mode's constraints with the clocks propagated and
on-chip variation, and times ``find_timing_paths -path_delay min_max -from``
one input at a time. ``scripts/audit_probe_factors.tcl`` times the same search
with gated-clock checks off and with clock reconvergence pessimism removal off,
and counts the timing endpoints. Both run alone, one thread each::

    PROBE_REPORT=... PROBE_MODE=shift PROBE_ODB=build/top/so_full/layout/final.odb \
      PROBE_SPEF=build/top/so_full/parasitics/SS.spef PROBE_LIBS="..." \
      PROBE_SDC=constraints/rra_top/shift.sdc PROBE_SAMPLES=4 PROBE_GROUPS="phy phy_ch* ..." \
      openroad -no_splash -exit scripts/audit_probe.tcl

On the landed layout one search took about 1 s in the functional mode and 4 to
7 s in shift mode, whether or not a path left the input:

.. list-table::
   :header-rows: 1

   * - search from
     - func
     - shift
   * - ``phy_ch0_l0_data[0]`` to ``phy_ch6_l0_data[0]``
     - 1.08 to 1.49 s
     - 4.70 to 7.28 s, no path end
   * - ``sched_ch*_tag``
     - 1.03 to 1.41 s
     - 6.09 to 7.41 s
   * - ``l2_ch*_credit``
     - 0.92 to 1.17 s
     - 5.59 to 6.46 s
   * - ``scan_en``, ``scan_in``
     - 1.69 s
     - 4.11 to 5.49 s
   * - a search to an output port
     - 0.01 s
     - 0.02 s

The search visits every timing endpoint and every path stored there, whatever
the input. Reconvergence pessimism removal keeps paths apart by the clock path
that launched them, and it made the difference:

.. list-table::
   :header-rows: 1

   * - landed layout, ``phy_ch0_l0_data[0]`` and ``phy_ch5_l1_data[7]``
     - func
     - shift
   * - timing endpoints
     - 42,023
     - 59,139 (``SE`` of the scan flops added)
   * - search as the audit makes it
     - 0.93 and 0.99 s
     - 4.53 and 4.23 s
   * - reconvergence pessimism removal off
     - 0.28 and 0.25 s
     - 0.32 and 0.26 s

A path is dropped only when it cannot come within the largest pessimism
credit of the worst path at its vertex, and that credit grows with the launch
clock's path, so the count of paths kept depends on the arrivals and the clock
paths of the layout.

Changes and their effect
------------------------

All figures below are on the sign-off parasitics of the layout named, from a
run of ``signoff run ... --only parasitics`` on it.

.. list-table::
   :header-rows: 1

   * - layout and views
     - shift-mode search from one PHY input
   * - landed layout (f86d0de), views with functional arcs alone
     - 4.70 to 7.28 s, no path end
   * - landed layout, the new views with tclk arcs swapped in
     - 4.19 to 5.06 s, two path ends each
   * - the top rebuilt on the new views (commit c954707), tclk on the west
       edge
     - 0.79 to 1.28 s
   * - the top rebuilt with tclk beside cclk (commit 634766e), the closing
       layout
     - 0.82 to 1.19 s (func: 1.12 to 1.26 s)

The views alone did not shorten the search on the layout that they were
swapped into. The top rebuilt on them did. Its shift repair now sees the
partition pins and padded 263 hold misses there (worst -99.6 ps) that the
landed layout kept. Which of the rebuilt layout's differences shortened the
search was not found. Moving tclk beside cclk, done for the same reason,
changed the search time no further, but it cut the top's hold buffers from
19,062 to 17,403 and raised the functional setup slack of the flow's final
report from +7.65 ps to +20.58 ps, and it was kept. Its commit message gave the
landed layout as the comparison, which credits it with the gain that the
rebuild on the new views had already made.

Closing run
-----------

In the closing run (commit 3d5df0a, ``-j 6``, patience 4) the functional audit
session ran from 23:55 to about 02:02 and the shift session from 23:59 to
about 01:59, side by side, about 2 h 5 min each, after the timed sessions of
both modes. The clocks, sdc, constrained and exceptions checks passed, all
four for the first time on the top, and the whole run took 3 h 1 min. The
four audit rows left the open items before the run. The run's record check
failed only because the audit's four figures had not been recorded before
(open item ``rra_top:record``).
