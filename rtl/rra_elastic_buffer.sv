module rra_elastic_buffer #(
  parameter int EB_DEPTH = 8,
  parameter int WIDTH = 134
) (
  input  logic             scan_en,

  // write side, lane clock
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             cfg_valid,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             overflow,

  // read side, core clock
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_open,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop
);

  // pointers run over twice the depth; for a depth that is not a power of
  // two the middle section of the reflected gray code keeps the code cyclic
  localparam int POINTER_RANGE = 2 * EB_DEPTH;
  localparam int POINTER_BITS = $clog2(POINTER_RANGE);
  localparam int INDEX_BITS = $clog2(EB_DEPTH);
  localparam int GRAY_OFFSET = ((1 << POINTER_BITS) - POINTER_RANGE) / 2;

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [INDEX_BITS-1:0] index_t;

  function automatic pointer_t to_gray(input pointer_t count);
    pointer_t shifted;
    shifted = count + pointer_t'(GRAY_OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary - pointer_t'(GRAY_OFFSET);
  endfunction

  function automatic pointer_t next_count(input pointer_t count);
    return (count == pointer_t'(POINTER_RANGE - 1)) ? '0 : count + pointer_t'(1);
  endfunction

  function automatic index_t next_index(input index_t index);
    return (index == index_t'(EB_DEPTH - 1)) ? '0 : index + index_t'(1);
  endfunction

  localparam pointer_t GRAY_ZERO = to_gray('0);

  // crossings
  pointer_t write_gray;
  pointer_t write_gray_synced;
  pointer_t read_gray;
  pointer_t read_gray_synced;
  logic     write_open;
  logic     write_open_synced;

  rra_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  rra_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  rra_sync u_open_sync (
    .clk (read_clk),
    .d   (write_open),
    .q   (write_open_synced)
  );

  // write side
  // on a lane reset, writes stop at once and the pointers are cleared on the
  // fourth edge after the reset is released, long after the read side has
  // closed on the same reset; counting from the release also covers a lane
  // clock that stopped during the reset
  pointer_t   write_count;
  index_t     write_index;
  logic [2:0] settle_count;
  logic       settled;
  logic       pointer_clear;
  pointer_t   fill;
  logic       full;
  logic       write_request;
  logic       write_accept;

  assign settled = settle_count == 3'd4;
  assign pointer_clear = settle_count == 3'd3;
  assign fill = write_count - from_gray(read_gray_synced) + ((write_count < from_gray(read_gray_synced)) ? pointer_t'(POINTER_RANGE) : '0);
  assign full = fill == pointer_t'(EB_DEPTH);
  assign write_request = write_open && write_rst_n && write_valid;
  assign write_accept = write_request && !full;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (pointer_clear) begin
      write_count <= '0;
      write_index <= '0;
      write_gray <= GRAY_ZERO;
    end else if (write_accept) begin
      write_count <= next_count(write_count);
      write_index <= next_index(write_index);
      write_gray <= to_gray(next_count(write_count));
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_open <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (settled && cfg_valid && (read_gray_synced == GRAY_ZERO)) begin
        write_open <= 1'b1;
      end
      overflow <= write_request && full;
    end
  end

  // entries
  logic [EB_DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0]    entry [EB_DEPTH];

  for (genvar i = 0; i < EB_DEPTH; i++) begin : g_entry
    rra_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write_accept && (write_index == index_t'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  // read side
  // after its reset the read side waits to see the write side's open flag low
  // and then high, so a flag left high by a stopped lane clock is never taken
  pointer_t read_count;
  index_t   read_index;
  logic     armed;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      armed <= 1'b0;
      read_open <= 1'b0;
      read_count <= '0;
      read_index <= '0;
      read_gray <= GRAY_ZERO;
    end else begin
      if (!write_open_synced) begin
        armed <= 1'b1;
      end
      if (armed && write_open_synced) begin
        read_open <= 1'b1;
      end
      if (read_pop && read_valid) begin
        read_count <= next_count(read_count);
        read_index <= next_index(read_index);
        read_gray <= to_gray(next_count(read_count));
      end
    end
  end

  assign read_valid = read_open && (write_gray_synced != read_gray);
  assign read_data = entry[read_index];

endmodule
