module flat_top (cclk, rclk_ch0_l0, rclk_ch1_l0, phy_ch0, phy_ch1, core_in, data_out);
  input cclk;
  input rclk_ch0_l0;
  input rclk_ch1_l0;
  input phy_ch0;
  input phy_ch1;
  input core_in;
  output data_out;

  wire link;
  wire link_q;

  flat_block u_ch0 (.cclk(cclk), .rclk0(rclk_ch0_l0), .phy_in(phy_ch0), .core_in(core_in), .core_out(link));
  DFFHQNx1_ASAP7_75t_L link_reg (.CLK(cclk), .D(link), .QN(link_q));
  flat_block u_ch1 (.cclk(cclk), .rclk0(rclk_ch1_l0), .phy_in(phy_ch1), .core_in(link_q), .core_out(data_out));
endmodule
