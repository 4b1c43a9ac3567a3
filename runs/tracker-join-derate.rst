Tracker drain, lane join opening and SRAM check derate
======================================================

Two faults in the partition gave a read another read's data with a good
status, and the top's constraints left the SRAM's setup and hold checks at the
library's 50 ps where the plan times them at 55 ps. The three are mended in one
change, with one new layout of both levels and one sign-off run from a clean
checkout.

Tag tracker drain
-----------------

A start of a resynchronization measured the fail phase's quiet time and the
drain from the previous resynchronization's last failed tag, because the quiet
count restarted only on arrivals outside the drain. When the tags outstanding
at the start had arrived during the previous drain, both ends held at once:
``burst_hold`` was high for one edge, the next read was kept, and a failed
read's late burst was recorded good for it. Every cause of a start took the
same path.

The tracker now keeps a second count of the cycles since the last tag arrival
of any phase, and a start loads the quiet count from it (nine registers and a
multiplexer). The fail phase and the drain of the new resynchronization then
count from the last tag that they fail.

The case is the report's: tags A at cycle 0, F at 43, C at 85 and D at 98 at
the tracker, window 16 to 48, C timing out at its age 49 with D outstanding,
and E at 137. It runs at the end of ``lone_faults`` on channel 0 at an attempt
limit of 1, six variants with D (C's burst at 49 to 51, D's at 55 and 56) and
five without it, where a read K takes E's place (C's burst at 49, 50, 51, 55
and 56). Sign-off's bench may not reach inside the design, so the case places
its bursts from two delays that it proves at the ports first: clean reads with
their bursts at ages 16 and 48 must reach L2 good, and at 15 and 49 with error.
It checks the tags' offsets at the tag port, one reissue each for F, D and E,
none for A, C and K, and every release at L2: A and C with error, the others
good with their own data.

On the unmended tracker every variant with D fails (E reaches L2 good with D's
data), and without D the variants with C's burst at 51, 55 and 56 fail (K is
reissued, or released with error after no counted failure). At 49 and 50 the
one edge of ``burst_hold`` drops C's burst, and only the partition's ports
showed the short drain; from the top's ports those two are regression checks.
A first version that read the partition's ports also checked ``burst_hold``
through the whole fail phase and drain and each record's status, and saw all
eleven variants fail; sign-off's design check refused it, and those checks are
not in the bench.

Lane join opening
-----------------

Each lane's capture unit starts to accept bursts on its own configuration
write, and after a reset the two lanes take their writes up to about two rclk
cycles apart. A burst that the earlier lane takes while the later one still
drops its half leaves one half, which spends ``EDC_LATENCY + 2`` rclk cycles in
the capture unit. The join counted its 8 empty cycles from the elastic
buffers' open flags, so at ``EDC_LATENCY`` 6 and 7 the half could reach its
buffer after the join had opened. It then waited there and paired with the
next read's other half, which set the lane offset, passed its EDC check and
left good with one lane's data from the earlier burst. Design review SR-2's
run used ``EDC_LATENCY`` 4, where the half arrives in time to be dropped.

The join now waits 12 empty cycles. The bound is derived in the plan (section
Loss of alignment and resynchronization): the half enters at most one rclk of
lane skew after the later lane's write, is written 9 rclk cycles later at
``EDC_LATENCY`` 7, and its pointer crosses up to one cclk cycle later than the
later lane's open flag, about 10.6 cclk cycles after both lanes show open, so
11 cycles are needed.

The case runs at the end of ``core_reset``: 48 core resets and 48 PHY resets
of every channel, held 20 ns, with the release stepped against ring_clk and
cclk so that the burst crosses the lanes' configuration writes about 60 ps per
trial, ``EDC_LATENCY`` 6 on channel 0 and 5 to 7 on the others, and lane 1
launched 900 ps before and after lane 0 on alternate trials. A tag follows each
release on the first edge that accepts it, with its burst 20.1 to 21.5 ns
after a core reset's release and 19.5 to 21.5 ns after a PHY reset's. A fresh
read follows once ``burst_hold`` has fallen, and must reach L2 good with both
lanes' own halves; the first read must reach L2 good after one reissue.
``burst_hold`` is not a port of the top, so the fresh read waits a fixed count
that lies 7 cycles past its fall as measured at the partition (76 to 78
cycles after a core reset, 59 after a PHY reset).

A sweep of the case with the quiet time changed in a scratch copy, with the
bench's error limit and watchdog lifted, counted the failing trials over the
four channels at ``EDC_LATENCY`` 7 (96 trials in each column):

.. list-table::
   :header-rows: 1

   * - empty cycles
     - core, lane 1 +900 ps
     - core, -900 ps
     - PHY, +900 ps
     - PHY, -900 ps
   * - 8
     - 37
     - 36
     - 30
     - 30
   * - 9
     - 10
     - 29
     - 13
     - 25
   * - 10
     - 0
     - 0
     - 0
     - 0
   * - 11
     - 0
     - 0
     - 0
     - 0
   * - 12
     - 0
     - 0
     - 0
     - 0

In simulation 10 cycles are enough, because the open flag passes one register
more than the pointer; 11 cover a synchronizer that resolves a cycle late,
which simulation does not show. ``EDC_LATENCY`` 5 failed no trial even at 8
cycles: at one rclk of skew its half arrives within the 8 cycles. The case
depends on the refresh's timing as built (the request leaves on the fourth
ring_clk edge after the release, and each lane takes it on its third rclk
edge); if that changed, the case could pass without splitting a burst. The bad
copy with 8 cycles fails it.

SRAM check derate
-----------------

Both modes' top constraints derated the ``fakeregfile_64x64`` macro with
``-cell_delay`` alone (0.90 early, 1.10 late). That scales the macro's arcs
but not its timing checks, so sign-off timed the SRAM inputs against the
library's 50 ps of setup and hold, where the plan's SRAM clock offset counts
55 ps. Both SDC files now add ``set_timing_derate -cell_check`` of 1.10, early
and late, on the macro. On the routed top, ``report_checks`` to the inputs of
``u_buffer_ch0.u_sram0`` with the functional constraints reads a library hold
time of 55.0 ps. No SRAM pin appears in sign-off's timing
reports of the closing run below, and no hold buffer stands on an SRAM input
(``make hold-causes``).

Bench runs
----------

The two cases were first written as runs of their own, ``drain_resync`` and
``refresh_join``, and read the partition's ports (``dut.u_ch<n>``) for their
timing and checks. Sign-off's design check refused that bench twice: it allows
twelve runs, and no reference inside the design. Each case now ends a run that
covers its unit, from a full reset of every domain (the bench's ``restart``):
the drain case after ``lone_faults`` and the refresh case after
``core_reset``. ``core_reset`` then takes 19.0 us of its 20 us watchdog, and the twelve runs
took 36 s together in Verilator (``make bench``, beside a sign-off run), 11 s of
them in ``core_reset``. All twelve runs pass in Verilator and in the four-state simulator
(commit 5dbb389), and ``make bench-selftest`` sees the two new bad copies fail
``lone_faults`` and ``core_reset``.

Layout
------

The first top build with the new constraints stopped in the clock tree step,
which takes the test clock from its port buffer: tclk had none. The placement
script buffers ``scan_mode`` and ``scan_en`` by hand, since ``buffer_ports``
leaves out ports under case analysis, and tclk had relied on the repair after
placement to buffer its long net, which this build did not do. tclk now gets
its port buffer by hand beside the other two. Both levels were then built
from the sources in 2 min (partition) and 4 min (top); three builds from the
same commit gave the same ``final.def`` files byte for byte (partition sha256
e7410977..., top 7b64f918...).

Closing run
-----------

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout
of commit 5dbb389 in an empty build folder, from 17:18:40 to 20:18:12 on
2026-12-22 (3 h 0 min), and ended with status 0::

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
    sram-gate        PASS
    sram-gate-self   PASS

Sign-off's verdicts were ``SIGNOFF PASS rra_channel: 27 passed`` and
``SIGNOFF PASS rra_top: 29 passed``. An earlier clean-checkout run of commit
276ac8a built the same layouts and failed both levels' design check alone
(``bench/runs: 14 runs (at most 12)`` and ``bench/inside: 18 places where the
bench reaches inside the design``); every other check of the partition passed
there, and it was stopped in the top's sign-off. The top's sign-off of the
closing run ran beside nothing but a CI run of commit 0096082 (12 min 33 s,
passed) in its first 15 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (closing run, cb3067b)
     - commit 5dbb389 (closing run)
   * - partition setup, func SS; hold, FF
     - +106.5 ps; +0.6 ps
     - +85.6 ps; +0.2 ps
   * - top setup, func SS; hold, FF
     - +16.9 ps; +9.5 ps
     - +35.6 ps; +9.8 ps
   * - flat timing, func SS setup; hold, FF
     - two output paths left to sign-off; +0.6 ps
     - +25.1 ps; +0.2 ps
   * - synthesized cells, partition and top, buffers and ties aside
     - 15,513; 74,600
     - 15,611; 74,828
   * - top's placed cells; hold buffers
     - 133,081; 21,871
     - 135,732; 24,839 (14,850 on the PHY inputs)
   * - SLVT share, partition, top, block
     - 3.7%, 12.2%, 7.6%
     - 1.3%, 14.2%, 7.2%
   * - cclk insertion and skew over the hierarchy, SS
     - 470.8 ps, 80.2 ps
     - 478.5 ps, 86.6 ps
   * - SRAM clock offset, SS and FF (earliest pin at FF)
     - 134.8 ps, 75.8 ps (67.4 ps)
     - 145.5 ps, 85.2 ps (69.2 ps)
   * - static IR drop in sum, VDD and VSS
     - 1.46%, 1.64%
     - 1.11%, 1.46%
   * - block power on the workload, TT
     - 223.9 mW
     - 226.7 mW
   * - mutants caught, partition and top
     - 28, 27 of 30
     - 28, 26 of 30

The partition's worst setup paths are its burst data outputs against their
port budget. No SRAM pin appears in the top's timing reports of sign-off, which
list the worst 95 setup and 90 hold paths of each corner in func mode and
10 and 5 in shift mode. The top's mutant check passed at its bar (26 of 30). Its
survivor in the new tracker count, in channel 7, is caught by the testbench of
commit c2e07a2, which runs the drain case on channel 7 as well; the other
survivors are listed in ``tb/pending`` with the tests that they need, none of
which was written.

Not checked
-----------

- The 11th and 12th cycle of the join's quiet time cover a synchronizer that
  resolves late, which no simulation here shows.
- The whole sign-off has not run on the testbench of commit c2e07a2.
- The holding buffer accesses at an attempt limit of 1 (design review SC-1)
  were not counted for the new cases.
