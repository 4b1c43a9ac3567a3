module rra_holding_buffer (
  input  logic         cclk,
  input  logic         scan_en,
  input  logic         write_clock_enable,
  input  logic         read_clock_enable,
  input  logic         buf_write,
  input  logic [5:0]   buf_write_slot,
  input  logic [255:0] buf_write_data,
  input  logic         buf_read,
  input  logic [5:0]   buf_read_slot,
  output logic [255:0] buf_read_data
);

  // sram clock gates
  logic write_clk;
  logic read_clk;

  rra_sram_clock_gate u_write_gate (
    .clk       (cclk),
    .enable    (write_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  rra_sram_clock_gate u_read_gate (
    .clk       (cclk),
    .enable    (read_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  rra_sram_64x64 u_sram0 (
    .read_clk      (read_clk),
    .write_clk     (write_clk),
    .write         (buf_write),
    .write_address (buf_write_slot),
    .write_data    (buf_write_data[63:0]),
    .read          (buf_read),
    .read_address  (buf_read_slot),
    .read_data     (buf_read_data[63:0])
  );

  rra_sram_64x64 u_sram1 (
    .read_clk      (read_clk),
    .write_clk     (write_clk),
    .write         (buf_write),
    .write_address (buf_write_slot),
    .write_data    (buf_write_data[127:64]),
    .read          (buf_read),
    .read_address  (buf_read_slot),
    .read_data     (buf_read_data[127:64])
  );

  rra_sram_64x64 u_sram2 (
    .read_clk      (read_clk),
    .write_clk     (write_clk),
    .write         (buf_write),
    .write_address (buf_write_slot),
    .write_data    (buf_write_data[191:128]),
    .read          (buf_read),
    .read_address  (buf_read_slot),
    .read_data     (buf_read_data[191:128])
  );

  rra_sram_64x64 u_sram3 (
    .read_clk      (read_clk),
    .write_clk     (write_clk),
    .write         (buf_write),
    .write_address (buf_write_slot),
    .write_data    (buf_write_data[255:192]),
    .read          (buf_read),
    .read_address  (buf_read_slot),
    .read_data     (buf_read_data[255:192])
  );

endmodule
