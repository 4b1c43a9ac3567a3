module rra_clock_mux (
  input  logic clk,
  input  logic tclk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_select;

  // the kit has no mux cell, so an AO22 with an inverted select stands in;
  // scan_mode is static, so the select never switches under a running clock
  INVx1_ASAP7_75t_L u_select_inv (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk),
    .A2 (functional_select),
    .B1 (tclk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
