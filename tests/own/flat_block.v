module flat_block (cclk, rclk0, phy_in, core_in, core_out);
  input cclk;
  input rclk0;
  input phy_in;
  input core_in;
  output core_out;

  wire cclk_local;
  wire rclk_local;
  wire lane_q;
  wire core_q;
  wire and_y;
  wire out_q;

  BUFx4_ASAP7_75t_L u_cclk_buf (.A(cclk), .Y(cclk_local));
  BUFx4_ASAP7_75t_L u_rclk_buf (.A(rclk0), .Y(rclk_local));
  DFFHQNx1_ASAP7_75t_L lane_reg (.CLK(rclk_local), .D(phy_in), .QN(lane_q));
  DFFHQNx1_ASAP7_75t_L core_reg (.CLK(cclk_local), .D(lane_q), .QN(core_q));
  AND2x2_ASAP7_75t_L u_and (.A(core_q), .B(core_in), .Y(and_y));
  DFFHQNx1_ASAP7_75t_L out_reg (.CLK(cclk_local), .D(and_y), .QN(out_q));
  BUFx2_ASAP7_75t_L u_out_buf (.A(out_q), .Y(core_out));
endmodule
