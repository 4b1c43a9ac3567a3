Capoeira-RRA design review
==========================

The plan was reviewed before any design work, against the requirements
alone. The review worked concrete cases through the plan, recomputed its
budgets for area, pins, timing, clocks and power, and reported only faults that
it could show with a failing case. Each fault was fixed in the plan or in the
interface document, and no requirement was eased. Two more findings came later
from the protocol models and the testbench.

A blocker gives wrong data marked good, or a hang. A major finding misses a
target or a function in a case that the block must handle. A minor finding is
a risk to closure or a fault with a bounded effect. A run of the testbench is
named by its ``+test`` name (``workload``, ``edc_retry``, ``alignment``,
``credits``, ``reissue_contention``, ``core_reset``, ``phy_reset``,
``ring_reset``, ``ring_registers``, ``overflow``, ``skew_sweep`` and
``lone_faults``), and a variant of a
protocol model by the model and its number, as the protocol models document
lists them.

The state column gives what has run. All twelve testbench runs pass, both in
Verilator and in the simulator, and every variant of the two protocol models
passes or trips its named check as required. Layout and sign-off checks stand as the run records show them, the
closing sign-off run of both levels among them (run record "Closing sign-off
run"). The mutation check of sign-off caught 28 of 30 mutants in the partition and
26 of 30 at the top in the closing run at commit 5dbb389, against a bar of 26,
and ``tb/pending`` lists the survivors. A row whose state is open says why.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 24 22 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-1
     - Tags A, B and C are due one cycle apart. A times out, its burst arrives
       one cycle later and takes B's tag with a good EDC, and every later read
       reaches L2 with the previous read's data. A burst lost inside a window
       wider than one cycle does the same.
     - blocker
     - Any loss of alignment starts a resynchronization that fails and reissues
       the tags concerned and drops bursts until their windows have closed. The
       PHY must return a burst for every read.
     - Message model variants 0 and 4, ``alignment`` (late bursts on both
       lanes at full rate), ``lone_faults`` (every fault on a read alone). A
       loss inside a wide window is not detected (VF-1).
     - fixed, model and runs pass
   * - DR-2
     - Lane 1 loses burst k, and its burst k+1 arrives inside the deskew window.
       From then on every word joins lane 0's burst k with lane 1's burst k+1,
       both with a good EDC.
     - blocker
     - Each lane stamps its bursts with a count of its rclk cycles. The first
       pair sets the lane offset, and a pair that disagrees is a lane error,
       which starts a resynchronization. The lane skew limit of one rclk cycle
       is part of the interface.
     - ``alignment`` (loss on one lane and lateness on one lane at skews of 0,
       0.5 and 1.0 ns, with the lane error bit checked), ``lone_faults``,
       ``skew_sweep``
     - fixed, runs pass
   * - DR-3
     - At depth 6 with one rclk cycle of lane skew the earlier lane needs 7
       entries, drops about one burst in 14 and then raises a lane error. A
       plain Gray counter wrapped at 6, 10 or 12 changes several bits at once.
     - major
     - The plan derives the minimum depth (8 at one rclk cycle of skew), and
       the depth is chosen nearest the size estimate only above it. A depth
       that is not a power of two uses a cyclic Gray code.
     - ``skew_sweep`` at depth 10 (skews of 0, 0.5 and 1.0 ns, cclk phase
       swept, no lane overflow). The test at a depth below the minimum is not
       run, because the testbench takes no parameter override. The drop rate
       at depth 6 is therefore not measured. The one-bit step of the cyclic
       code is not checked on its own, only through the runs' data checks.
     - fixed, depth 10, runs pass
   * - DR-4
     - With both pointers at 11, a core reset alone zeroes the read pointer and
       the reader pops 11 stale words as good. A PHY reset with rclk stopped
       leaves the write pointer as it was, and it jumps several Gray bits when
       rclk restarts.
     - blocker
     - The core reset also clears every rclk domain. The read side stays empty
       until a write-side flag, raised after a running rclk has reset the
       pointers, has crossed into cclk. After any reset the tracker drops
       bursts until the first new tag's window opens.
     - ``core_reset``, ``phy_reset`` (11 PHY resets in traffic with rclk
       stopped, and 16 in which both lane clocks stop before the reset, so
       that the write side's flag is left high). A copy whose read side takes
       that stale flag fails the run.
     - fixed, runs pass
   * - DR-5
     - With no credit, burst B is written to slot 5 on edge m+1 while a credit
       arrives. The one-cycle release reads slot 5 on the same edge, gets the
       old word and sends it with B's tag. Filling a hole one cycle before it
       becomes the oldest slot fails the same way.
     - major
     - A slot can be released from the buffer from the second edge after its
       write.
     - Pipeline model variants 0 and 1, ``credits`` (on every channel a lone
       buffered read gets its one credit from 2 cycles before its record to 2
       cycles after, or 10 after, and on channels 1 to 7 a reissue fills its
       hole on the edge that releases the read ahead of it. Each read must
       reach L2 with its own data in the expected cycle). A copy of the
       aligner that reads a slot on the edge that writes it fails the run.
     - fixed, model and run pass
   * - DR-6
     - Software sets ``EDC_LATENCY`` to 6. A PHY reset puts the lane copies
       back to 4 and nothing sends 6 again, so every burst fails its EDC until
       the attempt limit. A ring write during a PHY reset is never
       acknowledged.
     - major
     - The node keeps each value and sends it again when a destination leaves
       reset, and the destination takes no traffic until then. An access to a
       destination in reset completes with the stored value.
     - ``core_reset`` (``EDC_LATENCY`` 6 and a changed window kept across the
       reset), ``ring_reset`` (``EDC_LATENCY`` 5 across a PHY reset, and a
       write of 6 during one). ``phy_reset`` keeps the reset values, and its
       lanes held after a reset must still be refreshed when their clocks
       return, which a copy whose link completes without the acknowledge
       fails.
     - fixed, runs pass
   * - DR-7
     - rclk1 runs 0.6 ns behind rclk0 and the PHY reset is released at 0.1 ns.
       Lane 1's first active edge is at 2.6 ns and lane 0's at 3.0 ns, so a
       burst launched between them is kept by one lane only.
     - major
     - The PHY waits 8 rclk cycles after releasing a PHY reset before it
       asserts valid, and the lane offset is learned on the first pair.
     - ``phy_reset`` (lane skew from 0 to 0.9 ns and the release phase swept in
       steps of 100 ps, first burst 8 to 12 rclk cycles after the release)
     - fixed, run passes
   * - DR-8
     - The partition was sized at 58% of its synthesized area. Scan flops
       (350 um²), taps, the tree and repair (8% to 24%) bring a 6,600 um² core
       to 69% to 79% utilization.
     - major
     - The partition is sized for a final 58%, 1.25 times the synthesized area
       over 0.58, about 85 um by 100 um, on a 95 um pitch in a die about 770 um
       wide.
     - Floorplan check on the placed partition, in CI. The outline came out
       85.05 um by 89.10 um, because the scan swap alone added 583 um².
     - 53% after placement, 55.6% after the clock tree and 56.5% routed, by
       the utilization script (run record "Own checks on the routed
       levels").
   * - DR-9
     - A grid fed at one source point per bump on a 50 um pitch drops about
       2.7% at 1.6 W/mm², and the block draws 1.7 to 2.0 W/mm² (2.4 in the
       band). The plan gave the top only 1.5% and the partition 1.0%, where a
       partition's own drop is about 0.2%.
     - major
     - The split is 0.5% in a partition and 2.0% at the top. Each bump is
       several source points across its pad on the M9 straps, over an M7, M8
       and M9 mesh.
     - ``signoff ir`` at both levels with the SRAMs at 2.0 mW and the bump
       sources, IR sum script
     - closed. The partition drops 0.26% (sign-off, ideal supplies at its M6
       pins). The top, fed at four points on the M9 straps under each bump,
       dropped 10.2% at first and 4.4% on VDD and 4.7% on VSS after denser M5
       and M6 straps and the SRAMs' own M5 straps, worst at the SRAM row. With
       M7 to M9 every 5.4 um and the bump map a quarter pitch west, the full
       sign-off run measured 1.52% and 1.96%, and make ir-sum 1.77% and 2.20%
       (run record "Top: full sign-off run on the dense M7 to M9 grid").
   * - DR-10
     - With the partitions on the die's south edge, the 2,728 PHY, reset and
       scan ports drive partition pins with no buffer, which the electrical
       check fails. The top may route only M7 over a partition, so no buffer
       fits above it.
     - major
     - A strip of standard-cell rows about 5 um tall between the die's south
       edge and the partitions holds one buffer for each such port.
     - Signoff timing (electrical) on the placed top, floorplan check of pin
       sides
     - met. Strip of 18 rows (4.86 um) with the port buffers, pin sides
       pass, and the sign-off's electrical check passes at both levels in the
       closing run.
   * - DR-11
     - A reissued burst that fails again matched two rules. Filling the hole
       would release failed data as good, and taking a slot as a new hole
       would take a 65th slot.
     - major
     - A burst that matches a hole and fails again only counts one more attempt
       and, below the attempt limit, queues another reissue.
     - Message model variants 0 and 1, pipeline model variant 0,
       ``edc_retry`` (reads at attempt limits of 4 and 2)
     - fixed, models and run pass
   * - DR-12
     - The SRAM clock offset shrinks at the fast corner to about 0.56 of its
       slow value and leaves almost no hold margin at the SRAM inputs.
     - minor
     - The offset is derived for the fast corner and covers the SRAM hold
       there (55 ps as timed), 150 ps at the slow corner and about 84 ps at
       the fast one.
     - Signoff timing (hold at FF) at the top, SRAM offset line of the skew
       script
     - met. On the layout of the closing run at commit 5dbb389 the SRAM pins
       come 145.5 ps before the top registers' mean at SS and 85.2 ps at FF
       (69.2 ps at the earliest pin), and that run, which times the SRAM
       checks at 55 ps, meets hold at FF in both modes (+9.8 ps), with the
       partitions as timing views (run record "Tracker drain, lane join
       opening and SRAM check derate").
   * - DR-13
     - The corridor at the notch's west end carries about 588 wires, about 84%
       of its M4 and M6 tracks after the router's adjustment.
     - minor
     - M2 and M3 are opened there, and each group's SRAMs stand in one row so
       that M4 stays free elsewhere.
     - Global route congestion map of the top
     - Global routing of the top ends with overflow on the adjusted capacity
       only (no edge short of free tracks), and detailed routing converges to
       170 markers, all between the pins on the notch's inner edges and the
       notch, which the router counts as an obstruction (run record "Top
       level: routing to GDS"). The kit's deck on windows along both notch
       edges finds no marker at those pins (run record "Top level: router
       markers at the notch's pins").
   * - DR-14
     - The top estimate is low. The 64-slot tag and state array, the input and
       output registers and the release select come to about 1,430 cells per
       aligner.
     - minor
     - Cells are counted at the first synthesis, and the planned size is
       corrected in the plan.
     - First synthesis cell count in the runs table
     - 75,424 cells, plan corrected. At RTL freeze the planned size became
       150,000 cells, and the sign-off's size check of the closing run passes
       with 74,431 cells.
   * - DR-15
     - The reissue grant could change while valid is high and ready is low. If
       reissues counted against the 64-read limit, a channel with 64 reads out
       and a hole at its head would deadlock.
     - minor
     - The port holds channel and tag until the scheduler accepts. The limit
       counts a read once, from its first issue until its release.
     - ``reissue_contention`` (ready held low up to 12 cycles, offers checked
       stable and round robin, and at its end the oldest of 64 outstanding
       reads fails and ready stays low for 20 cycles of its offer), message
       model variants 0 and 6
     - fixed, model and run pass
   * - DR-16
     - During a long PHY reset the reissues fail again, and every read in
       flight ends with an L2 error.
     - minor
     - While a channel resynchronizes, which a PHY reset starts, no new
       reissue of the channel is offered and its failed records count no
       attempt. A reissue offered just after the assertion is failed by the
       fail phase and counts none.
     - ``phy_reset``, whose last reset is held 300 ns, longer than the attempt
       limit times the timeout, with no L2 error allowed on the channel
     - fixed, run passes
   * - DR-17
     - In shift mode every crossing becomes a tclk path whose D-pin checks
       ASAP7's scan flops keep, so hold repair could put buffers on the Gray
       pointer paths.
     - minor
     - Such hold is met by balancing the trees below the tclk muxes, or cut by
       a named exception with its reason, and not by buffers on the Gray
       pointer paths.
     - Signoff timing in shift mode, Gray spread script after any hold repair
     - met without exceptions. The partition's read pointer registers launch
       two buffers later and the pointer nets are kept out of repair. The
       top's tclk runs on a separate trunk beside cclk's. Because the
       partition's timing views carry its tclk arcs, the top's sign-off times
       the shift paths through partition pins as well. Both levels' sign-off
       runs meet shift-mode hold, and the Gray spread is at most 9.9 ps at SS
       (run records "Channel partition: shift-mode timing without
       exceptions", "Top level: shift-mode paths through the partition pins"
       and "Own checks on the routed levels").
   * - DR-18
     - The kit's ``fakeregfile_64x64`` model is single-port and ORs each write
       into the old word, unlike its two-clock LEF and Liberty.
     - minor
     - The project models the macro as a two-clock 1R1W memory from its
       Liberty and names that model under the macro.
     - Signoff macros check, gate-level simulation of the top
     - The project's model is used by every testbench run. The top's macro check
       and its gate-level runs (24 of 24) pass in its sign-off run.

Second review
-------------

The interface document added rules for resynchronization, resets and
configuration to the plan, and these changes were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 22 26 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - SR-1
     - The window is 40 to 44 and bursts return at age 42. After a loss at
       cycle 0 the one-phase rule failed the tags issued up to cycle 4 and
       dropped bursts until cycle 48. The tag issued at cycle 5 lost its burst
       (back at 47), and the burst of the read issued at cycle 7 arrived at
       49, inside that tag's window, and took it with a good EDC.
     - blocker
     - The two-phase rule of the interface document. Every tag fails until
       tags pause for more than a window width, and bursts are then dropped
       until the last failed tag's window has closed.
     - ``lone_faults`` ends with the narrow case on channels 0 to 3. The PHY
       delay brings the burst ages to 44 to 46, the window is 44 to 48, and in
       traffic at one burst per ns a read is lost on both lanes and seen by
       its timeout. Pauses of 6 to 9 cycles in the tags follow, shorter than
       the fail phase's pause, and every L2 word after is checked strictly.
       ``alignment`` still accepts a neighbor's lane half after its faults.
     - fixed, run passes. A copy whose fail phase ends when no tag is
       outstanding fails it with a neighbor's data marked good.
   * - SR-2
     - After a reset one lane could open while the other still waited for its
       configuration. The first pair then joined halves of two bursts and set
       an offset one burst off, which every later pair matched. A half burst
       that the earlier-configured lane took alone does the same if it reaches
       the join after the join opens.
     - blocker
     - The join opens only after both lanes are out of reset, configured and
       empty together for 12 cclk cycles. At the largest ``EDC_LATENCY`` a
       lone half reaches the join at most about 10.6 cclk cycles after both
       lanes show open (design plan, Loss of alignment and
       resynchronization), and the closed join drops it.
     - ``phy_reset`` sends bursts from 8 to 12 rclk cycles after each release,
       and ends with three PHY resets on every channel in traffic, in each of
       which one lane clock restarts 20 to 110 ns after the other's, so that
       lane is configured that much later. In the last two both clocks stop
       before the reset, and each lane is held once. Bursts start on both
       lanes at the later lane's first edge, and every word after is checked
       strictly. The run ends with no lane error or overflow allowed in any
       channel's STATUS. The order in which the lanes are configured is not
       observed at the ports. ``core_reset`` ends with a refresh case of 48
       core resets and 48 PHY resets held 20 ns, with ``EDC_LATENCY`` 6 on channel 0 and 5 to 7
       on the others, lane 1 launched 900 ps before and after lane 0, and a
       burst launched across the lanes' configuration writes. It checks that
       the first burst is dropped on both lanes and that the next read
       reaches L2 good with its own data in each lane.
     - fixed, runs pass. A copy whose join opens on lane 0 alone fails
       ``phy_reset`` with mixed lane halves, and a copy whose join opens after
       8 empty cycles fails ``core_reset`` in the refresh case.
   * - SR-3
     - Asserting a PHY reset zeroed the write pointer while the read side was
       still open. The read side took the jump as new entries and popped stale
       words as good data.
     - blocker
     - The read side closes at once from a reset synchronizer in the cclk
       domain that is asserted asynchronously, and the write pointer is reset
       only 4 rclk cycles later.
     - ``phy_reset`` asserts 16 PHY resets with rclk running while both
       lanes launched a burst in the last 1.5 rclk cycles, stepped in
       sixteenths of an rclk cycle and, as near as the two clocks allow, of a
       cclk cycle. ``core_reset`` covers the core reset.
     - open. The fix is in and the run passes, but copies with the read
       side closed two cclk cycles late and the write pointer cleared at once
       were not seen to fail it, because the join closes on its own reset at
       once and drops what the read side delivers. The bench cannot tell the
       guard from the join's own close, so the guard has no test that fails
       without it.
   * - SR-4
     - A core reset left the L2 credits and the scheduler's count of reads
       undefined. The credit count could exceed L2's return buffer, and the
       scheduler could wait for reads that the block had discarded.
     - major
     - The credit counter starts at zero, L2 returns its credits after every
       core reset, and the scheduler forgets every outstanding read (interface
       document, sections Retry aligner and L2 port, and Resets).
     - ``core_reset`` returns a full set of 64 credits after a core reset in
       traffic, starting on the first accepted edge, and checks that the
       credit overflow bit stays clear and that no word leaves without a
       credit. ``overflow`` repeats a core reset after both overflows.
     - fixed, runs pass. A copy that counts a credit sampled during the
       reset fails ``core_reset``.
   * - SR-5
     - After a ring reset the node held reset values while the destinations
       used the configured ones. A later PHY or core reset refreshed a working
       channel with the defaults, for example ``EDC_LATENCY`` 4 where 6 was in
       use.
     - major
     - After a ring reset the node reads every value back from each
       destination that is out of reset before it serves any access or
       refresh.
     - ``ring_reset`` reads the changed values back after a ring reset in
       traffic, applies PHY resets to channel 1 at ``EDC_LATENCY`` 5 and 6,
       then a core reset in traffic. Channel 4 runs at ``EDC_LATENCY`` 3 with
       its bursts near age 56 and a window of 50 to 62, so the default window
       would time out every read. No L2 error is allowed on channels 1 and 4,
       and the registers of the top and of both channels are read back.
     - fixed, run passes. A copy without the readback fails it early, on
       reissue order, so the core reset check was not seen to fail alone.

Findings since the reviews
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 24 22 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - VF-1
     - Bursts come back to back and the window is wider than the issue
       interval. A burst lost or duplicated on both lanes, or duplicated on
       one lane, shifts the pairing of tags and bursts, and the lane stamps
       cannot see a one-lane duplicate in the next cycle. Reads around the
       fault reach L2 with a neighbor's data, or one lane half of it, marked
       good.
     - major, outside the PHY rules
     - None in the design. The PHY must return exactly one burst per read
       (interface document, PHY lanes), and the integration notes list the
       rule.
     - Message model variant 4 trips on it. ``alignment`` measures it
       (``full_rate_fault_shifted_releases`` 2,980 at seed 3), and
       ``lone_faults`` shows each such fault detected on a read alone.
       ``core_reset`` loses a reissue's burst on both lanes, and the read
       must reach L2 with the next read's data, as the tracker pairs them by
       time.
     - accepted, not detected
   * - VF-2
     - A tag that arrives during a fail phase is failed, but the PHY still
       returns its burst. A burst of that tag a few cycles after its window
       closed is taken by the first read after the fail phase, with a good
       EDC. A tag kept during a drain and failed by the next
       resynchronization does the same if that resynchronization counts from
       the previous one's last failed tag.
     - blocker
     - The lateness margin of 8 cclk cycles. The fail phase ends only after a
       pause in the tags of more than ``WINDOW_END - WINDOW_START + 8``
       cycles, the drain lasts until ``WINDOW_END + 8`` cycles after the last
       tag arrival, and the PHY must not deliver a burst later than 8 cycles
       after its window. Both count every tag arrival, kept tags included.
     - Message model variants 0 and 5, ``lone_faults`` (a failed tag's burst
       up to 7 cycles late beside the first read after the phase, and no
       reissue offer of the channel during the drain). A copy of the tracker
       with a margin of 0 fails the run. The run ends with a drain case, in
       which a tag kept through one drain times out with another kept tag
       outstanding, and every read must reach L2 with its own data or, at an
       attempt limit of 1, with error. A copy of the tracker that counts the
       new fail phase and drain from the previous resynchronization fails it.
     - fixed, model and runs pass

Release 1.1 review
------------------

Release 1.1 gates clocks at the top to save power. The gating of the aligners'
arrays was reviewed first, and the gating of the SRAM clocks after the 1.0
sign-off power report had shown that the SRAMs' clock pins take 187 mW of the
block's 407 mW. Release 1.1 carries the SRAM gates. The array gates were tried
in a trial build and not taken (run record "Release 1.1: clock gating at the
top").

Clock gating of the SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 24 22 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - SC-1
     - A write enable built from "a held or hole slot present, or no credit
       left" misses a slot that is failed only. With the attempt limit at 1
       and a credit available, a failed burst F takes slot t and is released
       in the next cycle. The good burst G behind it is not bypassed, because
       the buffer is not empty, so G is written to slot t+1 with the gate
       closed, and G's tag leaves with the slot's old word and no error.
     - blocker
     - The write enable is ``in_valid & (in_status == good) & (~credit_ready
       | ~empty)``, and the read enable ``slot_held[head] | slot_held[head +
       1]``, both from registers.
     - The SRAM clock gate proof (``make sram-gate-proof``) shows for every
       register value of the aligner that a write has its write gate open and
       a read its read gate, so the case is covered with any attempt limit.
       Its self-test fails a write enable without the empty term. No run of
       the locked testbench drives the case: over all twelve runs no buffer
       write happens while the attempt limit is 1, and the 73 writes behind a
       failed-only head (``edc_retry``) come at higher limits.
     - fixed, proved. The testbench case stays open for the next bench change.
   * - SC-2
     - A term "the incoming tag is not the head's" is true on about 99.6% of
       clean-traffic cycles, because ``head_tag`` changes only on an
       allocation or release. It would keep every write clock running, lose
       about 92 mW of the saving, and be X at a four-state start.
     - major
     - No such term.
     - The enables hold no tag term. On ``workload`` neither enable is high
       in any cycle, and the power check of the closing run counts the gated
       activity. The four-state check runs on the gated netlist.
     - fixed
   * - SC-3
     - The clock gate wrapper is an ICGx1, which gives about 290 ps of slew
       into one 25 fF SRAM clock pin at SS against the SRAM view's 227 ps,
       and repair may not resize clock gates.
     - major
     - The SRAM gates are ICGx8DC, in a wrapper of their own
       (``rra_sram_clock_gate``), kept from resizing and placed in the middle
       of their four pins. The fix as reviewed failed sign-off's electrical
       check, since a clock gate may drive 92.16 fF and the four pins with
       their wire came to 108 fF, so a BUFx12f beside each gate drives the
       pins.
     - Sign-off's electrical and clock checks at the top. The routed top gives
       at most 115 ps of slew at an SRAM clock pin at SS
       (``make sram-clock-path``).
     - fixed; both checks pass in the closing run of release 1.1
   * - SC-4
     - The gate's delay comes off the SRAM clock offset. With the 1.0 leaves
       and nothing removed, 315 of the 2,496 SRAM inputs fail hold at FF.
       Removing the delay buffer ahead of the SRAM tree with a weak gate
       leaves the FF offset at 47 to 61 ps against the 74 ps floor.
     - major
     - ICGx8DC, and the delay buffer ahead of the SRAM tree removed. The
       plan's clock section gives the SRAM clock path stage by stage.
     - The project's clock-tree check (SRAM offset at FF) and sign-off hold
       at FF.
     - fixed. The offset is 75.8 ps at FF on the top registers' mean and
       67.4 ps at the earliest pin, and sign-off's hold at FF passes.
   * - SC-5
     - The testbench is built without assertion support, so an assertion that
       every access has its gate open would never be evaluated, and a mutant
       dropping an enable term would survive.
     - minor
     - The property is proved instead.
     - The proof's self-test fails four bad copies (a write enable without
       the empty term, a read enable on the head alone, an SRAM read clock
       taken past its gate, and a channel's buffer on another channel's read
       enable).
     - fixed, self-test passes. The locked bench's mutant run leaves one
       gate mutant alive, a write enable stuck at 1, which changes power
       alone (run record "Release 1.1: clock gating at the top").

Clock gating of the aligners' arrays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These findings were made on the plan's array gating, which release 1.1 does
not carry. A row's state says what the trial build showed.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 24 22 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - CG-1
     - The slot hole, held and failed flags clear by synchronous reset. Gated
       by their load decode, their gates stay closed through a core reset,
       and after a reset in mid-traffic ``slot_held[0]`` is still 1. At a
       four-state start the flags stay X.
     - blocker
     - Only registers without a reset are gated. The flags stay ungated.
     - Core reset in mid-traffic (``core_reset``) and the four-state check.
     - not built. The trial gated the three arrays alone, and its RTL passed
       all twelve testbench runs in Verilator. The four-state check was not
       run on it.
   * - CG-2
     - The tag arrays' load condition is not a pointer decode and a valid.
       With a full buffer, a reissue that fills another slot's hole would
       overwrite ``slot_tag[head]``, and the channel would stall for good.
     - blocker
     - The exact conditions are stated. A gate driven by a superset keeps the
       enable multiplexer with the exact condition.
     - Testbench runs with a full buffer and a reissue filling a hole other
       than the head, and the mutants of the gate enables.
     - not built. The trial's coarse gates kept the multiplexers with the
       exact conditions. No mutant run was made on the trial.
   * - CG-3
     - The enables lie on the release decision. Judged at placement with
       ideal clocks, an enable that just meets the placed margin ends near
       -20 ps after routing.
     - major
     - Exact gating is judged after the clock tree with propagated clocks and
       extracted wires, against the routed 1.0 margin of +32.6 ps at SS.
     - Top timing after the clock tree and the full sign-off.
     - not built. The coarse trial's setup after the clock tree was +39.4 ps
       at SS on estimated wires, not extracted ones. Exact gating was not
       built into a layout, since the trial's skew (CG-4) had ruled the array
       gates out first.
   * - CG-4
     - Balancing the ungated registers to the gated ones moves every top
       register about 40 ps later, and skew over the hierarchy grows to about
       103 ps against 100 ps.
     - major
     - One fixed delay stage ahead of the register tree is removed instead.
     - The project's clock-tree check and sign-off timing at SS and FF.
     - open, and the reason the array gates were not taken. The trial
       removed the stage. A first tree gave the gated nets no tree of their
       own, with up to 228 ps of slew at a register. With a tree behind each
       gate, the top registers spread over 449.1 to 530.7 ps at SS and the
       skew over the hierarchy came to 114.4 ps against 100 ps, on the tree's
       estimate.
   * - CG-5
     - The plan's counts were off. 12,580 registers have enable multiplexers,
       the three arrays hold 10,240 of them, and 1,024 to 1,536 gates are
       needed.
     - minor
     - Counts and expected results restated.
     - Trial synthesis: 1,536 gates, 57,630 cells with exact gating of all
       three arrays and 79,570 with coarse gating, against 74,867 for release
       1.1.
     - counts confirmed, not built
