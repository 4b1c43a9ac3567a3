module rra_holding_buffer (
  input  logic         cclk,
  input  logic         buf_write,
  input  logic [5:0]   buf_write_slot,
  input  logic [255:0] buf_write_data,
  input  logic         buf_read,
  input  logic [5:0]   buf_read_slot,
  output logic [255:0] buf_read_data
);

  rra_sram_64x64 u_sram0 (
    .clk           (cclk),
    .write         (buf_write),
    .write_address (buf_write_slot),
    .write_data    (buf_write_data[63:0]),
    .read          (buf_read),
    .read_address  (buf_read_slot),
    .read_data     (buf_read_data[63:0])
  );

  rra_sram_64x64 u_sram1 (
    .clk           (cclk),
    .write         (buf_write),
    .write_address (buf_write_slot),
    .write_data    (buf_write_data[127:64]),
    .read          (buf_read),
    .read_address  (buf_read_slot),
    .read_data     (buf_read_data[127:64])
  );

  rra_sram_64x64 u_sram2 (
    .clk           (cclk),
    .write         (buf_write),
    .write_address (buf_write_slot),
    .write_data    (buf_write_data[191:128]),
    .read          (buf_read),
    .read_address  (buf_read_slot),
    .read_data     (buf_read_data[191:128])
  );

  rra_sram_64x64 u_sram3 (
    .clk           (cclk),
    .write         (buf_write),
    .write_address (buf_write_slot),
    .write_data    (buf_write_data[255:192]),
    .read          (buf_read),
    .read_address  (buf_read_slot),
    .read_data     (buf_read_data[255:192])
  );

endmodule
