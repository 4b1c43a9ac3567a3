module rra_channel #(
  parameter int EB_DEPTH = 10
) (
  // core clock and reset
  input  logic         cclk,
  input  logic         cclk_rst_n,

  // lane clocks and phy reset
  input  logic         rclk0,
  input  logic         rclk1,
  input  logic         phy_rst_n,

  // lane 0 from the phy
  input  logic         phy_l0_valid,
  input  logic [127:0] phy_l0_data,
  input  logic [15:0]  phy_l0_dbi,
  input  logic [15:0]  phy_l0_edc,

  // lane 1 from the phy
  input  logic         phy_l1_valid,
  input  logic [127:0] phy_l1_data,
  input  logic [15:0]  phy_l1_dbi,
  input  logic [15:0]  phy_l1_edc,

  // read tags
  input  logic         sched_tag_valid,
  input  logic [7:0]   sched_tag,

  // bursts to the retry aligner
  output logic         burst_valid,
  output logic [255:0] burst_data,
  output logic [7:0]   burst_tag,
  output logic [1:0]   burst_status,
  output logic         burst_hold,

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
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clock entries
  logic core_clk;
  logic lane0_clk;
  logic lane1_clk;
  logic ring_domain_clk;

  rra_clock_mux u_cclk_mux (
    .clk       (cclk),
    .tclk      (tclk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  rra_clock_mux u_rclk0_mux (
    .clk       (rclk0),
    .tclk      (tclk),
    .scan_mode (scan_mode),
    .clk_out   (lane0_clk)
  );

  rra_clock_mux u_rclk1_mux (
    .clk       (rclk1),
    .tclk      (tclk),
    .scan_mode (scan_mode),
    .clk_out   (lane1_clk)
  );

  rra_clock_mux u_ring_clk_mux (
    .clk       (ring_clk),
    .tclk      (tclk),
    .scan_mode (scan_mode),
    .clk_out   (ring_domain_clk)
  );

  // reset synchronizers
  // the core reset also resets both lanes, so each lane domain and each view
  // of the lanes' reset takes the core and phy resets together
  logic lane_reset_n;
  logic core_rst_n;
  logic lane0_rst_n;
  logic lane1_rst_n;
  logic lane_core_rst_n;
  logic ring_domain_rst_n;
  logic core_ring_rst_n;
  logic lane_ring_rst_n;

  assign lane_reset_n = cclk_rst_n & phy_rst_n;

  rra_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (cclk_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  rra_reset_sync u_lane0_reset_sync (
    .clk        (lane0_clk),
    .rst_n      (lane_reset_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (lane0_rst_n)
  );

  rra_reset_sync u_lane1_reset_sync (
    .clk        (lane1_clk),
    .rst_n      (lane_reset_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (lane1_rst_n)
  );

  rra_reset_sync u_lane_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (lane_reset_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (lane_core_rst_n)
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

  rra_reset_sync u_lane_ring_reset_sync (
    .clk        (ring_domain_clk),
    .rst_n      (lane_reset_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (lane_ring_rst_n)
  );

  // configuration ring node
  logic [2:0]       dest_cfg_valid;
  logic [2:0][15:0] dest_config;
  logic [15:0]      status_events;
  logic             lane0_overflow;
  logic             lane1_overflow;
  logic             lane_error;
  logic             timeout_event;
  logic             window_event;
  logic             tag_overflow_event;

  assign status_events = {10'h000, tag_overflow_event, window_event, timeout_event, lane_error, lane1_overflow, lane0_overflow};

  rra_ring_node #(
    .TOP_NODE (1'b0)
  ) u_ring_node (
    .ring_clk        (ring_domain_clk),
    .ring_rst_n      (ring_domain_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .dest_clk        ({lane1_clk, lane0_clk, core_clk}),
    .dest_rst_n      ({lane1_rst_n, lane0_rst_n, core_rst_n}),
    .dest_ring_rst_n ({lane_ring_rst_n, lane_ring_rst_n, core_ring_rst_n}),
    .status_events   (status_events),
    .dest_cfg_valid  (dest_cfg_valid),
    .dest_config     (dest_config)
  );

  // lane 0
  logic         capture0_valid;
  logic [127:0] capture0_data;
  logic [1:0]   capture0_edc_error;
  logic [3:0]   capture0_stamp;
  logic         lane0_open;
  logic         lane0_valid;
  logic [133:0] lane0_data;
  logic         lane0_pop;

  rra_lane_capture u_capture_l0 (
    .clk             (lane0_clk),
    .rst_n           (lane0_rst_n),
    .scan_en         (scan_en),
    .cfg_valid       (dest_cfg_valid[1]),
    .edc_latency     (dest_config[1][2:0]),
    .phy_valid       (phy_l0_valid),
    .phy_data        (phy_l0_data),
    .phy_dbi         (phy_l0_dbi),
    .phy_edc         (phy_l0_edc),
    .write_valid     (capture0_valid),
    .write_data      (capture0_data),
    .write_edc_error (capture0_edc_error),
    .write_stamp     (capture0_stamp)
  );

  rra_elastic_buffer #(
    .EB_DEPTH (EB_DEPTH),
    .WIDTH    (134)
  ) u_buffer_l0 (
    .scan_en     (scan_en),
    .write_clk   (lane0_clk),
    .write_rst_n (lane0_rst_n),
    .cfg_valid   (dest_cfg_valid[1]),
    .write_valid (capture0_valid),
    .write_data  ({capture0_data, capture0_edc_error, capture0_stamp}),
    .overflow    (lane0_overflow),
    .read_clk    (core_clk),
    .read_rst_n  (lane_core_rst_n),
    .read_open   (lane0_open),
    .read_valid  (lane0_valid),
    .read_data   (lane0_data),
    .read_pop    (lane0_pop)
  );

  // lane 1
  logic         capture1_valid;
  logic [127:0] capture1_data;
  logic [1:0]   capture1_edc_error;
  logic [3:0]   capture1_stamp;
  logic         lane1_open;
  logic         lane1_valid;
  logic [133:0] lane1_data;
  logic         lane1_pop;

  rra_lane_capture u_capture_l1 (
    .clk             (lane1_clk),
    .rst_n           (lane1_rst_n),
    .scan_en         (scan_en),
    .cfg_valid       (dest_cfg_valid[2]),
    .edc_latency     (dest_config[2][2:0]),
    .phy_valid       (phy_l1_valid),
    .phy_data        (phy_l1_data),
    .phy_dbi         (phy_l1_dbi),
    .phy_edc         (phy_l1_edc),
    .write_valid     (capture1_valid),
    .write_data      (capture1_data),
    .write_edc_error (capture1_edc_error),
    .write_stamp     (capture1_stamp)
  );

  rra_elastic_buffer #(
    .EB_DEPTH (EB_DEPTH),
    .WIDTH    (134)
  ) u_buffer_l1 (
    .scan_en     (scan_en),
    .write_clk   (lane1_clk),
    .write_rst_n (lane1_rst_n),
    .cfg_valid   (dest_cfg_valid[2]),
    .write_valid (capture1_valid),
    .write_data  ({capture1_data, capture1_edc_error, capture1_stamp}),
    .overflow    (lane1_overflow),
    .read_clk    (core_clk),
    .read_rst_n  (lane_core_rst_n),
    .read_open   (lane1_open),
    .read_valid  (lane1_valid),
    .read_data   (lane1_data),
    .read_pop    (lane1_pop)
  );

  // lane join
  logic         join_valid;
  logic [255:0] join_data;
  logic         join_edc_error;
  logic         join_open;

  rra_lane_join u_join (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .lane0_open     (lane0_open),
    .lane0_valid    (lane0_valid),
    .lane0_data     (lane0_data),
    .lane0_pop      (lane0_pop),
    .lane1_open     (lane1_open),
    .lane1_valid    (lane1_valid),
    .lane1_data     (lane1_data),
    .lane1_pop      (lane1_pop),
    .join_valid     (join_valid),
    .join_data      (join_data),
    .join_edc_error (join_edc_error),
    .lane_error     (lane_error),
    .join_open      (join_open)
  );

  // tag tracker and burst output register
  rra_tag_tracker u_tracker (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .lane_rst_n     (lane_core_rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (dest_cfg_valid[0]),
    .window_start   (dest_config[0][7:0]),
    .window_end     (dest_config[0][15:8]),
    .tag_valid      (sched_tag_valid),
    .tag            (sched_tag),
    .join_valid     (join_valid),
    .join_data      (join_data),
    .join_edc_error (join_edc_error),
    .lane_error     (lane_error),
    .join_open      (join_open),
    .burst_valid    (burst_valid),
    .burst_data     (burst_data),
    .burst_tag      (burst_tag),
    .burst_status   (burst_status),
    .burst_hold     (burst_hold),
    .timeout_event  (timeout_event),
    .window_event   (window_event),
    .overflow_event (tag_overflow_event)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 8'h00;

endmodule
