Closing sign-off run
====================

One ``make signoff THREADS=8`` ran from a clean checkout of commit 2c167c6 in an
empty build folder, from 12:35 to 17:58 on 2026-12-21 (5 h 23 min), and
ended with status 0. It built
both levels from the sources, ran the partition's sign-off beside the top's
build, then the top's sign-off, then the own checks. Both levels ended in
SIGNOFF PASS and every own check passed. The earlier run at commit 331c8ce
(below) gave the same verdicts and figures and is the closing run that the
README's figures name. The partition's ``final.def`` and the
top's came out byte for byte as in the clean-checkout runs at commits 3d5df0a
and 331c8ce (below) and in the cached build (sha256 d5f84cc2... and
e6a308df...). The RTL is that of commit 3bbb4fe; the testbench is that of
commit 9ccf732. Commit 2c167c6 differs from 331c8ce in the Makefile's handling
of intermediate files alone (run record "Make: reruns and run time"), and the
top's build step here began with the top's own synthesis.

A clean CI run of the same commit (``.ci/run`` at a lower priority) shared the
machine from 13:10 to 13:32, during the partition's sign-off and the first
13 minutes of the top's; nothing else ran beside it.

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
     - 12:35:21
     - 12:37:31
   * - the top from synthesis to GDS, on the partition's views
     - 12:37:31
     - 12:45:25
   * - the partition's sign-off, four cores, beside the top's build
     - 12:37:31
     - 13:19:08
   * - the top's sign-off, eight cores (its two timing audit sessions
       14:09 to about 16:54)
     - 13:19:08
     - 17:18:24
   * - own checks (flat timing, Gray spread, layout checks, floorplan, scan
       simulation, four-state check)
     - 17:18:24
     - 17:58:23

The times come from the start and end stamps of the make call and the dates
of the step logs in the build folder.

Partition
---------

``signoff run signoff/rra_channel.toml --out build/channel/so_full -j 4``::

    SIGNOFF PASS rra_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 2493 s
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
   * - setup slack, shift SS, TT, FF
     - +217.3, +239.8, +250.8 ps (``cclk_rst_n`` to the lane reset
       synchronizer, under its 0.3 ns bound)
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
   * - timed endpoints, exceptions, excepted endpoints
     - 40,907, 32, 886
   * - power on the workload (TT)
     - 11.5 mW

Top
---

``signoff run signoff/rra_top.toml --out build/top/so_full -j 8``::

    SIGNOFF PASS rra_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  mutants      3 of 3 items passed, 1288 s
    PASS  exceptions   3 of 3 items passed, 12891 s
    PASS  clocks       13 of 13 items passed, 12892 s
    PASS  sdc          38 of 38 items passed, 12923 s
    PASS  constrained  19 of 19 items passed, 12933 s
    PASS  record       21 of 21 items passed, 0 s

The run took 239 min 16 s. Its record check compared all 21 figures with
``runs/signoff.csv``, the timing audit's four among them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS, TT, FF
     - +32.6, +157.3, +224.9 ps
   * - setup slack, shift SS, TT, FF
     - +311.5, +479.5, +559.9 ps (at SS the recovery check of the top's core
       reset synchronizer from ``cclk_rst_n``; the worst setup check there,
       to a partition's ``cclk_rst_n`` pin, has +336.9 ps)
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
all passed. Their figures were compared with those of the run records "Own
checks on the routed levels" and "Gray pointer spread per bus" and are the
same: flat timing of the top func +31.56 ps setup at SS and +0.62 ps hold at
FF, shift +179.48 ps and +0.62 ps, with no violating endpoint; Gray pointer
spread at most 9.9 ps and 104.7 ps over the 32 buses at three corners;
the layout checks' clock tree figures (cclk 466.1 ps from the block pin, 70.7
ps skew over the hierarchy, 57.6 ps in each partition) and ``make ir-sum``
(2.06% on VDD and 2.20% on VSS against 2.5%); the notch check with no rule
at the notch's pins; 96 of 96 top chains flushed in simulation; and the
four-state check over 2,755 cclk cycles with no unknown control output.

Hand-off views
--------------

``make handoff THREADS=8`` then ran in the run's build folder, from 17:19:21
to 17:24:37 beside the own checks, and ended with status 0. It copied the
routed layouts, netlists, abstracts and the partition's views, took the SPEF
and the constraints from both sign-off runs, whose layouts are the levels'
own, wrote the top's abstract, its six timing view sessions and the two pin
orders, and ran the check by use. No stage of either level ran again: its log
holds no synthesis and no layout stage, where the same command after the run
at commit 331c8ce had begun at the partition's synthesis (run record "Make:
reruns and run time"). The check by use passed at each corner::

    view rra_channel SS: 691 netlist pins, 691 Liberty pins, 691 abstract pins and 2 supply pins
    arcs rra_channel SS func: 1371 (618 Reg Clk to Q, 364 hold, 4 max clock tree path, ...)
    arcs rra_channel SS shift: 1371 (618 Reg Clk to Q, 373 hold, 1 max clock tree path, ...)
    view rra_channel SS: PASS
    view rra_top SS: 5086 netlist pins, 5086 Liberty pins, 5086 abstract pins and 2 supply pins
    arcs rra_top SS func: 10053 (4538 Reg Clk to Q, 2688 hold, 18 max clock tree path, ...)
    arcs rra_top SS shift: 10122 (4538 Reg Clk to Q, 2785 hold, 1 max clock tree path, ...)
    view rra_top SS: PASS

The run at commit 3d5df0a also had its hand-off views built (5 min 21 s at
four threads, section "Hand-off views at commit 3d5df0a" below). ``make handoff-selftest`` was
not run again after this run.

Earlier run at commit 331c8ce
-----------------------------

One ``make signoff THREADS=8`` ran from a clean checkout of commit 331c8ce in
an empty build folder, from 08:28 to 12:00 on 2026-12-21 (211 min 55 s), with
no other run on the machine. Its summary had PASS on all twelve lines, the
partition's run ``SIGNOFF PASS rra_channel: 27 passed`` and the top's
``SIGNOFF PASS rra_top: 29 passed`` (mutants 3 of 3 items in 1,651 s, the
audit's four checks within 9,158 s, record 21 of 21), the top's sign-off
taking 173 min 24 s. It built the same ``final.def`` files, and its figures
are those of the tables above. Its build folder is no longer on the machine,
so this text is what stands of it. Its step times are in the run record
"Make: reruns and run time".

Earlier run at commit 3d5df0a
-----------------------------

One ``make signoff THREADS=8`` ran from a clean checkout of commit 3d5df0a in an
empty build folder, started at 22:46 on 2026-12-20. It built the same layouts
as the run above. Its figures are those of the tables above, but for the
top's control mutants (16 of 20, with the testbench before commit 9ccf732).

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

Hand-off views at commit 3d5df0a
--------------------------------

``make handoff`` then ran in the build folder of the run at commit 3d5df0a
(5 min 21 s at four threads). It began at the partition's synthesis, for the
cause given in the run record "Make: reruns and run time", and ran some of the
partition's stages again at four threads in that folder; whether they gave
the same results as at eight threads was not checked. It built both levels' GDS, LEF, Liberty at SS, TT and FF, netlists,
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
