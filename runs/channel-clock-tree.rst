Channel partition: clock trees
==============================

``make cts`` builds the trees of cclk, rclk0, rclk1 and ring_clk on the placed
partition (``flow/channel/cts.tcl``), legalizes, reads the SDC again with
``clock_tree_built`` set so that the port budgets count from the mean clock
arrival, and repairs setup at SS and then hold at SS and FF together on the
propagated clocks (``flow/channel/corners.tcl`` loads both corners). Clock
wires are estimated on M5 (``set_wire_rc -clock -layer M5``). The trees use
LVT buffers alone (BUFx4, BUFx6f, BUFx8, BUFx12f at the root), and the tree
builder is held to 60 ps of skew, which leaves 20 ps of the 80 ps budget to
routing.

The first build, with hold repaired at SS alone, copied the cclk clock mux
(``clone_1_u_cclk_mux_u_mux``, an SLVT ``AO22x2``), which then stood outside
``rra_clock_mux``. Copies of gates in the clock network are now barred, and
the trees came out tighter. Because hold at SS alone then left misses at TT
and FF, hold is now repaired at both corners in one session.

.. list-table::
   :header-rows: 1

   * - figure
     - gates copied, hold at SS
     - no copies, hold at SS
     - no copies, hold at SS and FF
   * - cclk insertion, skew
     - 176 to 196 ps, 20.7 ps
     - 190 to 203 ps, 12.9 ps
     - 190 to 203 ps, 12.9 ps
   * - rclk0 insertion, skew
     - 204 to 225 ps, 21.0 ps
     - 218 to 226 ps, 8.2 ps
     - 218 to 226 ps, 8.3 ps
   * - rclk1 insertion, skew
     - 212 to 231 ps, 18.4 ps
     - 218 to 229 ps, 11.2 ps
     - 218 to 229 ps, 11.2 ps
   * - ring_clk insertion, skew
     - 139 to 148 ps, 9.7 ps
     - 143 to 144 ps, 1.0 ps
     - 143 to 144 ps, 1.0 ps
   * - clock buffers
     - 1,058
     - 900
     - 900
   * - hold buffers
     - 465
     - 345
     - 712
   * - worst setup slack, SS
     - +118 ps
     - +105 ps
     - +104 ps
   * - worst hold slack, SS
     - +9.6 ps
     - +9.7 ps
     - +14.9 ps
   * - worst hold slack, TT
     - not read
     - -1.2 ps
     - +6.5 ps
   * - worst hold slack, FF
     - not read
     - -3.6 ps
     - +2.0 ps
   * - cell area, utilization
     - 4,111 um2, 56%
     - 4,080 um2, 55%
     - 4,110 um2, 56%

Insertion and skew are taken at the clock pins of the rising-edge registers,
each midway between its early and late arrival, at SS with the 5% derates.
Both rclk trees stay far inside 350 ps of insertion and 80 ps of skew, and
cclk inside 80 ps of skew. The largest slew at a register clock pin was 40 ps
at SS. The clock gates are reached about 110 ps before the last registers of
the lanes, which the tree builder reports as skew but which costs only setup
into the gates' enables. Total negative slack stayed 0 and the floorplan check
still passed on the final layout (55.6% of 58%, chains intact). The early
sign-off passed on it as it did on the placed layout.

Slacks at TT and FF were read in a session for each corner, with the same
constraints and estimates. The misses at TT and FF before the second repair
were on scan inputs between neighbouring flops
(``u_tracker.g_entry[6].value[13]$_DFF_P_/SI`` at -2.3 ps, FF), and the
nearest ends at FF are still of that kind. The hold buffers are small delay
cells (382 ``HB1xp67``, 290 ``HB4xp67``), and none lies between the two stages
of a synchronizer. The crossing check passed on this layout too.

Not run yet: routing and extraction, the clock checks of sign-off on a routed
layout, and an equivalence check of this netlist. The timing views for the
top are still written from the placed layout.
