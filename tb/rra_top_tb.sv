`timescale 1ns/1ps
module rra_top_tb;
  import rra_tb_pkg::*;
  import rra_ref_model::*;

  typedef struct {
    logic [7:0] tag;
    logic [255:0] data;
    longint earliest_ps;
    int attempt;
    bit lost;
    bit duplicate;
    int late_cycles;
    int corrupt;
  } lane_burst_t;

  // run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  random_source rng;
  int errors;
  bit finished = 1'b0;
  longint watchdog_ns;

  // clocks and resets
  logic cclk;
  logic ring_clk;
  logic tclk;
  logic rclk [CHANNELS][LANES];
  int cclk_high_ps = 470;
  int cclk_low_ps = 471;
  int cclk_stretch_ps = 0;
  int rclk_phase_ps [CHANNELS][LANES];
  bit rclk_stopped [CHANNELS];
  bit rclk_lane_held [CHANNELS][LANES];
  logic cclk_rst_n;
  logic ring_rst_n;
  logic phy_rst_n [CHANNELS];

  // design ports
  logic phy_valid [CHANNELS][LANES];
  logic [127:0] phy_data [CHANNELS][LANES];
  logic [15:0] phy_dbi [CHANNELS][LANES];
  logic [15:0] phy_edc [CHANNELS][LANES];
  logic tag_valid [CHANNELS];
  logic [7:0] tag_value [CHANNELS];
  logic sched_reissue_valid;
  logic sched_reissue_ready;
  logic [2:0] sched_reissue_channel;
  logic [7:0] sched_reissue_tag;
  logic l2_valid [CHANNELS];
  logic [255:0] l2_data [CHANNELS];
  logic [7:0] l2_tag [CHANNELS];
  logic l2_error [CHANNELS];
  logic l2_credit [CHANNELS];
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_mode;
  logic scan_en;
  logic [95:0] scan_in;
  logic [95:0] scan_out;

  rra_top dut (
    .cclk(cclk),
    .cclk_rst_n(cclk_rst_n),
    .phy_rst_ch0_n(phy_rst_n[0]),
    .rclk_ch0_l0(rclk[0][0]),
    .phy_ch0_l0_valid(phy_valid[0][0]),
    .phy_ch0_l0_data(phy_data[0][0]),
    .phy_ch0_l0_dbi(phy_dbi[0][0]),
    .phy_ch0_l0_edc(phy_edc[0][0]),
    .rclk_ch0_l1(rclk[0][1]),
    .phy_ch0_l1_valid(phy_valid[0][1]),
    .phy_ch0_l1_data(phy_data[0][1]),
    .phy_ch0_l1_dbi(phy_dbi[0][1]),
    .phy_ch0_l1_edc(phy_edc[0][1]),
    .phy_rst_ch1_n(phy_rst_n[1]),
    .rclk_ch1_l0(rclk[1][0]),
    .phy_ch1_l0_valid(phy_valid[1][0]),
    .phy_ch1_l0_data(phy_data[1][0]),
    .phy_ch1_l0_dbi(phy_dbi[1][0]),
    .phy_ch1_l0_edc(phy_edc[1][0]),
    .rclk_ch1_l1(rclk[1][1]),
    .phy_ch1_l1_valid(phy_valid[1][1]),
    .phy_ch1_l1_data(phy_data[1][1]),
    .phy_ch1_l1_dbi(phy_dbi[1][1]),
    .phy_ch1_l1_edc(phy_edc[1][1]),
    .phy_rst_ch2_n(phy_rst_n[2]),
    .rclk_ch2_l0(rclk[2][0]),
    .phy_ch2_l0_valid(phy_valid[2][0]),
    .phy_ch2_l0_data(phy_data[2][0]),
    .phy_ch2_l0_dbi(phy_dbi[2][0]),
    .phy_ch2_l0_edc(phy_edc[2][0]),
    .rclk_ch2_l1(rclk[2][1]),
    .phy_ch2_l1_valid(phy_valid[2][1]),
    .phy_ch2_l1_data(phy_data[2][1]),
    .phy_ch2_l1_dbi(phy_dbi[2][1]),
    .phy_ch2_l1_edc(phy_edc[2][1]),
    .phy_rst_ch3_n(phy_rst_n[3]),
    .rclk_ch3_l0(rclk[3][0]),
    .phy_ch3_l0_valid(phy_valid[3][0]),
    .phy_ch3_l0_data(phy_data[3][0]),
    .phy_ch3_l0_dbi(phy_dbi[3][0]),
    .phy_ch3_l0_edc(phy_edc[3][0]),
    .rclk_ch3_l1(rclk[3][1]),
    .phy_ch3_l1_valid(phy_valid[3][1]),
    .phy_ch3_l1_data(phy_data[3][1]),
    .phy_ch3_l1_dbi(phy_dbi[3][1]),
    .phy_ch3_l1_edc(phy_edc[3][1]),
    .phy_rst_ch4_n(phy_rst_n[4]),
    .rclk_ch4_l0(rclk[4][0]),
    .phy_ch4_l0_valid(phy_valid[4][0]),
    .phy_ch4_l0_data(phy_data[4][0]),
    .phy_ch4_l0_dbi(phy_dbi[4][0]),
    .phy_ch4_l0_edc(phy_edc[4][0]),
    .rclk_ch4_l1(rclk[4][1]),
    .phy_ch4_l1_valid(phy_valid[4][1]),
    .phy_ch4_l1_data(phy_data[4][1]),
    .phy_ch4_l1_dbi(phy_dbi[4][1]),
    .phy_ch4_l1_edc(phy_edc[4][1]),
    .phy_rst_ch5_n(phy_rst_n[5]),
    .rclk_ch5_l0(rclk[5][0]),
    .phy_ch5_l0_valid(phy_valid[5][0]),
    .phy_ch5_l0_data(phy_data[5][0]),
    .phy_ch5_l0_dbi(phy_dbi[5][0]),
    .phy_ch5_l0_edc(phy_edc[5][0]),
    .rclk_ch5_l1(rclk[5][1]),
    .phy_ch5_l1_valid(phy_valid[5][1]),
    .phy_ch5_l1_data(phy_data[5][1]),
    .phy_ch5_l1_dbi(phy_dbi[5][1]),
    .phy_ch5_l1_edc(phy_edc[5][1]),
    .phy_rst_ch6_n(phy_rst_n[6]),
    .rclk_ch6_l0(rclk[6][0]),
    .phy_ch6_l0_valid(phy_valid[6][0]),
    .phy_ch6_l0_data(phy_data[6][0]),
    .phy_ch6_l0_dbi(phy_dbi[6][0]),
    .phy_ch6_l0_edc(phy_edc[6][0]),
    .rclk_ch6_l1(rclk[6][1]),
    .phy_ch6_l1_valid(phy_valid[6][1]),
    .phy_ch6_l1_data(phy_data[6][1]),
    .phy_ch6_l1_dbi(phy_dbi[6][1]),
    .phy_ch6_l1_edc(phy_edc[6][1]),
    .phy_rst_ch7_n(phy_rst_n[7]),
    .rclk_ch7_l0(rclk[7][0]),
    .phy_ch7_l0_valid(phy_valid[7][0]),
    .phy_ch7_l0_data(phy_data[7][0]),
    .phy_ch7_l0_dbi(phy_dbi[7][0]),
    .phy_ch7_l0_edc(phy_edc[7][0]),
    .rclk_ch7_l1(rclk[7][1]),
    .phy_ch7_l1_valid(phy_valid[7][1]),
    .phy_ch7_l1_data(phy_data[7][1]),
    .phy_ch7_l1_dbi(phy_dbi[7][1]),
    .phy_ch7_l1_edc(phy_edc[7][1]),
    .sched_ch0_tag_valid(tag_valid[0]),
    .sched_ch0_tag(tag_value[0]),
    .sched_ch1_tag_valid(tag_valid[1]),
    .sched_ch1_tag(tag_value[1]),
    .sched_ch2_tag_valid(tag_valid[2]),
    .sched_ch2_tag(tag_value[2]),
    .sched_ch3_tag_valid(tag_valid[3]),
    .sched_ch3_tag(tag_value[3]),
    .sched_ch4_tag_valid(tag_valid[4]),
    .sched_ch4_tag(tag_value[4]),
    .sched_ch5_tag_valid(tag_valid[5]),
    .sched_ch5_tag(tag_value[5]),
    .sched_ch6_tag_valid(tag_valid[6]),
    .sched_ch6_tag(tag_value[6]),
    .sched_ch7_tag_valid(tag_valid[7]),
    .sched_ch7_tag(tag_value[7]),
    .l2_ch0_valid(l2_valid[0]),
    .l2_ch0_data(l2_data[0]),
    .l2_ch0_tag(l2_tag[0]),
    .l2_ch0_error(l2_error[0]),
    .l2_ch0_credit(l2_credit[0]),
    .l2_ch1_valid(l2_valid[1]),
    .l2_ch1_data(l2_data[1]),
    .l2_ch1_tag(l2_tag[1]),
    .l2_ch1_error(l2_error[1]),
    .l2_ch1_credit(l2_credit[1]),
    .l2_ch2_valid(l2_valid[2]),
    .l2_ch2_data(l2_data[2]),
    .l2_ch2_tag(l2_tag[2]),
    .l2_ch2_error(l2_error[2]),
    .l2_ch2_credit(l2_credit[2]),
    .l2_ch3_valid(l2_valid[3]),
    .l2_ch3_data(l2_data[3]),
    .l2_ch3_tag(l2_tag[3]),
    .l2_ch3_error(l2_error[3]),
    .l2_ch3_credit(l2_credit[3]),
    .l2_ch4_valid(l2_valid[4]),
    .l2_ch4_data(l2_data[4]),
    .l2_ch4_tag(l2_tag[4]),
    .l2_ch4_error(l2_error[4]),
    .l2_ch4_credit(l2_credit[4]),
    .l2_ch5_valid(l2_valid[5]),
    .l2_ch5_data(l2_data[5]),
    .l2_ch5_tag(l2_tag[5]),
    .l2_ch5_error(l2_error[5]),
    .l2_ch5_credit(l2_credit[5]),
    .l2_ch6_valid(l2_valid[6]),
    .l2_ch6_data(l2_data[6]),
    .l2_ch6_tag(l2_tag[6]),
    .l2_ch6_error(l2_error[6]),
    .l2_ch6_credit(l2_credit[6]),
    .l2_ch7_valid(l2_valid[7]),
    .l2_ch7_data(l2_data[7]),
    .l2_ch7_tag(l2_tag[7]),
    .l2_ch7_error(l2_error[7]),
    .l2_ch7_credit(l2_credit[7]),
    .sched_reissue_valid(sched_reissue_valid),
    .sched_reissue_ready(sched_reissue_ready),
    .sched_reissue_channel(sched_reissue_channel),
    .sched_reissue_tag(sched_reissue_tag),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tclk(tclk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rra_tb_ring_host u_ring_host (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // scheduler, phy and l2 settings of each channel
  bit traffic_on [CHANNELS];
  bit checking [CHANNELS];
  bit disturbed_mode [CHANNELS];
  int read_limit [CHANNELS];
  int read_delay_ps [CHANNELS];
  int skew_ps [CHANNELS];
  int edc_latency [CHANNELS];
  int window_start [CHANNELS];
  int window_end [CHANNELS];
  int attempt_limit;
  int corrupt_percent [CHANNELS];
  int corrupt_most [CHANNELS];
  int forced_plan [CHANNELS];
  int issue_budget [CHANNELS];
  int issue_request [CHANNELS];
  bit phy_silent [CHANNELS];
  bit early_phy [CHANNELS];
  int bucket_ps [CHANNELS];
  logic [7:0] next_tag [CHANNELS];
  logic [7:0] reissue_queue [CHANNELS][$];
  int corrupt_plan [CHANNELS][256];
  longint issued_reads [CHANNELS];

  // one-shot faults on the next new read of a channel
  bit fault_armed [CHANNELS];
  bit fault_lost [CHANNELS][LANES];
  bit fault_duplicate [CHANNELS][LANES];
  int fault_late [CHANNELS][LANES];

  // first issues whose burst is lost on one lane only, counted down per lane
  int lane_losses [CHANNELS][LANES];

  // a reissue whose burst is lost on both lanes, and the read whose burst comes next
  bit lost_reissue_armed [CHANNELS];
  logic [7:0] lost_reissue_tag [CHANNELS];
  bit pairing_pending [CHANNELS];
  logic [7:0] pairing_tag [CHANNELS];

  // phy lanes
  lane_burst_t lane_queue [CHANNELS][LANES][$];
  longint lane_edges [CHANNELS][LANES];
  longint edges_since_release [CHANNELS][LANES];
  longint release_ps [CHANNELS];
  logic [15:0] edc_slot [CHANNELS][LANES][16];
  bit edc_slot_full [CHANNELS][LANES][16];
  longint launches [CHANNELS][LANES];
  longint first_launch_ps [CHANNELS][LANES];
  bit pairing_by_time [CHANNELS];
  bit previous_sent [CHANNELS];
  bit pair_start [CHANNELS];
  longint last_launch_ps [CHANNELS][LANES];
  bit first_cycle_armed = 1'b0;
  int since_reset;
  logic [7:0] previous_tag [CHANNELS];

  // l2
  int credit_pool [CHANNELS];
  int credits_owed [CHANNELS];
  int credit_count [CHANNELS];
  int credit_percent [CHANNELS];
  bit credit_sent [CHANNELS];
  bit credit_late1 [CHANNELS];
  bit credit_late2 [CHANNELS];
  int drain_cycles [CHANNELS];
  longint credit_due [CHANNELS][$];
  longint releases [CHANNELS];
  longint error_releases [CHANNELS];
  longint issue_to_l2_min_ps [CHANNELS];
  longint credit_first [CHANNELS];
  longint credit_last [CHANNELS];
  int peak_credits [CHANNELS];
  longint starved_cycles [CHANNELS];
  longint release_cycle [CHANNELS][256];
  longint tag_launch_ps [CHANNELS][256];
  longint rise_ps [64];
  longint last_rise;

  // reissue port
  typedef struct {
    logic [7:0] tag;
    longint since_ps;
  } expected_reissue_t;

  int ready_percent;
  int ready_hold_percent;
  int ready_low_most;
  int ready_low_left;
  bit offer_open;
  int offer_channel;
  logic [7:0] offer_tag;
  int pointer;
  bit pointer_known;
  int offer_waits;
  int longest_offer_wait;
  expected_reissue_t expected_reissues [CHANNELS][$];
  longint accepted_reissues [CHANNELS];
  longint phy_reset_from_ps [CHANNELS];
  longint no_offer_from_ps [CHANNELS];
  longint no_offer_to_ps [CHANNELS];
  longint round_robin_checks;
  int accepted_order [$];

  // processes of one step that run per channel
  int channels_done;

  // models and measurement
  channel_model model [CHANNELS];
  longint cclk_cycles;
  longint last_cclk_ps;
  int reset_cycles;
  bit window_open;
  longint window_bytes;
  longint window_open_ps;
  longint window_close_ps;

  // $realtime goes through a real variable, because Verilator scales it as an integer inside a product
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic void finish_run(string reason);
    if (finished) return;
    finished = 1'b1;
    $display("run %s ended at %0.3f ns", test_name, now_ps() / 1000.0);
    if (errors == 0 && reason == "") $display("BENCH PASS");
    else if (reason != "") $display("BENCH FAIL %s", reason);
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void error(string message);
    if (finished) return;
    errors++;
    if (errors <= 20) $display("%0.3f ns BENCH ERROR %s", now_ps() / 1000.0, message);
    if (errors >= 20) finish_run($sformatf("%0d errors in test %s", errors, test_name));
  endfunction

  // clocks
  initial begin
    cclk = 1'b0;
    forever begin
      #(cclk_low_ps / 1000.0);
      cclk = 1'b1;
      #(cclk_high_ps / 1000.0);
      cclk = 1'b0;
      if (cclk_stretch_ps > 0) begin
        #(cclk_stretch_ps / 1000.0);
        cclk_stretch_ps = 0;
      end
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever begin
      ring_clk = 1'b1;
      #(RING_CLK_PS / 2000.0);
      ring_clk = 1'b0;
      #(RING_CLK_PS / 2000.0);
    end
  end

  initial begin
    tclk = 1'b0;
    #0.7;
    forever begin
      tclk = 1'b1;
      #(TCLK_PS / 2000.0);
      tclk = 1'b0;
      #(TCLK_PS / 2000.0);
    end
  end

  // lanes: each rclk runs on a grid of its own phase, and stops while its channel is told to
  for (genvar n = 0; n < CHANNELS; n++) begin : g_channel
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      initial begin
        longint last_fall;
        longint now;
        longint next;
        rclk[n][l] = 1'b0;
        last_fall = 0;
        #0.001;
        forever begin
          if (rclk_stopped[n] || rclk_lane_held[n][l]) wait (!rclk_stopped[n] && !rclk_lane_held[n][l]);
          now = now_ps();
          next = rclk_phase_ps[n][l] + ((now - rclk_phase_ps[n][l]) / RCLK_PS + 1) * RCLK_PS;
          while (next < last_fall + RCLK_PS / 2 - 100 || next <= now) next += RCLK_PS;
          #((next - now) / 1000.0);
          if (!rclk_stopped[n] && !rclk_lane_held[n][l]) begin
            rclk[n][l] = 1'b1;
            #(RCLK_PS / 2000.0);
            rclk[n][l] = 1'b0;
            last_fall = now_ps();
          end
        end
      end

      // the bench drives and samples on falling edges, a half cycle away from every design edge
      always @(negedge rclk[n][l]) lane_edge(n, l);
    end

    always @(negedge phy_rst_n[n]) begin
      for (int l = 0; l < LANES; l++) begin
        lane_queue[n][l].delete();
        for (int slot = 0; slot < 16; slot++) edc_slot_full[n][l][slot] = 1'b0;
      end
      phy_reset_from_ps[n] = now_ps();
    end

    always @(posedge phy_rst_n[n]) begin
      release_ps[n] = now_ps();
      for (int l = 0; l < LANES; l++) begin
        edges_since_release[n][l] = 0;
        first_launch_ps[n][l] = -1;
      end
    end
  end

  // phy: one burst per lane and rclk cycle, EDC exactly edc_latency cycles after its data
  task automatic launch(int n, int l, lane_burst_t burst, longint now);
    logic [127:0] sent;
    logic [15:0] dbi;
    logic [15:0] edc;
    int slot;
    int flipped;
    dbi_encode(burst.data[128 * l +: 128], sent, dbi);
    edc = lane_edc(sent, dbi);
    // the flipped bit is drawn once, because a compound assignment may evaluate its index twice
    flipped = int'(rng.below(128));
    case (burst.corrupt)
      1: sent[flipped] = ~sent[flipped];
      2: dbi[flipped % 16] = ~dbi[flipped % 16];
      3: edc[flipped % 16] = ~edc[flipped % 16];
      default: ;
    endcase
    phy_valid[n][l] <= 1'b1;
    phy_data[n][l] <= sent;
    phy_dbi[n][l] <= dbi;
    slot = int'((lane_edges[n][l] + longint'(edc_latency[n])) % 16);
    edc_slot[n][l][slot] = edc;
    edc_slot_full[n][l][slot] = 1'b1;
    launches[n][l]++;
    last_launch_ps[n][l] = now;
    if (l == 0 && burst.attempt == 1) model[n].note_launch(burst.tag, now - RCLK_PS / 2);
    if (l == 0) tag_launch_ps[n][burst.tag] = now - RCLK_PS / 2;
    if (first_launch_ps[n][l] < 0) first_launch_ps[n][l] = now - RCLK_PS / 2;
  endtask

  function automatic void note_sent(int n, logic [7:0] tag);
    if (pairing_by_time[n] && previous_sent[n]) model[n].note_neighbors(previous_tag[n], tag);
    previous_sent[n] = 1'b1;
    previous_tag[n] = tag;
  endfunction

  task automatic lane_edge(int n, int l);
    longint now;
    int slot;
    bit launched;
    bit allowed;
    lane_burst_t burst;
    now = now_ps();
    lane_edges[n][l]++;
    edges_since_release[n][l]++;
    slot = int'(lane_edges[n][l] % 16);
    if (edc_slot_full[n][l][slot]) begin
      phy_edc[n][l] <= edc_slot[n][l][slot];
      edc_slot_full[n][l][slot] = 1'b0;
    end else begin
      phy_edc[n][l] <= 16'(rng.next64());
    end
    launched = 1'b0;
    // with pair_start the phy counts the 8 cycles on whichever lane runs first, and launches
    // nothing while either lane clock is held, so both lanes start together
    if (pair_start[n])
      allowed = (edges_since_release[n][0] >= 8 || edges_since_release[n][1] >= 8) && !rclk_lane_held[n][0] && !rclk_lane_held[n][1];
    else
      allowed = edges_since_release[n][l] >= 8;
    if (phy_rst_n[n] === 1'b1 && allowed
        && lane_queue[n][l].size() > 0 && lane_queue[n][l][0].earliest_ps <= now) begin
      burst = lane_queue[n][l].pop_front();
      if (l == 0 && burst.late_cycles == 0) note_sent(n, burst.tag);
      if (burst.late_cycles > 0) begin
        burst.earliest_ps = now + longint'(burst.late_cycles) * RCLK_PS;
        burst.late_cycles = 0;
        lane_queue[n][l].push_front(burst);
      end else if (!burst.lost && !phy_silent[n]) begin
        launch(n, l, burst, now);
        launched = 1'b1;
        if (burst.duplicate) begin
          burst.duplicate = 1'b0;
          burst.corrupt = 0;
          burst.attempt = 0;
          lane_queue[n][l].push_front(burst);
        end
      end
    end
    if (!launched) begin
      phy_valid[n][l] <= 1'b0;
      phy_data[n][l] <= {rng.next64(), rng.next64()};
      phy_dbi[n][l] <= 16'(rng.next64());
    end
  endtask

  // scheduler: a tag at most once per ns on average, reissues first, at most read_limit reads open
  task automatic push_burst(int n, logic [7:0] tag, int attempt, longint now);
    lane_burst_t burst;
    bit corrupting;
    int kind;
    int lane;
    int index;
    bit lost;
    burst.tag = tag;
    burst.data = model[n].data_of(tag);
    tag_launch_ps[n][tag] = -1;
    burst.attempt = attempt;
    burst.lost = 1'b0;
    burst.duplicate = 1'b0;
    burst.late_cycles = 0;
    burst.corrupt = 0;
    corrupting = (attempt <= corrupt_plan[n][tag]);
    kind = rng.range(1, 3);
    lane = int'(rng.below(2));
    if (corrupting) begin
      model[n].note_failure(tag, !disturbed_mode[n]);
      index = model[n].find(tag);
      if (!disturbed_mode[n] && index >= 0 && model[n].reads[index].counted < attempt_limit)
        expected_reissues[n].push_back('{tag: tag, since_ps: now + read_delay_ps[n]});
    end
    lost = 1'b0;
    if (pairing_pending[n]) begin
      model[n].pair_by_time(pairing_tag[n], tag);
      pairing_pending[n] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_burst_t copy;
      copy = burst;
      copy.earliest_ps = now + read_delay_ps[n] + (l == 1 ? skew_ps[n] : 0);
      // a burst sent ahead of its window fails by time, so it carries no EDC error
      if (corrupting && l == lane && !early_phy[n]) copy.corrupt = kind;
      if (attempt == 1 && fault_armed[n]) begin
        copy.lost = fault_lost[n][l];
        copy.duplicate = fault_duplicate[n][l];
        copy.late_cycles = fault_late[n][l];
      end
      if (attempt > 1 && lost_reissue_armed[n] && tag == lost_reissue_tag[n]) copy.lost = 1'b1;
      if (attempt == 1 && lane_losses[n][l] > 0) begin
        copy.lost = 1'b1;
        lane_losses[n][l]--;
        lost = 1'b1;
      end
      lane_queue[n][l].push_back(copy);
    end
    if (attempt > 1 && lost_reissue_armed[n] && tag == lost_reissue_tag[n]) begin
      lost_reissue_armed[n] = 1'b0;
      pairing_pending[n] = 1'b1;
      pairing_tag[n] = tag;
    end
    if (attempt == 1 && fault_armed[n]) begin
      fault_armed[n] = 1'b0;
      enter_disturbed(n);
    end else if (lost) begin
      enter_disturbed(n);
    end
  endtask

  function automatic void enter_disturbed(int n);
    disturbed_mode[n] = 1'b1;
    model[n].disturb();
    expected_reissues[n].delete();
  endfunction

  task automatic schedule(int n, longint now, longint cycle_ps);
    logic [7:0] tag;
    logic [255:0] data;
    int attempt;
    int index;
    bit issue;
    tag_valid[n] <= 1'b0;
    tag_value[n] <= 8'(rng.next64());
    if (since_reset < 3) return;
    bucket_ps[n] += int'(cycle_ps);
    if (bucket_ps[n] > 2 * RCLK_PS) bucket_ps[n] = 2 * RCLK_PS;
    if (bucket_ps[n] < RCLK_PS) return;
    issue = 1'b0;
    attempt = 1;
    tag = '0;
    if (reissue_queue[n].size() > 0) begin
      tag = reissue_queue[n].pop_front();
      index = model[n].find(tag);
      if (index >= 0) begin
        model[n].note_attempt(tag);
        attempt = model[n].reads[index].attempts;
        issue = 1'b1;
      end
    end else if ((traffic_on[n] || issue_request[n] > 0) && issue_budget[n] != 0 && model[n].outstanding() < read_limit[n]) begin
      if (issue_request[n] > 0) issue_request[n]--;
      for (int tries = 0; tries < 256; tries++) begin
        tag = next_tag[n];
        next_tag[n] = next_tag[n] + 8'd1;
        if (model[n].find(tag) < 0) break;
      end
      data = rng.word256();
      model[n].first_issue(tag, data, now);
      if (disturbed_mode[n]) begin
        model[n].reads[model[n].reads.size() - 1].disturbed = 1'b1;
        model[n].reads[model[n].reads.size() - 1].possible = 1;
      end
      if (forced_plan[n] >= 0) begin
        corrupt_plan[n][tag] = forced_plan[n];
        forced_plan[n] = -1;
      end else if (corrupt_percent[n] > 0 && rng.chance(corrupt_percent[n])) begin
        corrupt_plan[n][tag] = rng.range(1, corrupt_most[n]);
      end else begin
        corrupt_plan[n][tag] = 0;
      end
      if (issue_budget[n] > 0) issue_budget[n]--;
      issued_reads[n]++;
      issue = 1'b1;
    end
    if (!issue) return;
    bucket_ps[n] -= RCLK_PS;
    tag_valid[n] <= 1'b1;
    tag_value[n] <= tag;
    push_burst(n, tag, attempt, now);
  endtask

  // l2: a credit pool per channel, credits back drain_cycles after each release
  task automatic l2_port(int n, longint now);
    string message;
    int index;
    if (cclk_rst_n !== 1'b1) begin
      if (reset_cycles >= 2 && l2_valid[n] !== 1'b0) error($sformatf("channel %0d l2 valid during the core reset", n));
      l2_credit[n] <= 1'b0;
      credit_count[n] = 0;
      credit_sent[n] = 1'b0;
      credit_late1[n] = 1'b0;
      credit_late2[n] = 1'b0;
      credits_owed[n] = credit_pool[n];
      credit_due[n].delete();
      return;
    end
    // A credit sampled on one rising edge pays for a release from the second edge after it. The
    // valid seen now was set on the previous edge, so only credits sampled three edges ago count.
    credit_count[n] += credit_late2[n];
    credit_late2[n] = credit_late1[n];
    credit_late1[n] = credit_sent[n];
    if (l2_valid[n] === 1'b1) begin
      if (credit_count[n] < 1) error($sformatf("channel %0d l2 valid with no credit", n));
      if ($isunknown({l2_tag[n], l2_error[n]}) || (!l2_error[n] && $isunknown(l2_data[n])))
        error($sformatf("channel %0d l2 outputs unknown while valid", n));
      releases[n]++;
      release_cycle[n][l2_tag[n]] = cclk_cycles;
      if (l2_error[n] === 1'b1) error_releases[n]++;
      index = model[n].find(l2_tag[n]);
      if (index >= 0 && model[n].reads[index].attempts == 1 && !model[n].reads[index].retried
          && (issue_to_l2_min_ps[n] < 0 || now - model[n].reads[index].issue_ps < issue_to_l2_min_ps[n]))
        issue_to_l2_min_ps[n] = now - model[n].reads[index].issue_ps;
      // A read issued in the first cycle after a core reset is reported once if it is skipped,
      // so that the reads behind it are still checked.
      if (checking[n] && model[n].outstanding() > 0 && model[n].reads[0].after_reset && model[n].reads[0].tag != l2_tag[n]) begin
        error($sformatf("channel %0d tag %0d, issued in the first cycle after the core reset, was skipped: tag %0d came first",
                        n, model[n].reads[0].tag, l2_tag[n]));
        void'(model[n].reads.pop_front());
      end
      if (checking[n]) begin
        message = model[n].note_release(l2_tag[n], l2_data[n], l2_error[n], now);
        if (message != "") error($sformatf("channel %0d %s", n, message));
      end else if (index >= 0) begin
        model[n].reads.delete(index);
      end
      if (window_open) window_bytes += 32;
      credit_due[n].push_back(cclk_cycles + longint'(drain_cycles[n]));
    end else if (l2_valid[n] !== 1'b0) begin
      error($sformatf("channel %0d l2 valid unknown", n));
    end
    credit_count[n] -= (l2_valid[n] === 1'b1 ? 1 : 0);
    if (credit_count[n] > peak_credits[n]) peak_credits[n] = credit_count[n];
    if (credit_count[n] == 0 && model[n].outstanding() > 0) starved_cycles[n]++;
    while (credit_due[n].size() > 0 && credit_due[n][0] <= cclk_cycles) begin
      credits_owed[n]++;
      void'(credit_due[n].pop_front());
    end
    // credits sampled before the reset ends are ignored, so the bench offers one and counts none
    credit_sent[n] = 1'b0;
    if (since_reset < 3) begin
      l2_credit[n] <= 1'b1;
    end else if (cclk_cycles >= credit_first[n] && cclk_cycles <= credit_last[n] && credits_owed[n] > 0) begin
      l2_credit[n] <= 1'b1;
      credit_sent[n] = 1'b1;
      credits_owed[n]--;
    end else if (credits_owed[n] > 0 && rng.chance(credit_percent[n])) begin
      l2_credit[n] <= 1'b1;
      credit_sent[n] = 1'b1;
      credits_owed[n]--;
    end else begin
      l2_credit[n] <= 1'b0;
    end
  endtask

  // reissue port: stable while waiting, round robin from one past the last accepted channel
  function automatic void check_round_robin(int channel, longint now);
    int other;
    if (!pointer_known) return;
    round_robin_checks++;
    for (int step = 0; step < CHANNELS; step++) begin
      other = (pointer + step) % CHANNELS;
      if (other == channel) return;
      if (!disturbed_mode[other] && phy_rst_n[other] === 1'b1 && expected_reissues[other].size() > 0
          && now - expected_reissues[other][0].since_ps > 60000)
        error($sformatf("round robin: channel %0d offered with the pointer at %0d while channel %0d has waited since %0.3f ns",
                        channel, pointer, other, expected_reissues[other][0].since_ps / 1000.0));
    end
  endfunction

  task automatic accept_reissue(int channel, logic [7:0] tag);
    string message;
    accepted_reissues[channel]++;
    if (!checking[channel]) begin
      reissue_queue[channel].push_back(tag);
      return;
    end
    message = model[channel].reissue(tag);
    if (message != "") begin
      error($sformatf("channel %0d %s", channel, message));
      return;
    end
    if (!disturbed_mode[channel]) begin
      if (expected_reissues[channel].size() == 0 || expected_reissues[channel][0].tag != tag)
        error($sformatf("channel %0d reissue of tag %0d out of the order of failure (expected %0s)", channel, tag,
                        expected_reissues[channel].size() ? $sformatf("tag %0d", expected_reissues[channel][0].tag) : "none"));
      else
        void'(expected_reissues[channel].pop_front());
    end
    reissue_queue[channel].push_back(tag);
  endtask

  task automatic reissue_port(longint now);
    bit valid;
    bit ready;
    int channel;
    logic [7:0] tag;
    valid = (sched_reissue_valid === 1'b1);
    channel = int'(sched_reissue_channel);
    tag = sched_reissue_tag;
    if (cclk_rst_n !== 1'b1) begin
      if (reset_cycles >= 2 && sched_reissue_valid !== 1'b0) error("reissue valid during the core reset");
      offer_open = 1'b0;
      pointer_known = 1'b0;
      sched_reissue_ready <= 1'b0;
      return;
    end

    // ready driven now is sampled on the same rising edge as the valid seen now
    if (ready_low_left > 0) begin
      ready_low_left--;
      ready = 1'b0;
    end else if (ready_low_most > 0 && rng.chance(ready_hold_percent)) begin
      ready_low_left = rng.range(2, ready_low_most);
      ready = 1'b0;
    end else begin
      ready = rng.chance(ready_percent);
    end
    sched_reissue_ready <= ready;

    if (sched_reissue_valid !== 1'b0 && sched_reissue_valid !== 1'b1) error("reissue valid unknown");
    if (valid && $isunknown({sched_reissue_channel, sched_reissue_tag})) error("reissue channel or tag unknown while valid");
    if (offer_open && (!valid || channel != offer_channel || tag != offer_tag))
      error($sformatf("reissue request of channel %0d tag %0d changed before it was accepted", offer_channel, offer_tag));
    if (valid && !offer_open) begin
      check_round_robin(channel, now);
      if (phy_rst_n[channel] !== 1'b1 && now - phy_reset_from_ps[channel] > 40000)
        error($sformatf("reissue of channel %0d offered during its PHY reset", channel));
      if (now >= no_offer_from_ps[channel] && now < no_offer_to_ps[channel])
        error($sformatf("reissue of channel %0d tag %0d offered while its burst_hold must be high", channel, tag));
      offer_waits = 0;
    end
    if (valid && ready) begin
      accepted_order.push_back(channel);
      accept_reissue(channel, tag);
      pointer = (channel + 1) % CHANNELS;
      pointer_known = 1'b1;
      offer_open = 1'b0;
    end else begin
      offer_open = valid;
      if (valid) begin
        offer_waits++;
        if (offer_waits > longest_offer_wait) longest_offer_wait = offer_waits;
      end
    end
    offer_channel = channel;
    offer_tag = tag;
  endtask

  // rising cclk edges of the last 64 cycles, by cycle number
  always @(posedge cclk) begin
    rise_ps[cclk_cycles % 64] = now_ps();
    last_rise = cclk_cycles;
  end

  // everything on cclk is driven and sampled on the falling edge. What is sampled there is seen by
  // the design on the next rising edge, which is the time that the checks use.
  always @(negedge cclk) begin
    longint now;
    longint cycle_ps;
    now = now_ps() + cclk_low_ps;
    cycle_ps = now - last_cclk_ps;
    last_cclk_ps = now;
    cclk_cycles++;
    if (cclk_rst_n !== 1'b1) reset_cycles++;
    else reset_cycles = 0;
    // what is driven now is sampled on edge since_reset after the reset input rose; the logic leaves
    // reset on edge 2 and takes its first transfer on edge 3
    if (cclk_rst_n !== 1'b1) since_reset = 0;
    else if (since_reset < 1000) since_reset++;
    reissue_port(now);
    for (int n = 0; n < CHANNELS; n++) l2_port(n, now);
    if (first_cycle_armed && since_reset < 3) begin
      if (since_reset > 0) ignored_tags();
    end else if (first_cycle_armed) begin
      first_cycle_armed = 1'b0;
      first_cycle_accesses();
    end else begin
      for (int n = 0; n < CHANNELS; n++) schedule(n, now, cycle_ps);
    end
  end

  // ring host: one process serves every request, so that each call stays small
  localparam int RING_READ = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_REFUSED = 2;
  localparam int RING_NOWHERE = 3;

  int ring_kind;
  bit ring_write_bit;
  int ring_node;
  logic [7:0] ring_address;
  logic [15:0] ring_data;
  logic [15:0] ring_expected;
  logic [15:0] ring_mask;
  string ring_what;
  bit ring_pending;
  logic [31:0] ring_response;
  logic [31:0] ring_flags = '0;

  task automatic ring_serve();
    bit timed_out;
    logic [31:0] request;
    logic [31:0] response;
    request = u_ring_host.frame(ring_write_bit, ring_node, ring_address, ring_data) | ring_flags;
    u_ring_host.access(request, 200, response, timed_out);
    ring_response = response;
    if (timed_out) begin
      error($sformatf("ring: no response to %h (%s)", request, ring_what));
    end else if (ring_kind == RING_NOWHERE) begin
      if (response[30]) error($sformatf("ring: %s came back done: %h", ring_what, response));
    end else if (response[31] != request[31] || response[28:25] != request[28:25] || response[23:16] != ring_address) begin
      error($sformatf("ring: response %h to request %h changed the write bit, node or address (%s)", response, request, ring_what));
    end else if (ring_kind == RING_REFUSED) begin
      if (!response[30] || !response[29]) error($sformatf("ring: %s answered %h, not an error frame", ring_what, response));
    end else if (!response[30] || response[29] || ((response[15:0] ^ ring_expected) & ring_mask) != 16'h0000) begin
      error($sformatf("ring: %s at node %0d address %h answered %h, expected data %h under mask %h", ring_what, ring_node,
                      ring_address, response, ring_expected, ring_mask));
    end
  endtask

  initial begin
    ring_pending = 1'b0;
    forever begin
      wait (ring_pending);
      ring_serve();
      ring_pending = 1'b0;
    end
  end

  task automatic ring_op(int kind, bit write, int node, logic [7:0] address, logic [15:0] data, logic [15:0] expected,
                         logic [15:0] mask, string what);
    ring_kind = kind;
    ring_write_bit = write;
    ring_node = node;
    ring_address = address;
    ring_data = data;
    ring_expected = expected;
    ring_mask = mask;
    ring_what = what;
    ring_pending = 1'b1;
    wait (!ring_pending);
    if (finished) wait (!finished);
  endtask

  task automatic ring_write(int node, logic [7:0] address, logic [15:0] data, logic [15:0] mask);
    ring_op(RING_WRITE, 1'b1, node, address, data, data, mask, "write");
  endtask

  task automatic ring_read(int node, logic [7:0] address, output logic [15:0] value);
    ring_op(RING_READ, 1'b0, node, address, 16'h0000, 16'h0000, 16'h0000, "read");
    value = ring_response[15:0];
  endtask

  task automatic ring_expect(int node, logic [7:0] address, logic [15:0] expected, logic [15:0] mask, string what);
    ring_op(RING_READ, 1'b0, node, address, 16'h0000, expected, mask, what);
  endtask

  // configuration, kept in step with the phy and the model
  task automatic set_edc_latency(int n, int value);
    ring_write(1 + n, REG_EDC_LATENCY, 16'(value), 16'h0007);
    edc_latency[n] = value;
  endtask

  task automatic set_window(int n, int first, int last);
    ring_write(1 + n, REG_WINDOW_START, 16'(first), 16'h00ff);
    ring_write(1 + n, REG_WINDOW_END, 16'(last), 16'h00ff);
    window_start[n] = first;
    window_end[n] = last;
  endtask

  task automatic set_attempt_limit(int value);
    ring_write(0, REG_ATTEMPT_LIMIT, 16'(value), 16'h000f);
    attempt_limit = value;
    for (int n = 0; n < CHANNELS; n++) model[n].attempt_limit = value;
  endtask

  task automatic expect_status(int n, logic [15:0] expected, logic [15:0] mask, string what);
    ring_expect(1 + n, REG_STATUS, expected, mask, $sformatf("channel %0d STATUS %s", n, what));
  endtask

  // resets
  task automatic forget_traffic();
    for (int n = 0; n < CHANNELS; n++) begin
      model[n].forget();
      reissue_queue[n].delete();
      expected_reissues[n].delete();
      for (int l = 0; l < LANES; l++) begin
        lane_queue[n][l].delete();
        for (int slot = 0; slot < 16; slot++) edc_slot_full[n][l][slot] = 1'b0;
      end
      bucket_ps[n] = 0;
      fault_armed[n] = 1'b0;
      lost_reissue_armed[n] = 1'b0;
      pairing_pending[n] = 1'b0;
      disturbed_mode[n] = 1'b0;
    end
  endtask

  task automatic core_reset(int hold_ns);
    @(posedge cclk);
    #0.1;
    cclk_rst_n = 1'b0;
    forget_traffic();
    #(hold_ns);
    @(posedge cclk);
    #0.1;
    cclk_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge cclk);
  endtask

  function automatic int outstanding_reads();
    int total;
    total = 0;
    for (int n = 0; n < CHANNELS; n++) total += model[n].outstanding() + reissue_queue[n].size();
    return total;
  endfunction

  task automatic stop_traffic();
    for (int n = 0; n < CHANNELS; n++) traffic_on[n] = 1'b0;
  endtask

  // every read issued so far must come back
  bit drain_pending;
  int drain_limit_ns;
  string drain_what;

  task automatic drain_serve();
    longint deadline;
    deadline = now_ps() + longint'(drain_limit_ns) * 1000;
    stop_traffic();
    while (outstanding_reads() > 0 && now_ps() < deadline) wait_cycles(16);
    if (outstanding_reads() > 0) begin
      for (int n = 0; n < CHANNELS; n++)
        if (model[n].outstanding() > 0)
          error($sformatf("%s: channel %0d still has %0d reads open, the oldest tag %0d (attempts %0d, counted failures %0d)",
                          drain_what, n, model[n].outstanding(), model[n].reads[0].tag, model[n].reads[0].attempts,
                          model[n].reads[0].counted));
      finish_run($sformatf("reads never returned (%s)", drain_what));
    end
  endtask

  initial begin
    drain_pending = 1'b0;
    forever begin
      wait (drain_pending);
      drain_serve();
      drain_pending = 1'b0;
    end
  end

  task automatic drain(int limit_ns, string what);
    drain_limit_ns = limit_ns;
    drain_what = what;
    drain_pending = 1'b1;
    wait (!drain_pending);
    if (finished) wait (!finished);
  endtask

  task automatic start_traffic(int mask);
    for (int n = 0; n < CHANNELS; n++)
      if (mask[n]) traffic_on[n] = 1'b1;
  endtask

  function automatic void set_skew(int n, int skew);
    skew_ps[n] = skew;
    rclk_phase_ps[n][1] = (rclk_phase_ps[n][0] + skew) % RCLK_PS;
  endfunction

  // Runs that do not test the lane crossings put every lane clock on one phase, because the
  // simulator evaluates edges that coincide once and runs about three times faster.
  function automatic void common_lane_phase(int phase_ps);
    for (int n = 0; n < CHANNELS; n++) begin
      rclk_phase_ps[n][0] = phase_ps;
      set_skew(n, 0);
    end
  endfunction

  // run set-up
  task automatic set_defaults();
    attempt_limit = 4;
    ready_percent = 100;
    ready_hold_percent = 0;
    ready_low_most = 0;
    ready_low_left = 0;
    offer_open = 1'b0;
    offer_channel = 0;
    offer_tag = '0;
    pointer = 0;
    pointer_known = 1'b0;
    offer_waits = 0;
    longest_offer_wait = 0;
    round_robin_checks = 0;
    window_open = 1'b0;
    window_bytes = 0;
    window_open_ps = 0;
    window_close_ps = 0;
    cclk_cycles = 0;
    last_cclk_ps = 0;
    reset_cycles = 0;
    cclk_stretch_ps = 0;
    for (int n = 0; n < CHANNELS; n++) begin
      model[n] = new(n);
      traffic_on[n] = 1'b0;
      checking[n] = 1'b1;
      disturbed_mode[n] = 1'b0;
      read_limit[n] = 64;
      read_delay_ps[n] = 16000;
      edc_latency[n] = 4;
      window_start[n] = 16;
      window_end[n] = 48;
      corrupt_percent[n] = 0;
      corrupt_most[n] = 1;
      forced_plan[n] = -1;
      issue_budget[n] = -1;
      issue_request[n] = 0;
      phy_silent[n] = 1'b0;
      early_phy[n] = 1'b0;
      bucket_ps[n] = 0;
      next_tag[n] = 8'(17 * n);
      issued_reads[n] = 0;
      fault_armed[n] = 1'b0;
      lost_reissue_armed[n] = 1'b0;
      pairing_pending[n] = 1'b0;
      release_ps[n] = 0;
      phy_reset_from_ps[n] = 0;
      no_offer_from_ps[n] = 0;
      no_offer_to_ps[n] = 0;
      credit_pool[n] = 32;
      credits_owed[n] = 0;
      credit_count[n] = 0;
      credit_percent[n] = 100;
      drain_cycles[n] = 2;
      releases[n] = 0;
      error_releases[n] = 0;
      issue_to_l2_min_ps[n] = -1;
      credit_first[n] = -1;
      credit_last[n] = -1;
      peak_credits[n] = 0;
      starved_cycles[n] = 0;
      for (int tag = 0; tag < 256; tag++) begin
        release_cycle[n][tag] = -1;
        tag_launch_ps[n][tag] = -1;
      end
      accepted_reissues[n] = 0;
      rclk_stopped[n] = 1'b0;
      pair_start[n] = 1'b0;
      pairing_by_time[n] = 1'b0;
      previous_sent[n] = 1'b0;
      previous_tag[n] = '0;
      for (int tag = 0; tag < 256; tag++) corrupt_plan[n][tag] = 0;
      for (int l = 0; l < LANES; l++) begin
        fault_lost[n][l] = 1'b0;
        fault_duplicate[n][l] = 1'b0;
        fault_late[n][l] = 0;
        lane_losses[n][l] = 0;
        lane_edges[n][l] = 0;
        edges_since_release[n][l] = 0;
        launches[n][l] = 0;
        last_launch_ps[n][l] = -1;
        rclk_lane_held[n][l] = 1'b0;
        first_launch_ps[n][l] = -1;
        phy_valid[n][l] = 1'b0;
        phy_data[n][l] = '0;
        phy_dbi[n][l] = '0;
        phy_edc[n][l] = '0;
        for (int slot = 0; slot < 16; slot++) begin
          edc_slot[n][l][slot] = '0;
          edc_slot_full[n][l][slot] = 1'b0;
        end
      end
      rclk_phase_ps[n][0] = int'(rng.below(RCLK_PS));
      set_skew(n, 0);
      tag_valid[n] = 1'b0;
      tag_value[n] = '0;
      l2_credit[n] = 1'b0;
      phy_rst_n[n] = 1'b0;
    end
    sched_reissue_ready = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cclk_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  endtask

  // every reset from the start, released together, then time for the configuration refresh
  task automatic power_on();
    #100;
    @(posedge cclk);
    #0.1;
    for (int n = 0; n < CHANNELS; n++) phy_rst_n[n] = 1'b1;
    ring_rst_n = 1'b1;
    cclk_rst_n = 1'b1;
    #200;
  endtask

  function automatic void open_window();
    window_open = 1'b1;
    window_bytes = 0;
    window_open_ps = now_ps();
  endfunction

  function automatic void close_window();
    window_open = 1'b0;
    window_close_ps = now_ps();
  endfunction

  function automatic void expect_all_reissues(string what);
    for (int n = 0; n < CHANNELS; n++)
      if (expected_reissues[n].size() > 0)
        error($sformatf("%s: channel %0d never asked to reissue tag %0d", what, n, expected_reissues[n][0].tag));
  endfunction

  // run 1: every channel at one burst per ns, for throughput, latency and power
  task automatic test_workload();
    real gigabytes_per_s;
    real worst_cclk;
    longint worst_ps;
    for (int n = 0; n < CHANNELS; n++) set_skew(n, n * 1000 / (CHANNELS - 1));
    power_on();
    start_traffic(8'hff);
    #250;
    for (int n = 0; n < CHANNELS; n++) model[n].latency_from_ps = now_ps();
    open_window();
    #2000;
    close_window();
    drain(2000, "workload");
    worst_ps = 0;
    for (int n = 0; n < CHANNELS; n++) begin
      if (model[n].worst_latency_ps > worst_ps) worst_ps = model[n].worst_latency_ps;
      if (accepted_reissues[n] != 0) error($sformatf("channel %0d reissued %0d reads in clean traffic", n, accepted_reissues[n]));
      if (error_releases[n] != 0) error($sformatf("channel %0d released %0d reads with error in clean traffic", n, error_releases[n]));
    end
    gigabytes_per_s = real'(window_bytes) / ((window_close_ps - window_open_ps) / 1000.0);
    worst_cclk = worst_ps / (period_ns * 1000.0);
    if (finished) return;
    $display("FIGURE steady_start_ns %0.3f", window_open_ps / 1000.0);
    $display("FIGURE steady_end_ns %0.3f", window_close_ps / 1000.0);
    $display("FIGURE l2_gbytes_per_s %0.3f", gigabytes_per_s);
    $display("FIGURE retry_free_latency_cclk %0.3f", worst_cclk);
    if (gigabytes_per_s < 255.0) error($sformatf("throughput %0.3f GB/s is below 255", gigabytes_per_s));
    if (worst_cclk > 18.0) error($sformatf("retry-free latency %0.3f cclk is above 18", worst_cclk));
    ring_expect(0, REG_STATUS, 16'h0000, 16'hffff, "top STATUS after the workload");
    expect_status(0, 16'h0000, 16'h003f, "after the workload");
    expect_status(7, 16'h0000, 16'h003f, "after the workload");
  endtask

  // run 2: EDC errors, retries that fail again, and reads that reach the attempt limit
  task automatic test_edc_retry();
    int errors_before [CHANNELS];
    power_on();
    for (int n = 0; n < CHANNELS; n++) begin
      corrupt_percent[n] = 5;
      corrupt_most[n] = 3;
    end
    forced_plan[0] = 2;
    forced_plan[1] = 4;
    forced_plan[2] = 3;
    forced_plan[3] = 5;
    start_traffic(8'hff);
    #600;
    drain(3000, "retries at the default limit");
    if (model[1].errors_released == 0 || model[3].errors_released == 0) error("no read reached the attempt limit of 4");
    expect_all_reissues("limit 4");
    set_attempt_limit(2);
    for (int n = 0; n < CHANNELS; n++) corrupt_most[n] = 2;
    forced_plan[4] = 1;
    forced_plan[5] = 2;
    start_traffic(8'hff);
    #400;
    drain(3000, "retries at a limit of 2");
    if (model[5].errors_released == 0) error("no read reached the attempt limit of 2");
    expect_all_reissues("limit 2");

    // fail, fail again, then pass on every channel
    // The forced reads come at uneven intervals among random failures, so that the holes
    // move through the slot table and reissues fill slots at and behind the head.
    set_attempt_limit(4);
    for (int n = 0; n < CHANNELS; n++) begin
      errors_before[n] = model[n].errors_released;
      corrupt_percent[n] = 15;
      corrupt_most[n] = 3;
    end
    start_traffic(8'hff);
    for (int round = 0; round < 12; round++) begin
      for (int n = 0; n < CHANNELS; n++) forced_plan[n] = 2 + (n + round) % 2;
      #(31 + 7 * (round % 5));
    end
    drain(3000, "reads that fail twice");
    expect_all_reissues("fail twice");
    for (int n = 0; n < CHANNELS; n++)
      if (model[n].errors_released != errors_before[n])
        error($sformatf("channel %0d released a read as failed below the attempt limit", n));

    ring_expect(0, REG_STATUS, 16'h0000, 16'hffff, "top STATUS after EDC errors");
    expect_status(5, 16'h0000, 16'h003f, "after EDC errors");
  endtask

  // run 3: lost, late and duplicated bursts on both lanes and on one, at three lane skews
  localparam int FAULT_KINDS = 6;

  function automatic void arm_fault(int n, int kind);
    int late;
    late = 0;
    if (issue_to_l2_min_ps[n] > 0)
      late = int'(((window_end[n] + 2) * period_ns * 1000.0 - (issue_to_l2_min_ps[n] - 3 * period_ns * 1000.0)) / RCLK_PS);
    if (late < 1) late = 1;
    for (int l = 0; l < LANES; l++) begin
      fault_lost[n][l] = 1'b0;
      fault_duplicate[n][l] = 1'b0;
      fault_late[n][l] = 0;
    end
    case (kind)
      0: begin fault_lost[n][0] = 1'b1; fault_lost[n][1] = 1'b1; end
      1: fault_lost[n][1] = 1'b1;
      2: begin fault_late[n][0] = late; fault_late[n][1] = late; end
      3: fault_late[n][0] = late;
      4: begin fault_duplicate[n][0] = 1'b1; fault_duplicate[n][1] = 1'b1; end
      default: fault_duplicate[n][1] = 1'b1;
    endcase
    // Kinds 0, 4 and 5 break the PHY rule of one burst per read. At full rate the tracker cannot
    // see them by time, so the model accepts a neighbor's data for the reads around the fault,
    // and those releases are counted apart (FIGURE full_rate_fault_*).
    if (kind == 0 || kind == 4 || kind == 5) pairing_by_time[n] = 1'b1;
    fault_armed[n] = 1'b1;
  endfunction

  // the rclk cycles to hold back a burst launched read_delay_ps after its tag, so that it leaves
  // the join at age WINDOW_END + beyond or a little earlier
  function automatic int late_for_age(int n, int beyond);
    real cycle_ps;
    real age_now;
    cycle_ps = period_ns * 1000.0;
    // l2_valid is set three edges after the join and seen one edge later, and the tag pipe only
    // lowers the age, so this estimate is never below the real age
    age_now = real'(issue_to_l2_min_ps[n]) / cycle_ps - 4.0;
    return int'($floor((real'(window_end[n] + beyond) - age_now) * cycle_ps / RCLK_PS));
  endfunction

  // channel n keeps the lane skew skews[n % 3] and gets fault kind (n + 2 * round) % 6, so three
  // rounds give every kind at every skew. Even channels get the faults on both lanes. Traffic never pauses on its own, so each fail phase lasts
  // until the scheduler's read limit stops the tags.
  task automatic test_alignment();
    int skews [3] = '{0, 500, 1000};
    int seen_kinds [CHANNELS];
    logic [15:0] value;
    for (int n = 0; n < CHANNELS; n++) begin
      set_skew(n, skews[n % 3]);
      seen_kinds[n] = 0;
    end
    power_on();
    // A burst left over on one lane by a fault can meet the next round's first burst, so every
    // channel stays disturbed from its first fault on.
    for (int round = 0; round < 3; round++) begin
      start_traffic(8'hff);
      #120;
      for (int n = 0; n < CHANNELS; n++) begin
        arm_fault(n, (n + 2 * round) % FAULT_KINDS);
        seen_kinds[n] |= 1 << ((n + 2 * round) % FAULT_KINDS);
      end
      #250;
      drain(4000, $sformatf("fault round %0d", round));
    end
    for (int n = 0; n < CHANNELS; n++) begin
      ring_read(1 + n, REG_STATUS, value);
      if (value[STATUS_LANE0_OVERFLOW] || (value[STATUS_LANE1_OVERFLOW] && !seen_kinds[n][3]) || value[STATUS_TRACKER_OVERFLOW])
        error($sformatf("channel %0d STATUS %h shows an overflow after fault kinds %b", n, value, seen_kinds[n]));
      if ((seen_kinds[n] & 6'b101010) != 0 && !value[STATUS_LANE_ERROR])
        error($sformatf("channel %0d STATUS %h lacks the lane error after one-lane faults", n, value));
      if ((seen_kinds[n] & 6'b010101) != 0 && !value[STATUS_TIMEOUT] && !value[STATUS_OUTSIDE_WINDOW])
        error($sformatf("channel %0d STATUS %h shows no timeout or burst outside its window after faults on both lanes", n, value));
    end
    ring_expect(0, REG_STATUS, 16'h0000, 16'hffff, "top STATUS after the faults");
    begin
      longint relaxed;
      longint shifted;
      relaxed = 0;
      shifted = 0;
      for (int n = 0; n < CHANNELS; n++) begin
        relaxed += model[n].relaxed_releases;
        shifted += model[n].shifted_releases;
      end
      if (!finished) begin
        $display("FIGURE full_rate_fault_relaxed_releases %0d", relaxed);
        $display("FIGURE full_rate_fault_shifted_releases %0d", shifted);
      end
    end
  endtask

  // run 4: credits withheld and returned at every offset around buffered writes and filled holes
  // The pools are set before power_on, because L2 hands out its pool only during the core reset.
  task automatic test_credits();
    for (int n = 0; n < CHANNELS; n++) begin
      credit_pool[n] = 1 + n;
      drain_cycles[n] = 1 + n % 3;
      corrupt_percent[n] = 8;
      corrupt_most[n] = 2;
    end
    power_on();
    start_traffic(8'hff);
    for (int step = 0; step < 12; step++) begin
      for (int n = 0; n < CHANNELS; n++) credit_percent[n] = (step + n) % 3 == 0 ? 0 : 20 + 40 * ((step + n) % 3);
      #(50 + 20 * (step % 4));
    end
    for (int n = 0; n < CHANNELS; n++) credit_percent[n] = 100;
    drain(4000, "credit sweep");
    expect_all_reissues("credit sweep");
    for (int n = 0; n < CHANNELS; n++)
      if (peak_credits[n] > credit_pool[n] || starved_cycles[n] == 0)
        error($sformatf("channel %0d held up to %0d credits from a pool of %0d and was out of credits for %0d cycles", n,
                        peak_credits[n], credit_pool[n], starved_cycles[n]));
    ring_expect(0, REG_STATUS, 16'h0000, 16'hffff, "top STATUS after the credit sweep");
    buffered_credit_offsets();
    ring_expect(0, REG_STATUS, 16'h0000, 16'hffff, "top STATUS after the credit offsets");
    stale_head_slot();
  endtask

  // the first rising cclk edge after a time, as a cycle number, from the last 64 edges or ahead
  // of them at the nominal period
  function automatic longint first_edge_after(longint time_ps);
    longint period;
    period = cclk_low_ps + cclk_high_ps;
    if (time_ps >= rise_ps[last_rise % 64]) return last_rise + (time_ps - rise_ps[last_rise % 64]) / period + 1;
    for (longint cycle = last_rise - 63; cycle <= last_rise; cycle++)
      if (cycle >= 0 && rise_ps[cycle % 64] > time_ps) return cycle;
    return -1;
  endfunction

  function automatic bit credit_in_flight(int n);
    return credit_count[n] != 0 || credit_sent[n] || credit_late1[n] || credit_late2[n];
  endfunction

  // stop returning credits and spend those that the design holds on reads that pass straight through
  task automatic withhold_credits(int n);
    credit_percent[n] = 0;
    corrupt_percent[n] = 0;
    wait_cycles(4);
    issue_request[n] = credit_count[n];
    for (int cycle = 0; cycle < 400 && (issue_request[n] > 0 || model[n].outstanding() > 0); cycle++) wait_cycles(1);
    if (credit_in_flight(n) || model[n].outstanding() > 0)
      error($sformatf("channel %0d still holds credits or reads after spending its credits", n));
  endtask

  // one new read or reissue, up to its launch on lane 0
  // The returned time is that of the rclk edge on which the lanes write the burst into their
  // elastic buffers, EDC_LATENCY + 2 rclk cycles after the edge that takes its data. This is the
  // lane pipeline as built. A wrong value shows as a release one cycle off below.
  task automatic wait_launch(int n, logic [7:0] tag, output longint write_ps);
    for (int cycle = 0; cycle < 100 && tag_launch_ps[n][tag] < 0; cycle++) wait_cycles(1);
    write_ps = (tag_launch_ps[n][tag] >= 0) ? tag_launch_ps[n][tag] + longint'(edc_latency[n] + 3) * RCLK_PS : -1;
    wait_cycles(2);
  endtask

  task automatic issue_one(int n, output logic [7:0] tag, output longint write_ps);
    issue_request[n] = 1;
    while (issue_request[n] > 0) wait_cycles(1);
    tag = model[n].reads[model[n].outstanding() - 1].tag;
    wait_launch(n, tag, write_ps);
  endtask

  task automatic wait_released(int n, logic [7:0] tag, int limit);
    for (int cycle = 0; cycle < limit && model[n].find(tag) >= 0; cycle++) wait_cycles(1);
    if (model[n].find(tag) >= 0) error($sformatf("channel %0d tag %0d not released within %0d cycles", n, tag, limit));
  endtask

  // credit_after_buffered_write and buffered_word_waits_for_credit
  // Edge r takes read A's record into the aligner's input register, and A is alone with no credit
  // until one credit is sampled on edge r + offset. For offsets below 0 A goes straight through
  // and l2_valid rises on edge r + 1. Otherwise A is written on edge r + 1 and read on edge
  // r + 2, and l2_valid rises on edge r + 3 or on the second edge after the credit, whichever is
  // later. A calibration read with a credit in hand gives r from its own l2_valid, counted from
  // the first cclk edge after its lanes wrote it. Every slot held another read's word before,
  // from 64 reads buffered first.
  localparam int CREDIT_OFFSETS = 6;
  int offset_trials;

  task automatic credit_window(int n, longint first, longint last);
    credit_first[n] = first;
    credit_last[n] = last;
  endtask

  task automatic calibrate(int n, output longint delay);
    logic [7:0] tag;
    longint write_ps;
    credit_window(n, cclk_cycles + 1, cclk_cycles + 1);
    wait_cycles(4);
    issue_one(n, tag, write_ps);
    wait_released(n, tag, 200);
    delay = release_cycle[n][tag] - 2 - first_edge_after(write_ps);
  endtask

  task automatic credit_offset_trial(int n, int offset);
    logic [7:0] tag;
    longint write_ps;
    longint delay;
    longint record;
    longint expected;

    calibrate(n, delay);

    // read A
    if (credit_in_flight(n)) error($sformatf("channel %0d has a credit before read A of offset %0d", n, offset));
    issue_one(n, tag, write_ps);
    record = first_edge_after(write_ps) + delay;
    if (write_ps < 0 || record + offset <= cclk_cycles + 1) begin
      error($sformatf("channel %0d read A of offset %0d came too early to place its credit", n, offset));
      credit_window(n, cclk_cycles + 1, cclk_cycles + 1);
    end else begin
      credit_window(n, record + offset, record + offset);
    end
    wait_released(n, tag, 200);
    expected = offset < 0 ? record + 2 : (offset < 2 ? record + 4 : record + offset + 3);
    if (release_cycle[n][tag] != expected)
      error($sformatf("channel %0d tag %0d with a credit %0d cycles from its record reached l2_valid in cycle %0d, expected %0d",
                      n, tag, offset, release_cycle[n][tag] - record, expected - record));
    else
      offset_trials++;
  endtask

  task automatic credit_offset_channel(int n);
    int offsets [CREDIT_OFFSETS] = '{-2, -1, 0, 1, 2, 10};
    withhold_credits(n);

    // 64 words buffered
    issue_request[n] = 64;
    while (issue_request[n] > 0) wait_cycles(1);
    wait_cycles(60);
    credit_percent[n] = 100;
    for (int cycle = 0; cycle < 2000 && model[n].outstanding() > 0; cycle++) wait_cycles(1);
    withhold_credits(n);

    foreach (offsets[i]) credit_offset_trial(n, offsets[i]);
    if (credit_pool[n] >= 2) hole_fill_trial(n);
    credit_percent[n] = 100;
  endtask

  // Read X waits in the oldest slot for a credit with a hole of read A behind it. Credits sampled
  // on the edge before the record of A's reissue and on the edge that takes it release X on
  // edge r + 1, which writes A into its hole and makes it the oldest slot. A is read on edge
  // r + 2, and l2_valid rises for it on edge r + 3. This needs two credits, more than the pool of
  // channel 0.
  int hole_trials;

  task automatic hole_fill_trial(int n);
    logic [7:0] first_tag;
    logic [7:0] hole_tag;
    longint write_ps;
    longint delay;
    longint record;
    int index;
    calibrate(n, delay);
    issue_one(n, first_tag, write_ps);
    forced_plan[n] = 1;
    issue_one(n, hole_tag, write_ps);

    // A's reissue
    index = model[n].find(hole_tag);
    for (int cycle = 0; cycle < 300 && index >= 0 && model[n].reads[index].attempts < 2; cycle++) begin
      wait_cycles(1);
      index = model[n].find(hole_tag);
    end
    wait_launch(n, hole_tag, write_ps);
    record = first_edge_after(write_ps) + delay;
    if (index < 0 || write_ps < 0 || record - 1 <= cclk_cycles + 1) begin
      error($sformatf("channel %0d reissue of tag %0d came too early or not at all", n, hole_tag));
      credit_window(n, cclk_cycles + 1, cclk_cycles + 2);
    end else begin
      credit_window(n, record - 1, record);
    end
    wait_released(n, hole_tag, 200);
    if (release_cycle[n][first_tag] != record + 2 || release_cycle[n][hole_tag] != record + 4)
      error($sformatf("channel %0d tags %0d and %0d reached l2_valid in cycles %0d and %0d of the reissue's record, expected 2 and 4",
                      n, first_tag, hole_tag, release_cycle[n][first_tag] - record, release_cycle[n][hole_tag] - record));
    else
      hole_trials++;
  endtask

  task automatic buffered_credit_offsets();
    offset_trials = 0;
    hole_trials = 0;
    channels_done = 0;
    for (int n = 0; n < CHANNELS; n++) begin
      automatic int channel = n;
      fork
        begin
          credit_offset_channel(channel);
          channels_done++;
        end
      join_none
    end
    wait (channels_done == CHANNELS);
    drain(2000, "credit offsets");
    if (offset_trials != CHANNELS * CREDIT_OFFSETS || hole_trials != CHANNELS - 1)
      error($sformatf("only %0d of %0d reads of the credit offsets and %0d of %0d filled holes were released on time",
                      offset_trials, CHANNELS * CREDIT_OFFSETS, hole_trials, CHANNELS - 1));
    else if (!finished)
      $display("credit offsets: %0d lone reads released on time with a credit from 2 cycles before to 10 after their record, and %0d holes filled as they became the oldest slot",
               offset_trials, hole_trials);
  endtask

  // stale_head_slot: read A fails once and then passes, which leaves its tag and one counted
  // failure in its slot. After 63 more reads buffered behind it and the release of all 64, the
  // table is empty and its oldest slot is A's again. A's tag is issued once more and fails once
  // at an attempt limit of 2, so it must be reissued and reach L2 with its data.
  task automatic stale_head_channel(int n);
    logic [7:0] tag;
    logic [7:0] again;
    longint write_ps;
    longint reissues_before;
    longint errors_before;
    withhold_credits(n);
    reissues_before = accepted_reissues[n];
    errors_before = error_releases[n];
    forced_plan[n] = 1;
    issue_one(n, tag, write_ps);
    issue_request[n] = 63;
    while (issue_request[n] > 0) wait_cycles(1);
    wait_cycles(60);
    if (model[n].outstanding() != 64) error($sformatf("channel %0d holds %0d reads without credits, not 64", n, model[n].outstanding()));
    credit_percent[n] = 100;
    for (int cycle = 0; cycle < 2000 && model[n].outstanding() > 0; cycle++) wait_cycles(1);
    if (model[n].outstanding() > 0) begin
      error($sformatf("channel %0d did not release the 64 reads behind the stale slot", n));
      return;
    end

    next_tag[n] = tag;
    forced_plan[n] = 1;
    issue_one(n, again, write_ps);
    if (again != tag) error($sformatf("channel %0d issued tag %0d, not %0d, into the stale slot", n, again, tag));
    wait_released(n, again, 300);
    if (accepted_reissues[n] - reissues_before == 2 && error_releases[n] == errors_before) stale_trials++;
  endtask

  int stale_trials;

  task automatic stale_head_slot();
    set_attempt_limit(2);
    stale_trials = 0;
    channels_done = 0;
    for (int n = 0; n < CHANNELS; n++) begin
      automatic int channel = n;
      fork
        begin
          stale_head_channel(channel);
          channels_done++;
        end
      join_none
    end
    wait (channels_done == CHANNELS);
    drain(2000, "stale oldest slot");
    expect_all_reissues("stale oldest slot");
    set_attempt_limit(4);
    if (stale_trials != CHANNELS)
      error($sformatf("only %0d of %0d channels released the read in the stale oldest slot without error", stale_trials, CHANNELS));
    else if (!finished)
      $display("stale oldest slot: %0d reads issued again into their old slot failed once and were reissued", stale_trials);
  endtask

  // run 5: reissues from many channels against a scheduler that holds ready low, then a sweep of
  // every slot of the aligners
  // Every channel runs on the same rclk phase, so that reads that fail together are seen by the
  // arbiter in the same cycle, and the order of their reissues shows the round-robin pointer.
  task automatic test_reissue_contention();
    int first;
    common_lane_phase(250);
    power_on();
    for (int n = 0; n < CHANNELS; n++) begin
      corrupt_percent[n] = 12;
      corrupt_most[n] = 3;
    end
    ready_percent = 60;
    ready_hold_percent = 15;
    ready_low_most = 12;
    forced_plan[6] = 4;
    start_traffic(8'hff);
    #700;
    drain(4000, "reissue contention");
    expect_all_reissues("reissue contention");
    if (model[6].errors_released == 0) error("channel 6 released no read at its attempt limit");
    if (longest_offer_wait < 5) error($sformatf("no request waited long enough (longest %0d cycles)", longest_offer_wait));
    if (round_robin_checks < 30) error($sformatf("only %0d round-robin decisions were checked", round_robin_checks));

    // one failing read on every channel at once, four times
    for (int event_number = 0; event_number < 4; event_number++) begin
      for (int n = 0; n < CHANNELS; n++) begin
        corrupt_percent[n] = 0;
        forced_plan[n] = 1;
        issue_budget[n] = 1;
      end
      first = pointer;
      accepted_order.delete();
      start_traffic(8'hff);
      #20;
      drain(2000, "reads failing together");
      if (accepted_order.size() != CHANNELS) begin
        error($sformatf("%0d reissues for %0d reads that failed together", accepted_order.size(), CHANNELS));
      end else begin
        bit in_order;
        in_order = 1'b1;
        foreach (accepted_order[i])
          if (accepted_order[i] != (first + i) % CHANNELS) in_order = 1'b0;
        if (!in_order)
          error($sformatf("reads that failed together were reissued in channel order %p, with the pointer at %0d", accepted_order, first));
      end
    end
    if (!finished) $display("reissue contention: %0d offers checked, longest wait %0d cycles", round_robin_checks, longest_offer_wait);
    slot_sweep();
    reissue_at_read_limit();
  endtask

  // reissue_at_read_limit: channel 3 returns its bursts 64 cycles later than usual, with its window
  // moved to match, so the scheduler has issued all 64 reads when the oldest fails. Ready stays low
  // for the first 20 cycles of the offer.
  localparam int LIMIT_CHANNEL = 3;

  task automatic reissue_at_read_limit();
    int n;
    int cycle;
    n = LIMIT_CHANNEL;
    set_window(n, 80, 112);
    read_delay_ps[n] += int'(64 * period_ns * 1000.0);
    longest_offer_wait = 0;
    ready_percent = 0;
    forced_plan[n] = 1;
    issue_request[n] = 64;
    for (cycle = 0; cycle < 400 && !(sched_reissue_valid === 1'b1 && sched_reissue_channel == 3'(n)); cycle++) wait_cycles(1);
    if (cycle == 400) error($sformatf("channel %0d offered no reissue at its read limit", n));
    else if (model[n].outstanding() != 64)
      error($sformatf("channel %0d had %0d reads outstanding when its oldest failed, not 64", n, model[n].outstanding()));
    else if (!finished)
      $display("reissue at the read limit: channel %0d offered its oldest read with 64 outstanding", n);
    wait_cycles(20);
    ready_percent = 100;
    drain(3000, "reissue at the read limit");
    expect_all_reissues("reissue at the read limit");
    if (longest_offer_wait < 20) error($sformatf("the reissue at the read limit waited %0d cycles, not 20", longest_offer_wait));
    expect_status(n, 16'h0000, 16'h0038, "timeout, window and tracker overflow bits after the reissue at the read limit");
  endtask

  // Every read of the sweep fails at least once, so each takes the next slot of its channel. A read
  // that fails twice has its hole hit by a failure and then reaches the head before its last attempt,
  // and a read that fails once fills its hole behind an older one. The second pass of 64 reads
  // swaps the two cases on every slot.
  function automatic bit requests_open();
    for (int n = 0; n < CHANNELS; n++)
      if (issue_request[n] > 0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic slot_sweep();
    longint errors_before [CHANNELS];
    ready_percent = 100;
    ready_hold_percent = 0;
    ready_low_most = 0;
    for (int n = 0; n < CHANNELS; n++) begin
      corrupt_percent[n] = 0;
      issue_budget[n] = -1;
      errors_before[n] = error_releases[n];
    end
    for (int read = 0; read < 128; read++) begin
      for (int n = 0; n < CHANNELS; n++) begin
        forced_plan[n] = (read + read / 64) % 2 == 0 ? 2 : 1;
        issue_request[n] = 1;
      end
      wait_cycles(2);
      while (requests_open()) wait_cycles(1);
    end
    drain(4000, "slot sweep");
    expect_all_reissues("slot sweep");
    for (int n = 0; n < CHANNELS; n++)
      if (error_releases[n] != errors_before[n]) error($sformatf("channel %0d released a read of the slot sweep with error", n));
  endtask

  // Tags sampled on the two edges before the reset ends must be ignored. Their values belong to no
  // read, so a tag taken by mistake comes back as a reissue or release that the model refuses.
  task automatic ignored_tags();
    for (int n = 0; n < CHANNELS; n++) begin
      tag_valid[n] <= 1'b1;
      tag_value[n] <= next_tag[n] + 8'(100 + since_reset);
    end
  endtask

  // the first cycle after a core reset: a tag on every channel and a credit
  task automatic first_cycle_accesses();
    logic [7:0] tag;
    logic [255:0] data;
    for (int n = 0; n < CHANNELS; n++) begin
      tag = next_tag[n];
      next_tag[n] = next_tag[n] + 8'd1;
      data = rng.word256();
      model[n].first_issue(tag, data, now_ps());
      model[n].reads[model[n].reads.size() - 1].after_reset = 1'b1;
      model[n].reads[model[n].reads.size() - 1].disturbed = 1'b1;
      corrupt_plan[n][tag] = 0;
      tag_valid[n] <= 1'b1;
      tag_value[n] <= tag;
      push_burst(n, tag, 1, now_ps());
      l2_credit[n] <= 1'b1;
      credit_sent[n] = 1'b1;
      credits_owed[n] = credit_pool[n] - 1;
      bucket_ps[n] = 0;
    end
  endtask

  // run 6: core reset alone in mid-traffic, with the configuration changed
  task automatic test_core_reset();
    power_on();
    set_attempt_limit(3);
    set_edc_latency(2, 6);
    set_window(5, 12, 40);
    // a full set of 64 credits, so that a credit taken before the reset ends shows as a credit overflow
    for (int n = 0; n < CHANNELS; n++) begin
      corrupt_percent[n] = 3;
      corrupt_most[n] = 1;
      credit_pool[n] = 64;
    end
    start_traffic(8'hff);
    #400;
    @(posedge cclk);
    #0.1;
    cclk_rst_n = 1'b0;
    forget_traffic();
    #40;
    first_cycle_armed = 1'b1;
    @(posedge cclk);
    #0.1;
    cclk_rst_n = 1'b1;
    for (int n = 0; n < CHANNELS; n++) enter_disturbed(n);
    ring_expect(0, REG_ATTEMPT_LIMIT, 16'd3, 16'h000f, "ATTEMPT_LIMIT read in the first ring cycle after the core reset");
    start_traffic(8'hff);
    #600;
    drain(3000, "after the core reset");
    expect_all_reissues("after the core reset");
    ring_expect(3, REG_EDC_LATENCY, 16'd6, 16'h0007, "channel 2 EDC_LATENCY after the core reset");
    ring_expect(6, REG_WINDOW_END, 16'd40, 16'h00ff, "channel 5 WINDOW_END after the core reset");
    for (int n = 0; n < CHANNELS; n += 2) expect_status(n, 16'h0000, 16'h0023, "overflow bits after the core reset");
    ring_expect(0, REG_STATUS, 16'h0000, 16'hffff, "top STATUS after the core reset");
    lost_reissue_burst();
  endtask

  // lost_burst_both_lanes: reads A and B of channels 0 to 3 are failed in the fail phase after a
  // core reset, and the burst of A's reissue is lost on both lanes. B's reissue follows A's by a
  // few cycles, so its burst comes while A's tag is the oldest and inside its window, and the
  // tracker gives it to A, which reaches L2 with B's data marked good. B's tag then times out and
  // B is reissued once more and returns its own data.
  localparam int PAIRED_CHANNELS = 4;

  task automatic lost_reissue_burst();
    longint reissues_before [CHANNELS];
    longint errors_before [CHANNELS];
    stop_traffic();
    for (int n = 0; n < CHANNELS; n++) corrupt_percent[n] = 0;
    core_reset(40);
    for (int n = 0; n < CHANNELS; n++) enter_disturbed(n);
    for (int n = 0; n < PAIRED_CHANNELS; n++) begin
      reissues_before[n] = accepted_reissues[n];
      errors_before[n] = error_releases[n];
      issue_request[n] = 2;
    end
    wait_cycles(8);
    for (int n = 0; n < PAIRED_CHANNELS; n++) begin
      if (model[n].outstanding() != 2) begin
        error($sformatf("channel %0d has %0d reads open after the core reset, not 2", n, model[n].outstanding()));
        continue;
      end
      lost_reissue_tag[n] = model[n].reads[0].tag;
      lost_reissue_armed[n] = 1'b1;
    end
    drain(3000, "a reissue lost on both lanes");
    for (int n = 0; n < PAIRED_CHANNELS; n++) begin
      if (model[n].paired_releases != 1 || accepted_reissues[n] - reissues_before[n] != 3 || error_releases[n] != errors_before[n])
        error($sformatf("channel %0d: %0d reads released with the data paired by time, %0d reissues (expected 1 and 3), %0d errors",
                        n, model[n].paired_releases, accepted_reissues[n] - reissues_before[n], error_releases[n] - errors_before[n]));
    end
    if (!finished) $display("lost reissue: on %0d channels the next burst was taken by the read whose burst was lost", PAIRED_CHANNELS);
  endtask

  // run 7: PHY reset of channel 3 alone, its rclk stopped, phase and release swept
  localparam int RESET_CHANNEL = 3;

  task automatic phy_reset_with_stop(int n, int skew, int release_offset_ps, int hold_ns);
    longint now;
    longint grid;
    phy_rst_n[n] = 1'b0;
    enter_disturbed(n);
    #2;
    rclk_stopped[n] = 1'b1;
    set_skew(n, skew);
    #(hold_ns);
    now = now_ps();
    grid = rclk_phase_ps[n][0] + ((now - rclk_phase_ps[n][0]) / RCLK_PS + 1) * RCLK_PS + release_offset_ps;
    #((grid - now) / 1000.0);
    phy_rst_n[n] = 1'b1;
    model[n].disturb();
    #2.5;
    rclk_stopped[n] = 1'b0;
  endtask

  task automatic test_phy_reset();
    power_on();
    start_traffic(8'hff);
    #200;
    for (int step = 0; step < 10; step++) begin
      phy_reset_with_stop(RESET_CHANNEL, step * 100, ((step * 7) % 10) * 100, 30);
      #80;
      if (first_launch_ps[RESET_CHANNEL][0] < 0) error($sformatf("no burst after PHY reset %0d", step));
      else if (first_launch_ps[RESET_CHANNEL][0] > release_ps[RESET_CHANNEL] + 12 * RCLK_PS)
        error($sformatf("the bench sent its first burst after PHY reset %0d late", step));
    end
    phy_reset_with_stop(RESET_CHANNEL, 300, 450, 300);
    #300;
    drain(5000, "after the PHY resets");
    if (error_releases[RESET_CHANNEL] != 0)
      error($sformatf("channel %0d released %0d reads with error across its PHY resets", RESET_CHANNEL, error_releases[RESET_CHANNEL]));
    expect_all_reissues("PHY resets");
    for (int n = 0; n < CHANNELS; n += 2)
      if (n != RESET_CHANNEL) expect_status(n, 16'h0000, 16'h003f, "of a channel without a PHY reset");
    phased_phy_resets();
    late_lane_resets();

    // Every burst of this run reached both lanes, so no reset may leave a lane error or overflow.
    for (int n = 0; n < CHANNELS; n++) expect_status(n, 16'h0000, 16'h0027, "after its PHY resets");
  endtask

  // both lanes of a channel launched a burst in the last 1.5 rclk cycles, so each elastic
  // buffer holds a word that its read side has not yet seen
  function automatic bit streaming(int n);
    for (int l = 0; l < LANES; l++)
      if (last_launch_ps[n][l] < 0 || now_ps() - last_launch_ps[n][l] > 3 * RCLK_PS / 2) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_streaming(int n);
    for (int cycle = 0; cycle < 600 && !streaming(n); cycle++) wait_cycles(1);
  endtask

  // PHY reset asserted step / steps of an rclk cycle after a rising edge of lane 0's rclk and
  // as near as the two grids allow to the same part of a cclk cycle, with rclk running
  int phase_misses;

  task automatic phased_reset(int n, int step, int steps);
    longint now;
    longint rclk_edge;
    longint best;
    longint best_error;
    longint moment;
    longint cclk_period;
    longint cclk_phase;
    longint cclk_target;
    longint distance;
    wait_streaming(n);
    now = now_ps();
    cclk_period = cclk_low_ps + cclk_high_ps;
    cclk_target = longint'(step) * cclk_period / steps;
    rclk_edge = rclk_phase_ps[n][0] + ((now - rclk_phase_ps[n][0]) / RCLK_PS + 2) * RCLK_PS;
    best = rclk_edge;
    best_error = cclk_period;
    for (int cycle = 0; cycle < 20; cycle++) begin
      moment = rclk_edge + cycle * RCLK_PS + longint'(step) * RCLK_PS / steps;
      cclk_phase = (moment - cclk_low_ps) % cclk_period;
      distance = cclk_phase > cclk_target ? cclk_phase - cclk_target : cclk_target - cclk_phase;
      if (cclk_period - distance < distance) distance = cclk_period - distance;
      if (distance < best_error) begin
        best_error = distance;
        best = moment;
      end
    end
    #((best - now) / 1000.0);
    if (!streaming(n)) phase_misses++;
    phy_rst_n[n] = 1'b0;
    enter_disturbed(n);
    #30;
    phy_rst_n[n] = 1'b1;
    model[n].disturb();
  endtask

  // second review SR-3: the assertion swept over an rclk and a cclk cycle in 16 steps, two per
  // channel, while the buffers hold words; no stale word may reach L2 marked good
  task automatic phased_phy_resets();
    phase_misses = 0;
    start_traffic(8'hff);
    for (int round = 0; round < 2; round++) begin
      channels_done = 0;
      for (int n = 0; n < CHANNELS; n++) begin
        automatic int channel = n;
        automatic int step = n + CHANNELS * round;
        fork
          begin
            phased_reset(channel, step, 2 * CHANNELS);
            channels_done++;
          end
        join_none
      end
      wait (channels_done == CHANNELS);
    end
    #100;
    drain(4000, "after PHY resets at swept phases");
    if (phase_misses > 0) error($sformatf("%0d of 16 phased PHY resets found a lane without a burst in flight", phase_misses));
    for (int n = 0; n < CHANNELS; n++)
      if (error_releases[n] != 0) error($sformatf("channel %0d released %0d reads with error across its PHY resets", n, error_releases[n]));
  endtask

  // second review SR-2: one lane clock held after the PHY reset while the other runs, so the
  // lane that runs first is configured long before the other. Bursts start on both lanes at the
  // first edge of the later lane, and every word after the reset is checked strictly.
  // With clocks_first both lane clocks stop two cycles before the reset instead of after it, so
  // neither write side sees the reset until its clock returns and each keeps its open flag high.
  // The held lane's configuration refresh then waits for its clock, and its read side must not
  // take the stale flag.
  task automatic late_lane_reset(int n, int late_lane, int late_ns, bit clocks_first);
    longint restart;
    wait_streaming(n);
    if (clocks_first) begin
      enter_disturbed(n);
      rclk_stopped[n] = 1'b1;
      #2;
      phy_rst_n[n] = 1'b0;
    end else begin
      phy_rst_n[n] = 1'b0;
      enter_disturbed(n);
      #2;
      rclk_stopped[n] = 1'b1;
    end
    #30;
    pair_start[n] = 1'b1;
    rclk_lane_held[n][late_lane] = 1'b1;
    phy_rst_n[n] = 1'b1;
    model[n].disturb();
    #2.5;
    rclk_stopped[n] = 1'b0;
    #(late_ns);
    restart = now_ps();
    rclk_lane_held[n][late_lane] = 1'b0;
    #20;
    for (int l = 0; l < LANES; l++)
      if (first_launch_ps[n][l] < restart - RCLK_PS || first_launch_ps[n][l] > restart + 2 * RCLK_PS)
        error($sformatf("channel %0d lane %0d sent its first burst after the held lane restarted at %0.3f ns at %0.3f ns", n, l,
                        restart / 1000.0, first_launch_ps[n][l] / 1000.0));
  endtask

  // Round 0 stops the clocks after the reset. Rounds 1 and 2 stop them before it and hold each
  // lane of every channel once, for 40 to 110 ns, which is longer than the refresh takes to start.
  task automatic late_lane_resets();
    for (int round = 0; round < 3; round++) begin
      start_traffic(8'hff);
      channels_done = 0;
      for (int n = 0; n < CHANNELS; n++) begin
        automatic int channel = n;
        automatic int lane = round == 0 ? (n < 4 ? 1 : 0) : (n + round) % 2;
        automatic int late_ns = round == 0 ? 20 + 25 * (n % 4) : 40 + 10 * n;
        fork
          begin
            late_lane_reset(channel, lane, late_ns, round > 0);
            channels_done++;
          end
        join_none
      end
      wait (channels_done == CHANNELS);
      #100;
      drain(4000, round == 0 ? "after PHY resets with one lane clock held" : "after lane clocks lost before a PHY reset");
    end
    for (int n = 0; n < CHANNELS; n++)
      if (error_releases[n] != 0) error($sformatf("channel %0d released %0d reads with error after a lane started late", n, error_releases[n]));
  endtask

  // run 8: ring reset alone in mid-traffic, then a PHY reset, then a ring write during a PHY reset
  task automatic test_ring_reset();
    common_lane_phase(250);
    power_on();
    set_edc_latency(1, 5);
    set_window(1, 14, 44);
    set_attempt_limit(5);
    // channel 4 returns its bursts 30 cycles later than the others, at an age near 56 that
    // only its own window takes, so a window refreshed with its defaults times out every read
    set_edc_latency(4, 3);
    set_window(4, 50, 62);
    read_delay_ps[4] += int'(30 * period_ns * 1000.0);
    for (int n = 0; n < CHANNELS; n++) begin
      corrupt_percent[n] = 3;
      corrupt_most[n] = 2;
    end
    start_traffic(8'hff);
    #200;
    @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b0;
    #100;
    @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    // two writes sampled before the ring reset ends, which must be ignored, then a read on the third edge
    u_ring_host.drive_ignored(u_ring_host.frame(1'b1, 2, REG_EDC_LATENCY, 16'd2), u_ring_host.frame(1'b1, 2, REG_WINDOW_END, 16'd99));
    ring_expect(2, REG_EDC_LATENCY, 16'd5, 16'h0007, "channel 1 EDC_LATENCY read in the first ring cycle after the ring reset");
    if (u_ring_host.active_in_reset != 0) error("ring_out_valid during the ring reset");
    #150;
    ring_expect(0, REG_ATTEMPT_LIMIT, 16'd5, 16'h000f, "ATTEMPT_LIMIT after the ring reset");
    ring_expect(2, REG_WINDOW_END, 16'd44, 16'h00ff, "channel 1 WINDOW_END after the ring reset");
    ring_expect(3, REG_EDC_LATENCY, 16'd4, 16'h0007, "channel 2 EDC_LATENCY after the ring reset");
    phy_rst_n[1] = 1'b0;
    enter_disturbed(1);
    #30;
    phy_rst_n[1] = 1'b1;
    model[1].disturb();
    #250;
    drain(4000, "after the ring reset and a PHY reset");
    expect_all_reissues("ring reset");
    ring_expect(2, REG_EDC_LATENCY, 16'd5, 16'h0007, "channel 1 EDC_LATENCY after its PHY reset");
    start_traffic(8'hff);
    #150;
    phy_rst_n[1] = 1'b0;
    enter_disturbed(1);
    #10;
    set_edc_latency(1, 6);
    #20;
    phy_rst_n[1] = 1'b1;
    model[1].disturb();
    #300;
    drain(4000, "after a ring write during a PHY reset");
    ring_expect(2, REG_EDC_LATENCY, 16'd6, 16'h0007, "channel 1 EDC_LATENCY written during its PHY reset");
    if (error_releases[1] != 0) error($sformatf("channel 1 released %0d reads with error around its PHY resets", error_releases[1]));
    expect_all_reissues("ring write during a PHY reset");
    ring_expect(0, REG_STATUS, 16'h0000, 16'hffff, "top STATUS after the ring reset");

    // second review SR-5: a core reset after the ring reset refreshes every destination with
    // the values read back, which the traffic of channels 1 and 4 needs
    start_traffic(8'hff);
    #100;
    core_reset(40);
    for (int n = 0; n < CHANNELS; n++) enter_disturbed(n);
    start_traffic(8'hff);
    #200;
    drain(4000, "after a core reset that follows the ring reset");
    if (error_releases[1] != 0 || error_releases[4] != 0)
      error($sformatf("channels 1 and 4 released %0d and %0d reads with error after the core reset", error_releases[1], error_releases[4]));
    ring_expect(0, REG_ATTEMPT_LIMIT, 16'd5, 16'hffff, "ATTEMPT_LIMIT after the core reset");
    ring_expect(0, REG_STATUS, 16'h0000, 16'hffff, "top STATUS after the core reset");
    ring_expect(0, REG_ID, 16'h0000, 16'hffff, "top ID after the core reset");
    ring_expect(2, REG_EDC_LATENCY, 16'd6, 16'hffff, "channel 1 EDC_LATENCY after the core reset");
    ring_expect(2, REG_WINDOW_START, 16'd14, 16'hffff, "channel 1 WINDOW_START after the core reset");
    ring_expect(2, REG_WINDOW_END, 16'd44, 16'hffff, "channel 1 WINDOW_END after the core reset");
    ring_expect(2, REG_ID, 16'h0001, 16'hffff, "channel 1 ID after the core reset");
    ring_expect(5, REG_EDC_LATENCY, 16'd3, 16'hffff, "channel 4 EDC_LATENCY after the core reset");
    ring_expect(5, REG_WINDOW_START, 16'd50, 16'hffff, "channel 4 WINDOW_START after the core reset");
    ring_expect(5, REG_WINDOW_END, 16'd62, 16'hffff, "channel 4 WINDOW_END after the core reset");
    expect_status(4, 16'h0000, 16'h0038, "timeout and window bits after the core reset");
    ring_expect(5, REG_ID, 16'h0001, 16'hffff, "channel 4 ID after the core reset");
  endtask

  // run 9: every register, error frames, write-1-to-clear, a request while busy
  task automatic test_ring_registers();
    logic [15:0] value;
    int earlier;
    int nodes [1] = '{7};
    common_lane_phase(250);
    power_on();
    ring_expect(0, REG_ATTEMPT_LIMIT, 16'd4, 16'hffff, "ATTEMPT_LIMIT at reset");
    ring_expect(0, REG_STATUS, 16'h0000, 16'hffff, "top STATUS at reset");
    ring_expect(0, REG_ID, 16'h0000, 16'hffff, "top ID");
    foreach (nodes[i]) begin
      ring_expect(1 + nodes[i], REG_EDC_LATENCY, 16'd4, 16'hffff, "EDC_LATENCY at reset");
      ring_expect(1 + nodes[i], REG_WINDOW_START, 16'd16, 16'hffff, "WINDOW_START at reset");
      ring_expect(1 + nodes[i], REG_WINDOW_END, 16'd48, 16'hffff, "WINDOW_END at reset");
      ring_expect(1 + nodes[i], REG_STATUS, 16'h0000, 16'hffff, "STATUS at reset");
      ring_expect(1 + nodes[i], REG_ID, 16'h0001, 16'hffff, "ID");
    end
    foreach (nodes[i]) begin
      set_edc_latency(nodes[i], 7 - i);
      set_window(nodes[i], 10 + i, 60 + 3 * i);
    end
    set_attempt_limit(9);
    foreach (nodes[i]) begin
      ring_expect(1 + nodes[i], REG_EDC_LATENCY, 16'(7 - i), 16'h0007, "EDC_LATENCY written");
      ring_expect(1 + nodes[i], REG_WINDOW_START, 16'(10 + i), 16'h00ff, "WINDOW_START written");
      ring_expect(1 + nodes[i], REG_WINDOW_END, 16'(60 + 3 * i), 16'h00ff, "WINDOW_END written");
    end
    ring_expect(0, REG_ATTEMPT_LIMIT, 16'd9, 16'h000f, "ATTEMPT_LIMIT written");
    start_traffic(8'h81);
    #100;
    drain(2000, "traffic with the registers changed");

    // error frames
    ring_op(RING_REFUSED, 1'b1, 4, REG_ID, 16'h1234, 16'h0000, 16'h0000, "write to a channel ID");
    ring_expect(4, REG_ID, 16'h0001, 16'hffff, "channel ID after a write");
    ring_op(RING_REFUSED, 1'b1, 0, REG_ID, 16'h00ff, 16'h0000, 16'h0000, "write to the top ID");
    ring_op(RING_REFUSED, 1'b0, 8, 8'h05, 16'h0000, 16'h0000, 16'h0000, "read of an unlisted address");
    ring_op(RING_REFUSED, 1'b1, 2, 8'hff, 16'h0003, 16'h0000, 16'h0000, "write of an unlisted address");
    ring_op(RING_REFUSED, 1'b0, 0, 8'h01, 16'h0000, 16'h0000, 16'h0000, "read of top address 01");
    ring_op(RING_REFUSED, 1'b1, 0, 8'h02, 16'h0001, 16'h0000, 16'h0000, "write of top address 02");
    ring_expect(0, REG_ATTEMPT_LIMIT, 16'd9, 16'h000f, "ATTEMPT_LIMIT after error frames");
    ring_op(RING_NOWHERE, 1'b0, 9, REG_ID, 16'h0000, 16'h0000, 16'h0000, "a frame for node 9, which does not exist");
    ring_op(RING_NOWHERE, 1'b1, 15, REG_EDC_LATENCY, 16'h0001, 16'h0000, 16'h0000, "a frame for node 15, which does not exist");

    // the master clears done and error on every request, so these are served as usual
    ring_flags = 32'h6000_0000;
    ring_expect(5, REG_ID, 16'h0001, 16'hffff, "ID read with done and error set in the request");
    ring_write(5, REG_WINDOW_END, 16'd52, 16'h00ff);
    window_end[4] = 52;
    ring_op(RING_REFUSED, 1'b1, 0, REG_ID, 16'h0003, 16'h0000, 16'h0000, "write to the top ID with done and error set");
    ring_op(RING_NOWHERE, 1'b0, 9, REG_ID, 16'h0000, 16'h0000, 16'h0000, "a frame for node 9 with done and error set");
    ring_flags = '0;
    ring_expect(5, REG_WINDOW_END, 16'd52, 16'h00ff, "WINDOW_END written with done and error set in the request");

    // a request while one is in the ring is ignored
    earlier = u_ring_host.responses;
    u_ring_host.waiting = 1;
    u_ring_host.send(u_ring_host.frame(1'b1, 8, REG_WINDOW_END, 16'd50));
    u_ring_host.send(u_ring_host.frame(1'b1, 8, REG_WINDOW_END, 16'd61));
    repeat (80) @(posedge ring_clk);
    u_ring_host.waiting = 0;
    if (u_ring_host.responses - earlier != 1)
      error($sformatf("two requests back to back gave %0d responses", u_ring_host.responses - earlier));
    else if (u_ring_host.last_response[15:0] != 16'd50)
      error($sformatf("the response to the first of two requests was %h", u_ring_host.last_response));
    ring_expect(8, REG_WINDOW_END, 16'd50, 16'h00ff, "WINDOW_END after a request while busy");
    window_end[7] = 50;

    // sticky bits and write-1-to-clear
    // Every channel's STATUS is cleared first, and a sticky bit raised after the clear must stay.
    // Eleven reads lost on lane 1 leave exactly eleven words for lane 0's buffer of 10, so the last
    // one overflows it, and a twelfth read lost on lane 0 ends in a lane error. Channels 1 to 6
    // have had no traffic, and channel n returns 4 + n % 4 clean reads first, so that the join has
    // learned the lane offset and the overflow meets the buffer pointers at a different phase on
    // each channel.
    for (int n = 0; n < CHANNELS; n++) begin
      ring_write(1 + n, REG_STATUS, 16'h003f, 16'h0000);
      issue_request[n] = 4 + n % 4;
    end
    wait_cycles(8);
    drain(1000, "clean reads before the lane faults");
    for (int n = 0; n < CHANNELS; n++) begin
      lane_losses[n][1] = 11;
      issue_request[n] = 11;
    end
    while (requests_open()) wait_cycles(1);
    for (int n = 0; n < CHANNELS; n++) begin
      lane_losses[n][0] = 1;
      issue_request[n] = 1;
    end
    wait_cycles(8);
    drain(3000, "lane faults for the sticky bits");
    // channel 0 is read last, because the steps below start from its value
    for (int n = CHANNELS - 1; n >= 0; n--) begin
      ring_read(1 + n, REG_STATUS, value);
      if (!value[STATUS_LANE_ERROR] || !value[STATUS_LANE0_OVERFLOW])
        error($sformatf("channel %0d STATUS %h lacks the lane error or lane 0 overflow", n, value));
    end
    ring_op(RING_WRITE, 1'b1, 1, REG_STATUS, 16'h0004, value & 16'h003b, 16'h003f, "write-1-to-clear of the lane error bit");
    ring_expect(1, REG_STATUS, value & 16'h003b, 16'h003f, "channel 0 STATUS after clearing one bit");
    ring_write(1, REG_STATUS, 16'h003f, 16'h0000);
    ring_expect(1, REG_STATUS, 16'h0000, 16'h003f, "channel 0 STATUS after clearing every bit");
    credits_owed[5] += 40;
    credits_owed[6] += 32;
    #80;
    ring_expect(0, REG_STATUS, 16'h2000, 16'hffff, "top STATUS after 72 credits on channel 5 and 64 on channel 6");
    ring_write(0, REG_STATUS, 16'h2000, 16'h0000);
    ring_expect(0, REG_STATUS, 16'h0000, 16'hffff, "top STATUS after clearing the credit overflow");

    // a write changes its own register only
    // The windows get low bits that differ from every EDC_LATENCY, and EDC_LATENCY then gets a
    // value that differs from both windows.
    for (int n = 0; n < CHANNELS; n++) begin
      set_window(n, 17, 51);
      ring_expect(1 + n, REG_EDC_LATENCY, 16'(edc_latency[n]), 16'hffff, "EDC_LATENCY after writes to both windows");
      set_edc_latency(n, 2);
      ring_expect(1 + n, REG_WINDOW_START, 16'd17, 16'hffff, "WINDOW_START after a write to EDC_LATENCY");
      ring_expect(1 + n, REG_WINDOW_END, 16'd51, 16'hffff, "WINDOW_END after a write to EDC_LATENCY");
    end
  endtask

  // run 10: holding buffer and tag tracker overflow, with the scheduler breaking its limit
  task automatic test_overflow();
    logic [15:0] value;
    credit_percent[4] = 0;
    common_lane_phase(250);
    power_on();
    set_window(6, 200, 255);
    checking[4] = 1'b0;
    read_limit[4] = 100;
    issue_budget[4] = 72;
    checking[6] = 1'b0;
    phy_silent[6] = 1'b1;
    read_limit[6] = 100;
    issue_budget[6] = 72;
    start_traffic(8'h51);
    #150;
    ring_expect(0, REG_STATUS, 16'h0010, 16'h00ff, "top STATUS after 72 reads into channel 4 without credits");
    ring_expect(7, REG_STATUS, 16'h0020, 16'h0020, "channel 6 STATUS after 72 tags without bursts");
    ring_expect(5, REG_STATUS, 16'h0000, 16'h003f, "channel 4 STATUS, which has only its holding buffer full");
    #100;
    ring_expect(0, REG_STATUS, 16'h0010, 16'h00ff, "top STATUS, still sticky");
    ring_write(0, REG_STATUS, 16'h0010, 16'h0000);
    ring_expect(0, REG_STATUS, 16'h0000, 16'h00ff, "top STATUS after clearing");
    ring_read(7, REG_STATUS, value);
    if (!value[STATUS_TRACKER_OVERFLOW]) error($sformatf("channel 6 tracker overflow is not sticky: %h", value));
    ring_write(7, REG_STATUS, 16'h0020, 16'h0000);
    ring_expect(7, REG_STATUS, 16'h0000, 16'h0020, "channel 6 tracker overflow after clearing");
    stop_traffic();
    model[4].forget();
    model[6].forget();
    drain(2000, "channel 0 beside the overflows");
    core_reset(40);
    checking[4] = 1'b1;
    credit_percent[4] = 100;
    read_limit[4] = 64;
    issue_budget[4] = -1;
    checking[6] = 1'b1;
    phy_silent[6] = 1'b0;
    read_limit[6] = 64;
    issue_budget[6] = -1;
    set_window(6, 16, 48);
    for (int n = 0; n < CHANNELS; n++) enter_disturbed(n);
    start_traffic(8'h50);
    #200;
    drain(2000, "clean traffic after the overflows");
    ring_expect(0, REG_STATUS, 16'h0000, 16'h00ff, "top STATUS after clean traffic");
    slot_overflow();
  endtask

  // slot_overflow: every channel holds 64 buffered reads for want of credits, and a 65th read must
  // be dropped with the holding buffer overflow bit set. The 64 are then released intact, the 65th
  // never, and traffic afterwards shows that the dropped read left no slot taken.
  logic [7:0] extra_tag [CHANNELS];

  task automatic slot_overflow_channel(int n);
    logic [7:0] tag;
    longint write_ps;
    withhold_credits(n);
    issue_request[n] = 64;
    while (issue_request[n] > 0) wait_cycles(1);
    read_limit[n] = 65;
    issue_one(n, tag, write_ps);
    read_limit[n] = 64;
    extra_tag[n] = tag;
    wait_cycles(30);
  endtask

  task automatic slot_overflow();
    channels_done = 0;
    for (int n = 0; n < CHANNELS; n++) begin
      automatic int channel = n;
      fork
        begin
          slot_overflow_channel(channel);
          channels_done++;
        end
      join_none
    end
    wait (channels_done == CHANNELS);
    ring_expect(0, REG_STATUS, 16'h00ff, 16'h00ff, "top STATUS after a 65th read on every channel");
    for (int n = 0; n < CHANNELS; n++) begin
      if (model[n].outstanding() != 65) error($sformatf("channel %0d has %0d reads open, not 65", n, model[n].outstanding()));
      if (model[n].find(extra_tag[n]) == 64) model[n].reads.delete(64);
      else error($sformatf("channel %0d lost track of its 65th read, tag %0d", n, extra_tag[n]));
      credit_percent[n] = 100;
    end
    drain(3000, "64 held reads after a 65th");
    start_traffic(8'hff);
    #150;
    drain(2000, "traffic after a 65th read");
    for (int n = 0; n < CHANNELS; n++) expect_status(n, 16'h0000, 16'h0038, "timeout, window and tracker overflow bits after a 65th read");
    ring_write(0, REG_STATUS, 16'h00ff, 16'h0000);
    ring_expect(0, REG_STATUS, 16'h0000, 16'hffff, "top STATUS after clearing the holding buffer overflows");
    if (!finished) $display("slot overflow: a 65th read dropped on every channel, and the 64 held reads released intact");
  endtask

  // run 11: lane skews of 0, 0.5 and 1.0 ns with the cclk phase swept under sustained traffic
  task automatic test_skew_sweep();
    int skews [3] = '{0, 500, 1000};
    for (int n = 0; n < CHANNELS; n++) set_skew(n, skews[n % 3]);
    power_on();
    start_traffic(8'hff);
    for (int step = 0; step < 20; step++) begin
      #60;
      cclk_stretch_ps = 47 + 5 * step;
    end
    drain(2000, "skew sweep");
    for (int n = 0; n < CHANNELS; n++) expect_status(n, 16'h0000, 16'h003f, "after the skew sweep");
    ring_expect(0, REG_STATUS, 16'h0000, 16'hffff, "top STATUS after the skew sweep");

    // a write to the lane copies of every node, each of which must complete
    for (int n = 0; n < CHANNELS; n++) set_edc_latency(n, 3 + n % 4);
  endtask

  // run 12: loss, duplication and lateness on lone reads, where the tracker sees each fault by time,
  // then the late burst of a read failed in a fail phase beside the first read after that phase, a
  // loss with a narrow window, and bursts that come ahead of their window
  localparam int LONE_KINDS = 6;

  function automatic void arm_lone_fault(int n, int kind, int late);
    for (int l = 0; l < LANES; l++) begin
      fault_lost[n][l] = 1'b0;
      fault_duplicate[n][l] = 1'b0;
      fault_late[n][l] = 0;
    end
    case (kind)
      0: begin fault_lost[n][0] = 1'b1; fault_lost[n][1] = 1'b1; end
      1: begin fault_duplicate[n][0] = 1'b1; fault_duplicate[n][1] = 1'b1; end
      2: fault_duplicate[n][1] = 1'b1;
      3: fault_lost[n][1] = 1'b1;
      4: begin fault_late[n][0] = late; fault_late[n][1] = late; end
      default: fault_late[n][0] = late;
    endcase
    fault_armed[n] = 1'b1;
  endfunction

  task automatic test_lone_faults();
    int beyond [CHANNELS];
    int seen_kinds [CHANNELS];
    int offset [CHANNELS];
    int kind;
    logic [15:0] value;
    power_on();

    // two clean reads per channel measure its latency
    for (int read = 0; read < 2; read++) begin
      for (int n = 0; n < CHANNELS; n++) issue_request[n] = 1;
      wait_cycles(70);
    end
    drain(1000, "latency reads");
    for (int n = 0; n < CHANNELS; n++) begin
      seen_kinds[n] = 0;
      if (issue_to_l2_min_ps[n] <= 0) error($sformatf("channel %0d returned no clean read to measure", n));
    end

    // every kind on four channels, each fault on a read alone, a second read 40 cycles behind it.
    // With an attempt limit of 1 the faulty read leaves with an error at once, and the second read,
    // failed in the fail phase without a count, is then the only slot when its reissue, which fails
    // its EDC, releases it with an error.
    set_attempt_limit(1);
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < CHANNELS; n++) begin
        kind = (n + 2 * round) % LONE_KINDS;
        seen_kinds[n] |= 1 << kind;
        arm_lone_fault(n, kind, late_for_age(n, 4));
        issue_request[n] = 1;
      end
      wait_cycles(40);
      for (int n = 0; n < CHANNELS; n++) begin
        forced_plan[n] = 2;
        issue_request[n] = 1;
      end
      wait_cycles(20);
      drain(3000, $sformatf("lone fault round %0d", round));
      wait_cycles(30);
    end
    set_attempt_limit(4);

    // late_burst_after_resync: read R is lost and times out, Q arrives before that timeout and
    // keeps the fail phase going, A arrives in the fail phase and its burst comes WINDOW_END +
    // beyond[n] cycles after A, and B arrives offset[n] cycles after A. The fail phase ends 41
    // cycles after A. Rounds 0 and 2 put A's burst into B's window had the phase ended 33 cycles
    // after A, as it would without the lateness margin, and round 1 is the case as specified.
    // A burst is never held back by more than 7 cycles, because the age estimate can be one
    // cycle short.
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < CHANNELS; n++) begin
        offset[n] = (round == 1) ? 41 + n % 2 : 33 + n;
        beyond[n] = (round == 1) ? 1 + n % 7 : (round == 0 && offset[n] < 37 ? offset[n] - 30 : 7);
        arm_lone_fault(n, 0, 0);
        issue_request[n] = 1;
      end
      wait_cycles(45);
      for (int n = 0; n < CHANNELS; n++) issue_request[n] = 1;
      wait_cycles(25);
      // R's reissue has been taken by now. Every later failure comes with burst_hold high, so no
      // offer of the channel may appear until A's drain ends, WINDOW_END + 8 cycles after A.
      for (int n = 0; n < CHANNELS; n++) begin
        arm_lone_fault(n, 4, late_for_age(n, beyond[n]));
        issue_request[n] = 1;
        no_offer_from_ps[n] = now_ps();
        no_offer_to_ps[n] = now_ps() + longint'((window_end[n] + 8) * period_ns * 1000.0);
      end
      for (int cycle = 1; cycle <= 43; cycle++) begin
        wait_cycles(1);
        for (int n = 0; n < CHANNELS; n++)
          if (cycle == offset[n]) issue_request[n] = 1;
      end
      drain(3000, $sformatf("late burst after a fail phase, round %0d", round));
    end

    for (int n = 0; n < CHANNELS; n++) begin
      ring_read(1 + n, REG_STATUS, value);
      if (value[STATUS_LANE0_OVERFLOW] || value[STATUS_LANE1_OVERFLOW] || value[STATUS_TRACKER_OVERFLOW] || !value[STATUS_TIMEOUT])
        error($sformatf("channel %0d STATUS %h after lone faults %b: an overflow, or no timeout", n, value, seen_kinds[n]));
      if ((seen_kinds[n] & 6'b101100) != 0 && !value[STATUS_LANE_ERROR])
        error($sformatf("channel %0d STATUS %h lacks the lane error after lone faults %b", n, value, seen_kinds[n]));
      if (seen_kinds[n][1] && !value[STATUS_OUTSIDE_WINDOW])
        error($sformatf("channel %0d STATUS %h lacks the burst outside its window after a duplicate", n, value));
    end
    ring_expect(0, REG_STATUS, 16'h0000, 16'hffff, "top STATUS after the lone faults");
    narrow_window_loss();
  endtask

  // narrow window: channels 0 to 3 get a window of five cycles around their burst age and full
  // traffic with one read lost on both lanes. The reads after the lost one resume just before it
  // times out, so few tags are outstanding when the loss is seen, and a pause of 6 + n cycles
  // follows. The pause is shorter than the fail phase's pause of WINDOW_END - WINDOW_START + 8
  // cycles, so the fail phase must go on through it, and every word after is checked strictly.
  localparam int NARROW_CHANNELS = 4;

  task automatic narrow_window_channel(int n);
    traffic_on[n] = 1'b1;
    wait_cycles(60);
    arm_lone_fault(n, 0, 0);
    while (fault_armed[n]) wait_cycles(1);
    traffic_on[n] = 1'b0;
    wait_cycles(window_end[n] - 4);
    traffic_on[n] = 1'b1;
    wait_cycles(12);
    traffic_on[n] = 1'b0;
    wait_cycles(6 + n);
    traffic_on[n] = 1'b1;
    wait_cycles(30);
    traffic_on[n] = 1'b0;
  endtask

  task automatic narrow_window_loss();
    int age;
    int delay_cycles;
    longint errors_before [CHANNELS];
    // The age estimate from the L2 latency is two to four cycles above the real age, so an
    // estimate of 48 brings the bursts to ages 44 to 46, and only WINDOW_START needs a write.
    for (int n = 0; n < NARROW_CHANNELS; n++) begin
      age = int'($floor(real'(issue_to_l2_min_ps[n]) / (period_ns * 1000.0) - 4.0));
      delay_cycles = 48 - age;
      read_delay_ps[n] += int'(delay_cycles * period_ns * 1000.0);
      ring_write(1 + n, REG_WINDOW_START, 16'd44, 16'h00ff);
      window_start[n] = 44;
      errors_before[n] = error_releases[n];
    end
    channels_done = 0;
    for (int n = 0; n < NARROW_CHANNELS; n++) begin
      automatic int channel = n;
      fork
        begin
          narrow_window_channel(channel);
          channels_done++;
        end
      join_none
    end
    wait (channels_done == NARROW_CHANNELS);
    drain(3000, "loss in full traffic with a narrow window");
    for (int n = 0; n < NARROW_CHANNELS; n++)
      if (error_releases[n] != errors_before[n])
        error($sformatf("channel %0d released %0d reads with error after one loss with a narrow window", n,
                        error_releases[n] - errors_before[n]));
    early_bursts();
  endtask

  // early bursts: WINDOW_START goes to 46 and the phy delay down by two cycles, which brings the
  // bursts to ages 42 to 45, ahead of the window. Three lone reads per channel meet the lane clock
  // at different phases. At an attempt limit of 1 each burst must be dropped and its read released
  // with an error.
  task automatic early_bursts();
    longint errors_before [CHANNELS];
    set_attempt_limit(1);
    for (int n = 0; n < NARROW_CHANNELS; n++) begin
      ring_write(1 + n, REG_WINDOW_START, 16'd46, 16'h00ff);
      window_start[n] = 46;
      read_delay_ps[n] -= int'(2 * period_ns * 1000.0);
      early_phy[n] = 1'b1;
      disturbed_mode[n] = 1'b0;
      errors_before[n] = error_releases[n];
    end
    for (int read = 0; read < 3; read++) begin
      for (int n = 0; n < NARROW_CHANNELS; n++) begin
        forced_plan[n] = 1;
        issue_request[n] = 1;
      end
      wait_cycles(5);
      drain(2000, "bursts ahead of their window");
    end
    for (int n = 0; n < NARROW_CHANNELS; n++)
      if (error_releases[n] != errors_before[n] + 3)
        error($sformatf("channel %0d released %0d of 3 reads with error whose bursts came ahead of their window", n,
                        error_releases[n] - errors_before[n]));
  endtask

  // roles of the tags, with their offsets in cclk cycles from A
  localparam int RESYNC_ROLES = 5;
  localparam int RESYNC_A = 0;
  localparam int RESYNC_F = 1;
  localparam int RESYNC_C = 2;
  localparam int RESYNC_D = 3;
  localparam int RESYNC_E = 4;
  localparam int RESYNC_NORMAL_AGE = 30;

  int resync_channel;
  int resync_offset [RESYNC_ROLES] = '{0, 43, 85, 98, 137};

  // The tag pipe takes 3 cycles from the edge that samples sched_ch0_tag to the tracker, and a
  // burst leaves the lane join 2 cycles after the first cclk edge that follows its lane write.
  // The boundary reads of the calibration show both at L2.
  localparam int RESYNC_TAG_PIPE = 3;
  localparam int RESYNC_JOIN_DELAY = 2;

  // a lane write this close to a cclk edge could be taken on either side of it
  localparam int RESYNC_EDGE_MARGIN_PS = 100;

  // the case's channel at its scheduler, reissue and L2 ports
  bit resync_watch = 1'b0;
  bit resync_known [256];
  logic [255:0] resync_data [256];
  longint resync_sample_cycle [256];
  int resync_issues [256];
  int resync_reissues [256];
  int resync_releases [256];
  logic resync_release_error [256];
  bit resync_release_own [256];
  bit resync_offered = 1'b0;
  logic [2:0] resync_offer_channel;
  logic [7:0] resync_offer_tag;

  function automatic void resync_clear(logic [7:0] tag);
    resync_known[tag] = 1'b1;
    resync_data[tag] = model[resync_channel].data_of(tag);
    resync_sample_cycle[tag] = -1;
    resync_issues[tag] = 0;
    resync_reissues[tag] = 0;
    resync_releases[tag] = 0;
    resync_release_own[tag] = 1'b0;
  endfunction

  function automatic string resync_owner(logic [255:0] data);
    for (int tag = 0; tag < 256; tag++)
      if (resync_known[tag] && resync_data[tag] === data) return $sformatf("tag %0d", tag);
    return "no read";
  endfunction

  // What is seen here on a falling edge was sampled on the rising edge last_rise. A reissue offer
  // is accepted on the edge that sees it with ready high.
  always @(negedge cclk) begin
    logic [7:0] tag;
    if (resync_watch) begin
      if (tag_valid[resync_channel] === 1'b1) begin
        tag = tag_value[resync_channel];
        if (resync_issues[tag] == 0) resync_sample_cycle[tag] = last_rise;
        resync_issues[tag]++;
      end
      if (resync_offered && resync_offer_channel == 3'(resync_channel) && sched_reissue_ready === 1'b1) resync_reissues[resync_offer_tag]++;
      if (l2_valid[resync_channel] === 1'b1) begin
        tag = l2_tag[resync_channel];
        resync_releases[tag]++;
        resync_release_error[tag] = l2_error[resync_channel];
        resync_release_own[tag] = (l2_data[resync_channel] === resync_data[tag]);
        if (l2_error[resync_channel] === 1'b0 && !resync_release_own[tag])
          error($sformatf("drain_resync: tag %0d reached L2 good with the data of %s", tag, resync_owner(l2_data[resync_channel])));
      end
    end
    resync_offered = (sched_reissue_valid === 1'b1);
    resync_offer_channel = sched_reissue_channel;
    resync_offer_tag = sched_reissue_tag;
  end

  function automatic longint resync_rise(longint cycle);
    return rise_ps[last_rise % 64] + (cycle - last_rise) * longint'(cclk_low_ps + cclk_high_ps);
  endfunction

  // a tag driven in one cycle is sampled on the next edge
  function automatic longint resync_arrival(longint drive_cycle);
    return drive_cycle + 1 + RESYNC_TAG_PIPE;
  endfunction

  // the rise of the case channel's lane 0 rclk that launches a burst which leaves the join in the given cycle,
  // or -1 where the lane write would come too close to a cclk edge
  function automatic longint resync_launch(longint join_cycle);
    longint first_edge;
    longint write_offset;
    longint earliest;
    longint latest;
    longint phase;
    longint rise;
    first_edge = join_cycle - RESYNC_JOIN_DELAY;
    write_offset = longint'(edc_latency[resync_channel] + 3) * RCLK_PS;
    earliest = resync_rise(first_edge - 1) + RESYNC_EDGE_MARGIN_PS - write_offset;
    latest = resync_rise(first_edge) - RESYNC_EDGE_MARGIN_PS - write_offset;
    phase = rclk_phase_ps[resync_channel][0];
    rise = phase + ((earliest - phase + RCLK_PS - 1) / RCLK_PS) * RCLK_PS;
    return rise < latest ? rise : -1;
  endfunction

  function automatic int resync_read_delay(longint rise);
    return int'(rise + RCLK_PS / 4 - resync_rise(last_rise + 1));
  endfunction

  task automatic resync_wait_until(longint cycle);
    while (last_rise < cycle) begin
      @(posedge cclk);
      #0.01;
    end
  endtask

  // one new read, driven in this cycle, with its burst launched on the given rise
  task automatic resync_issue(longint rise, output logic [7:0] tag);
    longint drive;
    drive = last_rise;
    read_delay_ps[resync_channel] = resync_read_delay(rise);
    issue_request[resync_channel] = 1;
    resync_wait_until(drive + 1);
    if (issue_request[resync_channel] != 0) error("drain_resync: the scheduler did not issue the read in the cycle asked");
    tag = model[resync_channel].reads[model[resync_channel].outstanding() - 1].tag;
    resync_clear(tag);
  endtask

  task automatic resync_next_launch(int age, output longint rise);
    rise = -1;
    while (rise < 0) begin
      resync_wait_until(last_rise + 1);
      rise = resync_launch(resync_arrival(last_rise) + age);
    end
  endtask

  // lone clean reads with the burst placed at each edge of the window and one cycle outside it,
  // at an attempt limit of 1
  task automatic resync_calibrate();
    int ages [5] = '{RESYNC_NORMAL_AGE, window_end[resync_channel], window_start[resync_channel], window_end[resync_channel] + 1, window_start[resync_channel] - 1};
    logic [15:0] causes [5] = '{16'h0000, 16'h0000, 16'h0000, 16'h0008, 16'h0010};
    logic [7:0] tag;
    longint rise;
    longint drive;
    bit fails;
    bit off;
    resync_watch = 1'b1;
    off = 1'b0;
    foreach (ages[i]) begin
      fails = (ages[i] < window_start[resync_channel] || ages[i] > window_end[resync_channel]);
      resync_next_launch(ages[i], rise);
      drive = last_rise;
      resync_issue(rise, tag);
      if (fails) model[resync_channel].note_failure(tag, 1'b1);
      wait_released(resync_channel, tag, 200);
      if (resync_sample_cycle[tag] != drive + 1 || resync_issues[tag] != 1) begin
        error($sformatf("drain_resync: clean read of tag %0d was sampled %0d times, first %0d cycles after its drive",
                        tag, resync_issues[tag], resync_sample_cycle[tag] - drive));
        off = 1'b1;
      end
      if (resync_releases[tag] != 1 || resync_release_error[tag] !== fails) begin
        error($sformatf("drain_resync: clean read of tag %0d with its burst at age %0d reached L2 %0d times with error %b, expected once with error %b",
                        tag, ages[i], resync_releases[tag], resync_release_error[tag], fails));
        off = 1'b1;
      end

      // the resynchronization of a failed read must be over before the next one
      if (fails) wait_cycles(window_end[resync_channel] + 16);
      expect_status(resync_channel, causes[i], 16'h003f, $sformatf("after a clean read with its burst at age %0d", ages[i]));
      if (causes[i] != 16'h0000) ring_write(1 + resync_channel, REG_STATUS, causes[i], 16'h0000);
    end
    if (off) finish_run("drain_resync: the tag pipe or join delay that places the bursts is wrong");
  endtask

  task automatic drain_resync_case(int a_age, int c_age, int d_age, bit with_d);
    int spread [5] = '{0, -1, 1, -2, 2};
    string name [RESYNC_ROLES];
    int age [RESYNC_ROLES];
    longint rise [RESYNC_ROLES];
    logic [7:0] tag [RESYNC_ROLES];
    longint start;
    longint reissue_rise;
    bit placed;
    bit failed;
    string label;
    name = '{"A", "F", "C", "D", with_d ? "E" : "K"};
    age = '{a_age, RESYNC_NORMAL_AGE, c_age, d_age, RESYNC_NORMAL_AGE};
    label = with_d ? $sformatf("A %0d, C %0d, D %0d", a_age, c_age, d_age) : $sformatf("A %0d, C %0d, no D", a_age, c_age);

    // first start from which every burst can be placed, A, C and D at their exact ages and F and
    // E (or K) near the normal one
    start = last_rise + 2;
    placed = 1'b0;
    for (int tries = 0; tries < 200 && !placed; tries++) begin
      placed = 1'b1;
      for (int role = 0; role < RESYNC_ROLES; role++) begin
        if (role == RESYNC_D && !with_d) continue;
        rise[role] = -1;
        foreach (spread[i])
          if (rise[role] < 0 && (i == 0 || role == RESYNC_F || role == RESYNC_E))
            rise[role] = resync_launch(resync_arrival(start + resync_offset[role]) + age[role] + spread[i]);
        if (rise[role] < 0) placed = 1'b0;
      end
      if (!placed) start++;
    end
    if (!placed) begin
      finish_run($sformatf("drain_resync %s: no start places every burst at its age", label));
      return;
    end

    // ready stays low until the case is over, so that no reissued tag arrives among its tags
    ready_percent = 0;
    for (int role = 0; role < RESYNC_ROLES; role++) begin
      if (role == RESYNC_D && !with_d) continue;
      resync_wait_until(start + resync_offset[role]);
      resync_issue(rise[role], tag[role]);
      if (role == RESYNC_A || role == RESYNC_C) begin
        model[resync_channel].note_failure(tag[role], 1'b1);
      end else if (role != RESYNC_E || with_d) begin
        model[resync_channel].note_failure(tag[role], 1'b0);
        expected_reissues[resync_channel].push_back('{tag: tag[role], since_ps: now_ps()});
      end
    end
    resync_wait_until(resync_arrival(start + resync_offset[RESYNC_E]) + window_end[resync_channel] + 16);

    resync_next_launch(RESYNC_NORMAL_AGE, reissue_rise);
    read_delay_ps[resync_channel] = resync_read_delay(reissue_rise);
    ready_percent = 100;
    drain(2000, $sformatf("drain_resync %s", label));
    expect_all_reissues($sformatf("drain_resync %s", label));
    if (finished) return;

    // tags at the scheduler port, where the case placed them
    for (int role = 0; role < RESYNC_ROLES; role++) begin
      if (role == RESYNC_D && !with_d) continue;
      if (resync_sample_cycle[tag[role]] - resync_sample_cycle[tag[RESYNC_A]] != resync_offset[role])
        error($sformatf("drain_resync %s: %s was sampled %0d cycles after A, not %0d", label, name[role],
                        resync_sample_cycle[tag[role]] - resync_sample_cycle[tag[RESYNC_A]], resync_offset[role]));
    end

    // A and C reach L2 with error, every other read with its own data after one reissue if the
    // resynchronization failed it
    foreach (tag[role]) begin
      if (role == RESYNC_D && !with_d) continue;
      failed = (role == RESYNC_F || role == RESYNC_D || (role == RESYNC_E && with_d));
      if (resync_reissues[tag[role]] != int'(failed) || resync_issues[tag[role]] != 1 + int'(failed))
        error($sformatf("drain_resync %s: %s was reissued %0d times and issued %0d times, expected %0d reissues",
                        label, name[role], resync_reissues[tag[role]], resync_issues[tag[role]], int'(failed)));
      if (resync_releases[tag[role]] != 1)
        error($sformatf("drain_resync %s: %s reached L2 %0d times", label, name[role], resync_releases[tag[role]]));
      else if ((role == RESYNC_A || role == RESYNC_C) && resync_release_error[tag[role]] !== 1'b1)
        error($sformatf("drain_resync %s: %s reached L2 without error at an attempt limit of 1", label, name[role]));
      else if (role != RESYNC_A && role != RESYNC_C && (resync_release_error[tag[role]] !== 1'b0 || !resync_release_own[tag[role]]))
        error($sformatf("drain_resync %s: %s reached L2 with error %b and %s data", label, name[role],
                        resync_release_error[tag[role]], resync_release_own[tag[role]] ? "its own" : "other"));
    end
  endtask

  // Second part of run 12. Reads A and F, then C and D in the drain of A's resynchronization, then
  // C times out with D outstanding. The fail phase and drain that C starts must count from D and
  // from E, which arrives in that fail phase, so E is failed and reissued and D's late burst is
  // dropped. Without D, read K must keep its own burst. Each case varies the late bursts' ages.
  task automatic test_drain_resync();
    int ages_without_d [5] = '{49, 50, 51, 55, 56};
    int channels [2] = '{0, CHANNELS - 1};
    common_lane_phase(250);
    power_on();
    set_attempt_limit(1);
    foreach (channels[c]) begin
      resync_channel = channels[c];
      resync_calibrate();
      if (finished) return;
      for (int c_age = 49; c_age <= 51; c_age++)
        for (int d_age = 55; d_age <= 56; d_age++)
          drain_resync_case(49 + (c_age + d_age) % 3, c_age, d_age, 1'b1);
      foreach (ages_without_d[i]) drain_resync_case(49 + i % 3, ages_without_d[i], 0, 1'b0);
      expect_status(resync_channel, 16'h0008, 16'h003f, "after the drain_resync cases, a timeout and no burst outside its window");
    end
    ring_expect(0, REG_STATUS, 16'h0000, 16'hffff, "top STATUS after the drain_resync cases");
  endtask


  // run 14: the lane join after the configuration refresh of a core or PHY reset
  // Every channel is reset for 20 ns while idle and gets a tag on the first edge that takes it.
  // The release steps from 0.3 to 1.5 ns after a ring_clk edge (1.3 ns for a PHY reset) and the
  // burst's launch from 20.1 to 21.5 ns after the release (19.5 ns for a PHY reset). The lanes'
  // refresh follows the ring_clk edge, so the burst crosses it about 60 ps per trial, and in some
  // trials one lane takes its half while the other drops it. That half must be gone before the
  // join opens, or it pairs with the next burst. After burst_hold falls a fresh read is issued,
  // and only then is the first read's reissue accepted. The fresh read must reach L2 good with
  // its own data, and the first read good after exactly one reissue.
  localparam int JOIN_TRIALS = 48;

  int join_latency [CHANNELS] = '{6, 6, 7, 7, 5, 5, 7, 7};
  logic [7:0] join_tag [CHANNELS][2];
  logic [255:0] join_data [CHANNELS][2];
  bit join_watch [CHANNELS][2];
  bit join_seen [CHANNELS][2];
  logic [255:0] join_l2_data [CHANNELS][2];
  logic join_l2_error [CHANNELS][2];
  longint join_reissues [CHANNELS];
  longint join_ring_edge_ps;
  int join_read_delay_ps;
  bit join_running;

  // first and fresh reads of each channel at l2
  task automatic join_watch_l2();
    while (join_running) begin
      @(negedge cclk);
      for (int n = 0; n < CHANNELS; n++)
        for (int read = 0; read < 2; read++)
          if (join_watch[n][read] && l2_valid[n] === 1'b1 && l2_tag[n] == join_tag[n][read]) begin
            join_watch[n][read] = 1'b0;
            join_seen[n][read] = 1'b1;
            join_l2_data[n][read] = l2_data[n];
            join_l2_error[n][read] = l2_error[n];
          end
    end
  endtask

  function automatic void join_follow(int n, int read);
    int index;
    index = model[n].outstanding() - 1;
    join_tag[n][read] = model[n].reads[index].tag;
    join_data[n][read] = model[n].reads[index].data;
    join_seen[n][read] = 1'b0;
    join_watch[n][read] = 1'b1;
  endfunction

  // burst_hold is no port of the top, and it falls 76 to 78 cycles into this task after a core
  // reset and 59 after a PHY reset, so the fresh read waits a few cycles more; a read issued before
  // the drain ends is kept all the same, and one failed in the fail phase breaks the model's check
  task automatic join_fresh_read(int n, bit phy);
    int index;
    wait_cycles(phy ? 66 : 85);
    issue_request[n] = 1;
    while (issue_request[n] > 0) wait_cycles(1);
    join_follow(n, 1);
    // the refresh is over, so the model allows this read no failure and no other data
    index = model[n].outstanding() - 1;
    model[n].reads[index].disturbed = 1'b0;
    model[n].reads[index].possible = 0;
  endtask

  function automatic string join_half(logic [127:0] half, logic [127:0] own);
    return half === own ? "its own" : "another burst's";
  endfunction

  function automatic string join_result(int n, int read);
    logic [255:0] data;
    data = join_l2_data[n][read];
    if (!join_seen[n][read]) return "never reached L2";
    if (join_l2_error[n][read] !== 1'b0) return "reached L2 with error";
    if (data === join_data[n][read]) return "";
    return $sformatf("reached L2 marked good with %s lane 0 half and %s lane 1 half",
                     join_half(data[127:0], join_data[n][read][127:0]), join_half(data[255:128], join_data[n][read][255:128]));
  endfunction

  function automatic string join_reset_name(bit phy);
    return phy ? "PHY" : "core";
  endfunction

  task automatic refresh_trial(bit phy, int trial);
    longint period;
    longint phase_ps;
    longint launch_ps;
    longint release_ps;
    bit leftover;

    period = cclk_low_ps + cclk_high_ps;
    phase_ps = 300 + (phy ? 1000 : 1200) * trial / (JOIN_TRIALS - 1);
    launch_ps = phy ? 19500 + 2000 * trial / (JOIN_TRIALS - 1) : 20100 + 1400 * trial / (JOIN_TRIALS - 1);
    ready_percent = 0;

    // A cclk edge is placed 0.1 ns before the release, so that the cclk phase at the lanes'
    // refresh steps with the release. The join opens on a cclk count and the half arrives on an
    // rclk count, so that phase decides the race.
    release_ps = join_ring_edge_ps + phase_ps + RING_CLK_PS * ((now_ps() + 30000 - join_ring_edge_ps - phase_ps) / RING_CLK_PS);
    @(posedge cclk);
    cclk_stretch_ps = int'((release_ps - 100 - now_ps()) % period);
    #((release_ps - 20000 - now_ps()) / 1000.0);

    // reset
    if (phy) begin
      for (int n = 0; n < CHANNELS; n++) begin
        phy_rst_n[n] = 1'b0;
        enter_disturbed(n);
      end
    end else begin
      cclk_rst_n = 1'b0;
      forget_traffic();
    end
    for (int n = 0; n < CHANNELS; n++) set_skew(n, (trial + n) % 2 == 0 ? 900 : -900);
    #20;

    // A core reset's tag is driven before the third edge and a PHY reset's before the first.
    // The burst leaves on the first lane 0 falling edge at or after launch_ps from the release.
    if (!phy) first_cycle_armed = 1'b1;
    for (int n = 0; n < CHANNELS; n++)
      read_delay_ps[n] = int'(phy ? launch_ps + 100 - period : launch_ps + 100 - 3 * period + cclk_low_ps);
    if (phy) begin
      for (int n = 0; n < CHANNELS; n++) begin
        phy_rst_n[n] = 1'b1;
        model[n].disturb();
        issue_request[n] = 1;
      end
    end else begin
      cclk_rst_n = 1'b1;
      for (int n = 0; n < CHANNELS; n++) enter_disturbed(n);
    end
    wait_cycles(4);
    for (int n = 0; n < CHANNELS; n++) begin
      join_follow(n, 0);
      join_reissues[n] = accepted_reissues[n];
      read_delay_ps[n] = join_read_delay_ps;
    end

    // fresh reads, then the reissues
    channels_done = 0;
    for (int n = 0; n < CHANNELS; n++) begin
      automatic int channel = n;
      fork
        begin
          join_fresh_read(channel, phy);
          channels_done++;
        end
      join_none
    end
    wait (channels_done == CHANNELS);
    ready_percent = 100;
    for (int cycle = 0; cycle < 300 && outstanding_reads() > 0; cycle++) wait_cycles(1);

    // checks
    for (int n = 0; n < CHANNELS; n++) begin
      string what;
      string first;
      string fresh;
      what = $sformatf("channel %0d trial %0d (%s reset, EDC_LATENCY %0d, lane 1 skew %0d ps, release %0d ps after a ring_clk edge, launch %0d ps after the release)",
                       n, trial, join_reset_name(phy), edc_latency[n], skew_ps[n], phase_ps, launch_ps);
      first = join_result(n, 0);
      fresh = join_result(n, 1);
      if (fresh != "") error($sformatf("%s: fresh read tag %0d %s", what, join_tag[n][1], fresh));
      if (first != "") error($sformatf("%s: first read tag %0d %s", what, join_tag[n][0], first));
      else if (accepted_reissues[n] - join_reissues[n] != 1)
        error($sformatf("%s: first read tag %0d reissued %0d times, not once", what, join_tag[n][0], accepted_reissues[n] - join_reissues[n]));
    end

    // a failed trial can leave reads in flight, which a core reset clears before the next trial
    leftover = outstanding_reads() > 0;
    if (leftover) begin
      core_reset(20);
      for (int n = 0; n < CHANNELS; n++) enter_disturbed(n);
      wait_cycles(100);
    end
  endtask

  task automatic test_refresh_join();
    // Lane 0 rises 150 ps after ring_clk on channels 0 to 5 and 450 ps after it on channels 6
    // and 7. At either skew the refresh then writes the lane that launches later 100 ps before
    // the other, so one launch slot splits a burst. Few lane phases keep the simulator fast.
    @(posedge ring_clk);
    join_ring_edge_ps = now_ps();
    for (int n = 0; n < CHANNELS; n++) begin
      rclk_phase_ps[n][0] = int'((join_ring_edge_ps + (n < 6 ? 150 : 450)) % RCLK_PS);
      set_skew(n, 900);
    end
    power_on();
    for (int n = 0; n < CHANNELS; n++) set_edc_latency(n, join_latency[n]);
    join_read_delay_ps = read_delay_ps[0];

    join_running = 1'b1;
    fork
      join_watch_l2();
    join_none
    for (int trial = 0; trial < JOIN_TRIALS; trial++) refresh_trial(1'b0, trial);
    for (int trial = 0; trial < JOIN_TRIALS; trial++) refresh_trial(1'b1, trial);
    join_running = 1'b0;

    for (int n = 0; n < CHANNELS; n++) expect_status(n, 16'h0000, 16'h0007, "overflow and lane error bits after the refreshes");
    ring_expect(0, REG_STATUS, 16'h0000, 16'hffff, "top STATUS after the refreshes");
  endtask

  // sign-off takes twelve runs at most, so a later case shares a run and starts again from reset
  task automatic restart();
    #200;
    set_defaults();
    #100;
  endtask

  // run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    cclk_high_ps = int'(period_ns * 500.0);
    cclk_low_ps = int'(period_ns * 1000.0) - cclk_high_ps;
    errors = 0;
    rng = new(seed);
    set_defaults();
    watchdog_ns = 20000;
    fork
      begin
        #(watchdog_ns);
        finish_run($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "edc_retry": test_edc_retry();
      "alignment": test_alignment();
      "credits": test_credits();
      "reissue_contention": test_reissue_contention();
      "core_reset": begin
        test_core_reset();
        restart();
        test_refresh_join();
      end
      "phy_reset": test_phy_reset();
      "ring_reset": test_ring_reset();
      "ring_registers": test_ring_registers();
      "overflow": test_overflow();
      "skew_sweep": test_skew_sweep();
      "lone_faults": begin
        test_lone_faults();
        restart();
        test_drain_resync();
      end
      default: finish_run($sformatf("unknown test %s", test_name));
    endcase
    if (u_ring_host.unasked != 0) error($sformatf("%0d ring responses came without a request", u_ring_host.unasked));
    if (u_ring_host.active_in_reset != 0) error("ring_out_valid during the ring reset");
    finish_run("");
  end

endmodule
