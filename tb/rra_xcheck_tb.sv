`timescale 1ns/1ps
module rra_xcheck_tb;
  import rra_tb_pkg::*;

  // the bench drives the run; this wrapper only watches the control outputs
  rra_top_tb u_bench ();

  logic [CHANNELS-1:0] burst_valid;
  logic [CHANNELS-1:0] burst_hold;
  logic [CHANNELS-1:0] channel_ring_valid;
  int unknown;
  longint checked;

  // partition outputs, which only a wrapper may reach
  assign burst_valid = {u_bench.dut.u_ch7.burst_valid, u_bench.dut.u_ch6.burst_valid, u_bench.dut.u_ch5.burst_valid,
                        u_bench.dut.u_ch4.burst_valid, u_bench.dut.u_ch3.burst_valid, u_bench.dut.u_ch2.burst_valid,
                        u_bench.dut.u_ch1.burst_valid, u_bench.dut.u_ch0.burst_valid};
  assign burst_hold = {u_bench.dut.u_ch7.burst_hold, u_bench.dut.u_ch6.burst_hold, u_bench.dut.u_ch5.burst_hold,
                       u_bench.dut.u_ch4.burst_hold, u_bench.dut.u_ch3.burst_hold, u_bench.dut.u_ch2.burst_hold,
                       u_bench.dut.u_ch1.burst_hold, u_bench.dut.u_ch0.burst_hold};
  assign channel_ring_valid = {u_bench.dut.u_ch7.ring_out_valid, u_bench.dut.u_ch6.ring_out_valid,
                               u_bench.dut.u_ch5.ring_out_valid, u_bench.dut.u_ch4.ring_out_valid,
                               u_bench.dut.u_ch3.ring_out_valid, u_bench.dut.u_ch2.ring_out_valid,
                               u_bench.dut.u_ch1.ring_out_valid, u_bench.dut.u_ch0.ring_out_valid};

  initial begin
    unknown = 0;
    checked = 0;
  end

  function automatic void report(string what, logic [CHANNELS-1:0] value);
    unknown++;
    if (unknown <= 10) $display("%0.3f ns XCHECK %s unknown: %b", $realtime, what, value);
    if (unknown == 1) u_bench.error($sformatf("%s unknown after the reset", what));
  endfunction

  // Edge 3 after the reset input rises is the first to see what was set on edge 2, where the
  // logic leaves reset. A register that the reset misses still holds x there.
  always @(posedge u_bench.cclk) begin
    logic [CHANNELS-1:0] l2_valid;
    logic [CHANNELS-1:0] l2_error;
    logic [CHANNELS-1:0] l2_credit;
    if (u_bench.since_reset >= 3 && !u_bench.finished) begin
      checked++;
      for (int n = 0; n < CHANNELS; n++) begin
        l2_valid[n] = u_bench.l2_valid[n];
        l2_error[n] = u_bench.l2_error[n];
        l2_credit[n] = u_bench.l2_credit[n];
      end
      if ($isunknown(l2_valid)) report("l2 valid", l2_valid);
      if ($isunknown(l2_error)) report("l2 error", l2_error);
      if ($isunknown(l2_credit)) report("l2 credit from the bench", l2_credit);
      if ($isunknown(u_bench.sched_reissue_valid)) report("reissue valid", CHANNELS'(u_bench.sched_reissue_valid));
      if ($isunknown(u_bench.sched_reissue_ready)) report("reissue ready from the bench", CHANNELS'(u_bench.sched_reissue_ready));
      if ($isunknown(burst_valid)) report("burst valid", burst_valid);
      if ($isunknown(burst_hold)) report("burst hold", burst_hold);
    end
  end

  // ring outputs, from the third ring_clk edge after the ring reset rises
  int ring_edges;
  always @(posedge u_bench.ring_clk) begin
    if (u_bench.ring_rst_n !== 1'b1) ring_edges = 0;
    else if (ring_edges < 1000) ring_edges++;
    if (ring_edges >= 3 && !u_bench.finished) begin
      if ($isunknown(u_bench.ring_out_valid)) report("ring valid", CHANNELS'(u_bench.ring_out_valid));
      if ($isunknown(channel_ring_valid)) report("partition ring valid", channel_ring_valid);
    end
  end

  final begin
    $display("XCHECK %0d cclk cycles checked, %0d unknown control outputs", checked, unknown);
  end

endmodule
