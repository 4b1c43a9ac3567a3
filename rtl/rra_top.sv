module rra_top (
  // core clock and reset
  input  logic         cclk,
  input  logic         cclk_rst_n,

  // channel 0 phy
  input  logic         phy_rst_ch0_n,
  input  logic         rclk_ch0_l0,
  input  logic         phy_ch0_l0_valid,
  input  logic [127:0] phy_ch0_l0_data,
  input  logic [15:0]  phy_ch0_l0_dbi,
  input  logic [15:0]  phy_ch0_l0_edc,
  input  logic         rclk_ch0_l1,
  input  logic         phy_ch0_l1_valid,
  input  logic [127:0] phy_ch0_l1_data,
  input  logic [15:0]  phy_ch0_l1_dbi,
  input  logic [15:0]  phy_ch0_l1_edc,

  // channel 1 phy
  input  logic         phy_rst_ch1_n,
  input  logic         rclk_ch1_l0,
  input  logic         phy_ch1_l0_valid,
  input  logic [127:0] phy_ch1_l0_data,
  input  logic [15:0]  phy_ch1_l0_dbi,
  input  logic [15:0]  phy_ch1_l0_edc,
  input  logic         rclk_ch1_l1,
  input  logic         phy_ch1_l1_valid,
  input  logic [127:0] phy_ch1_l1_data,
  input  logic [15:0]  phy_ch1_l1_dbi,
  input  logic [15:0]  phy_ch1_l1_edc,

  // channel 2 phy
  input  logic         phy_rst_ch2_n,
  input  logic         rclk_ch2_l0,
  input  logic         phy_ch2_l0_valid,
  input  logic [127:0] phy_ch2_l0_data,
  input  logic [15:0]  phy_ch2_l0_dbi,
  input  logic [15:0]  phy_ch2_l0_edc,
  input  logic         rclk_ch2_l1,
  input  logic         phy_ch2_l1_valid,
  input  logic [127:0] phy_ch2_l1_data,
  input  logic [15:0]  phy_ch2_l1_dbi,
  input  logic [15:0]  phy_ch2_l1_edc,

  // channel 3 phy
  input  logic         phy_rst_ch3_n,
  input  logic         rclk_ch3_l0,
  input  logic         phy_ch3_l0_valid,
  input  logic [127:0] phy_ch3_l0_data,
  input  logic [15:0]  phy_ch3_l0_dbi,
  input  logic [15:0]  phy_ch3_l0_edc,
  input  logic         rclk_ch3_l1,
  input  logic         phy_ch3_l1_valid,
  input  logic [127:0] phy_ch3_l1_data,
  input  logic [15:0]  phy_ch3_l1_dbi,
  input  logic [15:0]  phy_ch3_l1_edc,

  // channel 4 phy
  input  logic         phy_rst_ch4_n,
  input  logic         rclk_ch4_l0,
  input  logic         phy_ch4_l0_valid,
  input  logic [127:0] phy_ch4_l0_data,
  input  logic [15:0]  phy_ch4_l0_dbi,
  input  logic [15:0]  phy_ch4_l0_edc,
  input  logic         rclk_ch4_l1,
  input  logic         phy_ch4_l1_valid,
  input  logic [127:0] phy_ch4_l1_data,
  input  logic [15:0]  phy_ch4_l1_dbi,
  input  logic [15:0]  phy_ch4_l1_edc,

  // channel 5 phy
  input  logic         phy_rst_ch5_n,
  input  logic         rclk_ch5_l0,
  input  logic         phy_ch5_l0_valid,
  input  logic [127:0] phy_ch5_l0_data,
  input  logic [15:0]  phy_ch5_l0_dbi,
  input  logic [15:0]  phy_ch5_l0_edc,
  input  logic         rclk_ch5_l1,
  input  logic         phy_ch5_l1_valid,
  input  logic [127:0] phy_ch5_l1_data,
  input  logic [15:0]  phy_ch5_l1_dbi,
  input  logic [15:0]  phy_ch5_l1_edc,

  // channel 6 phy
  input  logic         phy_rst_ch6_n,
  input  logic         rclk_ch6_l0,
  input  logic         phy_ch6_l0_valid,
  input  logic [127:0] phy_ch6_l0_data,
  input  logic [15:0]  phy_ch6_l0_dbi,
  input  logic [15:0]  phy_ch6_l0_edc,
  input  logic         rclk_ch6_l1,
  input  logic         phy_ch6_l1_valid,
  input  logic [127:0] phy_ch6_l1_data,
  input  logic [15:0]  phy_ch6_l1_dbi,
  input  logic [15:0]  phy_ch6_l1_edc,

  // channel 7 phy
  input  logic         phy_rst_ch7_n,
  input  logic         rclk_ch7_l0,
  input  logic         phy_ch7_l0_valid,
  input  logic [127:0] phy_ch7_l0_data,
  input  logic [15:0]  phy_ch7_l0_dbi,
  input  logic [15:0]  phy_ch7_l0_edc,
  input  logic         rclk_ch7_l1,
  input  logic         phy_ch7_l1_valid,
  input  logic [127:0] phy_ch7_l1_data,
  input  logic [15:0]  phy_ch7_l1_dbi,
  input  logic [15:0]  phy_ch7_l1_edc,

  // read tags from the scheduler
  input  logic         sched_ch0_tag_valid,
  input  logic [7:0]   sched_ch0_tag,
  input  logic         sched_ch1_tag_valid,
  input  logic [7:0]   sched_ch1_tag,
  input  logic         sched_ch2_tag_valid,
  input  logic [7:0]   sched_ch2_tag,
  input  logic         sched_ch3_tag_valid,
  input  logic [7:0]   sched_ch3_tag,
  input  logic         sched_ch4_tag_valid,
  input  logic [7:0]   sched_ch4_tag,
  input  logic         sched_ch5_tag_valid,
  input  logic [7:0]   sched_ch5_tag,
  input  logic         sched_ch6_tag_valid,
  input  logic [7:0]   sched_ch6_tag,
  input  logic         sched_ch7_tag_valid,
  input  logic [7:0]   sched_ch7_tag,

  // reissue port
  output logic         sched_reissue_valid,
  input  logic         sched_reissue_ready,
  output logic [2:0]   sched_reissue_channel,
  output logic [7:0]   sched_reissue_tag,

  // channel 0 l2 return
  output logic         l2_ch0_valid,
  output logic [255:0] l2_ch0_data,
  output logic [7:0]   l2_ch0_tag,
  output logic         l2_ch0_error,
  input  logic         l2_ch0_credit,

  // channel 1 l2 return
  output logic         l2_ch1_valid,
  output logic [255:0] l2_ch1_data,
  output logic [7:0]   l2_ch1_tag,
  output logic         l2_ch1_error,
  input  logic         l2_ch1_credit,

  // channel 2 l2 return
  output logic         l2_ch2_valid,
  output logic [255:0] l2_ch2_data,
  output logic [7:0]   l2_ch2_tag,
  output logic         l2_ch2_error,
  input  logic         l2_ch2_credit,

  // channel 3 l2 return
  output logic         l2_ch3_valid,
  output logic [255:0] l2_ch3_data,
  output logic [7:0]   l2_ch3_tag,
  output logic         l2_ch3_error,
  input  logic         l2_ch3_credit,

  // channel 4 l2 return
  output logic         l2_ch4_valid,
  output logic [255:0] l2_ch4_data,
  output logic [7:0]   l2_ch4_tag,
  output logic         l2_ch4_error,
  input  logic         l2_ch4_credit,

  // channel 5 l2 return
  output logic         l2_ch5_valid,
  output logic [255:0] l2_ch5_data,
  output logic [7:0]   l2_ch5_tag,
  output logic         l2_ch5_error,
  input  logic         l2_ch5_credit,

  // channel 6 l2 return
  output logic         l2_ch6_valid,
  output logic [255:0] l2_ch6_data,
  output logic [7:0]   l2_ch6_tag,
  output logic         l2_ch6_error,
  input  logic         l2_ch6_credit,

  // channel 7 l2 return
  output logic         l2_ch7_valid,
  output logic [255:0] l2_ch7_data,
  output logic [7:0]   l2_ch7_tag,
  output logic         l2_ch7_error,
  input  logic         l2_ch7_credit,

  // configuration ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // test
  input  logic         tclk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [95:0]  scan_in,
  output logic [95:0]  scan_out
);

  // clock entries
  logic core_clk;
  logic ring_domain_clk;

  rra_clock_mux u_cclk_mux (
    .clk       (cclk),
    .tclk      (tclk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  rra_clock_mux u_ring_clk_mux (
    .clk       (ring_clk),
    .tclk      (tclk),
    .scan_mode (scan_mode),
    .clk_out   (ring_domain_clk)
  );

  // reset synchronizers
  logic core_rst_n;
  logic ring_domain_rst_n;
  logic core_ring_rst_n;

  rra_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (cclk_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  rra_reset_sync u_ring_reset_sync (
    .clk        (ring_domain_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (ring_domain_rst_n)
  );

  rra_reset_sync u_core_ring_reset_sync (
    .clk        (ring_domain_clk),
    .rst_n      (cclk_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_ring_rst_n)
  );

  // per channel nets
  logic [7:0]        sched_tag_valid;
  logic [7:0][7:0]   sched_tag;
  logic [7:0]        channel_tag_valid;
  logic [7:0][7:0]   channel_tag;
  logic [7:0]        burst_valid;
  logic [7:0][255:0] burst_data;
  logic [7:0][7:0]   burst_tag;
  logic [7:0][1:0]   burst_status;
  logic [7:0]        burst_hold;
  logic [7:0]        reissue_valid;
  logic [7:0][7:0]   reissue_tag;
  logic [7:0]        reissue_accept;
  logic [7:0]        buf_write_clock_enable;
  logic [7:0]        buf_read_clock_enable;
  logic [7:0]        buf_write;
  logic [7:0][5:0]   buf_write_slot;
  logic [7:0][255:0] buf_write_data;
  logic [7:0]        buf_read;
  logic [7:0][5:0]   buf_read_slot;
  logic [7:0][255:0] buf_read_data;
  logic [7:0]        overflow_event;
  logic [7:0]        credit_overflow_event;

  // ring links: master, top node, then channels 0 to 7 back to the master
  logic [9:0]        ring_link_valid;
  logic [9:0][31:0]  ring_link_data;

  // read tags
  assign sched_tag_valid[0] = sched_ch0_tag_valid;
  assign sched_tag[0] = sched_ch0_tag;
  assign sched_tag_valid[1] = sched_ch1_tag_valid;
  assign sched_tag[1] = sched_ch1_tag;
  assign sched_tag_valid[2] = sched_ch2_tag_valid;
  assign sched_tag[2] = sched_ch2_tag;
  assign sched_tag_valid[3] = sched_ch3_tag_valid;
  assign sched_tag[3] = sched_ch3_tag;
  assign sched_tag_valid[4] = sched_ch4_tag_valid;
  assign sched_tag[4] = sched_ch4_tag;
  assign sched_tag_valid[5] = sched_ch5_tag_valid;
  assign sched_tag[5] = sched_ch5_tag;
  assign sched_tag_valid[6] = sched_ch6_tag_valid;
  assign sched_tag[6] = sched_ch6_tag;
  assign sched_tag_valid[7] = sched_ch7_tag_valid;
  assign sched_tag[7] = sched_ch7_tag;

  rra_tag_pipe u_tag_pipe (
    .cclk              (core_clk),
    .rst_n             (core_rst_n),
    .sched_tag_valid   (sched_tag_valid),
    .sched_tag         (sched_tag),
    .channel_tag_valid (channel_tag_valid),
    .channel_tag       (channel_tag)
  );

  // reissue port
  rra_reissue_arbiter u_arbiter (
    .cclk                  (core_clk),
    .rst_n                 (core_rst_n),
    .request_valid         (reissue_valid),
    .request_tag           (reissue_tag),
    .request_accept        (reissue_accept),
    .sched_reissue_valid   (sched_reissue_valid),
    .sched_reissue_ready   (sched_reissue_ready),
    .sched_reissue_channel (sched_reissue_channel),
    .sched_reissue_tag     (sched_reissue_tag)
  );

  // configuration ring
  logic        core_cfg_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] core_config;
  /* verilator lint_on UNUSEDSIGNAL */

  rra_ring_master u_ring_master (
    .ring_clk       (ring_domain_clk),
    .rst_n          (ring_domain_rst_n),
    .request_valid  (ring_in_valid),
    .request_data   (ring_in_data),
    .response_valid (ring_out_valid),
    .response_data  (ring_out_data),
    .send_valid     (ring_link_valid[0]),
    .send_data      (ring_link_data[0]),
    .return_valid   (ring_link_valid[9]),
    .return_data    (ring_link_data[9])
  );

  rra_ring_node #(
    .TOP_NODE (1'b1)
  ) u_ring_node (
    .ring_clk        (ring_domain_clk),
    .ring_rst_n      (ring_domain_rst_n),
    .ring_in_valid   (ring_link_valid[0]),
    .ring_in_data    (ring_link_data[0]),
    .ring_out_valid  (ring_link_valid[1]),
    .ring_out_data   (ring_link_data[1]),
    .dest_clk        (core_clk),
    .dest_rst_n      (core_rst_n),
    .dest_ring_rst_n (core_ring_rst_n),
    .status_events   ({credit_overflow_event, overflow_event}),
    .dest_cfg_valid  (core_cfg_valid),
    .dest_config     (core_config)
  );

  // channel 0
  rra_channel u_ch0 (
    .cclk            (cclk),
    .cclk_rst_n      (cclk_rst_n),
    .rclk0           (rclk_ch0_l0),
    .rclk1           (rclk_ch0_l1),
    .phy_rst_n       (phy_rst_ch0_n),
    .phy_l0_valid    (phy_ch0_l0_valid),
    .phy_l0_data     (phy_ch0_l0_data),
    .phy_l0_dbi      (phy_ch0_l0_dbi),
    .phy_l0_edc      (phy_ch0_l0_edc),
    .phy_l1_valid    (phy_ch0_l1_valid),
    .phy_l1_data     (phy_ch0_l1_data),
    .phy_l1_dbi      (phy_ch0_l1_dbi),
    .phy_l1_edc      (phy_ch0_l1_edc),
    .sched_tag_valid (channel_tag_valid[0]),
    .sched_tag       (channel_tag[0]),
    .burst_valid     (burst_valid[0]),
    .burst_data      (burst_data[0]),
    .burst_tag       (burst_tag[0]),
    .burst_status    (burst_status[0]),
    .burst_hold      (burst_hold[0]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_link_valid[1]),
    .ring_in_data    (ring_link_data[1]),
    .ring_out_valid  (ring_link_valid[2]),
    .ring_out_data   (ring_link_data[2]),
    .tclk            (tclk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );

  rra_retry_aligner u_aligner_ch0 (
    .cclk                   (core_clk),
    .rst_n                  (core_rst_n),
    .cfg_valid              (core_cfg_valid),
    .attempt_limit          (core_config[3:0]),
    .burst_valid            (burst_valid[0]),
    .burst_data             (burst_data[0]),
    .burst_tag              (burst_tag[0]),
    .burst_status           (burst_status[0]),
    .burst_hold             (burst_hold[0]),
    .l2_valid               (l2_ch0_valid),
    .l2_data                (l2_ch0_data),
    .l2_tag                 (l2_ch0_tag),
    .l2_error               (l2_ch0_error),
    .l2_credit              (l2_ch0_credit),
    .reissue_valid          (reissue_valid[0]),
    .reissue_tag            (reissue_tag[0]),
    .reissue_accept         (reissue_accept[0]),
    .buf_write_clock_enable (buf_write_clock_enable[0]),
    .buf_read_clock_enable  (buf_read_clock_enable[0]),
    .buf_write              (buf_write[0]),
    .buf_write_slot         (buf_write_slot[0]),
    .buf_write_data         (buf_write_data[0]),
    .buf_read               (buf_read[0]),
    .buf_read_slot          (buf_read_slot[0]),
    .buf_read_data          (buf_read_data[0]),
    .overflow_event         (overflow_event[0]),
    .credit_overflow_event  (credit_overflow_event[0])
  );

  rra_holding_buffer u_buffer_ch0 (
    .cclk               (core_clk),
    .scan_en            (scan_en),
    .write_clock_enable (buf_write_clock_enable[0]),
    .read_clock_enable  (buf_read_clock_enable[0]),
    .buf_write          (buf_write[0]),
    .buf_write_slot     (buf_write_slot[0]),
    .buf_write_data     (buf_write_data[0]),
    .buf_read           (buf_read[0]),
    .buf_read_slot      (buf_read_slot[0]),
    .buf_read_data      (buf_read_data[0])
  );

  // channel 1
  rra_channel u_ch1 (
    .cclk            (cclk),
    .cclk_rst_n      (cclk_rst_n),
    .rclk0           (rclk_ch1_l0),
    .rclk1           (rclk_ch1_l1),
    .phy_rst_n       (phy_rst_ch1_n),
    .phy_l0_valid    (phy_ch1_l0_valid),
    .phy_l0_data     (phy_ch1_l0_data),
    .phy_l0_dbi      (phy_ch1_l0_dbi),
    .phy_l0_edc      (phy_ch1_l0_edc),
    .phy_l1_valid    (phy_ch1_l1_valid),
    .phy_l1_data     (phy_ch1_l1_data),
    .phy_l1_dbi      (phy_ch1_l1_dbi),
    .phy_l1_edc      (phy_ch1_l1_edc),
    .sched_tag_valid (channel_tag_valid[1]),
    .sched_tag       (channel_tag[1]),
    .burst_valid     (burst_valid[1]),
    .burst_data      (burst_data[1]),
    .burst_tag       (burst_tag[1]),
    .burst_status    (burst_status[1]),
    .burst_hold      (burst_hold[1]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_link_valid[2]),
    .ring_in_data    (ring_link_data[2]),
    .ring_out_valid  (ring_link_valid[3]),
    .ring_out_data   (ring_link_data[3]),
    .tclk            (tclk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );

  rra_retry_aligner u_aligner_ch1 (
    .cclk                   (core_clk),
    .rst_n                  (core_rst_n),
    .cfg_valid              (core_cfg_valid),
    .attempt_limit          (core_config[3:0]),
    .burst_valid            (burst_valid[1]),
    .burst_data             (burst_data[1]),
    .burst_tag              (burst_tag[1]),
    .burst_status           (burst_status[1]),
    .burst_hold             (burst_hold[1]),
    .l2_valid               (l2_ch1_valid),
    .l2_data                (l2_ch1_data),
    .l2_tag                 (l2_ch1_tag),
    .l2_error               (l2_ch1_error),
    .l2_credit              (l2_ch1_credit),
    .reissue_valid          (reissue_valid[1]),
    .reissue_tag            (reissue_tag[1]),
    .reissue_accept         (reissue_accept[1]),
    .buf_write_clock_enable (buf_write_clock_enable[1]),
    .buf_read_clock_enable  (buf_read_clock_enable[1]),
    .buf_write              (buf_write[1]),
    .buf_write_slot         (buf_write_slot[1]),
    .buf_write_data         (buf_write_data[1]),
    .buf_read               (buf_read[1]),
    .buf_read_slot          (buf_read_slot[1]),
    .buf_read_data          (buf_read_data[1]),
    .overflow_event         (overflow_event[1]),
    .credit_overflow_event  (credit_overflow_event[1])
  );

  rra_holding_buffer u_buffer_ch1 (
    .cclk               (core_clk),
    .scan_en            (scan_en),
    .write_clock_enable (buf_write_clock_enable[1]),
    .read_clock_enable  (buf_read_clock_enable[1]),
    .buf_write          (buf_write[1]),
    .buf_write_slot     (buf_write_slot[1]),
    .buf_write_data     (buf_write_data[1]),
    .buf_read           (buf_read[1]),
    .buf_read_slot      (buf_read_slot[1]),
    .buf_read_data      (buf_read_data[1])
  );

  // channel 2
  rra_channel u_ch2 (
    .cclk            (cclk),
    .cclk_rst_n      (cclk_rst_n),
    .rclk0           (rclk_ch2_l0),
    .rclk1           (rclk_ch2_l1),
    .phy_rst_n       (phy_rst_ch2_n),
    .phy_l0_valid    (phy_ch2_l0_valid),
    .phy_l0_data     (phy_ch2_l0_data),
    .phy_l0_dbi      (phy_ch2_l0_dbi),
    .phy_l0_edc      (phy_ch2_l0_edc),
    .phy_l1_valid    (phy_ch2_l1_valid),
    .phy_l1_data     (phy_ch2_l1_data),
    .phy_l1_dbi      (phy_ch2_l1_dbi),
    .phy_l1_edc      (phy_ch2_l1_edc),
    .sched_tag_valid (channel_tag_valid[2]),
    .sched_tag       (channel_tag[2]),
    .burst_valid     (burst_valid[2]),
    .burst_data      (burst_data[2]),
    .burst_tag       (burst_tag[2]),
    .burst_status    (burst_status[2]),
    .burst_hold      (burst_hold[2]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_link_valid[3]),
    .ring_in_data    (ring_link_data[3]),
    .ring_out_valid  (ring_link_valid[4]),
    .ring_out_data   (ring_link_data[4]),
    .tclk            (tclk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );

  rra_retry_aligner u_aligner_ch2 (
    .cclk                   (core_clk),
    .rst_n                  (core_rst_n),
    .cfg_valid              (core_cfg_valid),
    .attempt_limit          (core_config[3:0]),
    .burst_valid            (burst_valid[2]),
    .burst_data             (burst_data[2]),
    .burst_tag              (burst_tag[2]),
    .burst_status           (burst_status[2]),
    .burst_hold             (burst_hold[2]),
    .l2_valid               (l2_ch2_valid),
    .l2_data                (l2_ch2_data),
    .l2_tag                 (l2_ch2_tag),
    .l2_error               (l2_ch2_error),
    .l2_credit              (l2_ch2_credit),
    .reissue_valid          (reissue_valid[2]),
    .reissue_tag            (reissue_tag[2]),
    .reissue_accept         (reissue_accept[2]),
    .buf_write_clock_enable (buf_write_clock_enable[2]),
    .buf_read_clock_enable  (buf_read_clock_enable[2]),
    .buf_write              (buf_write[2]),
    .buf_write_slot         (buf_write_slot[2]),
    .buf_write_data         (buf_write_data[2]),
    .buf_read               (buf_read[2]),
    .buf_read_slot          (buf_read_slot[2]),
    .buf_read_data          (buf_read_data[2]),
    .overflow_event         (overflow_event[2]),
    .credit_overflow_event  (credit_overflow_event[2])
  );

  rra_holding_buffer u_buffer_ch2 (
    .cclk               (core_clk),
    .scan_en            (scan_en),
    .write_clock_enable (buf_write_clock_enable[2]),
    .read_clock_enable  (buf_read_clock_enable[2]),
    .buf_write          (buf_write[2]),
    .buf_write_slot     (buf_write_slot[2]),
    .buf_write_data     (buf_write_data[2]),
    .buf_read           (buf_read[2]),
    .buf_read_slot      (buf_read_slot[2]),
    .buf_read_data      (buf_read_data[2])
  );

  // channel 3
  rra_channel u_ch3 (
    .cclk            (cclk),
    .cclk_rst_n      (cclk_rst_n),
    .rclk0           (rclk_ch3_l0),
    .rclk1           (rclk_ch3_l1),
    .phy_rst_n       (phy_rst_ch3_n),
    .phy_l0_valid    (phy_ch3_l0_valid),
    .phy_l0_data     (phy_ch3_l0_data),
    .phy_l0_dbi      (phy_ch3_l0_dbi),
    .phy_l0_edc      (phy_ch3_l0_edc),
    .phy_l1_valid    (phy_ch3_l1_valid),
    .phy_l1_data     (phy_ch3_l1_data),
    .phy_l1_dbi      (phy_ch3_l1_dbi),
    .phy_l1_edc      (phy_ch3_l1_edc),
    .sched_tag_valid (channel_tag_valid[3]),
    .sched_tag       (channel_tag[3]),
    .burst_valid     (burst_valid[3]),
    .burst_data      (burst_data[3]),
    .burst_tag       (burst_tag[3]),
    .burst_status    (burst_status[3]),
    .burst_hold      (burst_hold[3]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_link_valid[4]),
    .ring_in_data    (ring_link_data[4]),
    .ring_out_valid  (ring_link_valid[5]),
    .ring_out_data   (ring_link_data[5]),
    .tclk            (tclk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );

  rra_retry_aligner u_aligner_ch3 (
    .cclk                   (core_clk),
    .rst_n                  (core_rst_n),
    .cfg_valid              (core_cfg_valid),
    .attempt_limit          (core_config[3:0]),
    .burst_valid            (burst_valid[3]),
    .burst_data             (burst_data[3]),
    .burst_tag              (burst_tag[3]),
    .burst_status           (burst_status[3]),
    .burst_hold             (burst_hold[3]),
    .l2_valid               (l2_ch3_valid),
    .l2_data                (l2_ch3_data),
    .l2_tag                 (l2_ch3_tag),
    .l2_error               (l2_ch3_error),
    .l2_credit              (l2_ch3_credit),
    .reissue_valid          (reissue_valid[3]),
    .reissue_tag            (reissue_tag[3]),
    .reissue_accept         (reissue_accept[3]),
    .buf_write_clock_enable (buf_write_clock_enable[3]),
    .buf_read_clock_enable  (buf_read_clock_enable[3]),
    .buf_write              (buf_write[3]),
    .buf_write_slot         (buf_write_slot[3]),
    .buf_write_data         (buf_write_data[3]),
    .buf_read               (buf_read[3]),
    .buf_read_slot          (buf_read_slot[3]),
    .buf_read_data          (buf_read_data[3]),
    .overflow_event         (overflow_event[3]),
    .credit_overflow_event  (credit_overflow_event[3])
  );

  rra_holding_buffer u_buffer_ch3 (
    .cclk               (core_clk),
    .scan_en            (scan_en),
    .write_clock_enable (buf_write_clock_enable[3]),
    .read_clock_enable  (buf_read_clock_enable[3]),
    .buf_write          (buf_write[3]),
    .buf_write_slot     (buf_write_slot[3]),
    .buf_write_data     (buf_write_data[3]),
    .buf_read           (buf_read[3]),
    .buf_read_slot      (buf_read_slot[3]),
    .buf_read_data      (buf_read_data[3])
  );

  // channel 4
  rra_channel u_ch4 (
    .cclk            (cclk),
    .cclk_rst_n      (cclk_rst_n),
    .rclk0           (rclk_ch4_l0),
    .rclk1           (rclk_ch4_l1),
    .phy_rst_n       (phy_rst_ch4_n),
    .phy_l0_valid    (phy_ch4_l0_valid),
    .phy_l0_data     (phy_ch4_l0_data),
    .phy_l0_dbi      (phy_ch4_l0_dbi),
    .phy_l0_edc      (phy_ch4_l0_edc),
    .phy_l1_valid    (phy_ch4_l1_valid),
    .phy_l1_data     (phy_ch4_l1_data),
    .phy_l1_dbi      (phy_ch4_l1_dbi),
    .phy_l1_edc      (phy_ch4_l1_edc),
    .sched_tag_valid (channel_tag_valid[4]),
    .sched_tag       (channel_tag[4]),
    .burst_valid     (burst_valid[4]),
    .burst_data      (burst_data[4]),
    .burst_tag       (burst_tag[4]),
    .burst_status    (burst_status[4]),
    .burst_hold      (burst_hold[4]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_link_valid[5]),
    .ring_in_data    (ring_link_data[5]),
    .ring_out_valid  (ring_link_valid[6]),
    .ring_out_data   (ring_link_data[6]),
    .tclk            (tclk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32])
  );

  rra_retry_aligner u_aligner_ch4 (
    .cclk                   (core_clk),
    .rst_n                  (core_rst_n),
    .cfg_valid              (core_cfg_valid),
    .attempt_limit          (core_config[3:0]),
    .burst_valid            (burst_valid[4]),
    .burst_data             (burst_data[4]),
    .burst_tag              (burst_tag[4]),
    .burst_status           (burst_status[4]),
    .burst_hold             (burst_hold[4]),
    .l2_valid               (l2_ch4_valid),
    .l2_data                (l2_ch4_data),
    .l2_tag                 (l2_ch4_tag),
    .l2_error               (l2_ch4_error),
    .l2_credit              (l2_ch4_credit),
    .reissue_valid          (reissue_valid[4]),
    .reissue_tag            (reissue_tag[4]),
    .reissue_accept         (reissue_accept[4]),
    .buf_write_clock_enable (buf_write_clock_enable[4]),
    .buf_read_clock_enable  (buf_read_clock_enable[4]),
    .buf_write              (buf_write[4]),
    .buf_write_slot         (buf_write_slot[4]),
    .buf_write_data         (buf_write_data[4]),
    .buf_read               (buf_read[4]),
    .buf_read_slot          (buf_read_slot[4]),
    .buf_read_data          (buf_read_data[4]),
    .overflow_event         (overflow_event[4]),
    .credit_overflow_event  (credit_overflow_event[4])
  );

  rra_holding_buffer u_buffer_ch4 (
    .cclk               (core_clk),
    .scan_en            (scan_en),
    .write_clock_enable (buf_write_clock_enable[4]),
    .read_clock_enable  (buf_read_clock_enable[4]),
    .buf_write          (buf_write[4]),
    .buf_write_slot     (buf_write_slot[4]),
    .buf_write_data     (buf_write_data[4]),
    .buf_read           (buf_read[4]),
    .buf_read_slot      (buf_read_slot[4]),
    .buf_read_data      (buf_read_data[4])
  );

  // channel 5
  rra_channel u_ch5 (
    .cclk            (cclk),
    .cclk_rst_n      (cclk_rst_n),
    .rclk0           (rclk_ch5_l0),
    .rclk1           (rclk_ch5_l1),
    .phy_rst_n       (phy_rst_ch5_n),
    .phy_l0_valid    (phy_ch5_l0_valid),
    .phy_l0_data     (phy_ch5_l0_data),
    .phy_l0_dbi      (phy_ch5_l0_dbi),
    .phy_l0_edc      (phy_ch5_l0_edc),
    .phy_l1_valid    (phy_ch5_l1_valid),
    .phy_l1_data     (phy_ch5_l1_data),
    .phy_l1_dbi      (phy_ch5_l1_dbi),
    .phy_l1_edc      (phy_ch5_l1_edc),
    .sched_tag_valid (channel_tag_valid[5]),
    .sched_tag       (channel_tag[5]),
    .burst_valid     (burst_valid[5]),
    .burst_data      (burst_data[5]),
    .burst_tag       (burst_tag[5]),
    .burst_status    (burst_status[5]),
    .burst_hold      (burst_hold[5]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_link_valid[6]),
    .ring_in_data    (ring_link_data[6]),
    .ring_out_valid  (ring_link_valid[7]),
    .ring_out_data   (ring_link_data[7]),
    .tclk            (tclk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:40]),
    .scan_out        (scan_out[47:40])
  );

  rra_retry_aligner u_aligner_ch5 (
    .cclk                   (core_clk),
    .rst_n                  (core_rst_n),
    .cfg_valid              (core_cfg_valid),
    .attempt_limit          (core_config[3:0]),
    .burst_valid            (burst_valid[5]),
    .burst_data             (burst_data[5]),
    .burst_tag              (burst_tag[5]),
    .burst_status           (burst_status[5]),
    .burst_hold             (burst_hold[5]),
    .l2_valid               (l2_ch5_valid),
    .l2_data                (l2_ch5_data),
    .l2_tag                 (l2_ch5_tag),
    .l2_error               (l2_ch5_error),
    .l2_credit              (l2_ch5_credit),
    .reissue_valid          (reissue_valid[5]),
    .reissue_tag            (reissue_tag[5]),
    .reissue_accept         (reissue_accept[5]),
    .buf_write_clock_enable (buf_write_clock_enable[5]),
    .buf_read_clock_enable  (buf_read_clock_enable[5]),
    .buf_write              (buf_write[5]),
    .buf_write_slot         (buf_write_slot[5]),
    .buf_write_data         (buf_write_data[5]),
    .buf_read               (buf_read[5]),
    .buf_read_slot          (buf_read_slot[5]),
    .buf_read_data          (buf_read_data[5]),
    .overflow_event         (overflow_event[5]),
    .credit_overflow_event  (credit_overflow_event[5])
  );

  rra_holding_buffer u_buffer_ch5 (
    .cclk               (core_clk),
    .scan_en            (scan_en),
    .write_clock_enable (buf_write_clock_enable[5]),
    .read_clock_enable  (buf_read_clock_enable[5]),
    .buf_write          (buf_write[5]),
    .buf_write_slot     (buf_write_slot[5]),
    .buf_write_data     (buf_write_data[5]),
    .buf_read           (buf_read[5]),
    .buf_read_slot      (buf_read_slot[5]),
    .buf_read_data      (buf_read_data[5])
  );

  // channel 6
  rra_channel u_ch6 (
    .cclk            (cclk),
    .cclk_rst_n      (cclk_rst_n),
    .rclk0           (rclk_ch6_l0),
    .rclk1           (rclk_ch6_l1),
    .phy_rst_n       (phy_rst_ch6_n),
    .phy_l0_valid    (phy_ch6_l0_valid),
    .phy_l0_data     (phy_ch6_l0_data),
    .phy_l0_dbi      (phy_ch6_l0_dbi),
    .phy_l0_edc      (phy_ch6_l0_edc),
    .phy_l1_valid    (phy_ch6_l1_valid),
    .phy_l1_data     (phy_ch6_l1_data),
    .phy_l1_dbi      (phy_ch6_l1_dbi),
    .phy_l1_edc      (phy_ch6_l1_edc),
    .sched_tag_valid (channel_tag_valid[6]),
    .sched_tag       (channel_tag[6]),
    .burst_valid     (burst_valid[6]),
    .burst_data      (burst_data[6]),
    .burst_tag       (burst_tag[6]),
    .burst_status    (burst_status[6]),
    .burst_hold      (burst_hold[6]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_link_valid[7]),
    .ring_in_data    (ring_link_data[7]),
    .ring_out_valid  (ring_link_valid[8]),
    .ring_out_data   (ring_link_data[8]),
    .tclk            (tclk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[55:48]),
    .scan_out        (scan_out[55:48])
  );

  rra_retry_aligner u_aligner_ch6 (
    .cclk                   (core_clk),
    .rst_n                  (core_rst_n),
    .cfg_valid              (core_cfg_valid),
    .attempt_limit          (core_config[3:0]),
    .burst_valid            (burst_valid[6]),
    .burst_data             (burst_data[6]),
    .burst_tag              (burst_tag[6]),
    .burst_status           (burst_status[6]),
    .burst_hold             (burst_hold[6]),
    .l2_valid               (l2_ch6_valid),
    .l2_data                (l2_ch6_data),
    .l2_tag                 (l2_ch6_tag),
    .l2_error               (l2_ch6_error),
    .l2_credit              (l2_ch6_credit),
    .reissue_valid          (reissue_valid[6]),
    .reissue_tag            (reissue_tag[6]),
    .reissue_accept         (reissue_accept[6]),
    .buf_write_clock_enable (buf_write_clock_enable[6]),
    .buf_read_clock_enable  (buf_read_clock_enable[6]),
    .buf_write              (buf_write[6]),
    .buf_write_slot         (buf_write_slot[6]),
    .buf_write_data         (buf_write_data[6]),
    .buf_read               (buf_read[6]),
    .buf_read_slot          (buf_read_slot[6]),
    .buf_read_data          (buf_read_data[6]),
    .overflow_event         (overflow_event[6]),
    .credit_overflow_event  (credit_overflow_event[6])
  );

  rra_holding_buffer u_buffer_ch6 (
    .cclk               (core_clk),
    .scan_en            (scan_en),
    .write_clock_enable (buf_write_clock_enable[6]),
    .read_clock_enable  (buf_read_clock_enable[6]),
    .buf_write          (buf_write[6]),
    .buf_write_slot     (buf_write_slot[6]),
    .buf_write_data     (buf_write_data[6]),
    .buf_read           (buf_read[6]),
    .buf_read_slot      (buf_read_slot[6]),
    .buf_read_data      (buf_read_data[6])
  );

  // channel 7
  rra_channel u_ch7 (
    .cclk            (cclk),
    .cclk_rst_n      (cclk_rst_n),
    .rclk0           (rclk_ch7_l0),
    .rclk1           (rclk_ch7_l1),
    .phy_rst_n       (phy_rst_ch7_n),
    .phy_l0_valid    (phy_ch7_l0_valid),
    .phy_l0_data     (phy_ch7_l0_data),
    .phy_l0_dbi      (phy_ch7_l0_dbi),
    .phy_l0_edc      (phy_ch7_l0_edc),
    .phy_l1_valid    (phy_ch7_l1_valid),
    .phy_l1_data     (phy_ch7_l1_data),
    .phy_l1_dbi      (phy_ch7_l1_dbi),
    .phy_l1_edc      (phy_ch7_l1_edc),
    .sched_tag_valid (channel_tag_valid[7]),
    .sched_tag       (channel_tag[7]),
    .burst_valid     (burst_valid[7]),
    .burst_data      (burst_data[7]),
    .burst_tag       (burst_tag[7]),
    .burst_status    (burst_status[7]),
    .burst_hold      (burst_hold[7]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_link_valid[8]),
    .ring_in_data    (ring_link_data[8]),
    .ring_out_valid  (ring_link_valid[9]),
    .ring_out_data   (ring_link_data[9]),
    .tclk            (tclk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[63:56]),
    .scan_out        (scan_out[63:56])
  );

  rra_retry_aligner u_aligner_ch7 (
    .cclk                   (core_clk),
    .rst_n                  (core_rst_n),
    .cfg_valid              (core_cfg_valid),
    .attempt_limit          (core_config[3:0]),
    .burst_valid            (burst_valid[7]),
    .burst_data             (burst_data[7]),
    .burst_tag              (burst_tag[7]),
    .burst_status           (burst_status[7]),
    .burst_hold             (burst_hold[7]),
    .l2_valid               (l2_ch7_valid),
    .l2_data                (l2_ch7_data),
    .l2_tag                 (l2_ch7_tag),
    .l2_error               (l2_ch7_error),
    .l2_credit              (l2_ch7_credit),
    .reissue_valid          (reissue_valid[7]),
    .reissue_tag            (reissue_tag[7]),
    .reissue_accept         (reissue_accept[7]),
    .buf_write_clock_enable (buf_write_clock_enable[7]),
    .buf_read_clock_enable  (buf_read_clock_enable[7]),
    .buf_write              (buf_write[7]),
    .buf_write_slot         (buf_write_slot[7]),
    .buf_write_data         (buf_write_data[7]),
    .buf_read               (buf_read[7]),
    .buf_read_slot          (buf_read_slot[7]),
    .buf_read_data          (buf_read_data[7]),
    .overflow_event         (overflow_event[7]),
    .credit_overflow_event  (credit_overflow_event[7])
  );

  rra_holding_buffer u_buffer_ch7 (
    .cclk               (core_clk),
    .scan_en            (scan_en),
    .write_clock_enable (buf_write_clock_enable[7]),
    .read_clock_enable  (buf_read_clock_enable[7]),
    .buf_write          (buf_write[7]),
    .buf_write_slot     (buf_write_slot[7]),
    .buf_write_data     (buf_write_data[7]),
    .buf_read           (buf_read[7]),
    .buf_read_slot      (buf_read_slot[7]),
    .buf_read_data      (buf_read_data[7])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[95:64] = 32'h0000_0000;

endmodule
