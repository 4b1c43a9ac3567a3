module rra_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // four 25 fF sram clock pins need the strong gate; the flow keeps it from resizing
  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
