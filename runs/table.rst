Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - channel, first synthesis, ``EB_DEPTH`` 8
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 2,996
   * - channel, ``EB_DEPTH`` 12 (run record "Channel partition: first synthesis and elastic buffer depth")
     - failed at scan stitching, 8,526 flops
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,391
   * - channel, ``EB_DEPTH`` 8, 85.05 x 99.90 um
     - detailed placement
     - +99
     - 0
     - +11.5
     - 0.10
     - not routed
     - 3,628
   * - channel, ``EB_DEPTH`` 10, 85.05 x 83.70 um
     - detailed placement, 57% utilization
     - +109
     - 0
     - +11.7
     - 0.10
     - not routed
     - 3,894
   * - channel, ``EB_DEPTH`` 10, 85.05 x 89.10 um (run record "Channel partition: placement at depth 10")
     - detailed placement, 53% utilization
     - +108
     - 0
     - +11.7
     - 0.10
     - not routed
     - 3,878
   * - channel, ``EB_DEPTH`` 10, equivalence of the synthesized netlist
     - no answer after 1,200 s (exit 2), counted as failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top, first synthesis
     - synthesis, 75,424 cells
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 49,071 (with macros)
   * - top, scan ports timed against cclk (run record "Top level: floorplan and placement")
     - stopped in setup repair
     - -774
     - -40,639
     - n/a
     - 0.10
     - n/a
     - n/a
   * - top, 775.0 x 157.7 um L (run record "Top level: floorplan and placement")
     - detailed placement, 68% utilization with macros
     - +76
     - 0
     - +1.2
     - 0.10
     - not routed
     - 12,684 (cells), 81,144 (with macros)
   * - channel, synchronizer stage pairs kept on the chains (run record "Channel partition: synchronizer stages on the scan chains")
     - detailed placement, 53% utilization
     - +139
     - 0
     - +11.8
     - 0.10
     - not routed
     - 3,936
   * - channel, equivalence, synthesized, resets named (run record "Channel partition: equivalence with the RTL")
     - no answer after 600 s (exit 2), counted as failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - channel, equivalence, synthesized and after global and detailed placement (run record "Channel partition: equivalence with the RTL")
     - proved (exit 0), 15 to 16 s each
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - channel, equivalence of a placed netlist with one gate changed (run record "Channel partition: equivalence with the RTL")
     - not equivalent (exit 1), as intended
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - channel, ``make ci-channel`` from an empty folder (run record "Channel partition: crossings, early sign-off and the CI flow")
     - early sign-off PARTIAL, 5 passed, 2 min 50 s
     - +139
     - 0
     - +11.8
     - 0.10
     - not routed
     - 3,936
   * - channel, clock trees, clock gates copied (run record "Channel partition: clock trees")
     - clock trees and repair, 56% utilization
     - +118
     - 0
     - +9.6
     - 0.10
     - not routed
     - 4,111
   * - channel, clock trees, no copies, hold at SS (run record "Channel partition: clock trees")
     - clock trees and repair, 55% utilization
     - +105
     - 0
     - +9.7 (SS), -3.6 (FF)
     - 0.10
     - not routed
     - 4,080
   * - channel, clock trees, hold at SS and FF (run record "Channel partition: clock trees")
     - clock trees and repair, 56% utilization
     - +104
     - 0
     - +14.9 (SS), +2.0 (FF)
     - 0.10
     - not routed
     - 4,110
   * - top, scan flops, 32 chains stitched (run record "Top level: scan chains and clock trees")
     - detailed placement, 69% utilization with macros
     - +70
     - 0
     - +13 (ideal clocks)
     - not routed
     - not routed
     - 82,973 (with macros)
   * - top, clock trees, trunk and SRAM trunk of placed buffers (run record "Top level: scan chains and clock trees")
     - clock trees and repair, hold repair stopped at its buffer limit
     - -17
     - -17
     - -163 (SS)
     - not routed
     - not routed
     - n/a
   * - top, clock trees, five delay buffers, SRAM tree from the mux (run record "Top level: scan chains and clock trees")
     - clock trees and repair, 69% utilization with macros
     - +42
     - 0
     - +3 (SS), +5 (FF), PHY pins -170
     - not routed
     - not routed
     - 83,103 (with macros)
   * - channel, routed, first full sign-off (run record "Channel partition: first full sign-off of the routed layout")
     - routed and filled, sign-off FAIL (scan inputs and tclk unbuffered, shift hold)
     - +117
     - 0
     - +0.04 (func FF), -53 (shift SS)
     - 0 (global route)
     - 0 (router), 0 beyond stock (deck)
     - 4,152
   * - channel, routed, shift hold repaired, port buffers kept (channel-routing, channel-signoff-routed)
     - routed and filled, sign-off FAIL (gatesim only, mutants open), figures recorded
     - +140
     - 0
     - +1.1 (func FF), +1.1 (shift FF)
     - 0 (global route)
     - 0 (router), 0 beyond stock (deck)
     - 4,214
   * - channel, read pointers launched later, no shift exceptions (run record "Channel partition: shift-mode timing without exceptions")
     - routed, flow report
     - +109
     - 0
     - +1.0
     - n/a
     - not run
     - 4,165
   * - channel, resets asynchronous in shift mode, scan_en hold buffer (channel-shift-timing, partition-and-top-signoff)
     - sign-off PASS, figures recorded
     - +106
     - 0
     - +0.6 (func and shift FF)
     - 0 (global route)
     - 0 (router), 0 beyond stock (deck)
     - 4,144
   * - top, first route (run record "Top level: routing to GDS")
     - routed, flow report
     - -1,656
     - -34,996
     - -4.6
     - 8 tracks, none short
     - 170 at the notch pins
     - 85,099
   * - top, tclk trunk, ECO stages (run record "Top level: routing to GDS")
     - routed, flow report
     - +15
     - 0
     - +10.2
     - 117 tracks, none short
     - 170 at the notch pins
     - 85,027
   * - top, reset trunk, M5 and M6 every 5.4 um (top-routing, partition-and-top-signoff)
     - sign-off open (size), failed on ir (4.41% and 4.69%) and on clocks, sdc, constrained and exceptions, whose audit had not finished. Routing, DRC and mutants passed.
     - +15 (sign-off, views)
     - 0
     - +9.9 (FF)
     - 297 tracks, none short
     - 170 at the notch pins
     - 85,006
   * - top, M7 to M9 every 5.4 um, bumps a quarter pitch west (top-routing, top-signoff-dense-grid)
     - sign-off open (size, and clocks, sdc, constrained and exceptions without result), ir passed at 1.52% and 1.96%
     - +24.7 (sign-off, views)
     - 0
     - +9.9 (FF)
     - 258 tracks, none short
     - 0 (sign-off DRC, 250 of 1,248 windows)
     - 85,136
   * - top, views with tclk arcs, tclk held low in func mode (run record "Top level: shift-mode paths through the partition pins")
     - routed, flow report
     - +7.7
     - 0
     - +10.2
     - not read
     - 170 at the notch pins
     - not read
   * - top, tclk beside cclk (run record "Top level: timing audit time")
     - routed, flow report
     - +20.6
     - 0
     - +10.1
     - not read
     - 170 at the notch pins
     - not read
   * - channel, clock gates and muxes held to LVT (run record "Channel partition: clock gates and muxes held to LVT")
     - GDS, judged at the clock tree: rclk insertion 24 to 48 ps longer, not taken
     - not read
     - not read
     - not read
     - not read
     - not checked
     - not read
   * - channel, first clean-checkout run at commit 3d5df0a (run record "Closing sign-off run")
     - sign-off PASS, release PASS
     - +106
     - 0
     - +0.6 (func and shift FF)
     - not read
     - 0 beyond stock (deck)
     - 4,144
   * - top, first clean-checkout run at commit 3d5df0a (run record "Closing sign-off run")
     - sign-off failed on the record of the audit's four figures alone, every other check passed
     - +32.6 (sign-off, views)
     - 0
     - +9.9 (FF)
     - not read
     - 0 beyond stock (deck), 170 router markers at the notch pins, none in the deck
     - 84,692 (16,578 cells, 68,114 SRAMs)
   * - top, audit checks with ``--record`` on the closing layout (run record "Closing sign-off run")
     - exceptions, clocks, sdc and constrained passed, figures recorded
     - not read
     - not read
     - not read
     - not read
     - not read
     - n/a
   * - channel, release run at commit 505b9b8 on the closing layout (run record "Closing sign-off run")
     - release PASS
     - +106
     - 0
     - +0.6 (func and shift FF)
     - not read
     - 0 beyond stock (deck)
     - 4,144
   * - top, release run at commit 505b9b8 on the closing layout (run record "Closing sign-off run")
     - release PASS, 30 checks passed, 168 min
     - +32.6 (sign-off, views)
     - 0
     - +9.9 (FF)
     - not read
     - 0 beyond stock (deck)
     - 84,692 (16,578 cells, 68,114 SRAMs)
   * - channel, closing run, ``make signoff`` from a clean checkout of commit 331c8ce (run record "Closing sign-off run")
     - sign-off PASS, 27 checks passed, 24 min
     - +106
     - 0
     - +0.6 (func and shift FF)
     - not read
     - 0 beyond stock (deck)
     - 4,144
   * - top, closing run, ``make signoff`` from a clean checkout of commit 331c8ce (run record "Closing sign-off run")
     - sign-off PASS, 29 checks passed, 173 min; every own check passed
     - +32.6 (sign-off, views)
     - 0
     - +9.9 (FF)
     - not read
     - 0 beyond stock (deck), none at the notch pins in the deck
     - 84,692 (16,578 cells, 68,114 SRAMs)
   * - channel, ``make signoff`` from a clean checkout of commit 2c167c6 (run record "Closing sign-off run")
     - sign-off PASS, 27 checks passed, 42 min beside the top's build and a CI run
     - +106
     - 0
     - +0.6 (func and shift FF)
     - not read
     - 0 beyond stock (deck)
     - 4,144
   * - top, ``make signoff`` from a clean checkout of commit 2c167c6 (run record "Closing sign-off run")
     - sign-off PASS, 29 checks passed, 239 min; every own check passed
     - +32.6 (sign-off, views)
     - 0
     - +9.9 (FF)
     - not read
     - 0 beyond stock (deck), none at the notch pins in the deck
     - 84,692 (16,578 cells, 68,114 SRAMs)
   * - top, release 1.1, SRAM clock gates, BUFx4 tree root, no leaf buffers (run record "Release 1.1: clock gating at the top")
     - sign-off with ``--only``: size, placement, slack and power passed, electrical failed on all 16 gates' clock outputs
     - not read
     - 0
     - +9.0 (FF)
     - not read
     - not checked
     - not read
   * - top, release 1.1 trial: array gates, coarse, one delay stage removed (run record "Release 1.1: clock gating at the top")
     - clock tree, skew over the hierarchy 114.4 ps against 100 ps, not taken
     - +39.4 (estimated wires)
     - 0
     - not read
     - not read
     - not checked
     - not read
   * - top, release 1.1, leaf buffer beside each SRAM clock gate, commit 81f9521 (run record "Release 1.1: clock gating at the top")
     - sign-off with ``--only``: size, placement, slack and routing passed; structure, equiv, rtl, crossings, gatesim, lvs, grid, parasitics, electrical, corners and macros passed in a second run, stopped before its timing audit
     - +16.9 (sign-off, views)
     - 0
     - +9.5 (FF)
     - not read
     - not checked
     - 16,993 in cells
   * - top, release 1.1, layout of commit cb3067b, sign-off ``--only`` size, placement, slack, routing, then power, with ``--record`` (run record "Release 1.1: clock gating at the top")
     - all five passed, figures recorded (commit f8c1c4e)
     - +16.9 (sign-off, views)
     - 0
     - +9.5 (FF)
     - not read
     - not checked
     - 85,107 (16,993 cells, 68,114 SRAMs)
   * - channel, closing run of release 1.1, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit cb3067b (run record "Release 1.1: clock gating at the top")
     - sign-off PASS, 27 checks passed, 16 min; figures as recorded
     - +106
     - 0
     - +0.6 (func and shift FF)
     - not read
     - 0 beyond stock (deck)
     - 4,144
   * - top, closing run of release 1.1, the same ``make signoff`` (run record "Release 1.1: clock gating at the top")
     - sign-off PASS, 29 checks passed, 133 min; every own check passed; record renewed
     - +16.9 (sign-off, views)
     - 0
     - +9.5 (FF)
     - not read
     - 0 beyond stock (deck)
     - 85,107 (16,993 cells, 68,114 SRAMs)
   * - channel, release run of release 1.1 at commit 3814fb9 on the closing layout (run record "Release 1.1: clock gating at the top")
     - release PASS, 28 checks passed, 18 min
     - +106
     - 0
     - +0.6 (func and shift FF)
     - not read
     - 0 beyond stock (deck)
     - 4,144
   * - top, release run of release 1.1 at commit e82a6ad on the closing layout (run record "Release 1.1: clock gating at the top")
     - release PASS, 30 checks passed, 139 min; record 21 of 21
     - +16.9 (sign-off, views)
     - 0
     - +9.5 (FF)
     - not read
     - 0 beyond stock (deck)
     - 85,107 (16,993 cells, 68,114 SRAMs)
   * - channel, closing run at commit 5dbb389, ``make signoff`` from a clean checkout (run record "Tracker drain, lane join opening and SRAM check derate")
     - sign-off PASS, 27 checks passed, 24 min
     - +85.6
     - 0
     - +0.2 (func and shift FF)
     - not read
     - 0 beyond stock (deck)
     - 4,151
   * - top, closing run at commit 5dbb389, the same ``make signoff``, SRAM checks at 55 ps (run record "Tracker drain, lane join opening and SRAM check derate")
     - sign-off PASS, 29 checks passed, 2 h 34 min with the own checks; every own check passed; record renewed
     - +35.6 (sign-off, views)
     - 0
     - +9.8 (FF)
     - not read
     - 0 beyond stock (deck)
     - 85,242 (17,128 cells, 68,114 SRAMs)
