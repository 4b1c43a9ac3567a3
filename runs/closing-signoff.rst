Closing sign-off run
====================

One ``make signoff THREADS=8`` ran from a clean checkout of commit 331c8ce in an
empty build folder, from 08:28 to 12:00 on 2026-12-21 (211 min 55 s), with no
other run on the machine. It built both levels from the sources, ran the
partition's sign-off beside the top's build, then the top's sign-off, then the
own checks. Both levels ended in SIGNOFF PASS and every own check passed. The
partition's ``final.def`` and the top's came out byte for byte as in the
earlier clean-checkout run at commit 3d5df0a (below) and in the cached build
(sha256 d5f84cc2... and e6a308df...). The RTL is that of commit 3bbb4fe; the
testbench is that of commit 9ccf732.

Summary of make
---------------

``build/signoff.log`` of the run::

    channel-build    PASS
    top-build        PASS
    channel-run      PASS
    channel          PASS
    top-run          PASS
    top              PASS
    flat-timing      PASS
    gray-spread      PASS
    layout-checks    PASS
    floorplan        PASS
    scan-sim         PASS
    xcheck           PASS

.. list-table::
   :header-rows: 1

   * - step
     - started
     - ended
   * - the partition from synthesis to its views and GDS
     - 08:28:12
     - 08:29:48
   * - the top from synthesis to GDS, on the partition's views
     - 08:29:48
     - 08:34:15
   * - the partition's sign-off, four cores, beside the top's build
     - 08:29:52
     - 08:54:20
   * - the top's sign-off, eight cores (its two timing audit sessions
       09:29 to 11:36)
     - 08:54:20
     - 11:47:44
   * - own checks (flat timing, Gray spread, layout checks, floorplan, scan
       simulation, four-state check)
     - 11:47:44
     - 12:00:07

The times come from the start and end stamps of the make call and the dates
of the step logs in the build folder.

Partition
---------

``signoff run signoff/rra_channel.toml --out build/channel/so_full -j 4``::

    SIGNOFF PASS rra_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 1470 s
    PASS  record       21 of 21 items passed, 0 s

The lock check finds no locked copy of the limits beside a clean checkout and
is not applicable there; in the working tree it compares them (2 of 2 items
in the release run). The figures below are read from the run's
``report.json``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS, TT, FF
     - +106.5, +157.6, +186.2 ps
   * - setup slack, shift SS, TT, FF (tclk, 5 ns)
     - +2,049.7, +2,234.0, +2,253.7 ps
   * - hold slack, func and shift, SS, TT, FF
     - +15.0, +6.5, +0.6 ps
   * - static IR drop, VDD and VSS
     - 0.255% (1.79 mV) and 0.243% (limit 0.5%)
   * - die area
     - 7,578 um2 (goal at most 7,600)
   * - logic cells, placed cells
     - 15,513, 20,053
   * - mutants caught, control mutants
     - 28 of 30, 20 of 20
   * - lines and branches covered
     - 99.0%, 98.8%
   * - power on the workload (TT)
     - 11.5 mW

Top
---

``signoff run signoff/rra_top.toml --out build/top/so_full -j 8``::

    SIGNOFF PASS rra_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  mutants      3 of 3 items passed, 1651 s
    PASS  exceptions   3 of 3 items passed, 9135 s
    PASS  clocks       13 of 13 items passed, 9136 s
    PASS  sdc          38 of 38 items passed, 9153 s
    PASS  constrained  19 of 19 items passed, 9158 s
    PASS  record       21 of 21 items passed, 0 s

The run took 173 min 24 s. Its record check compared all 21 figures with
``runs/signoff.csv``, the timing audit's four among them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS, TT, FF
     - +32.6, +157.3, +224.9 ps
   * - setup slack, shift SS, TT, FF (tclk, 5 ns)
     - +336.9, +479.5, +559.9 ps (``cclk_rst_n`` to the partition pin)
   * - hold slack, func and shift, SS, TT, FF
     - +24.2, +16.1, +9.9 ps
   * - partition pins in shift mode, worst hold (scan links)
     - +85.3 ps at SS, +32.0 ps at FF (``u_ch4/scan_in[0]``), from the
       run's shift-mode slack tables
   * - static IR drop, VDD and VSS
     - 1.80% and 1.96% (limit 2.0%)
   * - die area
     - 122,203 um2 (goal at most 122,300)
   * - synthesized cells, buffers and ties aside
     - 74,431 (at most 225,000)
   * - placed cells
     - 127,836
   * - DRC
     - no marker beyond stock-block rules on the deck's windows
   * - LVS, routing
     - clean, with 0 of 135,174 signal nets open and 0 shorts
   * - mutants caught, control mutants
     - 28 of 30, 20 of 20
   * - lines and branches covered
     - 99.4%, 99.2%
   * - timed endpoints, exceptions, excepted endpoints
     - 101,017, 17, 506
   * - power on the workload (TT)
     - 406.9 mW

The mutants that survive are 16 and 23 at the top and 3 and 15 in the
partition, all four in the draw of all mutants and the same as in the release
runs; the four control mutants that survived the top's release run are caught.
The run record "Testbench against the surviving mutants" gives the argument
for each survivor, which is read from the RTL and not proved.

Notes of the reports
--------------------

These notes stand in the two reports. They are the sign-off command's, and
are listed here because each says what a check did not look at:

- The deck ran on 36 of the partition's 81 windows and on 250 of the top's
  1,248; ``make notch-drc`` runs it on windows along both inner edges of the
  notch, and passed in this run.
- The equivalence and RTL checks compare with ``scan_en`` at 0 and leave the
  scan outputs out; ``make scan-sim`` shifts every chain of the routed
  netlists, and the floorplan check traces them.
- The partition's RTL check is not a full proof at one of its 24,314 compare
  points, ``u_join.join_open``, which rests on 20,000 random cycles. The
  project's own equivalence proofs (run record "Channel partition:
  equivalence with the RTL") cover the netlists up to detailed placement,
  not the routed one.
- Activity for power comes from a run without cell delays, so glitch power is
  left out.

Own checks
----------

The own checks ran after the top's sign-off on the run's own build folder and
all passed. Their logs were compared line by line with those of the run at
commit 3d5df0a on the same layouts: every figure is the same, and only the
four-state check's length changed (2,755 cclk cycles checked against 2,572,
from the testbench of commit 505b9b8), with no unknown control output. The
figures are in the run records "Own checks on the routed levels" and "Gray
pointer spread per bus". ``make ir-sum``, part of the layout checks, gave
2.06% on VDD and 2.20% on VSS against 2.5%.

Earlier run at commit 3d5df0a
-----------------------------

One ``make signoff THREADS=8`` ran from a clean checkout of commit 3d5df0a in an
empty build folder, started at 22:46 on 2026-12-20. It built the same layouts
as the run above. Its figures are those of the tables above, but for the
top's control mutants (16 of 20, with the testbench before commit 9ccf732)
and two corrections: the table written for it gave the shift-mode setup slack of the
partition as +217.3, +239.8 and +250.8 ps and of the top at SS as +311.5 ps,
which are not sign-off's figures (the partition's SS and FF ones are flat
timing's of the partition alone); its report reads the values given above.

Summary of make
~~~~~~~~~~~~~~~

``build/signoff.log`` of the run::

    channel-build    PASS
    top-build        PASS
    channel-run      PASS
    channel          FAIL (SIGNOFF PASS rra_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults)
    top-run          FAIL
    top              FAIL (SIGNOFF FAIL rra_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults)
    flat-timing      PASS
    gray-spread      PASS
    layout-checks    PASS
    floorplan        PASS
    scan-sim         PASS
    xcheck           PASS

The times of each step are in the run record "Make: reruns and run time".

Partition
~~~~~~~~~

``signoff run signoff/rra_channel.toml --out build/channel/so_full -j 4``::

    SIGNOFF PASS rra_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The lock check finds no locked copy of the limits beside a clean checkout and
is not applicable there. The same check in the working tree passed (2 of 2
items). The make summary printed
``channel FAIL (SIGNOFF PASS rra_channel: ...)``, because its test took only a
bare ``SIGNOFF PASS`` line for a pass. Commit 989c70b reads the line with its
summary.

Top
~~~

``signoff run signoff/rra_top.toml --out build/top/so_full -j 6``::

    SIGNOFF FAIL rra_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints,
            exceptions, max_delays_ns, timed_endpoints

Every check with a bar passed, the timing audit's clocks, sdc, constrained and
exceptions among them, for the first time on the top. The record check
compares a run's main figures with ``runs/signoff.csv``, which only a run with
``--record`` writes. Because no earlier run's audit had finished, its four
figures had not been written before. The item stood among the open items with
the figures of this run until the record run below.

Own checks
~~~~~~~~~~

While the top's sign-off ran its audit, the own checks ran once by hand in the
closing run's build folder (flat timing, Gray spread, clock tree, SLVT share,
layout figures, the notch check, floorplan check, scan simulation and the
four-state check), and all of them passed. ``make ir-sum`` on the two reports
gave 2.06% on VDD and 2.20% on VSS against 2.5%. Their figures are in the run
record "Own checks on the routed levels" and the Gray spread per bus in "Gray
pointer spread per bus". The make run then ran them again after the top's
sign-off, and all passed again (the summary above).

Hand-off views
--------------

``make handoff`` then ran in the build folder of the run at commit 3d5df0a
(5 min 21 s at four threads) and built both levels' GDS, LEF, Liberty at SS, TT and FF, netlists,
SPEF and constraints, taking the SPEF and the constraints from both sign-off
runs, whose layouts are the levels' own. Its check by use passed at each
corner::

    view rra_top SS: 5086 netlist pins, 5086 Liberty pins, 5086 abstract pins and 2 supply pins
    arcs rra_top SS func: 10053 (4538 Reg Clk to Q, 2688 hold, 18 max clock tree path, ...)
    arcs rra_top SS shift: 10122 (4538 Reg Clk to Q, 2785 hold, 1 max clock tree path, ...)
    view rra_top SS: PASS
    view rra_channel SS: 691 netlist pins, 691 Liberty pins, 691 abstract pins and 2 supply pins
    view rra_channel SS: PASS

and ``make handoff-selftest`` failed each of its three bad views (a Liberty
view without a pin, an abstract without a pin, a view without shift-mode
arcs), as it must.

Record of the audit's figures
-----------------------------

``signoff run signoff/rra_top.toml --only exceptions,constrained,sdc,clocks
--record`` then ran in the working tree of commit d9f6257, on the closing
layouts (the same ``final.def``), and took 126 minutes. All four checks passed
again, and the run wrote their figures to ``runs/signoff.csv`` (commit
154d4f6)::

    PASS  exceptions   3 of 3 items passed, 7541 s
    PASS  clocks       13 of 13 items passed, 7542 s
    PASS  sdc          38 of 38 items passed, 7558 s
    PASS  constrained  19 of 19 items passed, 7561 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row rra_top:record: remove the row
    figures: timed_endpoints=1.0102e+05 exceptions=17 excepted_endpoints=506 max_delays_ns=0.941

The record check of that run failed only because the row ``rra_top:record``
still stood among the open items. The same commit removed it.

Release
-------

The release runs of both levels, ``signoff run signoff/NAME.toml --release``,
ran side by side in the working tree of commit 505b9b8 on the closing layouts
(``final.def`` byte for byte the closing run's). That commit also fixed the
testbench's credit sweep and added the protocol models' missing cases (run
record "Testbench: credit pools, credit offsets and the read limit"), so both
runs judged the bench, coverage, mutants and gate-level runs with the new
bench::

    SIGNOFF PASS rra_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rra_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run took 29 min 40 s at four cores and the top's 168 min 26 s at
eight. Their figures are those of the tables above, since the layouts are the
same, but for the top's control mutants (16 of 20 with that commit's bench),
and the top's record check now compared all 21 of its figures
(``record 21 of 21 items passed``), the audit's four among them. A release run of
the partition at commit d9f6257, with the bench before the fix, had also ended
in SIGNOFF PASS.
