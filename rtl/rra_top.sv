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

endmodule
