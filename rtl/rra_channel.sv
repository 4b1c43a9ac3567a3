module rra_channel #(
  parameter int EB_DEPTH = 8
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

endmodule
